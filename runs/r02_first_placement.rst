First placement on the designed floorplan
=========================================

The first floorplan gave a die of 219.51 x 137.43 um (1.597:1) and a core of
215.19 x 133.11 um at 62.0% utilization of cells and macros. The input buffer
pairs face their pin channels in the north-west and south-west rows, TB0 and
TB1 sit in the middle of the north and south rows, and the output buffer pairs
take the east corners. The 6,855 flops were swapped for scan flops after the
floorplan and stitched into 16 chains of 428 and 429 flops after global
placement. The floorplan check passed.

Timing was read at SS with ideal clocks, 5% OCV, 10% on the SRAMs, and the 60
ps skew budget added to the 21 ps setup uncertainty.

=================================  ===========  ===========  ==========
Point                              WNS (ps)     TNS (ps)     Hold (ps)
=================================  ===========  ===========  ==========
after detailed placement           -23.5        -83.8        \-
after the setup repair             0 (+42.9)    0            +7.4
=================================  ===========  ===========  ==========

Before the repair the worst path ran to an output buffer address pin. After
it, the worst path runs from a window history register through a fan-out of
10 to 12 into the Booth select and three full-adder levels into the first
carry-save register. No net on it adds more than about 22 ps of wire, so the
limit is the RTL's stage 3, not the placement. The design was taken on to the
clock tree from here.
