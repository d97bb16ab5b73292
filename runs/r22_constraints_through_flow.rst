Exceptions through the layout flow
==================================

The layout flow reads ``constraints/ccf_func.sdc`` with ``CCF_SCAN_EN_FREE``
set, and in that branch the constraints give six exceptions:

==========================================================  ==========================================
Exception                                                   Reason in the constraints
==========================================================  ==========================================
multicycle, setup 2 from the start, ``cfg_close`` into      ``cfg_close`` loads only on the
``cfg_clk``                                                 ``core_clk`` edges that are ``cfg_clk``
                                                            rising edges
multicycle, hold 1, the same paths                          the hold check that goes with it
max delay 709 ps, ignoring clock latency, from the resets   asynchronous resets into two-flop
                                                            synchronizers
false path for hold from the resets                         the same
false path from ``test_mode`` and ``scan_en``               static in functional operation, timed in
                                                            the shift mode
false path to ``scan_out``                                  gated low outside scan shift, timed in the
                                                            shift mode
==========================================================  ==========================================

Every stage's written constraints (``2_floorplan.sdc`` to ``6_final.sdc``)
must hold all six, because each stage of the flow reads the constraints of
the stage before it. The post-tree hook reads ``constraints/ccf_func.sdc``
itself, and ``4_cts.sdc`` is written after it.

Cause
-----

The floorplan log of the flow at commit ``1289b12`` warned that the two
``cfg_close`` multicycles were dropped and that ``write_sdc`` left two
exceptions out (the layout tool's lines are quoted on the tools page, section
"Layout log warnings on constraints, tie cells and power vias"). The scan
swap after the floorplan (``flow/scan_insert.tcl``) replaces each of the
6,855 flops by deleting it and creating a scan flop of the same name. The
timer kept every exception that named a deleted flop, with an empty list,
and dropped it with a warning at the next read of the constraints, which the
hook makes right after the swap. That read set both multicycles again on the
scan flop of the same name, so the written constraints of every stage held
all six exceptions and the loss was confined to the empty copies inside the
floorplan session. The multicycle also binds in the later stages. In a
timing session on ``3_place.odb`` at SS, with ideal clocks and placement
parasitics, the path from ``cfg_close`` to ``s_axi_rvalid`` met with
+334.9 ps against a required time of 1266 ps, and with both multicycle lines
taken out of a copy of ``3_place.sdc`` it failed with -374.1 ps.

Fix
---

The hook now finds the flops to replace first and takes the path exceptions
off them (``unset_path_exceptions`` with the flops as ``-from``, ``-through``
and ``-to``) before it deletes any. The read of the constraints after the
swap sets them on the scan flops as before. The floorplan log holds no
warning on an exception, and the flow from an empty layout build with the fix
(commit ``37a1608``) gave the same ``2_floorplan.sdc`` to ``6_final.sdc`` and the same
final DEF, byte for byte, as the flow at ``1289b12``.

``make check_exceptions`` (``scripts/check_exceptions``) now holds the flow
to this. It binds the functional constraints to the final layout in the
layout tool, with ``scan_en`` free as the flow reads them, and counts the
exception commands that they give against the exceptions that the timer
writes back, so an exception that names nothing on the layout fails. It then
reads each stage's written constraints command by command and fails on an
exception left out or added, on a command or option that it cannot read, on
a missing file and on a stage without a log. Every warning or error line of
a stage log that names an exception, or one of the four exception commands,
fails too, so the check needs no tool's wording. The planted fault
``dropped_multicycle`` in ``signoff/ccf.toml`` cuts the setup multicycle from
``4_cts.sdc``, and ``signoff run --only faults`` on a configuration with that
fault alone gave::

    the command exited with 2 and printed 'check_exceptions: FAIL 4_cts.sdc leaves out set_multicycle_path -setup -start'

Results, from the flow at ``1289b12`` and from the flow at ``37a1608`` from an
empty layout build, both at 4 threads:

==========================================  ====================  ====================
Figure                                      ``1289b12``           ``37a1608``
==========================================  ====================  ====================
exceptions in each stage's constraints      6 of 6                6 of 6
stage log warnings naming an exception      3, floorplan          0
``check_exceptions``                        FAIL, problems: 3     PASS
==========================================  ====================  ====================

::

    check_exceptions: constraints give 6 exception commands, the timer writes 6
    check_exceptions: 4_cts.sdc holds 6 exceptions, 0 left out, 0 extra, 0 commands unread
    check_exceptions: 18 stage logs read, 0 messages on exceptions
    check_exceptions: PASS, 6 exceptions in each of 5 stage constraints

Other warnings
--------------

The other warnings of the stage logs that name a constraint, a tie cell or a
power via stand. Their lines are on the tools page.

==================================  =============  ==========================================
Warning                             Stage          Why it stands
==================================  =============  ==========================================
64 constant outputs left with too   placement,     a constant net does not switch, and the
much wire, such as                  tree, global   final report has no slew, capacitance or
``u_taps/u_tb0/u_macro_25``         routing        fanout violation
removed M7 to M8 vias on VSS at     power grid     each cut strap keeps three full via arrays
y 88.945 um, 3 places                              to M8 higher up
more than one clock, so the stock   global         the stock flow writes a tuned single-clock
flow skips its SDC update           routing        SDC for its own period search, which the
                                                   project does not use
==================================  =============  ==========================================

Tie cells. Synthesis gives one tie-low cell for the constant bits, and the
floorplan's tie repair gives each load a tie of its own, 152 in all. 128 of
them drive one pin each, ``wd_in[255:192]`` of both tap banks, because a
tap word holds eight complex taps of 24 bits, 192 of its 256 bits. These
pins lie on the west edge of each bank, which faces a pin channel without
rows, so each tie stands on the nearest row: 18.2 to 21.7 um from its pin at
TB1 and 33.3 to 41.4 um at TB0, which fills the north edge above it. The
warning's count matches TB0's 64 ties and its example is one of them, but
it does not list them, so which ties it counts is inferred. No tie drives
more than one pin. A single tie per bank would save 126 cells and most of
that wire, and it was not tried.

Power vias. At y 88.945 um, in the channels between IB0 and IB1, between IB2
and IB3 and between OB0 and OB1, the core grid's VSS strap on M7 starts at
y 88.929 um, and the VSS stripe on M8 below it ends at 88.960 um. The grid
generator removes the via arrays that would fit into that 0.031 um overlap.
Each of these straps keeps its vias to the VSS stripes on M8 at y 100.16,
112.16 and 124.16 um. The same grid script and macro placement gave 1.57%
static drop on VSS in release 1.1's sign-off.

Open
----

16 tie-low cells drive nothing. Synthesis drove ``scan_out[0]`` to
``scan_out[15]`` low through a buffer each, the tie repair gave each buffer a
tie, and the scan stitch removes the buffer when it frees ``scan_out`` but
leaves the tie behind it. They stand at about (216.5, 72.2) um on the east
edge, where the placer left them. The stitch should remove a tie that it
leaves without loads. That change moves the layout and was not made here.

Not run for this record: the sign-off of the layout, which is the same byte
for byte as the one built before the change, and the shift mode's
constraints, which the layout flow does not read.
