Slice registers, SRAM clocks and hold at the tree
=================================================

We reran the stages from detailed placement to global routing on the
databases of final-2, on 4 threads, to settle three open items of the second
pass. Every run starts from the synthesis, floorplan and global placement of
final-2. Runs place-k and cts-k add only the kept slices, cts-t1 and cts-t3 the
clock tree changes, and place-s, cts-s15, groute-s15, cts-s20 and groute-s20
the new scan stitching as well. Nothing was routed in detail, so sign-off has
not seen any of these changes.

Slice registers
---------------

The pin registers lost their fixed status at global routing in final-2, and
two nets at the SRAM pins grew long. Both long nets were scan hops. The Q net
of ``u_lane0.u_work1.wr_data_q[31]`` ended its chain at the ``scan_out`` port
buffer, 830 um away, and ``u_code.wr_data_q[0]`` fed the SCD pin of
``u_capture.sign_i_q`` 430 um away.

flow/keep_slices.tcl now finds the pin registers, the cells between them and
the SRAM pins, and the nets of those paths by query. Loads more than 60 um from
a pin register are moved behind a buffer beside it (11 in place-k). The cells
are then LOCKED and the nets dont_touch. A dont_touch mark on the registers
themselves stopped repair_design at the first net that feeds one of their D or
SCD pins (RSZ-3006), so only the nets carry it. The SRAM inputs need about
0.4 ns of hold at the fast corner, so the write side stays open to hold repair
in the tree stage and is closed after it. The global-route and detailed-route
stages lift the net marks only around antenna repair.

Before routing, scripts/check_slices.py now sums the half perimeter of every
net on a path, so that a far branch counts as it will once routed. The make
targets from place to final run it as a gate, and the next stage does not
start while it fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Result of check_slices.py
   * - place-4, cts-2
     - 2 failed: 433.2 and 821.0 um paths at place-4
   * - groute-2
     - 3 failed: 6 pin registers not fixed, 450.2 and 877.7 um paths
   * - final-2
     - 3 failed: 5 pin registers not fixed, 463.6 and 884.7 um paths
   * - place-k, cts-k
     - passed, longest path 78.4 and 129.2 um
   * - place-s, cts-s15, groute-s15
     - passed, longest path 122.5 um at groute-s15 (u_code A_DIN[35])
   * - cts-s20, groute-s20
     - failed, u_code paths up to 198.3 and 212.4 um

SRAM clock pins
---------------

In cts-k a wrapper's pin registers hung on up to 20 leaves of the main tree,
and before repair_clock_nets their arrivals already spread over 447 ps for
u_code, 273 ps for u_spec0 and 285 ps for u_spec1. repair_clock_nets then
buffered 58 nets, among them the wires from the copy buffers at the macros to
their parents, and the spread of u_code grew to 633 ps. The lanes' registers
spread by under 90 ps before that step, so their failures came from what it
added.

Each wrapper's pin registers now hang on a buffer of their own at the pin
edge, on the net that clocked them, and the tree builder builds the subtree
below it. repair_clock_nets runs before the macros are hung, and each macro
joins a leaf of its own subtree. In every run since cts-t1 the leaf had room,
so no copy buffer was needed. The tree builder treats the new buffer as a
macro sink, and in cts-t1 the subtrees sat from 0.3 ns early to 0.76 ns late
against the mean of their branch. We tried to graft each subtree onto the
branch net whose arrival matched (cts-t2), but that left them up to 0.6 ns
from the mean as well, and the graft was dropped.

The clock enters at the south edge, and the lane gates stood in the control
band up to 1,800 um from their registers. Moving every clock gate to the middle
of its registers and buffering the trunk every 200 um instead of 100 took the
paths on ``clk_acq_regs`` from 11 to 12 buffers (cts-2) down to 7 to 8. With
the flow's clock wire RC, a 200 um wire adds about 7 ps to a stage of 120 to
150 ps, so a trunk on upper metal with a non-default rule would gain little,
and it was not built.

.. list-table::
   :header-rows: 1

   * - Figure, tree stage
     - cts-2
     - cts-k
     - cts-t1
     - cts-t3
   * - clock_report.py pairs failing (of 16)
     - 11
     - 9
     - 0
     - 0
   * - worst SRAM pin against its registers, slow (ps)
     - +499
     - +495
     - -31
     - -27
   * - earliest and latest flop of clk_acq, slow (ns)
     - 3.627, 4.670
     - not run
     - 3.451, 4.839
     - 2.919, 4.589
   * - mean insertion at the flops of clk_acq, slow and fast (ns)
     - 3.956, 1.854
     - not run
     - 3.983, not run
     - 3.532, 1.685
   * - setup WNS, slow (ns)
     - +0.214
     - +0.174
     - +0.072
     - +0.103
   * - delay cells
     - 3,920
     - 3,881
     - 4,364
     - 4,199

