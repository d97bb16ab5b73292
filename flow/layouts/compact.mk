# Figures of the compact layout of ccf
# A derivative of the standard layout in a smaller outline, with the same
# netlist, macros, pin edges and pin order. Every script and check of the
# flow reads the layout's figures from here. Paths count from the project's
# root.

# Build folder of the layout, with its stamps and hand-off views
export CCF_BUILD_DIR = build/compact

# Outline, in um
# 1.6:1 with the core on whole rows and sites, 10% below the standard
# layout's 30,175 um2 (specification, section "Compact layout").
export CCF_DIE_WIDTH = 208.602
export CCF_DIE_HEIGHT = 130.140
export CCF_CORE_MARGIN = 2.160

# Macros
# The buffer pairs' channel holds the vias of the 278 pins of two facing
# buffer edges, whose wires leave on M5 to M7 over the buffers. The tap
# banks' channel holds the vias of a bank's 521 pins, one on every M4 track.
# TB1 moves east along its row until its row halo meets the output buffers',
# so that TB0 and TB1 no longer face each other across the middle band.
export CCF_PAIR_CHANNEL = 5.0
export CCF_BANK_CHANNEL = 7.0

# Gap between the two input buffer pairs, which stand back to back, before
# the macro placement moves the east pair onto the site grid. One site, as
# in the standard layout, leaves 0.020 um between IB1 and IB2 in this outline
# after the move, closer than M4's spacing; two sites leave 0.074 um, as the
# standard layout has.
export CCF_PAIR_GAP = 0.108
export CCF_TB0_SHIFT = 0.0
export CCF_TB1_SHIFT = 41.45

# The row halo beside the macros is wider than half the buffer pairs'
# channel, so that no channel between two macros holds rows. The tap cell
# hook cuts the rows in front of TB1, which faces rows.
export MACRO_ROWS_HALO_X = 3.6
export MACRO_ROWS_HALO_Y = 2

# Rows of port cells under IB4 to IB7, as in the standard layout
export CCF_PORT_ROWS = 4

# Stream pins and spare cell grid
export CCF_STREAM_PINS = flow/layouts/compact_stream_pins.txt
export CCF_SPARES = flow/layouts/compact_spares.txt

# The spare grid's placement samples the rows every 5 sites (0.27 um), not
# every micron as in the standard layout: at a micron it read 15.0 um at the
# south-west corner of the register side's area beside TB0, where the spare
# check reads 15.23 um, so no further group went there.
export CCF_SPARE_SAMPLE_SITES = 5

# Power grid: pitch and offset of the core grid's straps, in um
export CCF_PDN_M5 = 10.8 0.3
export CCF_PDN_M6 = 10.8 0.513
export CCF_PDN_M7 = 21.6 5.4
export CCF_PDN_M89 = 12.0 2.0

# Setup reserve of the hold repairs and the power recovery, in ps
# The 1.6 GHz grade's target of 15 ps plus the largest gap between the layout
# tool's setup and sign-off's on the compact layout: after the tree the
# layout tool read the input port endpoints up to 45 ps better than sign-off
# (out_ready into out_data, make hold_gap; run record "Release 3.0"). With the
# standard layout's 31 ps, the hold repair padded the out_ready trunk with two
# buffers, and sign-off read -6.9 ps on out_ready into out_data at 625 ps.
export CCF_SETUP_RESERVE_PS = 60

# Hold margin of the input ports after global routing, and the setup reserve
# of the routed repair, in ps
# On the compact layout the input capture class needs 12 ps after global
# routing to cover the layout tool's hold gap to sign-off (make hold_gap).
# With the standard layout's 20 ps, the repair after global routing padded
# the out_ready trunk once more (29 ps on out_ready into out_data). After
# routing the layout tool reads every input port endpoint worse than
# sign-off, and the worst endpoint of any kind at most 6.6 ps better, so the
# routed repair keeps 10 ps beside its 30 ps allowance for the delay cell.
export CCF_GRT_HOLD_MARGINS = scan 15 sram 28 inputs 12
export CCF_ECO_SETUP_RESERVE_PS = 10

# Setup target at placement, in ps
# The second placement repair lifts the paths below the 1.6 GHz grade's
# target, on those paths alone (flow/place_repair.tcl).
export CCF_PLACE_SETUP_TARGET_PS = 15

# Places of the planted faults of the layout's checks (tests/cases/faults/plant)
# A die wider than the outline, an AXI4-Lite pin's x far from core_clk, a
# west pin's y beside IB4, a point in the middle band, a point in the port
# cell strip, a spare group moved north by so many um, and an area of the
# spare grid over IB0, where no row stands.
export CCF_FAULT_WIDE_DIE = 228 130.140
export CCF_FAULT_FAR_PIN_X = 150
export CCF_FAULT_SIDE_PIN_Y = 20
export CCF_FAULT_BAND_POINT = 60 60
export CCF_FAULT_STRIP_POINT = 10 2.16
export CCF_FAULT_SPARE_MOVE = 1 27
export CCF_FAULT_EMPTY_AREA = 5 95 15 125
