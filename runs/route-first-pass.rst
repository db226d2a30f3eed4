First pass to GDS
=================

We took place-3 through the clock tree, global and detailed routing and the
final views (``make final``), and ran ``signoff run signoff/acq.toml -j 8`` on
the result. Timing in the flow is at slow_1p08V_125C and fast_1p32V_m40C in
one session, with the SRAMs' slow and fast_1p32V_m55C views. Hold is repaired
at both corners with a margin of 0.08 ns, and scan_en is left free in the flow
so that the scan paths get hold repair as well.

.. image:: acq-route.png

Clock tree
----------

The tree uses sg13g2_buf_4, buf_8 and buf_16 with clusters of at most 8 sinks
and a buffer every 100 um on the trunk. The SRAM clock pins are taken off
their nets before the tree is built and are put on the parent net of the leaf
that clocks most of their wrapper's registers. Every such leaf already had 8
sinks, so each macro got a copy of that leaf buffer of its own::

    CTS u_spec0.u_macro gets u_spec0.u_macro_clock_buffer beside clkbuf_leaf_19_clk_acq_regs on clknet_5_10_0_clk_acq_regs
    CTS u_lane1.u_work1.u_macro gets u_lane1.u_work1.u_macro_clock_buffer beside clkbuf_leaf_235_u_gate_lane1.gated_clk_regs on clknet_6_33_0_u_gate_lane1.gated_clk_regs

After the tree the SDC is read again with ``::clock_tree_built`` set, so that
the port budgets count from the registers' mean arrival. The insertion delay
is about 3.9 ns at the slow corner. Freeing scan_en put 815 buffers on its net.
Hold repair before routing found 914 endpoints, the worst at an SRAM data
input (``u_code.u_macro/A_DIN[18]`` at -0.951 ns), and inserted 629 buffers.

Global and detailed routing
---------------------------

Global routing had no overflow in its first pass, with adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          232200         81377           35.05%             0 /  0 /  0
    Metal3          423879        150479           35.50%             0 /  0 /  0
    Metal4          563188         51722            9.18%             0 /  0 /  0
    Metal5          964586         77910            8.08%             0 /  0 /  0
    TopMetal1         160015          7309            4.57%             0 /  0 /  0

Before global routing, 757 diodes were put at SRAM inputs driven by logic and
at the gates that SRAM outputs drive, since the SRAM abstracts carry no
antenna areas. repair_antennas then added 39 diodes and 138 jumpers. A stage
in mode shift repaired six removal misses of rst_acq_n through the
synchronizer's bypass (-0.236 ns at ``u_snap.rd_q/RESET_B`` before).

Detailed routing took 31 minutes on 8 threads, with 11,302 violations after
the first pass, none after the last, and one round of antenna repair for 7
nets. The GDS holds the router's vias (155,325 Via1, 146,992 Via2, 14,766
Via3, 7,220 Via4, 484 TopVia1).

Sign-off
--------

The first sign-off run failed. Its timing lines::

    fail setup/func/slow_1p08V_125C: -1.0957 ns (at least 0), u_capture.rotate_q/Q to u_capture.term_qs_q[15]/D; 21 of 9701 endpoints miss, by 12.41 ns in all
    fail hold/func/slow_1p08V_125C: -0.12234 ns (at least 0), u_capture.sum_q_q[5]/Q to u_lane1.u_specmul.step[1]/SCD; 16 of 9696 endpoints miss, by 1.063 ns in all
    fail hold/func/fast_1p32V_m40C: -0.050043 ns (at least 0), u_capture.sum_valid_q/Q to u_spec1.wr_data_q[11]/SCD; 8 of 9696 endpoints miss, by 0.1527 ns in all
    fail slew/func/slow_1p08V_125C: 9 pins over; worst _68878_/A 2.622 ns (at most 2.507), place12996/A 2.622 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_gate_lane0.enable/Q 305.9 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 248.22 ps (at most 150), smp_data_stage1_q[1]/CLK; 2 of 4620 pins over

Every setup miss is in the capture unit, whose registers spread from the
snapshot SRAM to both lanes. Its nets are long and driven by minimum cells,
and the extracted, derated wires took it from +0.661 ns at global routing to
-1.096 ns::

     2  145.9107    0.9228    0.9583    4.5154 ^ u_capture.rotate_q/Q (sg13g2_sdfrbpq_1)
    16  182.9313    1.1558    1.1236    5.6390 ^ fanout16292/X (sg13g2_buf_1)
     3  153.3462    1.5303    1.7617    7.4007 v _68843_/Y (sg13g2_nand2_1)
     6  175.8291    2.6205    2.0894   10.1462 ^ _68873_/Y (sg13g2_o21ai_1)

The hold misses are scan hops from the capture unit into lane 1 and the
spectrum. The capture clock gate's branch reaches its registers at 3.22 ns and
lane 1's branch at 3.96 ns, so a hop with no logic between them has 0.74 ns of
skew to cover, and the 0.08 ns margin on placement estimates was not enough.

