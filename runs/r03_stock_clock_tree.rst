Stock clock tree and first routing
==================================

To see the whole flow run before the project's clock scripts existed, the
placed design was taken through the stock clock tree, routing and the final
stage. Global routing overflowed by 183 tracks, the detailed router still
finished with no violation, and the GDS was written.

The clock tree missed its targets, and timing with it:

==============================  ==================
Figure                          Value
==============================  ==================
clock skew (tree builder)       120 ps
clock latency                   151 to 271 ps
WNS at SS                       -97.5 ps, on ``out_data``
worst hold at FF                -153 ps, ``div_q`` to ``cfg_phase``
hold buffers added              3,750
==============================  ==================

The output port misses because the port registers are clocked late against
the mean arrival that the port budget counts from, and the hold miss on
``cfg_phase`` comes from the divider flop sitting at the end of a long branch
of the core tree. Both point at the clock structure of the plan: a trunk from
the south-west corner along the middle band, the divider on its first tap and
out of the core skew group, the SRAM clock pins on the register tree, and the
constraints read again after the tree so that the port budgets follow it. The
next runs build that structure.
