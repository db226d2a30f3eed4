Clock arrival spread on clk_acq
===============================

The run of merge 956528b (cts-m, groute-m) missed setup at global route by
0.450 ns (TNS -0.523 ns) on ``u_twiddle.index_q[3]`` to
``u_twiddle.part_sin_q[18]``. The launching index registers in the spine got
the clock up to 0.9 ns after the capturing registers in the control band. We
reran the tree and global-route stages on the placement of that run, on 4
threads, to find where the spread of the register arrivals comes from. Nothing
was routed in detail, so sign-off has not seen these changes.

Cause
-----

The tree builder balances the latency of its subtrees (68 delay buffers on
clk_acq) and then leaves them. repair_clock_nets, run after it at 300 um,
split 51 clock nets with 114 buffers, and every leaf behind such a net came
late by one to five buffer delays. The worst path of groute-m shows five of
them between ``clkbuf_4_4__f_clk_acq_regs`` and the leaf of ``index_q[3]``.

Those long nets exist because the last level of each branch tree serves some
clusters far from its branch point. In the register tree of clk_acq the
branch points of levels 1 to 4 all stand near the clock entry, and
``clkbuf_4_4__f_clk_acq_regs`` at (1569, 314) drives the leaf of the index
registers at (508, 767). The capture branch and the peak branch of lane 0 have
the same pattern, with leaves at the west and east edges about 1.2 mm from
their branch point.

Fix
---

The builder now repairs long nets itself (``-repair_clock_nets``), before its
latency balancing, so that the balancing counts those buffers. The repair
after the tree stays for slew, at 600 um instead of 300 um. On its own
(cts-b1) the builder's repair split only 2 nets and left leaf wires of up to
1.3 mm, whose clock pins read 1.52 ns of slew at global route, so the later
repair is still needed. A clustering unbalance ratio of 0.9 (cts-b2) gave the
same tree as cts-b1 and was dropped. Builder repair with the later repair at
300 um (cts-b3) gave the spread of cts-m again.

Arrivals are at the clock pins of the 4,778 registers of clk_acq (clock gates
left out), slow corner, from placement estimates with the wire RC of
flow/rc.tcl, for each run's database. They read about 0.1 ns lower than
scripts/clock_report.py, whose RC differs. The spread outside the SRAM
subtrees leaves out the 731 pin registers under the wrapper roots.

.. list-table::
   :header-rows: 1

   * - Figure
     - groute-m
     - cts-b1
     - cts-b3
     - cts-b4
   * - clock nets split after the tree
     - 51 (114 buffers)
     - none
     - 51 (114 buffers)
     - 22 (35 buffers)
   * - earliest and latest register (ns)
     - 3.045, 4.507
     - 3.077, 4.046
     - 3.002, 4.454
     - 2.924, 4.036
   * - spread, all registers (ns)
     - 1.462
     - 0.969
     - 1.452
     - 1.112
   * - 1st to 99th percentile, outside the SRAM subtrees (ns)
     - 1.276
     - 0.747
     - 1.259
     - 0.719
   * - mean insertion (ns)
     - 3.673
     - 3.577
     - 3.638
     - 3.455
   * - clock pins over 150 ps of slew
     - not measured
     - 19 (up to 860 ps)
     - 0
     - 5 (up to 248 ps)

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-m, groute-m
     - cts-b1, groute-b1
     - cts-b4, groute-b4
   * - setup WNS at cts (ns)
     - +0.028
     - +0.043
     - +0.066
   * - hold buffers inserted at cts
     - 1,553
     - 763
     - 719
   * - hold, fast, at cts (ns)
     - not kept
     - +0.128
     - +0.133
   * - setup WNS and TNS at groute (ns)
     - -0.450, -0.523
     - -0.285, -0.352
     - 0.000, 0.000
   * - hold, fast, at groute (ns)
     - +0.075
     - +0.137
     - +0.122
   * - twiddle table at groute (ns)
     - -0.450
     - -0.285
     - +0.010
   * - clock_report.py at cts
     - not run
     - 0 of 16 failing
     - 0 of 16 failing, worst 33 ps
   * - check_slices.py at cts and groute
     - passed
     - passed
     - passed

Global routing of cts-b4 meets setup with no slack to spare (worst
``u_lane1.u_fft.high_qc[21]``, 0.000 ns), and the twiddle table has +0.010 ns
(``u_twiddle.index_q[5]`` to ``u_twiddle.part_sin_q[34]``). In cts-b4 the
index registers still get the clock at up to 3.70 ns and the part_sin and
part_cos registers from 3.07 ns, so the twiddle path starts about 0.6 ns late.

Twiddle table placement
-----------------------

The decode cells and the part_sin and part_cos registers sit in the control
band, about 450 um south of ``index_q`` in the spine, and the worst path
crosses 800 um in x (cells at x 258, 1130 and 838). Placement had +1.244 ns
on this group with ideal clocks, so the path costs wire, not logic depth. With
only 10 ps left at global route, the next step is a region in global placement that holds ``u_twiddle.index_q``,
the part registers and the cells of the cone between them, found by query
from the named registers since the decode cells are flat, beside the
consumers of ``part_sin_q`` and ``part_cos_q`` in the control band. The index
registers then share a leaf neighbourhood with their captures as well.

Open
----

* The spread outside the SRAM subtrees is still 0.72 ns (1st to 99th
  percentile) in cts-b4, against a goal well under 0.5 ns. Most of it lies
  inside single branch trees: the register tree of clk_acq spans 0.83 ns, the
  branch of lane 0 0.66 ns and the capture branch 0.58 ns, from the far
  leaves described above. A tree whose last level reaches those clusters,
  or leaves re-hung on a nearer branch point of the same level, is not built.
* The 5 clock pins over 150 ps at the slow corner in cts-b4 were not timed at
  the typical corner, where sign-off holds them to 150 ps.
* The cts.tcl comments were reworded after cts-b4; the commands are those of
  that run.
