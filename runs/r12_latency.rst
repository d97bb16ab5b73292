Chain latency on the routed netlist
===================================

The architecture requires the end-to-end latency to be the same for every
chain and across tap swaps, and the requirements ask for that to be shown on
the routed netlist with the output never stalled. The workload run now prints
a latency table for each chain (see the testbench guide, section Chain
latency) and fails when a chain's latency varies, differs across the swap,
differs from another chain or is not 126 samples, and when ``out_ready`` was
low, an output beat was held or an input beat waited in any cycle of the run.
The stimulus is unchanged, so the recorded bench figures stay as they were.

``make latency`` ran the workload in the simulator on the final netlist of
commit ``a3b7fe3`` (the layout of the frozen RTL of ``bec4ac4``, sha256
``2f22679a721180de`` of ``final/ccf.v``), then on the RTL, and compared the two
tables. Both are identical, from each of the four start states:

::

    sim_latency: PASS, 16 chains at 1446 cycles and 126 samples before and after the swap at beat 3584, no stall, starts random:1 random:2 random:3 ones
    latency: PASS, the routed netlist and the RTL print the same table

Results
-------

The swap requested in traffic is taken at input beat 3584, the slot start of
round 7. Each side gives the number of output beats, then the latency of the
first beat, the last beat, the minimum and the maximum in cycles, and the
latency in samples, for which the four figures were equal and are given once.

=====  =======  ==========================  =======  =======  ==========================  =======
Chain  Before   Cycles before               Samples  After    Cycles after                Samples
       (beats)  (first / last / min / max)  before   (beats)  (first / last / min / max)  after
=====  =======  ==========================  =======  =======  ==========================  =======
    0      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
    1      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
    2      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
    3      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
    4      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
    5      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
    6      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
    7      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
    8      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
    9      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
   10      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
   11      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
   12      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
   13      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
   14      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
   15      224  1446 / 1446 / 1446 / 1446       126       33  1446 / 1446 / 1446 / 1446       126
=====  =======  ==========================  =======  =======  ==========================  =======

``out_ready`` was high in every cycle of the run, no output beat was held
and no input beat waited (stall count 0). The 1446 cycles are the 1440 that
1008 input beats take at 7 beats in 10 cycles, plus 6 edges from the release
beat to the hand-over.

Netlist and delay model
-----------------------

The netlist is simulated with the kit's cell models, without timing
annotation or specify paths, so every cell has zero delay. Flop outputs
change 50 ps after the clock edge, so that flops on deeper branches of the
unannotated clock tree still capture the old value. The ``cfg_clk`` divider
flop changes after 20 ps, which puts every ``cfg_clk`` edge after the
``core_clk`` captures and before any new ``core_clk`` data, as in the layout,
where the paths from ``core_clk`` to ``cfg_clk`` meet hold. The macros use the
project's models. Flops start from three random states and from all ones.

In this order each tap word takes one more ``cfg_clk`` cycle to load than in
the RTL (64 words took 4218 cycles against 4090). This points to the answer of
each tap command, a path from ``core_clk`` to ``cfg_clk``, which the RTL
simulation shows to the register side at the edge that launches it and the
layout one ``cfg_clk`` edge later. The path was not traced. The run therefore ends at cycle 11,600 on the netlist against
11,470 on the RTL, with the traffic starting 130 cycles later. The latency is
measured from the traffic and is unchanged. All twelve bench runs passed on
the netlist in this order (random start 1). With equal flop delays, or with
the divider at 80 ps, the netlist run ends at 11,470 cycles like the RTL and
gives the same table.

Checks of the checks
--------------------

Each new check was seen to fail on a planted fault in a copy of the project:

===========================================  ==========================================================
Fault                                        Result
===========================================  ==========================================================
``out_ready`` low in 1% of workload cycles   bench FAIL, chains vary by 1446 to 1447 cycles,
                                             ``out_ready`` low in 129 cycles, output held in 43
chain 5 one cycle later after the swap       bench FAIL, chain 5 latency differs across the swap
chain 7 two samples more for one beat        bench FAIL, chain 7 latency 126 to 128 samples
the same chain 5 fault with the bench's      script FAIL, chain 5 latency not constant in cycles
own latency checks removed
``out_data[0]`` driven from ``out_data[1]``  script FAIL, the testbench gave no PASS
in the netlist
missing netlist, no divider flop found       script FAIL before simulating
===========================================  ==========================================================

The first three were run in Verilator, the others in the simulator.
``make bench`` (lock, design and bench of sign-off) passed with the changed
testbench and gave the recorded figures (``bench_cycles`` 11,470,
``bench_latency_spread_cycles`` 0, ``bench_stall_cycles`` 0,
``bench_max_load_pct`` 84.5). Sign-off's gate simulation check, run alone,
passed all 24 runs on the synthesized and the final netlist, and its
workload runs print the same table.

Not checked
-----------

The simulation has no parasitics and no cell delays, so it shows the cycle
behaviour of the routed netlist and not its timing, which sign-off checks
separately. Only the swap in traffic of the workload is measured. The swap
ahead of traffic is taken at the first beat of the stream and has no beats
before it. The other eleven runs print no table. The tap command
handshake seen here takes one more ``cfg_clk`` cycle in the layout than in
the RTL, and no run compares those two timings. A run from an all-unknown
start is not used, because the monitor then reports the AXI outputs leaving
the unknown state without a ``cfg_clk`` edge during the power-on reset, on
the RTL as well.
