Closure run
===========

This run takes the changes that followed signoff-2 through the whole flow
together. They are, by cause:

* The flow estimated and extracted at nominal RC, where sign-off extracts the
  slow corner at maximum and the fast one at minimum RC. flow/rc.tcl now sets
  the wire estimates of each corner as sign-off's extraction scales them, and
  the final and ECO stages extract one SPEF per corner (run rc-1, within 6 ps
  of signoff-2 on final-2, `Flow timing against sign-off <rc-corners.rst>`_).
* The twiddle table decode missed setup by 0.642 ns. The RTL now decodes each
  quarter of the quadrant into registers of its own, a cycle ahead of the
  unfold, so the table takes three cycles beside the butterfly loop, which
  stays at 7 cycles.
* The peak lists left 172 register names unmatched in the rtl check. They are
  packed vectors now, and the constant phase bit of each stream is no longer
  stored.
* Repair at global routing moved slice registers and put far loads on their
  nets. flow/keep_slices.tcl marks them in every stage from placement on, and
  scripts/check_slices.py stops the flow after every stage where it fails
  (`Tree, slices and hold <tree-and-hold.rst>`_).
* Each SRAM wrapper gets its own clock subtree, the scan chains stay within
  one clock branch, and the hold margin is 0.15 ns instead of 0.2 ns.
* The 2P banks' pin edges keep 2.415 um to the first row, which clears NW.b1
  (plan, Macro rows and wells).
* Sign-off feeds the grid at the chip's TopMetal2 crossings (interface note,
  section Supply).

All stages ran on 8 threads unless noted. The first pass (place-6, cts-m,
groute-m) showed that the clock tree spread the register arrivals by 1.5 ns,
and the second pass (cts-b4 on) took the tree stage from
`Clock arrival spread <clock-skew.rst>`_, on the placement of place-6.

First pass
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Cells
     - Time (s)
   * - place-6
     - +0.103
     - 0.000
     - not timed
     - 45,188
     - 104
   * - cts-m
     - +0.028
     - 0.000
     - +0.139
     - 49,465
     - 170
   * - groute-m
     - -0.450
     - -0.523
     - +0.075
     - 50,489
     - 513
   * - route-m
     - not timed
     - not timed
     - not timed
     - not recorded
     - 2,781
   * - eco-2, extracted, before repair
     - -0.848
     - -3.342
     - +0.069
     - not recorded
     - 
   * - eco-2, extracted, after repair and rerouting
     - -0.481
     - -0.673
     - +0.080
     - not recorded
     - 3,189

Only the twiddle decode failed at global route and after the ECO. Every
other path group kept 0.265 ns or more in eco-2::

    twiddle table                   155    -0.481  u_twiddle.part_cos_q[36]/D
    channel manager out              66     0.265  cm_res_data[38]
    channel manager in               34     0.328  cm_res_data[8]/D

The decode starts in the spine, where ``u_twiddle.index_q`` is clocked up to
0.9 ns after the ``part_*`` registers in the control band that capture it.
That spread comes from the clock tree and is described in
`Clock arrival spread <clock-skew.rst>`_. The placement also stretches the
decode over 450 um north to south and 800 um east to west.

The ECO stage met three faults of the router and of its own script:

* ``tee`` runs its command as a list in its own scope, so the route options
  written inside braces were never substituted, and the stage fell straight
  through to its fallback. Fixed.
* The router refused to read its own wires back on 70 nets at the SRAM pin
  edges and the ports (``DRT-1010 Unsupported non-orthogonal wire``), a few
  dozen at a time. With those nets cleared it routed every net again over the
  old wires, with 462,000 violations in the first pass, and was stopped. The
  stage now removes every signal wire after a repair and routes the block
  again on its guides.
* Repair left ``u_lane0.u_work1.rd_addr_q[5]`` placed instead of locked, at
  its own place, and the slice gate stopped the flow::

      FAIL  u_lane0.u_work1: ... 85 of 86 pin registers fixed ...: u_lane0.u_work1.rd_addr_q[5] is not fixed

  The stage now locks the kept registers again after repair.

The repair itself brought the slow setup from -0.848 to +0.042 ns on the
repairer's view (11 cells sized up), but the full reroute moved the long
decode nets and gave back -0.481 ns.

Second pass
-----------

The tree builder now repairs long clock nets before it balances the tree, and
the repair after the tree splits only nets over 600 um. The stages from cts-b4
on ran on the placement of place-6, the tree and routing stages on 6 threads
and the ECO and final stages on 8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Cells
     - Time (s)
   * - cts-b4
     - +0.066
     - 0.000
     - +0.133
     - 49,263
     - 202
   * - groute-b4
     - 0.000
     - 0.000
     - +0.122
     - 50,297
     - 528
   * - route-4, with two antenna rounds
     - not timed
     - not timed
     - not timed
     - not recorded
     - about 3,030
   * - eco-3, extracted, before repair
     - -0.477
     - -2.182
     - +0.072
     - not recorded
     - 
   * - eco-3, extracted, after repair and rerouting
     - -0.320
     - -0.632
     - +0.077
     - 50,369
     - 2,637
   * - final-4
     - -0.320
     - -0.632
     - +0.077
     - 50,369
     - 149