Two failures came from net names and not from the layout. buffer_ports left an
internal net named ``hrdata[4]``, which the written netlist joined to the port
(``fail drivers`` and ``fail loop`` in structure, ``the loop through hrdata[4]``
in equiv). The output port nets carry the names of their registers, so the
SPEF reader took ``cm_res_data[5]:10`` for a pin of the register
``cm_res_data[5]`` and lost that net's coupling (``fail`` in parasitics). The
final stage now renames both kinds of net (63 nets). A rerun of the final
stage on this route has not been made yet.

The run also failed these checks:

* lvs: every SRAM has faults at its edge, for example
  ``490068 faults at the macro's edge: a wire touches its inner Metal1 at
  (1339.23, 1289.09)`` on RM_IHPSG13_2P_1024x32_c2_bm_bist. The Metal1
  follow-pin rails of the core grid run across the whole core, under all
  eight macros (701 rail segments overlap a macro in the final database),
  because the rows are not cut at the macros and the grid's halo does not cut
  follow-pin rails. With ``cut_rows`` before pdngen the rails stop at the
  macro edges, but 717 of them then abut a macro, and a rail along a row
  boundary still overlaps the south macros' top edges. The macros sit on row
  boundaries, so the fix needs the macros moved off the rails as well as cut
  rows with a margin.
* power and ir stopped on the SPEF naming fault above
  (``the parasitics do not fit the layout (pin cm_res_data[5]:10 not found)``).
* rtl: ``fail sync/hresetn: the design's JSON says "sync": true, but hresetn
  resets registers only asynchronously``, and 796 register next states not
  proved, with 255 RTL registers and 165 netlist registers without a partner
  (``unmatched registers u_capture.output_q_q[0]``). Synthesis renames and
  merges registers. equiv, which compares the synthesized and the final
  netlists, failed only on the hrdata[4] loop.

These checks passed: lock, design, size, bench, crossings, coverage,
constrained, exceptions, sdc, placement, corners, antenna, grid, routing,
gatesim, macros and mutants.

Figures
-------

Timing in the flow is from placement estimates up to the clock tree, from the
global route up to detailed routing, and from the flow's own extraction in the
final stage. The sign-off column uses its own extraction with the RC of each
corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1
     - groute-1
     - final-1
     - signoff-1
   * - setup WNS, slow (ns)
     - -0.021
     - +0.008
     - -0.373
     - -1.096
   * - setup TNS, slow (ns)
     - -0.082
     - 0.000
     - -2.194
     - -12.41
   * - setup WNS, fast (ns)
     - +1.740
     - +1.903
     - +1.919
     -
   * - hold, slow (ns)
     - +0.087
     - +0.136
     - -0.076
     - -0.122
   * - hold, fast (ns)
     - +0.072
     - +0.072
     - -0.044
     - -0.050
   * - hold at SRAM inputs, slow and fast (ns)
     - +0.087, +0.088
     - +0.268, +0.098
     - +0.191, +0.054
     -
   * - cells, macros aside
     - 47,266
     - 48,246
     - 48,246
     -
   * - standard cell area (um2)
     - 741,277
     - 748,627
     - 748,627
     -
   * - runtime (s)
     - 127
     - 160 and 54
     - 1,872 and 89
     -

Open
----

* The rails under the macros need the macros placed off the row boundaries
  and the rows cut around them, which changes the floorplan and every stage
  after it.
* Setup in the capture unit needs its long nets buffered before routing (a
  tighter slew bound in the flow's repair) or a repair on extracted
  parasitics after routing.
* Hold on the scan hops between gated branches needs the capture branch
  brought nearer to the lanes' insertion delay, or a larger margin.
* scripts/clock_report.py on final-1 passed 15 of 16 macro and corner pairs.
  u_code failed at the slow corner, where its 140 pin registers span 3,519 to
  3,811 ps and ``u_code.wr_data_q[18]`` is clocked 194 ps before A_CLK
  (limit 150 ps). Its registers hang on many leaves, and the macro follows
  only the most common one.
* Two registers at the west edge (``smp_data_stage1_q[1]``) sit on a trunk
  net of about 1,000 um, which gives 248 ps of clock slew at the typical
  corner.

Not checked
-----------

* The kit's DRC deck had not finished when this record was written. After
  about 35 minutes it was at rule M1.f of the main deck. KLayout warns while
  reading the GDS that some records are longer than 0x8000 bytes.
* The final figures in this record come from the flow's extraction with a
  single nominal SPEF read at both corners.
* The renamed nets were checked by writing the netlist and the SPEF from this
  database (63 nets renamed, no unmatched SPEF node). The final stage and
  sign-off have not been rerun with them.
* The utilization in the final stage's summary counts the fill cells (98.2%).
