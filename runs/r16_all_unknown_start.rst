Testbench runs from an all-unknown start
========================================

Every testbench run failed in the simulator's four-state mode when all flops
and memories started unknown. Each stopped at cycle 13 of the power-on reset,
on the RTL and on the routed netlist alike::

    ERROR cycle 13: AXI outputs changed without a cfg_clk edge (0000000XXX0Xxxxxxx to 00000000XX0Xxxxxxx)
    BENCH FAIL

Cause
-----

From an unknown start the divider flop stays unknown until the power-on
reset holds it, so the simulator shows no ``cfg_clk`` edge before the clock
stops. ``cfg_close`` is loaded at a ``cfg_clk`` edge, or at every
``core_clk`` edge while the divider is held. It therefore first becomes known
one ``core_clk`` edge after the hold starts, and the AXI ready and valid
outputs go from unknown to low at that edge. The monitor compared the outputs
in four states and counted that as a change without a ``cfg_clk`` edge.

The design is not at fault. The interface makes every AXI port synchronous to
``cfg_clk`` and stops ``cfg_clk`` in a reset of both domains only after the
register logic has taken reset (Thirlmere-CCF interface, sections AXI4-Lite
and Resets). From any two-state start the divider runs until the hold, the
ports close at a ``cfg_clk`` edge before it, and the outputs do not move while
the clock is stopped. The unknown-to-low step is the simulator resolving the
start state, not a change at the ports. The monitor was therefore corrected,
and the specification's description of ``cfg_close`` (section Resets) now
says that it is loaded at every ``core_clk`` edge while the divider is held.

Fix
---

The monitor now judges only AXI output bits that were known in the cycle
before. Until the ports have settled after the power-on reset (12 cycles
after its release), a bit that leaves the unknown state is not a change. After
that every change counts, and an unknown ready or valid output fails the run
as before.

Because no ``cfg_clk`` edge marks the last AXI transfer or the register reset
in such a start, the monitor also takes a stopped ``cfg_clk`` in a reset of
both domains (``cfg_phase`` low in two consecutive cycles) as the register
side closed and reset. The ready and valid outputs are then checked low for
the rest of that reset. From a known start the register side has always
closed before the clock stops, so this changes nothing there.

Runs
----

``make xstart`` runs all twelve tests from an all-unknown start on the RTL
and on the final netlist of the released layout (sha256 ``2f22679a721180de``
of ``final/ccf.v``), with the same cell models and flop delays as the chain
latency run. Four threads, one run at a time.

===========  ==============  ===============  ================  ==================
Test         RTL before fix  RTL after (s)    Netlist before    Netlist after (s)
===========  ==============  ===============  ================  ==================
workload     FAIL, cycle 13  PASS (1)         FAIL, cycle 13    PASS (2)
saturation   FAIL, cycle 13  PASS (1)         FAIL, cycle 13    PASS (1)
cadence      FAIL, cycle 13  PASS (1)         FAIL, cycle 13    PASS (1)
stalls       FAIL, cycle 13  PASS (0)         FAIL, cycle 13    PASS (2)
errors       FAIL, cycle 13  PASS (2)         FAIL, cycle 13    PASS (2)
gains        FAIL, cycle 13  PASS (1)         FAIL, cycle 13    PASS (4)
axi          FAIL, cycle 13  PASS (0)         FAIL, cycle 13    PASS (1)
core_reset   FAIL, cycle 13  PASS (1)         FAIL, cycle 13    PASS (2)
cfg_reset    FAIL, cycle 13  PASS (1)         FAIL, cycle 13    PASS (1)
both_reset   FAIL, cycle 13  PASS (1)         FAIL, cycle 13    PASS (2)
reset_axi    FAIL, cycle 13  PASS (0)         FAIL, cycle 13    PASS (1)
swap_reset   FAIL, cycle 13  PASS (1)         FAIL, cycle 13    PASS (1)
===========  ==============  ===============  ================  ==================

::

    sim_xstart: PASS, 12 of 12 runs passed in 10 s      (RTL)
    sim_xstart: PASS, 12 of 12 runs passed in 20 s      (final netlist)

The whole target took 30 s. The old monitor failed all twelve runs on the
netlist too, each with the same single error. On the netlist, as in the chain latency run, the
tap loads end later than on the RTL (``axi`` ends at cycle 18,350 against
18,246), and every run still passes.

Checks of the check
-------------------

``make xstart`` was seen to fail on each of these bad inputs:

==============================================  ==========================================================
Input                                           Result
==============================================  ==========================================================
the monitor before the fix, RTL                 0 of 12 runs passed, each at cycle 13
netlist with the first flop of the register     0 of 12 runs passed: ``cfg_clk`` does not restart after
reset synchronizer tied off (its input cut)     both resets, control outputs unknown after reset
netlist with the data input of ``cfg_close``    0 of 4 runs passed: AXI ready or valid high during
tied low, so the ports never close              cfg reset from cycle 14
netlist with the data input of ``cfg_close``    0 of 4 runs passed: AXI accesses never taken, watchdog
tied high                                       at cycle 80,000
no netlist at the given path                    script FAIL before simulating
==============================================  ==========================================================

The monitor before the fix was run by pointing the script's ``BENCH_DIR`` at
a copy of the testbench from before it, and each netlist fault by giving the
script a changed copy of the final netlist (the last two with
``XSTART_TESTS`` set to ``workload axi both_reset reset_axi``).

The third input needs the new closing rule. With that rule removed from the
monitor, the same netlist passed ``workload``, ``axi`` and ``both_reset``
from an all-unknown start, and only ``reset_axi`` failed, at its first later
cfg reset (cycle 648), because no ``cfg_clk`` edge closes the register side
during the power-on reset.

Not checked
-----------

The netlist runs have no cell delays or parasitics. The workload from an
all-unknown start is held to the testbench's own latency checks, but its
table is not compared with the one of ``make latency``. The runs were made in
the simulator only, since Verilator has no unknown state.
