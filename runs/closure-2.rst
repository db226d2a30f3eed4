Closure, third pass: folded twiddle table
==========================================

What changed, and why
---------------------

signoff-3 on final-4 left three items (`Closure, first and second pass
<closure-1.rst>`_): setup in the twiddle decode (-0.320 ns), three drivers over
the capacitance limit after the ECO's full reroute, and one clock buffer over
the fanout limit. This pass changed:

* **Clock fanout.** flow/cts.tcl splits every clock net with more than eight
  loads among copies of its driver, right after the tree builder. In cts-5, cts-6
  and cts-7 it split one net, ``clknet_0_u_snap_clock`` (16 loads, two
  copies).
* **ECO repair of its own nets.** The ECO stage repaired on the extracted
  parasitics without any wire estimate for the nets that it changed itself
  (the repairer warns EST-0027 and falls back to wire-load models). It now
  takes placement estimates first and then reads the extracted files, which
  stand for every unchanged net, and repairs capacitance and slew at the 20%
  margins of the earlier stages instead of 10%. Estimates from the routed
  block's guides stopped the repair (``RSZ-0074``, a guide that misses a pin),
  and so did incremental global routing (``GRT-0703``), both in eco-5 on the
  unfolded table. The stage therefore routes the block globally in full after
  its repair, ahead of the full detailed route it already made.
* **Setup margins.** The repair after the tree works to 0.4 ns, the repair at
  global route and the ECO to 0.3 ns. In final-4 the twiddle decode lost
  0.48 ns from global route to extraction and 0.36 ns to the ECO's reroute.
* **Folded twiddle table (RTL).** The table holds the first octant, half the
  entries, and folds the address ahead of its index register (plan, section
  on the butterfly loop).
* **Part registers at their decode.** A stage after global placement
  (flow/table_place.tcl) moves each of the twiddle table's part registers to
  the gate that drives it.

Attempts that did not serve
---------------------------

Each ran on the unfolded RTL of signoff-3, from the same global placement.

* A placement region for the twiddle table: the global placer counted every
  fixed cell of the core into the region, set a target density of -0.05 and
  stopped in timing-driven mode (``RSZ-2008``). Not used.
* Net weights of 4 on the 6,031 nets inside the table, with global placement
  run again: the table's registers still spread from x = 797 to 1,408 um and
  y = 230 to 799 um, against 472 to 1,485 and 227 to 802 before. Not used.
* The index register moved to the median place of the decode it drives (run
  cts-5d): the tree then clocked it at 4.01 ns against 2.83 ns for the part
  registers, and the table read -0.042 ns after the tree, against +0.654 ns
  without the move. Moved to the part registers instead (runs cts-5p,
  groute-5p), it read +0.456 ns after the tree and -0.271 ns after repair at
  global route.
* Margins alone on the unfolded table (runs cts-5, groute-5): +0.654 ns after
  the tree, -3.55 ns for the worst path at global route before repair and
  -0.420 ns after it. The deepest decode path ran through about twenty gates,
  most of them of minimum size, and ended in a 2.6 ns wire into
  ``u_twiddle.part_sin_q[1]``.

Figures by stage
----------------

All stages ran on 8 threads unless noted. Setup is at slow_1p08V_125C, hold
the worst of both corners, the twiddle column the worst slack of the path
group ``twiddle table``. Area is standard-cell area without macros and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Setup WNS (ns)
     - Twiddle (ns)
     - Hold, fast (ns)
     - Cells
     - Area (um2)
     - Time (s)
   * - cts-5, 7 threads
     - unfolded, margins
     - +0.405
     - +0.654
     - +0.133
     - 49,275
     - 772,247
     - 195
   * - groute-5, 7 threads
     - unfolded, margins
     - -0.420
     - -0.420
     - +0.072
     - 50,291
     - 780,068
     - 467
   * - cts-5p, 7 threads
     - unfolded, index at the part registers
     - +0.400
     - +0.456
     - +0.128
     - not recorded
     - not recorded
     - 183
   * - groute-5p, 7 threads
     - unfolded, index at the part registers
     - -0.271
     - -0.271
     - +0.070
     - not recorded
     - not recorded
     - 590
   * - place-6, 7 threads
     - folded
     - +0.106
     - +0.596
     - not timed
     - 41,442
     - 640,117
     - 123
   * - cts-6, 7 threads
     - folded
     - +0.397
     - +0.574
     - +0.119
     - 45,671
     - 737,630
     - 258
   * - groute-6, 7 threads
     - folded
     - +0.220
     - +0.915
     - +0.150
     - 46,603
     - 744,624
     - 247
   * - place-7, 6 threads
     - folded, part registers at their decode
     - +0.106
     - +0.936
     - not timed
     - 41,428
     - 639,936
     - 104
   * - cts-7, 6 threads
     - folded, part registers at their decode
     - +0.441
     - +0.605
     - +0.137
     - 45,678
     - 737,771
     - 158
   * - groute-7, 6 threads
     - folded, part registers at their decode
     - +0.216
     - +1.187
     - +0.136
     - 46,577
     - 744,245
     - 206

groute-7 had no overflow. From there the run continued as route-7, eco-7 and
final-7.

Routing, ECO and final of the folded table
------------------------------------------

route-7 took 1,585 s on 8 threads, with no violation left after its first
detailed route and its antenna rounds. The ECO stage eco-7 (1,949 s) read on
its own extraction, before and after its repair and full reroute::

    ECO before slow: worst setup 0.601 ns, total 0.000 ns, worst hold 0.057 ns
    ECO before fast: worst setup 2.196 ns, total 0.000 ns, worst hold -0.004 ns
    ECO after slow: worst setup 0.694 ns, total 0.000 ns, worst hold 0.242 ns
    ECO after fast: worst setup 2.188 ns, total 0.000 ns, worst hold 0.032 ns

