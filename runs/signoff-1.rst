Whole sign-off run on final-1
=============================

``signoff run signoff/acq.toml -j 8`` ran on final-1 (commit 05fdc1f RTL,
before the capture unit registered its twiddle inputs). The run was stopped
while the DRC deck was still on its extra rules, about 75 minutes in, so it
wrote no report.json, and drc, power, ir, goals, faults and record have no
verdict from it. The lines below are the tool's own, as printed.

Passed
------

lock, design, size, bench, crossings, coverage, placement, corners, antenna,
grid, constrained, exceptions, sdc, routing, gatesim, macros and mutants. In
particular the bench passed on the RTL and, in gatesim, on the synthesized and
final netlists from three random starts and from all ones, and routing found
no router violation, open or short.

Failed
------

::

    FAIL  structure    5 of 7 items passed
            fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (_59207_, place10359)
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": hrdata[4]
    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 9 pins over; worst _68878_/A 2.622 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_gate_lane0.enable/Q 305.9 fF (at most 300)
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 2 of 47263 loaded nets have no or partial parasitics (unrouted or open?): cm_res_data[5], cm_res_data[6]
    FAIL  slack        35 of 42 items passed
            fail setup/func/slow_1p08V_125C: -1.0957 ns (at least 0), u_capture.rotate_q/Q to u_capture.term_qs_q[15]/D; 21 of 9701 endpoints miss
            fail hold/func/slow_1p08V_125C: -0.12234 ns (at least 0), u_capture.sum_q_q[5]/Q to u_lane1.u_specmul.step[1]/SCD; 16 of 9696 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.050043 ns (at least 0), u_capture.sum_valid_q/Q to u_spec1.wr_data_q[11]/SCD; 8 of 9696 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 248.22 ps (at most 150), smp_data_stage1_q[1]/CLK; 2 of 4620 pins over
    FAIL  equiv        5 of 7 items passed
            fail loops: only in the final netlist: the loop through hrdata[4], the loop through net16203
    ERROR power        the parasitics do not fit the layout (pin cm_res_data[5]:10 not found)
    FAIL  rtl          4 of 8 items passed
            fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
            fail registers: 796 of 4481 registers' next states differ from the RTL
            note: 255 registers of the RTL have no partner
    FAIL  lvs          9 of 12 items passed
            fail macro/RM_IHPSG13_2P_1024x32_c2_bm_bist: 490068 faults at the macro's edge: a wire touches its inner Metal1 at (1339.23, 1289.09)

Causes and fixes
----------------

* Net names. buffer_ports left an internal net named ``hrdata[4]``, which the
  written netlist joins to the port, and the output port nets carried the
  names of their registers, which the SPEF reader took for pins. This one
  cause gives the structure, equiv and parasitics failures and stops power and
  ir. The final stage now renames both kinds of net. It has not been rerun.
* Setup in the capture unit. The twiddle values crossed from the middle of
  the spine into the rotation arithmetic in one cycle. The capture unit now
  registers them first (RTL freeze commit).
* Hold on scan hops from the capture unit's gated branch into lane 1's, whose
  arrivals differ by 0.74 ns. Hold repair before routing used a 0.08 ns
  margin on estimated wires, which the extracted wires used up.
* LVS at every SRAM. The core's Metal1 rails run under the macros, whose edges
  sit on row boundaries. The floorplan must cut the rows with a margin.
* rtl. design.json said hresetn was a synchronous reset, which it is not
  (fixed). Synthesis merges and renames registers, so 255 RTL registers have
  no partner in the netlist. Synthesis must keep the RTL's register names.
* Clock slew at typical on two sample-port registers at the end of a long
  trunk net.

Not checked
-----------

drc, power, ir, goals, faults and record have no verdict from this run. Every
failure above stands in ``signoff/pending`` with its figure.
