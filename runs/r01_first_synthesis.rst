First synthesis and the choice of TAPS
======================================

The first synthesis of the full RTL ran at the SS corner with LVT and SLVT
cells, the register policy that keeps every register by name, and the 709 ps
clock (commit ``a34f3a7``, ``make synth``).

=====  ======  =========  ===========================  ====================
TAPS   Cells   Registers  Area (um2, macros included)  Estimated slack (ps)
=====  ======  =========  ===========================  ====================
6      31,818  6,155      16,329                       1
8      40,046  6,855      17,506                       1
=====  ======  =========  ===========================  ====================

TAPS is set to 8, the top of its range, because the block is still well
below the planned 80,000 cells there. The lanes take about 32,000 of the
40,046 cells (about 16,000 each, 3,364 full adders a lane), against the 60,000
that the requirements expected for the multiplier array. The planned size is
therefore corrected to about 40,000 cells. Nothing is padded and no function
is cut. The locked ``cells`` figure is a ceiling, so it still holds.

The first netlist used SLVT for 63.6% of its cells, which breaks the limit of
32%. Synthesis now prices leakage (``SYNTH_LEAK_PRICE`` 0.4 in the make
include), and the share fell to 0.7% after synthesis and 12.1% after
placement, with the estimate still meeting 709 ps.

Unchecked here: the estimate has no clock tree and uses the typical-only SRAM
model, so its slack is an estimate.
