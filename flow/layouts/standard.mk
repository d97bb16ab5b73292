# Figures of the standard layout of ccf
# The requirements' outline, fixed at RTL freeze: 1.6:1, with the
# synthesized cells and the macros of the frozen netlist at 62% of the core.
# Every script and check of the flow reads the layout's figures from here.
# Paths count from the project's root.

# Build folder of the layout, with its stamps and hand-off views
export CCF_BUILD_DIR = build/flow

# Outline, in um
export CCF_DIE_WIDTH = 219.564
export CCF_DIE_HEIGHT = 137.430
export CCF_CORE_MARGIN = 2.160

# Macros
# Pin channel between the facing pin edges of a buffer pair, and between the
# last input buffers and the tap banks' pin edges. The tap banks may move east
# along their rows, TB0 by CCF_TB0_SHIFT and TB1 by CCF_TB1_SHIFT.
export CCF_PAIR_CHANNEL = 10.0
export CCF_BANK_CHANNEL = 10.0

# Gap between the two input buffer pairs, which stand back to back, before
# the macro placement moves the east pair onto the site grid
export CCF_PAIR_GAP = 0.054
export CCF_TB0_SHIFT = 0.0
export CCF_TB1_SHIFT = 0.0

# The row halo beside the macros is wider than half a pin channel, so that
# the channels hold no rows and the rows beside the macros keep their taps.
export MACRO_ROWS_HALO_X = 5.2
export MACRO_ROWS_HALO_Y = 2

# Rows of port cells under IB4 to IB7, below their row halo. The buffers of
# the resets, cfg_phase and AXI4-Lite take one pin pitch each in the first
# row, and the wider ones move a row back. Four rows is the fewest that the
# row cutting keeps between a macro's halo and the core edge: with three,
# all of them were removed.
export CCF_PORT_ROWS = 4

# Stream pins and spare cell grid
export CCF_STREAM_PINS = flow/layouts/standard_stream_pins.txt
export CCF_SPARES = flow/layouts/standard_spares.txt

# Power grid: pitch and offset of the core grid's straps, in um
export CCF_PDN_M5 = 10.8 0.3
export CCF_PDN_M6 = 10.8 0.513
export CCF_PDN_M7 = 21.6 5.4
export CCF_PDN_M89 = 12.0 2.0

# Places of the planted faults of the layout's checks (tests/cases/faults/plant)
# A die wider than the outline, an AXI4-Lite pin's x far from core_clk, a
# west pin's y beside IB4, a point in the middle band, a point in the port
# cell strip, a spare group moved north by so many um, and an area of the
# spare grid over IB0, where no row stands.
export CCF_FAULT_WIDE_DIE = 240 137.430
export CCF_FAULT_FAR_PIN_X = 150
export CCF_FAULT_SIDE_PIN_Y = 20
export CCF_FAULT_BAND_POINT = 60 60
export CCF_FAULT_STRIP_POINT = 10 2.16
export CCF_FAULT_SPARE_MOVE = 1 27
export CCF_FAULT_EMPTY_AREA = 5 100 15 130
