AXI response cycles on the routed netlist
=========================================

The record "Chain latency on the routed netlist" found that each tap command
answer reaches the register side one ``cfg_clk`` edge later on the netlist than
in the RTL simulation, and left the path untraced. This record traces it and
adds a run that compares the cycle of every AXI handshake on both.

Cause
-----

``cfg_clk`` is the output of the divider flop ``u_clocks/div_q``. In the RTL
simulation the divider's new value is assigned in the same step as every
``core_clk`` register, so the ``cfg_clk`` registers run after the ``core_clk``
registers of that edge have updated, and they take a value launched at the
same edge. The layout meets hold on these paths, so a ``cfg_clk`` register
takes the value of the ``core_clk`` edge before. A value that changes at a
``core_clk`` edge that is also a ``cfg_clk`` edge is therefore seen by the
register side one ``cfg_clk`` cycle earlier in the RTL simulation than in the
hardware. A value that changes at the edge in between is seen at the same
edge in both. The simulator and Verilator behave alike here.

The other direction is not affected. Every ``core_clk`` register has sampled
before the divider's new value is applied, so the core takes a ``cfg_clk``
register output (``tap_req``, ``tap_write``, ``tap_addr``, ``tap_stage``,
``swap_req``, ``clear_error``) one ``core_clk`` edge after the ``cfg_clk``
edge that launched it, as the layout does.

The tap command answer is ``tap_ack``, decoded from ``u_taps/command_state``
(``COMMAND_DONE``), with ``u_taps/tap_err`` and ``u_taps/tap_rdata``. In the
routed netlist the two state flops drive ``_49567_``, ``_49568_``
(INVx1) and ``_49569_`` (AND2x2), which fan out to ``u_regs/tap_req``,
``state``, ``write_reply``, ``write_error`` and ``stage``. A WRITE command
reaches ``COMMAND_DONE`` two ``core_clk`` edges after the ``cfg_clk`` edge that
raises ``tap_req``, which is again a ``cfg_clk`` edge, so the race shows. A
READ reaches it three edges after, and a refused command one edge after, so
neither shows. ``swap_ack`` changes one edge after ``swap_req`` and does not
show either. ``cfg_close`` changes only at ``cfg_clk`` edges, so every change
of it shows, and ``cfg_rst`` and the STATUS fields show whenever they change at
a ``cfg_clk`` edge.

Trace
-----

The first tap WRITE of the ``axi`` run, from a small trace module beside the
testbench, which was not committed. Edges are counted as the monitor counts cycles, and the ``cfg_clk``
edges are the odd ones. The simulator and Verilator gave the same RTL values
at the same edges, and the same handshake log.

::

    RTL
    edge 395 +0ps u_regs: state 2 tap_req 1 write_reply 0
    edge 396 +0ps u_taps.command_state -> 1 (tap_ack 0)
    edge 397 +0ps u_taps.command_state -> 3 (tap_ack 1)
    edge 397 +0ps cfg_clk rises, register side samples: command_state 3 tap_ack 1 ...
    edge 397 +0ps u_regs: state 4 tap_req 0 write_reply 1

    routed netlist, flop outputs 50 ps, divider 20 ps
    edge 397 +70ps u_regs: state 2 tap_req 1 write_reply 0
    edge 398 +50ps u_taps.command_state -> 1 (tap_ack 0)
    edge 399 +20ps cfg_clk rises, register side samples: command_state 1 tap_ack 0 ...
    edge 399 +50ps u_taps.command_state -> 3 (tap_ack 1)
    edge 401 +20ps cfg_clk rises, register side samples: command_state 3 tap_ack 1 ...
    edge 401 +70ps u_regs: state 4 tap_req 0 write_reply 1

The write address is transferred at edge 393 on the RTL and 395 on the
netlist, and the write response at 399 and 403. The register side sees the
answer at the edge that launches it on the RTL (397) and one ``cfg_clk`` edge
later on the netlist (401). At the end of the power-on reset ``cfg_close``
falls at edge 31. The RTL register side sees it open at 31 and transfers the
first read address at 33, and the netlist sees it at 33 and transfers at 35.

The open timer checks these paths as follows, on the final layout at SS with
the hand-off parasitics:

