Release 1.2
===========

Release 1.2 of the Fagersta-ACQ macro is the 117 MHz grade of release 1.1:
the same RTL (``rtl/`` with the patches of ``eco/``), the same pins and
outline, built again from synthesis with ``clk_acq`` at 8.55 ns by ``make
g117`` into ``build/g117``. Its database is g117-3, the final stage of
the flow of commit 82127f7 (built again unchanged by the committed flow). It
is not signed off: its whole sign-off run signoff-9 failed on one TopMetal1
spacing fault and one net's slew, both in ``signoff/pending``. How the flow got there is in `The 117 MHz grade
<grade-117.rst>`_.

The sign-off runs are ``signoff run signoff/acq-117.toml``:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - signoff-9
     - ``-j 10 --record``, whole run on g117-3, the released database
     - SIGNOFF FAIL acq-117: 28 passed; failed: routing and drc (one TopMetal1 spacing fault), electrical (one net at 2.603 ns of slew, limit 2.507); not applicable: levels, faults, record. Its figures are the acq-117 rows of ``runs/signoff.csv``.
   * - signoff-10
     - ``-j 12 --record`` on g117-4, the routing fix with windows around the pins, stopped after the routing check
     - 25 checks passed, electrical among them, before it was stopped; routing failed: 4 shorts between the rerouted nets and held nets outside their windows
   * - so-route
     - ``--only routing,electrical`` on g117-5, windows around the guides
     - routing failed: 1 short of ``_37372_`` on TopMetal1 outside its window; electrical failed: 2.818 ns of slew at ``u_lane0.u_specmul.spectrum_element[10]/D``
   * - release run
     - ``--release``
     - not run: the release bars allow no open item
   * - views-9
     - ``scripts/check_views.py`` in ``make views`` on g117-3
     - view check passed: outputs within 1.0 ps nominal and 1.1 ps derated, inputs within 0.1 ps, 213 of 213 antenna figures
   * - own-117
     - ``check_floorplan.py``, ``check_slices.py``, ``clock_report.py``, ``scan_shift.py``, ``four_state.sh``
     - all pass

Targets and results
-------------------

The figures come from signoff-9, the whole sign-off run of
``signoff/acq-117.toml`` (``-j 10 --record``) on g117-3, the database that
``make g117`` builds, unless the row names another run. It failed on one
TopMetal1 spacing fault (routing and DRC) and the slew of one net
(electrical), which release 1.2 left open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Sign-off of the grade
     - SIGNOFF PASS
     - SIGNOFF FAIL, 28 checks passed; routing, DRC and electrical failed, each in ``signoff/pending``
     - signoff-9
   * - Release bars
     - SIGNOFF PASS with ``--release``
     - not run, with items open
     -
   * - Routing and DRC
     - clean
     - 1 TopMetal1 spacing fault (TM1.b) at 1403.66, 707.07 um
     - signoff-9
   * - Slew, capacitance, fanout
     - within Liberty's limits
     - 2.603 ns of slew at one register against 2.507 ns at slow
     - signoff-9
   * - ``clk_acq`` period
     - 8.55 ns
     - 8.55 ns, setup +0.099 ns and hold +0.075 ns in every mode and corner
     - signoff-9
   * - Longest ``set_max_delay``
     - 8.55 ns
     - 8.55 ns
     - signoff-9 (sdc)
   * - Power on the workload
     - at most 68.9 mW
     - 61.34 mW (68.90 mW in release 1.1 at 9.43 ns)
     - signoff-9
   * - Search of 32 PRNs
     - 116,960 + 32 prn_cycles ≤ 9,356,725
     - 6,186,016 cycles (52.9 ms), prn_cycles 189,658
     - signoff-9 (goals)
   * - SRAM read paths (G1)
     - capture registers up to about 0.1 ns after the clock pins, within 150 ps
     - 2P macros +48 to +59 ps (mean), worst DOUT slack +0.137 ns (paths-4)
     - ``clock_report.py`` on g117-3, paths-4
   * - Clock tree
     - fanout 8, 150 ps at typical
     - none over, 106.5 ps
     - signoff-9
   * - Frozen against release 1.1
     - ports, pins, pin order, outline
     - unchanged
     - signoff-9 (frozen)
   * - Releases 1.0 and 1.1 still pass
     - SIGNOFF PASS
     - acq on final-8 (rebuild-3), acq-eco1 on the ECO database, 31 checks (signoff-12)
     - rebuild-3, signoff-12
   * - Locked bench on the RTL and both netlists
     - every run passes bit for bit
     - 12 of 12 runs on the RTL, 24 of 24 on the netlists
     - signoff-9 (bench, gatesim)
   * - Equivalence, RTL against the final netlist
     - proved
     - both proved
     - signoff-9 (equiv, rtl)
   * - Antennas, LVS
     - clean
     - clean
     - signoff-9
   * - Static IR drop
     - 3% per rail
     - 0.058% (0.698 mV)
     - signoff-9
   * - Views at 8.55 ns (G2, G4)
     - outputs within 5 ps of flat timing, inputs with the block's OCV, antenna figures on every pin
     - outputs within 1.0 ps nominal and 1.1 ps derated, inputs within 0.1 ps, 213 of 213 pins
     - views-9
   * - Own checks
     - pass
     - scan chains 681, 6 x 682 and 34 shift intact; SRAM clock pins within 116 ps; slice nets up to 115.9 um; four-state at 8.55 ns
     - own-117
   * - Releases 1.0 and 1.1 unchanged (G3)
     - final-8 and the ECO database bit for bit from an empty folder
     - final-8 and the ECO databases bit for bit and SIGNOFF PASS acq (29 checks) from commit 1f4c783, the grade bit for bit up to its repair stage; one ``make signoff`` over all three from an empty folder not run
     - rebuild-3

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures come from signoff-7 on eco1-e, release 1.2's from
signoff-9 on g117-3, unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``clk_acq`` period
     - 9.43 ns (106 MHz)
     - 8.55 ns (117 MHz)
   * - setup slack, slow
     - +0.812 ns, ``u_seq.load_from_code[1]`` to ``u_lane1.u_fft.entry[129]``
     - +0.099 ns, ``cm_res_ready`` to ``cm_res_data[58]``
   * - setup slack, fast
     - +2.198 ns, ``cm_res_ready`` to ``cm_res_data[41]``
     - +1.319 ns, ``cm_res_ready`` to ``cm_res_data[0]``
   * - hold slack, slow
     - +0.260 ns, ``scan_in[6]`` to ``u_lane0.u_peak.list_b_q[51]``
     - +0.325 ns, ``smp_data[0]`` to ``smp_data_stage1_q[0]``
   * - hold slack, fast
     - +0.019 ns, ``u_lane1.u_specmul.spectrum_element[10]`` to ``u_spec0.rd_addr_q[9]``
     - +0.075 ns, ``u_lane0.u_fft.copy_a[19]`` to ``u_spec0.wr_data_q[19]``
   * - worst DOUT capture slack, slow, 2P macros
     - +0.063 ns at 8.55 ns, +0.943 ns at 9.43 ns (final-8)
     - +0.137 ns (``u_lane1.u_work0`` B_DOUT[16], paths-4), +0.137 to +0.150 ns over the 2P macros
   * - delay cells, buffers, inverters (all, flow's count)
     - 1,638, 5,524 (97,754 um2), 4,415 (eco1-e)
     - 1,658, 6,258 (69,049 um2), 4,410
   * - clock tree buffers
     - 1,335 sg13g2_buf_16, 9 sg13g2_buf_8
     - 730 sg13g2_buf_4, 599 sg13g2_buf_8, 16 sg13g2_buf_16
   * - standard cell area, utilization
     - 748,389 um2, 57.3%
     - 720,803 um2, 56.7%
   * - power on the workload, typical
     - 68.90 mW at 9.43 ns
     - 61.34 mW
   * - clock tree, flops, macros, other logic
     - 24.34, 19.04, 17.32, 8.20 mW
     - 13.63, 20.56, 17.90, 9.26 mW
   * - static drop
     - 0.061% (0.729 mV)
     - 0.058% (0.698 mV)
   * - clock pin slew at typical
     - 46.3 ps
     - 106.5 ps
   * - mean ``clk_acq`` arrival, slow and fast
     - 2.881, 1.260 ns
     - 3.209, 1.321 ns
   * - mean ``hclk`` arrival, slow and fast
     - 0.374, 0.157 ns
     - 0.480, 0.187 ns
   * - scan chains
     - 681, 6 x 682, 34
     - 681, 6 x 682, 34, stitched again (own-117)
   * - search of 32 PRNs
     - 106,000 + 32 x 189,658 = 6,175,056 cycles, 58.2 ms
     - 116,960 + 32 x 189,658 = 6,186,016 cycles, 52.9 ms

Power groups are sign-off's own figures (``clock_power_mw``,
``sequential_power_mw``, ``macro_power_mw``, ``combinational_power_mw``). The
tree's buffers are those whose output drives a clock net, counted in the
final databases.

SRAM read paths
---------------

For each SRAM at slow: the worst DOUT capture slack, the clock pin slew and
the skew from the clock pins to the capture registers (mean, and the last of
them). Placement has ideal clocks (paths-1). After routing the figures are
those of ``scripts/clock_report.py`` with the flow's extracted SPEF of g117-3
(own-117), and at sign-off those of the paths run on g117-3 with signoff-9's
slow SPEF (paths-4). The routing fix touched none of these paths.

.. list-table::
   :header-rows: 1

   * - Macro
     - Slack, placed
     - Slack, routed
     - Slack, sign-off
     - Clock pin slew
     - Capture skew
   * - ``u_code`` (1P 512x64)
     - +1.165 ns
     - +1.182 ns
     - +1.174 ns
     - 72 ps
     - +102 ps, last +116 ps
   * - ``u_snap`` (1P 256x32)
     - +2.524 ns
     - +2.571 ns
     - +2.571 ns
     - 47 ps
     - +104 ps, last +108 ps
   * - ``u_spec0``
     - +0.148 ns
     - +0.149 ns
     - +0.150 ns
     - 46 ps
     - +52 ps, last +55 ps
   * - ``u_spec1``
     - +0.148 ns
     - +0.148 ns
     - +0.148 ns
     - 48 ps
     - +59 ps, last +66 ps
   * - ``u_lane0.u_work0``
     - +0.148 ns
     - +0.140 ns
     - +0.139 ns
     - 51 ps
     - +49 ps, last +52 ps
   * - ``u_lane0.u_work1``
     - +0.148 ns
     - +0.145 ns
     - +0.145 ns
     - 48 ps
     - +57 ps, last +62 ps
   * - ``u_lane1.u_work0``
     - +0.148 ns
     - +0.138 ns
     - +0.137 ns
     - 52 ps
     - +48 ps, last +52 ps
   * - ``u_lane1.u_work1``
     - +0.148 ns
     - +0.139 ns
     - +0.139 ns
     - 54 ps
     - +56 ps, last +68 ps

The 2P macros' capture registers were 75 to 80 ps after the clock pins at the
tree and 45 to 68 ps after routing, because the routed wire of each SRAM's
own driver came out longer than its estimate. The DOUT paths keep about
0.14 ns against the 63 ps that release 1.1's clocking would leave them.

Routing fix
-----------

signoff-9 failed on two faults that the flow had not reported. Sign-off's
router check and the kit's deck found one TopMetal1 spacing fault (TM1.b, 1.64
um) between ``_37372_`` and ``u_lane0.u_specmul.spectrum_element[2]`` at
1403.66, 707.07 um, and the electrical check found 2.603 ns of slew at
``u_lane0.u_specmul.spectrum_element[10]/D`` against 2.507 ns, on a net that
the repair stage's full reroute had taken to 886 um. The repair stage's own
figures after its reroute showed the slew too::

    u_lane0.u_specmul.spectrum_element[10]/D    2.5074    2.6032   -0.0958 (VIOLATED)

A stage between the repair and the final stage (``g117/route_fix.py``, in
the history of the grade's commits) routed given nets again with every other wire held in place, as release
1.1's ECO does, because the router rejects its own wires when it reads the
routed block back (DRT-1010). Five runs led to it:

* fix-1 routed ``_37372_`` alone, by hand, with no violation left.
* fix-2 also put an sg13g2_buf_4 beside the driver of ``_00611_``. Held
  wires of neighbouring nets crossed the new buffer's pins, and after 60
  iterations the router had left the buffer's input net unrouted and
  ``_37372_`` with a short to a VDD strap on Metal5.
* fix-3 routed ``_00611_`` again instead, for a shorter path, together with
  ``_37372_`` in one window that covered both. ``_37372_`` kept the same
  short, and the stage stopped on it.
* fix-4 routed the nets one after the other in one session. The second pass
  found no wire to hold and was stopped.
* fix-5 ran one session for each net (g117-4). Its windows, around each
  net's pins, did not cover its new guides, and outside them the router
  shorted both nets to held nets it could not see (4 shorts in signoff-10).
  ``_00611_`` kept 877 um and came to 2.44 ns of slew there.
* fix-6, by hand on g117-4, put the buffer beside the driver again, with the
  global route opened before the buffer and every net that crossed its pins
  routed too. The router left ``_00611_`` with a short to a held shape on
  Metal5 after 54 iterations.
* fix-7, the last version of the stage, took each window round the net's guides
  too (g117-5). Both passes end with no violation, ``_37372_`` at 1,113 um
  and ``_00611_`` at 879 um, but sign-off's routing check found a short of
  ``_37372_`` on TopMetal1 just outside the window, and the slew of
  ``_00611_`` came to 2.818 ns (so-route).

Every version of the stage traded the faults for shorts with nets that the
router could not see, so the stage was withdrawn, and the grade is released
from g117-3 with both faults open. A fix needs the router to see the routed
nets as nets, or a new placement of ``u_lane0.u_specmul.spectrum_element[10]``
beside its logic.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``acq.lef``
     - 93,767
     - ``3f60aaf17102a5b8f458d7181b41dbe55119b3fba5dcafe977a05ac04047ad31``
   * - ``acq.slow_1p08V_125C.lib``
     - 129,643
     - ``7fdbdd3fc73d86380dd0ea79a6db9f475e5ba18c7c3cc11f319e7b4a3e5e7142``
   * - ``acq.fast_1p32V_m40C.lib``
     - 129,643
     - ``4320635192e1f26186d9148c5f7fafa82d16b60103b50d61227bda51190b3a13``
   * - ``acq.v.gz``
     - 1,282,057
     - ``60bc75bd0ceb0c163f32c103e7a7cd64638eb83972aaedbfab0a1017391eb8da``
   * - ``acq_power.v.gz``
     - 1,347,331
     - ``ac59333f045fdce7021071aa83edb07f687768ff907e8eb47731c8d58e3d8467``
   * - ``acq.slow_1p08V_125C.spef.gz``
     - 12,366,701
     - ``78f7109a0771cfc1adb32e6479ba47a9a87a24c748ef0db897ea20497b622200``
   * - ``acq.fast_1p32V_m40C.spef.gz``
     - 12,366,702
     - ``7413cc4240f7782137a84dd274000dd83679fb2d85a18b4fe48216a803433701``
   * - ``acq.func.sdc``
     - 86,247
     - ``66429c4f1142b730a7c742cf035fc6bd531402881eae3b6fd30aee394b64fdd7``
   * - ``acq.shift.sdc``
     - 87,132
     - ``53ec9a95cf70209a70bae982dba46439f9586a15a0fc6e054f63fc3baf7a842e``
   * - ``acq.gds.gz``
     - 8,382,226
     - ``1981b9f0cc2ddf047e1178521189b8dda620faa2b1f884472d3f48fc807833a8``

The GDS is 59,152,082 bytes uncompressed, SHA-256
``10b36e37ff041bd3f8d54987dd9cb1b051e20bd129c52667410f97c985779e79``. The views take 36 MB in all.

Stage times
-----------

The stage times of g117-3, on 8 threads, with other runs beside
them on the machine, so they are upper bounds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 74 s
   * - floorplan, macros, pins, slices and grid
     - 13 s
   * - global placement, scan, ties, detailed placement
     - 198 s, 9 s, 73 s
   * - clock tree (``g117/cts.tcl``)
     - 410 s
   * - global route, shift-mode hold
     - 357 s, 53 s
   * - detailed route
     - 3,702 s
   * - repair and full reroute (``flow/eco.tcl``)
     - 4,039 s
   * - final stage and GDS
     - 118 s and 21 s
   * - views (abstract, antennas, two Liberty files, two SDC files) and their check
     - 8 s, 2 s, 83 s and 79 s, 33 s and 32 s, then about 6 minutes of check
   * - whole sign-off run signoff-9 (``-j 10``)
     - 1,640 s to its last check

Run rebuild-3 cloned commit 1f4c783 into an empty folder and ran ``make -j3
signoff`` (8 threads a stage) from 01:19. The release 1.0 chain and the
grade's chain ran side by side. Release 1.0 reached its GDS in 82 minutes, the ECO in 95,
and ``signoff run signoff/acq.toml`` gave SIGNOFF PASS acq (29 passed) on it at 03:16,
and the project's own checks passed. final-8 equals the cached database bit
for bit, and so do the ECO's route and final databases and the grade's
synthesized netlist and its placed, tree, global-route, routed and repaired
databases. ``signoff run signoff/acq-eco1.toml`` failed only its
``[[rebuilt]]`` check there, because at that commit ``views/`` held release
1.1's views while ``make views`` already wrote the grade's. The run was
stopped at 04:33, at the grade's final stage, while a routing fix was
tried. The flow of that commit is the released one. A whole ``make signoff`` from one commit, from an empty
folder to all three verdicts, was not run in this session.

What the release does not include
---------------------------------

* A whole ``make signoff`` from one commit and an empty build folder, ending
  in all three verdicts, was not run. rebuild-3 ran from commit 1f4c783 and
  showed final-8, the ECO's databases and the grade's databases up to the
  repair stage bit for bit, with SIGNOFF PASS for acq. The views' move to
  release 1.2 and the power workload's name came after it. acq-eco1 then
  passed on the cached ECO database (signoff-12).
* Release 1.2 is not signed off. One TopMetal1 spacing fault (routing and
  DRC) and the slew of one net (electrical) stay open in ``signoff/pending``,
  with the seven tries to clear them in the section Routing fix.
* The grade's clock insertion is 0.34 to 0.39 ns longer at slow than release
  1.1's, which the chip's tree must balance.
* Mutant survivor 112 (``acq_lane`` peak clock enable stuck at 1) costs power
  only, as in release 1.1.
