Second pass to GDS
==================

We ran the whole flow from synthesis (``make final``) on the frozen RTL, with
the floorplan, synthesis and timing changes below, in a separate build folder
on 8 threads. The runs are place-4, cts-2, groute-2 and final-2, and the whole
flow took about 51 minutes, 29 of them in detailed routing and its antenna
rounds.

Rails at the macros
-------------------

In final-1 the Metal1 follow-pin rails ran across the whole core, under all
eight SRAMs, which LVS reported at every macro edge::

    fail macro/RM_IHPSG13_2P_1024x32_c2_bm_bist: 490068 faults at the macro's edge: a wire touches its inner Metal1 at (1339.23, 1289.09)

The rows were never cut at the macros, and the macro edges sat on row
boundaries, where the next row's rail lies. The floorplan now does three things:

* Each macro takes whole rows with at least one row height to spare, and is
  centred in them, so that both of its edges lie at least half a row (1.89 um)
  from a row boundary. The 2P banks take 103 rows with 1.99 um on each side.
* The macro stage cuts the rows around every macro with ``cut_rows``, 10 um to
  each side and 1 um above and below, before the slice registers are placed.
  Cutting in the grid stage left six rows uncut beside u_code, because the
  snapshot's slice registers already sat in them (``ODB-0386 ROW_33 contains
  35 placed instances and will not be cut``).
* Row pieces shorter than one TopMetal1 pitch plus a strap width (79.6 um) are
  removed, since a strap may miss them. These are the pieces between the macro
  columns, which were kept free of cells already.

The free row along each pin edge now also covers the part row between the
macro and the first whole row. pdngen reports every shape of VDD and VSS
connected.

scripts/check_floorplan.py has a new item that fails when a Metal1 supply
shape lies within the layer's spacing (0.18 um) of a macro outline, touching
included. On the database of final-1 it fails on every macro, 701 shapes in
all::

    FAIL  u_code: no Metal1 supply shape within 0.18 um of its outline, but 51, the first at (10.08, 200.12)
    FAIL  u_lane0.u_work0: no Metal1 supply shape within 0.18 um of its outline, but 103, the first at (10.08, 1674.32)
    FAIL  u_snap: no Metal1 supply shape within 0.18 um of its outline, but 32, the first at (10.08, 124.52)
    8 failed

On place-4 every item of the script passes.

Outline
-------

The core (2,658.24 x 1,663.20 um) and die (2,678.40 x 1,685.88 um) are now
fixed in the settings. The floorplan stage still prints the size derived from
the netlist. With the registers kept apart (below) it derives 2,665.44 x
1,663.20 um, and the frozen core stands at 54.1% utilization.

Register names in synthesis
---------------------------

The rtl check of signoff-1 found 255 RTL registers without a partner.
Synthesis had merged equal registers, for example ``u_capture.twiddle_cos_q``
and ``twiddle_sin_q`` (31 bits), ``key_b_q`` in both peak units and the
lanes' ``code_address`` and ``spectrum_address``. Every register outside the
SRAM wrappers is now marked keep through the generic passes, so that
opt_merge leaves it alone, and the mark is lifted before flop mapping, so that
unused and constant flops are still removed. The netlist holds 4,731 flops
against 4,620, and 111 RTL registers that were merged now have their own
flop. The logic cells fell by 97, and the synthesized area rose by 0.6% to
620,751 um2. The rtl check has not been rerun on this netlist.

Timing changes
--------------

* repair_design works to 80% of the slew and capacitance limits (margins of
  20%) in placement, after the tree and at global routing.
* Each SRAM clock pin joins the register leaf whose arrival lies nearest the
  middle of its wrapper's register arrivals, instead of the leaf with the most
  registers. For u_code the leaves span 3.447 to 3.894 ns at the tree stage,
  and the chosen leaf is at 3.588 ns.
* ``repair_clock_nets`` runs after the SRAM pins are hung, with a wire limit of
  300 um. It buffered 58 nets with 129 buffers.
* The hold margin is 0.2 ns at the tree, global route and shift stages,
  against 0.08 ns before. Hold repair after the tree inserted 3,132 buffers
  (629 in cts-1).