===============================  ==========================  ==========================
Path                             Setup check, slack          Hold check, slack
===============================  ==========================  ==========================
``tap_ack`` into ``cfg_clk``     ``core_clk`` 709 ps to      ``core_clk`` 0 to
                                 ``cfg_clk`` 1418 ps,        ``cfg_clk`` 0, 89.1 ps
                                 218.5 ps
``cfg_close`` into ``cfg_clk``   two ``core_clk`` periods,   ``core_clk`` 0 to
                                 875.1 ps                    ``cfg_clk`` 0, 113.3 ps
``tap_req`` into ``core_clk``    ``cfg_clk`` 0 to            ``cfg_clk`` 0 to
                                 ``core_clk`` 709 ps,        ``core_clk`` 0, 130.6 ps
                                 209.7 ps
===============================  ==========================  ==========================

Comparison run
--------------

With ``+axi_log`` the testbench prints every AXI handshake with its
``core_clk`` edge. ``make axi_cycles`` runs the ``axi`` and ``workload`` runs
in the simulator on the RTL and on the final netlist, with the delay model of
the latency run (kit cell models, zero cell delay, flop outputs at 50 ps and
the divider at 20 ps, random start 1), and fails when any handshake differs.
It took 4.3 s. On the layout of commit ``a3b7fe3`` (sha256
``2f22679a721180de`` of ``final/ccf.v``) it fails:

::

    sim_axi_cycles: axi: 2530 of 2530 handshakes at another cycle, 592 with another channel, address, data or response
        write TAP_COMMAND WRITE          OKAY            67 x    6 / 8     first at 393 / 395  differs
    sim_axi_cycles: axi: start of final/ccf.v minus rtl: first transaction +2, last +104, 68 changes of offset
        write TAP_COMMAND WRITE          OKAY           128 x    6 / 8     first at 87 / 89  differs
    sim_axi_cycles: workload: start of final/ccf.v minus rtl: first transaction +2, last +130, 129 changes of offset
    sim_axi_cycles: FAIL: 2 of the tests axi workload differ between rtl and final/ccf.v

=========================================  ===========  ===========
Address to response handshake, cycles      RTL          Netlist
=========================================  ===========  ===========
read, any register                         2            2
write, register or refused access          2            2
TAP_COMMAND WRITE, done                    6            8
TAP_COMMAND READ, done                     8            8
TAP_COMMAND refused (SWAP_PENDING)         6            6
CONTROL with SWAP                          6            6
first read after power-on (edge)           33           35
end of the ``workload`` run (edge)         11,471       11,601
=========================================  ===========  ===========

The payload differences follow from the timing, because the testbench draws
its random words from a generator that also runs every cycle. Every later
handshake moves with the first two differences. With the divider at 80 ps,
so that ``cfg_clk`` rises after the ``core_clk`` flop outputs as in the RTL
simulation, the netlist gives the same 2530 and 3851 handshakes as the RTL,
and the run passes. The RTL against itself passes too. The five reset runs,
compared with ``AXI_TESTS`` set to them, differ in the same way, and in ``reset_axi`` two tap WRITE
commands that the RTL answers before a cfg reset lose their response on the
netlist.

Fix
---

The RTL is frozen, and the fix is a change of the clock structure, planned for
the next release: ``cfg_clk`` from a clock gate on ``core_clk`` enabled in
every other cycle, whose output rises in the same simulation step as
``core_clk``. Until then the check is listed in ``signoff/pending``.

Checks of the check
-------------------

=============================================  ===============================================
Input                                          Result
=============================================  ===============================================
the design as it is                            FAIL, the figures above
a netlist path that does not exist             FAIL before simulating
a netlist with a syntax error                  FAIL, the simulation ended with status 1
a test that the testbench does not know        FAIL, the testbench gave no PASS
one write response changed to SLVERR in a log  FAIL, 1 handshake with another response
one handshake removed from a log               FAIL, 2529 against 2530 handshakes
an AXI line that does not parse, an empty log  FAIL, the comparison could not be made
=============================================  ===============================================

Not checked
-----------

The run starts from one random state only, and it compares seven of the twelve
bench runs, two of them in the make target. The cycle in which a STATUS field
change is first read was not counted on its own. The netlist has no timing
annotation, so the run shows its cycle behaviour and not its timing.