Its repair found 15 slew, 2 fanout and 2 capacitance violations and no setup
endpoint under the 0.3 ns margin. It inserted 11 buffers, resized 3 cells and
added 6 hold buffers. The twiddle decode gave back nothing this time: the
worst setup path of final-7 is no longer in the table.

Sign-off of final-7
-------------------

The whole run signoff-4 (``signoff run signoff/acq.toml -j 14 --record``, 23
minutes, after ``make views``) ended::

    SIGNOFF FAIL acq (not signed off): 29 passed; failed: clocks; not applicable: frozen, levels, faults, record
    fail slew/func/typ_1p20V_25C: 160.12 ps (at most 150), u_lane0.u_specmul.bin_delay[12]/CLK; 1 of 4796 pins over

Every timing and electrical item passed: setup +0.694 ns at slow, hold
+0.032 ns at fast, no capacitance, slew or fanout miss. The one miss is the
clock slew at one flop. Its clock pin hangs directly on a branch net of the
``u_gate_lane0`` subtree that also drives four leaf buffers and runs 960 um
from above the south macro row into the control band. The tree builder left
such flops on 50 branch nets, 61 in all.

The ECO stage now moves every flop that hangs on a clock net beside leaf
buffers onto a copy of one of those buffers, placed in the middle of the
flops it takes, ahead of its repair. That puts each of them at the depth of
its neighbours' leaves. eco-8 ran the stage on route-7 and gives final-8.

ECO and sign-off of final-8
---------------------------

eco-8 (1,833 s on 8 threads) moved 61 flops of 50 branch nets onto 50 new
buffers, then repaired as eco-7 had, with one more hold buffer. Its own
extraction read::

    ECO before slow: worst setup 0.601 ns, total 0.000 ns, worst hold 0.109 ns
    ECO before fast: worst setup 2.200 ns, total 0.000 ns, worst hold 0.000 ns
    ECO after slow: worst setup 0.810 ns, total 0.000 ns, worst hold 0.285 ns
    ECO after fast: worst setup 2.178 ns, total 0.000 ns, worst hold 0.019 ns

The whole run signoff-5 on final-8 (``signoff run signoff/acq.toml -j 14
--record``, 23 minutes, after ``make views``, which tested the views as run
views-4) ended::

    SIGNOFF PASS acq: 30 passed; not applicable: frozen, levels, faults, record

The worst clock pin slew at the typical corner fell from 160.12 to 46.28 ps.
The worst paths of signoff-5:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Path
     - Hold (ns)
     - Path
   * - func, slow
     - +0.810
     - ``u_seq.load_from_code[1]`` to ``u_lane1.u_fft.entry[129]``
     - +0.260
     - ``scan_in[6]`` to ``u_lane0.u_peak.list_b_q[51]/SCD``
   * - func, fast
     - +2.198
     - ``cm_res_ready`` to ``cm_res_data[41]``
     - +0.019
     - ``u_lane1.u_specmul.spectrum_element[10]`` to ``u_spec0.rd_addr_q[9]``
   * - shift, slow
     - +8.323
     - ``u_ahb.hold_doppler_centre_q[3]`` to ``u_ahb.doppler_centre_copy_q[3]``
     - +0.260
     - ``scan_in[6]`` to ``u_lane0.u_peak.list_b_q[51]/SCD``
   * - shift, fast
     - +9.002
     - ``u_ahb.hold_doppler_centre_q[3]`` to ``u_ahb.doppler_centre_copy_q[3]``
     - +0.019
     - ``u_lane1.u_specmul.spectrum_element[10]`` to ``u_spec0.rd_addr_q[9]``

Other figures of signoff-5: no capacitance, slew or fanout miss (worst slow
slew 2.33 ns against 2.507 at ``u_lane0.u_specmul.spectrum_element[10]/D``),
static drop 0.061% on ``VDD`` and 0.053% on ``VSS`` at 68.9 mW, DRC and LVS
clean, 46,687 cells in 747,070 um2 (57.3%), coverage 99.82% of lines and
99.60% of branches, 30 of 30 mutants and 17 of 20 in control. The project's
own checks pass on final-8: ``scripts/check_slices.py`` (longest data net
130.3 um, at ``u_code`` A_DIN[37]), ``scripts/clock_report.py`` (worst 24 ps),
``scripts/check_floorplan.py``, ``scripts/scan_shift.py`` (chains of 681 and
682 flops on ``clk_acq`` and 23 on ``hclk``) and ``scripts/four_state.sh``.

.. image:: acq-route.png

Left open
---------

* The worst hold slack at fast is +0.019 ns, below the few tens of ps that the
  hold margin aimed at. The ECO's hold margin is 0.03 ns, and its full reroute
  took 11 ps of that back.
* The longest SRAM data net grew from 74.3 um in final-4 to 130.3 um in
  final-8, inside the 150 um limit. The full reroute of the ECO stage is the
  likely cause and was not traced.
* final-8 was built with mixed thread counts (global placement on 7 threads,
  placement to global route on 6, the rest on 8). The clean rebuild rebuild-1
  on 8 threads gave the same databases bit for bit (record Release 1.0).
* 61 flops hung on branch nets of the tree until the ECO stage. The fix sits
  in the ECO stage, which works on the routed database, and not in the tree
  stage itself.