Figures
-------

Timing is from placement estimates up to the clock tree, global-route
estimates at global routing, and the flow's own extraction in the final stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
     - cts-1
     - cts-2
     - groute-1
     - groute-2
   * - setup WNS, slow (ns)
     - +0.091
     - +0.321
     - -0.021
     - +0.214
     - +0.008
     - -0.209
   * - hold, slow and fast (ns)
     - not run
     - not run
     - +0.087, +0.072
     - +0.304, +0.180
     - +0.136, +0.072
     - +0.482, +0.199
   * - flops
     - 4,620
     - 4,731
     - 4,620
     - 4,731
     - 4,620
     - 4,731
   * - delay cells
     - 0
     - 0
     - 1,374
     - 3,920
     - 1,549
     - 4,126
   * - cells, macros aside
     - 43,234
     - 42,827
     - 47,266
     - 49,480
     - 48,246
     - 50,477
   * - standard cell area (um2)
     - 645,601
     - 647,984
     - 741,277
     - 787,047
     - 748,627
     - 794,746

.. list-table::
   :header-rows: 1

   * - Figure
     - final-1
     - final-2
   * - setup WNS, slow (ns)
     - -0.373
     - -0.034
   * - setup TNS, slow (ns)
     - -2.194
     - -0.036
   * - setup WNS, fast (ns)
     - +1.919
     - +1.922
   * - hold, slow and fast (ns)
     - -0.076, -0.044
     - +0.120, +0.017
   * - hold at SRAM inputs, slow and fast (ns)
     - +0.191, +0.054
     - +0.378, +0.172
   * - capture unit setup, slow (ns)
     - see signoff-1
     - +2.869
   * - router violations after the last pass
     - 0
     - 0
   * - cells, macros and fill aside
     - 48,246
     - 50,492
   * - standard cell area (um2)
     - 748,627
     - 794,872

Global routing had no overflow. At groute-2 the only setup miss was one
endpoint in lane 1's butterfly (``u_lane1.u_fft.low_qc[23]/D``, -0.209 ns),
which the extracted layout puts at +0.718 ns. The worst path of final-2 is in
the twiddle table, from ``u_twiddle.index_q[2]`` to
``u_twiddle.cos_value[7]`` (-0.034 ns). The capture unit, which failed
signoff-1 by 1.096 ns, has 2.869 ns of slack. The flow's own check reports no
pin over its slew or capacitance limit, and three nets with a fanout of 9
(``fanout15855/X``, ``fanout15891/X``, ``place14968/X``). Detailed routing took
15 minutes for its first passes and two rounds of antenna repair, and
check_antennas then found no violation.

Own checks on final-2
---------------------

* scripts/check_floorplan.py on place-4 and on final-2: every item passes,
  and no Metal1 supply shape is near a macro.
* scripts/check_slices.py passes on place-4 and cts-2 and fails from groute-2
  on. Repair at global routing leaves four address registers of u_code and
  two pin registers of u_lane0.u_work0 (``wr_data_q[7]``, ``wr_addr_q[4]``)
  no longer fixed, and on final-2 the net from ``u_lane0.u_work1`` pin
  A_DIN[31] to its register spans 884.7 um. final-1 failed this script on
  three macros as well.
* scripts/clock_report.py with the SPEF of final-2 fails 8 of 16 macro and
  corner pairs, against 1 on final-1. The pin registers of one wrapper spread
  further apart than before (u_code 3,690 to 4,450 ps at slow, against 3,519
  to 3,811 ps), and a leaf in the middle of that spread can't be within 150 ps
  of both ends. The spread was already 447 ps at the tree stage, before
  ``repair_clock_nets`` ran. That step then put two buffers between
  u_lane0.u_work0's copy buffer and its parent net, because the copy buffer
  stands at the macro pins, far from the parent. We have not separated the
  two causes.

