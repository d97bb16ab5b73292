Second output guard's cycle count
=================================

The specification's Output buffers, Second guard, counted 13 cycles from a
round's last input beat to the first output buffer write of that round, and
took one cycle of them for the read-out's own read. The count left out the
three register stages that the First guard's count names (the input's round
report, the sequencer's written flag and its block start) and the cycle of
the block's first row read. This record measures both sides of the guard in
simulation of the RTL and gives the figures that the specification now states.
No RTL, test or layout changed.

What was run
------------

The probe below ran as a second top module beside the bench's ``ccf_tb``, on
the RTL of ``d67e889`` (release 3.1) with the bench's memory and cell models,
in the bench's ``workload``, ``saturation``, ``cadence`` and ``stalls`` tests,
each at 709 ps and at 625 ps. All eight runs ended with ``BENCH PASS``. The
probe is not committed as a test; it only reports. It samples each signal at
the rising edge of ``core_clk``, so a buffer's chip enable seen high at an
edge is the macro's access at that edge, and a beat seen with ``in_valid`` and
``in_ready`` high is taken at that edge.

::

    module guard_probe;
      longint edge_count = 0, beat = 0, taken_at[longint];
      longint last_read[2] = '{-1, -1}, read_beat[2], last_write[2] = '{-100, -100};
      always @(posedge ccf_tb.dut.core_clk) begin
        edge_count <= edge_count + 1;
        if (ccf_tb.dut.in_valid && ccf_tb.dut.in_ready) begin
          if (ccf_tb.dut.in_slot_start) beat = 0;
          taken_at[beat] = edge_count;
          beat = beat + 1;
        end
        for (int pair = 0; pair < 2; pair++) begin
          if (|ccf_tb.dut.u_output.fetch_en[2*pair +: 2]) begin
            last_read[pair] = edge_count;
            read_beat[pair] = beat - 1;
          end
          if (|ccf_tb.dut.u_output.write_here[2*pair +: 2]) begin
            if (edge_count - last_write[pair] > 40 && last_read[pair] >= 0) begin
              // release beat of the pair's last read (512r + 1007), and round r+1's last beat, 16 later
              longint release_beat = read_beat[pair] - ((read_beat[pair] - 495) % 512 + 512) % 512;
              $display("GUARD last read %0d edges after its release beat, first write %0d edges after beat %0d, %0d edges apart",
                last_read[pair] - taken_at[release_beat], edge_count - taken_at[release_beat + 16],
                release_beat + 16, edge_count - last_read[pair]);
            end
            last_write[pair] = edge_count;
          end
        end
      end
    endmodule

Results
-------

Each row gives the rounds seen (one per first write into a buffer pair after
a pause), the edges from the take of round r+1's last beat (512r + 1023) to
the first write of round r+1, the edges from the take of the release beat
(512r + 1007) to the last read of round r−1 in the same pair, and the edges
between that read and that write.

==========  ======  ======  ===========  =================  =================
Test        Period  Rounds  First write  Last read after    Read to write
            (ps)            after last   release beat       (edges)
                            beat
==========  ======  ======  ===========  =================  =================
workload    709     8       17           3                  36 to 37
saturation  709     9       17           3                  124
cadence     709     6       17           3                  36 to 37
stalls      709     3       17           3, 9, 305          42 to 47
workload    625     8       17           3                  36 to 37
saturation  625     9       17           3                  124
cadence     625     6       17           3                  36 to 37
stalls      625     3       17           3, 15, 304         41 to 47
==========  ======  ======  ===========  =================  =================

The write side is 17 edges in every round. A second probe of the sequencer
in one ``workload`` run at 709 ps placed its stages: the input's round report
is set at edge 2 after the take, the written flag at 3, the block's active
flag at 4 (block start), the four history reads occupy the cycles ending at
edges 5 to 8 and the first row's read the cycle ending at edge 9, and the
output buffer takes the first write 8 edges later, at edge 17.
This is the First guard's count (one cycle to write the beat, one each for
the three stages, the cycles of reads, 8 pipeline edges to the write) with
five cycles of reads instead of 576.

The read side is 3 edges while ``out_ready`` is high; with ``out_ready`` low
(the ``stalls`` test) the read-out lags, as the guard's text says, and the
input was held back so that the read still came 41 or more edges before the
write. With one beat per cycle at most, beats 512r + 1007 and 512r + 1023 are
at least 16 edges apart, so the read and the write are at least
16 + 17 − 3 = 30 edges apart: 16 beats plus 14 cycles. The margin does not
depend on where a cycle is counted from: measured at the edge at which the
write enable and the read's chip enable are raised, rather than taken, the
two figures are 16 and 2.

What was not run
----------------

No formal proof of the count, and no run at a cadence other than the bench's
tests above (the ``cadence`` test is 4096 beats in 5875 cycles, ``workload``
7 beats in 10, ``saturation`` a beat offered in every cycle). The netlist was
not simulated; the count is a property of the RTL's register stages, which
equivalence ties to the netlists.