clock_report.py ran on placement estimates here, since no SPEF exists before
routing. report_clock_skew is left out because it measures the clock gates'
own pins against their enable registers (2.83 ns in cts-2).

Scan stitching and hold margin
------------------------------

The chains were stitched by location alone, and 865 of the 4,723 hops joined
registers of two clock branches. flow/stitch_scan.py now stitches each branch
in one piece, a wrapper's pin registers counting as a branch of their own,
which leaves 14 such hops and lengthens the links from 119.4 to 146.5 mm.

To size the margin we compared, endpoint by endpoint, the fast-corner hold
slack of groute-2 with that of signoff-2. The flow's side was timed twice, with
the platform's RC and with the corner-scaled RC and cut resistances of
flow/rc.tcl. The table takes the endpoints that repair held at the margin,
with a slack from 0.19 to 0.26 ns at groute-2, and gives how much each lost
by sign-off.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Largest loss, platform RC (ns)
     - Largest loss, rc.tcl (ns)
   * - scan hop within a branch
     - 1,189
     - 0.053
     - 0.051
   * - scan hop between branches
     - 126
     - 0.079
     - 0.077
   * - data within a branch
     - 445
     - 0.048
     - 0.039
   * - data between branches
     - 140
     - 0.103
     - 0.116
   * - SRAM inputs
     - 57
     - 0.046
     - 0.041
   * - ports
     - 24
     - 0.058
     - 0.052

Over all endpoints, not only those at the margin, the largest losses with
rc.tcl were 0.083 ns for scan hops within a branch, 0.168 ns between branches,
0.158 ns for data paths between branches and 0.393 ns for the scan_in port
paths. The worst sign-off hold of final-2 (+0.001 ns, ``scan_in[1]`` to
``u_lane1.u_peak.best_q[9]``) is such a port path, which had +0.394 ns at
groute-2 and was never near the margin.

The data paths between branches set the margin, since stitching can't remove
them. A margin of 0.15 ns leaves them about 35 ps at sign-off, and the paths
within a branch about 100 ps.

With the new stitching alone, at 0.2 ns, hold repair after the tree still
inserted 3,822 delay cells, because most hops within a branch start from
under 0.2 ns. At 0.15 ns it inserted 1,507. The delay cells in front of the
u_code inputs then stayed within 150 um, which at 0.2 ns they did not.

.. list-table::
   :header-rows: 1

   * - Figure
     - groute-2
     - groute-s20
     - groute-s15
   * - hold margin (ns)
     - 0.2
     - 0.2
     - 0.15
   * - delay cells after the tree
     - 3,920
     - 3,822
     - 1,507
   * - delay cells at global route
     - 4,126
     - 4,015
     - 1,642
   * - delay cell area at global route (um2)
     - 67,376
     - 65,563
     - 26,813
   * - setup WNS, slow, at place, cts and groute (ns)
     - +0.321, +0.214, -0.209
     - +0.261, +0.025, -0.105
     - +0.261, +0.014, -0.166
   * - setup TNS, slow, at groute (ns)
     - -0.209
     - -0.146
     - -0.197
   * - hold, fast, at groute (ns)
     - +0.199
     - +0.192
     - +0.089
   * - standard cell area at global route (um2)
     - 794,746
     - 791,386
     - 752,604
   * - check_slices.py at cts and groute
     - failed at both, paths up to 877.7 um
     - failed at both, u_code paths up to 212.4 um
     - passed at both, longest 122.5 um
   * - clock_report.py pairs failing at groute (of 16)
     - not run
     - not run
     - 0, worst 37 ps

Open
----

* None of this has been routed in detail or signed off. The hold margin of
  0.15 ns rests on the losses of final-2, whose tree differed, and on the
  wire estimates of flow/rc.tcl.
* The wrapper subtrees sit up to 0.76 ns late against the rest of their
  branch (cts-t1), which costs setup on paths out of the read registers and
  hold into the write registers. The worst hold of groute-s15 is such a path,
  ``u_lane1.u_fft.code_write_data[52]`` to ``u_code.wr_data_q[52]`` at
  +0.089 ns, which repair left under the margin. At a loss of 0.116 ns it
  would miss at sign-off.
* The flops of ``clk_acq`` now spread from 2.919 to 4.589 ns at the slow
  corner (cts-t3) against 3.627 to 4.670 ns (cts-2), since the moved gates
  start their branches earlier.
* The delay cells in front of the u_code inputs share one free row. At a
  margin of 0.2 ns they reached 212.4 um, so a second free row at u_code
  may be needed if the margin rises again.
* The scan_in port paths lose up to 0.39 ns from global route to sign-off.
* Global routing in groute-s15 leaves the same setup miss as groute-2
  (``u_lane1.u_fft.low_qc[23]/D``).