::

    FAIL  u_code           A_CLK   3828 ps, 140 pin registers   3690 to   4450 ps, worst +622 ps (u_code.wr_data_q[58] against A_CLK) within 150
    FAIL  u_lane0.u_work0  A_CLK   4039 B_CLK   4039 ps, 86 pin registers   3736 to   4039 ps, worst -303 ps (u_lane0.u_work0.wr_en_q against B_CLK) within 150
    FAIL  u_snap           A_CLK   4530 ps, 75 pin registers   4110 to   4530 ps, worst -420 ps (u_snap.wr_data_q[25] against A_CLK) within 150

Sign-off on final-2
-------------------

``signoff run signoff/acq.toml -j 8`` ran on final-2 to the end (signoff-2),
with the build folder passed as ``-D build=...``. Its verdict was SIGNOFF
FAIL. The failures that are not stale pending rows::

    fail setup/func/slow_1p08V_125C: -0.64186 ns (at least 0), u_twiddle.index_q[2]/Q to u_twiddle.cos_value[7]/D; 13 of 9923 endpoints miss, by 5.546 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _63819_/Y 306.9 fF (at most 300)
    fail registers: 172 of 4638 registers' next states differ from the RTL: u_lane0.u_peak.list_a_q[0][0], ...
    fail rule/NW.b1: 6 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2085.14, 1286.28) in acq, (1339.22, 1286.28) in acq, (593.30, 1286.28) in acq and 3 more

* LVS passed every item, so the rails no longer touch the macros.
* Hold passed at both corners, by +0.095 ns at slow and +0.001 ns at fast
  (``scan_in[1]`` to ``u_lane1.u_peak.best_q[9]``, a port path in mode
  func). Slew, clock slew, parasitics, structure, equiv, power and ir passed
  too. The static drop is 0.06% on VSS and 0.07% on VDD, and power is
  69.6 mW.
* The pending rows for hold, slew, clocks:slew, parasitics, structure:loop,
  structure:drivers, equiv:outputs, equiv:loops, power:run, ir:run,
  rtl:outputs, rtl:loops, lvs:macro/* and goals now fail only because nothing
  fails under them.
* Setup misses by 0.642 ns in the twiddle table's decode, against -0.034 ns
  from the flow's own extraction. The index register drives the decode through
  minimum cells (a nand2_1 into 162 fF), and sign-off adds 12% to the RC. The
  flow repairs setup with no margin.
* One inverter (``_63819_``, sg13g2_inv_1) drives 306.9 fF, which the flow's
  check at nominal RC did not show.
* rtl improved from 796 to 172 unmatched next states, and from 255 to 137 RTL
  registers without a partner. The rest are the peak units' two-dimensional
  lists (``list_a_q``, ``key_a_q``), whose bit names differ between the RTL
  and the netlist (``u_lane1.u_peak.list_a_q[0][100]`` in the netlist).
* NW.b1 fails at the middle of each north macro's pin edge, 0.9 um under the
  macro. The row under a north macro ends 1.985 um below it, and the well of
  a cell in that row reaches over the row edge, which leaves less than 1.8 um
  of PWell to the macro's own NWell. The south macros, mirrored, do not show
  it.
* lock, design, size, bench, crossings, coverage, placement, antenna, corners,
  grid, sdc, routing, gatesim, macros and mutants passed. The kit's extra DRC
  rules and density were not run (``decks.extra_rules`` is false above 10,000
  cells).

Open
----

* SRAM clock pins against their pin registers, above. Two changes can be tried
  in turn, each judged at the tree stage: running ``repair_clock_nets`` before
  the SRAM pins are hung, and placing each copy buffer beside the leaf buffer
  it copies, so that the long wire lies after it.
* Pin registers that repair at global routing no longer holds fixed.
* Setup in the twiddle table at sign-off RC. A setup margin in the repair
  after the tree and at global routing is the first thing to try.
* The inverter over its capacitance limit, which needs a margin that survives
  the 12% of sign-off RC, or a repair on extracted parasitics.
* Hold repair to 0.2 ns inserted 3,920 delay cells after the tree, against
  1,374 in cts-1. Hold passes at sign-off, but the margin has not been
  reduced to find the smallest that does.
* NW.b1 under the north macros. Two whole spare rows a macro instead of one
  would put each edge about 3.9 um from its row boundary.
* The peak units' list registers in the rtl check, which need their names kept
  bit for bit or an entry under ``[[retimed]]``.