Again only the twiddle decode misses, now by 0.320 ns. The repair sized up
8 cells and brought it to +0.042 ns on the repairer's view, and rerouting the
block gave back 0.36 ns. The slowest other groups of final-4 are::

    twiddle table                   155    -0.320  u_twiddle.part_cos_q[19]/D
    channel manager in               34     0.216  cm_req_ready$_DFF_PN0_/D
    sequencer                       297     0.248  u_seq.request_width_q[0]/D

The project's own checks pass on final-4:

* ``scripts/check_slices.py``: every pin register fixed in its slice, longest
  data net 74.3 um.
* ``scripts/clock_report.py``: every SRAM clock pin within 23 ps of its pin
  registers at slow and fast (against 150 ps).
* ``scripts/check_floorplan.py``: row NWell to macro NWell at least 1.800 um
  at every macro edge.
* ``scripts/scan_shift.py``: seven chains of 682 or 683 flops on clk_acq and
  one of 23 on hclk shift intact.
* ``scripts/four_state.sh``: no output unknown after reset.

Sign-off of final-4
-------------------

The whole run signoff-3 (``signoff run signoff/acq.toml -j 14 --record``, 24
minutes, after ``make views``) ended::

    SIGNOFF FAIL acq (not signed off): 26 passed; failed: rtl, drc, electrical, record; open: slack; not applicable: frozen, levels, faults

Three of the four failures were rows of the pending list with nothing left
under them, so the rtl check, NW.b1 and the record are closed::

    fail pending/registers: nothing fails under the pending row acq:rtl:registers: remove the row
    fail pending/rule/NW.b1: nothing fails under the pending row acq:drc:rule/NW.b1: remove the row
    fail pending/*: nothing fails under the pending row acq:record: remove the row

What is left, now the rows of signoff/pending::

    fail setup/func/slow_1p08V_125C: -0.31959 ns (at least 0), u_twiddle.index_q[3]/Q to u_twiddle.part_cos_q[19]/D; 4 of 10063 endpoints miss, by 0.632 ns in all
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst wire20564/X 394.4 fF (at most 300), place14681/X 317.8 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_snap_clock/X 16 (at most 8)

The flow's own extraction of final-4 read the same setup slack to the
picosecond. The capacitance misses appeared with the ECO's reroute, after its
repair had cleared those of the routed block. The fanout miss is the root of
the u_snap clock subtree, which the tree builder gave 16 branches.

Before the run, ``make views`` wrote the hand-off views of final-4 and
tested them (run views-2, ``scripts/check_views.py``). The 267 port slacks of
the Liberty views lie within 1.4 ps of flat timing at slow and 1.5 ps at fast,
the 158 derated output slacks within 1.5 ps, and the LEF's outline and 213
signal pins match the GDS. The view test repeats the limits found in views-1:
input slacks up to 261.3 ps and ``hrdata`` hold up to 1,036.1 ps more
optimistic in the views than in flat timing at slow. The ``rebuilt`` check
of signoff-3 found the committed views equal to the ones just built.

Worst paths of signoff-3:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack (ns)
     - Path
   * - func, slow
     - setup
     - -0.320
     - ``u_twiddle.index_q[3]`` to ``u_twiddle.part_cos_q[19]``
   * - func, slow
     - hold
     - +0.254
     - ``cm_res_data[6]`` register to its port
   * - func, fast
     - setup
     - +1.914
     - ``cm_res_ready`` to ``cm_req_ready`` register
   * - func, fast
     - hold
     - +0.075
     - ``scan_in[5]`` to ``u_lane0.u_peak.list_b_q[136]``
   * - shift, slow
     - setup
     - +8.269
     - ``u_ahb.hold_doppler_centre_q[0]`` to ``doppler_centre_copy_q[0]``
   * - shift, slow
     - hold
     - +0.255
     - ``cm_res_data[6]`` register to its port
   * - shift, fast
     - setup
     - +8.985
     - ``u_ahb.hold_doppler_centre_q[0]`` to ``doppler_centre_copy_q[0]``
   * - shift, fast
     - hold
     - +0.075
     - ``scan_in[5]`` to ``u_lane0.u_peak.list_b_q[136]``

Other figures of signoff-3: power 68.3 mW on the workload, static drop 0.063%
(0.758 mV) with the chip's TopMetal2 feed, 0 DRC markers in the main deck,
LVS clean, mean clock arrival 3.162 ns at slow and 1.371 ns at fast, clock
slew 147.6 ps at typical, 58.0% utilization, 50,369 cells, coverage 99.87% of
lines and 99.76% of branches, mutants 30 of 30 and 18 of 20 in control.

What is left
------------

The decode path starts at ``u_twiddle.index_q`` in the spine and ends at the
``part_*`` registers in the control band, about 450 um south, and every
rerouting of the block moves it by some tenths of a nanosecond. The next step
is to keep the table together in placement, with a region found by query from
its named registers, and to clock the index registers from the same branch as
the ``part_*`` registers. The ECO should route only what it changes; the
router's refusal to read back its own jogs at the SRAM pins has to be cleared
first.
