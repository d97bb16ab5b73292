First sign-off runs
===================

The first whole sign-off run (``signoff run signoff/ccf.toml``) on the routed
trunk tree could not read the final netlist:

::

    ERROR rtl  yosys exited with 1: ... Cannot add cell `\clock_trunk_0' because
               a signal with the same name was already created
    FAIL  parasitics  3 of 56765 loaded nets have no or partial parasitics:
               clock_trunk_0, clock_trunk_1, clock_trunk_2
    FAIL  slack  hold/func/SS: -0.010513 ns, u_taps/tap_rdata[41] to
               u_regs/stage[1][17]; 24 of 15026 endpoints miss

The trunk buffers had the names of their output nets, which the netlist reader
refuses, and the three trunk nets carried a double-width rule that left them
without complete parasitics. The buffers were renamed, the rule was dropped,
and the hold margins of the flow were raised from 10 and 5 ps to 20 and 15 ps,
because the flow repairs hold at FF while sign-off also found misses at SS on
core to register side paths. The testbench's ``reset_axi`` run had also shown
the AXI slave answering a write that the master withdrew at a reset, which was
mended in the RTL (commit ``7ef250c``).

=================================  ===============  ==================
Figure                             First run        Second run
=================================  ===============  ==================
setup slack, func, SS              \-               +25.6 ps
hold slack, func (worst corner)    -10.5 ps (SS)    +11.0 ps (FF)
hold slack, shift (worst corner)   \-               -40.8 ps (FF)
core_clk insertion, skew           321.0, 48.4 ps   278.0, 54.9 ps
cfg_clk insertion, skew            343.1, 3.2 ps    443.4, 3.0 ps
static IR drop                     not run          60.8% VDD, 56.5% VSS
DRC markers                        not run          2,862
bench, gate simulation, mutants    3 runs failed    all pass
=================================  ===============  ==================

Without the double-width rule the trunk nets are slower, so cfg_clk now
arrives 443 ps late, 7 ps inside its limit, and core skew is 54.9 ps. A wider
trunk wire that extraction can read would win that margin back.

The second run ended in SIGNOFF FAIL on four items, which stand in the pending
list: hold in the shift mode on register side to tap bank data pins (the flow
repairs hold in the functional mode only), the static drop at the SRAMs (the
macro grid connects M4 to M5 but has no straps of its own, so the SRAM supply
pins reach the mesh only through the core grid's ends), the V6 spacing and M7
width markers of the grid's stacked vias, and the missing record file. The
structure check also listed constant and unread AXI bits, which the register
map explains and which are now allowed with that reason. Power at the workload
was 77.7 mW, of which the 14 SRAMs take 55.0 mW (3.9 mW each, an estimate from
their typical Liberty).
