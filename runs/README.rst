Runs
====

Each row is one run of the flow on the committed RTL. WNS and TNS are setup
at slow_1p08V_125C with the 0.28 ns uncertainty and 5% derates of
flow/acq.sdc. Up to detailed placement the clocks are ideal and the
parasitics are placement estimates. From the clock tree on the clocks are
propagated, and hold is the worst of slow_1p08V_125C and fast_1p32V_m40C.
The parasitics are placement estimates after the tree, global-route
estimates after global routing, and extracted from final-1 on. Area is
standard cell area without the macros (1,784,595 um2) and without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - detailed placement
     - -0.646
     - -1.296
     - not run
     - not run
     - not run
     - 661,698
     - `First placement of the full RTL <place-twiddle-table.rst>`_
   * - place-2
     - detailed placement
     - +0.091
     - 0.000
     - not run
     - not run
     - not run
     - 645,601
     - `First placement of the full RTL <place-twiddle-table.rst>`_
   * - place-3
     - detailed placement
     - +0.091
     - 0.000
     - not run
     - not run
     - not run
     - 645,601
     - `Flow checks in the place stages <place-flow-checks.rst>`_
   * - cts-1
     - clock tree
     - -0.021
     - -0.082
     - +0.072
     - not run
     - not run
     - 741,277
     - `First pass to GDS <route-first-pass.rst>`_
   * - groute-1
     - global route
     - +0.008
     - 0.000
     - +0.072
     - 0
     - not run
     - 748,627
     - `First pass to GDS <route-first-pass.rst>`_
   * - final-1
     - GDS
     - -0.373
     - -2.194
     - -0.076
     - 0
     - 0
     - 748,627
     - `First pass to GDS <route-first-pass.rst>`_
   * - signoff-1
     - sign-off run on final-1
     - -1.096
     - -12.41
     - -0.122
     - 0
     - see record
     - 748,627
     - `First pass to GDS <route-first-pass.rst>`_
   * - place-4
     - detailed placement
     - +0.321
     - 0.000
     - not run
     - not run
     - not run
     - 647,984
     - `Second pass to GDS <second-pass.rst>`_
   * - cts-2
     - clock tree
     - +0.214
     - 0.000
     - +0.180
     - not run
     - not run
     - 787,047
     - `Second pass to GDS <second-pass.rst>`_
   * - groute-2
     - global route
     - -0.209
     - -0.209
     - +0.199
     - 0
     - not run
     - 794,746
     - `Second pass to GDS <second-pass.rst>`_
   * - final-2
     - GDS
     - -0.034
     - -0.036
     - +0.017
     - 0
     - 0
     - 794,872
     - `Second pass to GDS <second-pass.rst>`_
   * - signoff-2
     - sign-off run on final-2
     - -0.642
     - -5.546
     - +0.001
     - 0
     - 6 (NW.b1)
     - 794,872
     - `Second pass to GDS <second-pass.rst>`_
   * - rc-1
     - final stage on final-2's route, per-corner extraction
     - -0.642
     - -5.546
     - -0.003
     - 0
     - 0
     - 794,872
     - `Flow timing against sign-off <rc-corners.rst>`_
   * - eco-1
     - ECO on final-2's route, stopped at the routed check
     - -0.642 before
     - -5.546 before
     - -0.003 before
     - not run
     - 0
     - not written
     - `ECO stage on extracted parasitics <eco-1.rst>`_
   * - place-5
     - detailed placement, wells kept clear of the macros
     - +0.185
     - 0.000
     - not run
     - not run
     - not run
     - 648,910
     - `Macro rows and wells, in the plan <../doc/plan.rst>`_
   * - cts-3
     - clock tree
     - +0.134
     - 0.000
     - +0.185
     - not run
     - not run
     - 795,140
     - `Macro rows and wells, in the plan <../doc/plan.rst>`_
   * - groute-3
     - global route
     - +0.013
     - 0.000
     - +0.154
     - 0
     - not run
     - 803,112
     - `Macro rows and wells, in the plan <../doc/plan.rst>`_
   * - place-s
     - detailed placement, slice registers kept
     - +0.261
     - 0.000
     - not run
     - not run
     - not run
     - 648,193
     - `Tree, slices and hold <tree-and-hold.rst>`_
   * - cts-s15
     - clock tree, subtree per wrapper, hold margin 0.15 ns
     - +0.014
     - 0.000
     - +0.128
     - not run
     - not run
     - 745,999
     - `Tree, slices and hold <tree-and-hold.rst>`_
   * - groute-s15
     - global route
     - -0.166
     - -0.197
     - +0.089
     - 0
     - not run
     - 752,604
     - `Tree, slices and hold <tree-and-hold.rst>`_
   * - place-6
     - detailed placement, all changes merged
     - +0.103
     - 0.000
     - not run
     - not run
     - not run
     - 678,778
     - `Closure run <closure-1.rst>`_
   * - cts-m
     - clock tree
     - +0.028
     - 0.000
     - +0.139
     - not run
     - not run
     - 776,078
     - `Clock arrival spread <clock-skew.rst>`_
   * - groute-m
     - global route
     - -0.450
     - -0.523
     - +0.075
     - 0
     - not run
     - 784,163
     - `Clock arrival spread <clock-skew.rst>`_
   * - cts-b4
     - clock tree, builder repairs long nets before balancing
     - +0.066
     - 0.000
     - +0.133
     - not run
     - not run
     - 772,030
     - `Clock arrival spread <clock-skew.rst>`_
   * - groute-b4
     - global route
     - 0.000
     - 0.000
     - +0.122
     - 0
     - not run
     - 780,295
     - `Clock arrival spread <clock-skew.rst>`_
   * - route-m
     - detailed route with antenna rounds
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not recorded
     - `Closure run <closure-1.rst>`_
   * - eco-2
     - ECO on route-m, stopped at the slice gate
     - -0.481
     - -0.673
     - +0.080
     - not run
     - 0
     - not recorded
     - `Closure run <closure-1.rst>`_
   * - route-4
     - detailed route of groute-b4
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not recorded
     - `Closure run <closure-1.rst>`_
   * - final-4
     - GDS, after ECO eco-3
     - -0.320
     - -0.632
     - +0.076
     - 0
     - 0
     - 780,785
     - `Closure run <closure-1.rst>`_
   * - signoff-3
     - sign-off run on final-4
     - -0.320
     - -0.632
     - +0.075
     - 0
     - 0
     - 780,785
     - `Closure run <closure-1.rst>`_
   * - rtl-5
     - function checks on the folded twiddle table
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - `Verification plan, coverage and mutants <../doc/verification.rst>`_
   * - cts-5
     - clock tree, unfolded table, margins
     - +0.405
     - 0.000
     - +0.133
     - not run
     - not run
     - 772,247
     - `Closure, third pass <closure-2.rst>`_
   * - groute-5
     - global route, unfolded table, margins
     - -0.420
     - -0.420
     - +0.072
     - 0
     - not run
     - 780,068
     - `Closure, third pass <closure-2.rst>`_
   * - groute-5p
     - global route, index register at the part registers
     - -0.271
     - -0.271
     - +0.070
     - 0
     - not run
     - not recorded
     - `Closure, third pass <closure-2.rst>`_
   * - groute-6
     - global route, folded table
     - +0.220
     - 0.000
     - +0.150
     - 0
     - not run
     - 744,624
     - `Closure, third pass <closure-2.rst>`_
   * - groute-7
     - global route, folded table, part registers at their decode
     - +0.216
     - 0.000
     - +0.136
     - 0
     - not run
     - 744,245
     - `Closure, third pass <closure-2.rst>`_
   * - final-7
     - GDS, after ECO eco-7
     - +0.694
     - 0.000
     - +0.032
     - 0
     - 0
     - 744,802
     - `Closure, third pass <closure-2.rst>`_
   * - signoff-4
     - sign-off run on final-7
     - +0.694
     - 0.000
     - +0.032
     - 0
     - 0
     - 744,802
     - `Closure, third pass <closure-2.rst>`_
   * - final-8
     - GDS, after ECO eco-8 on route-7
     - +0.810
     - 0.000
     - +0.019
     - 0
     - 0
     - 747,070
     - `Closure, third pass <closure-2.rst>`_
   * - signoff-5
     - sign-off run on final-8, SIGNOFF PASS
     - +0.810
     - 0.000
     - +0.019
     - 0
     - 0
     - 747,070
     - `Closure, third pass <closure-2.rst>`_
   * - signoff-6
     - release run on final-8, SIGNOFF PASS
     - +0.810
     - 0.000
     - +0.019
     - 0
     - 0
     - 747,070
     - `Release 1.0 <release-1.0.rst>`_
   * - rebuild-1
     - clean rebuild and sign-off run from commit 87dbcee, SIGNOFF PASS
     - +0.810
     - 0.000
     - +0.019
     - 0
     - 0
     - 747,070
     - `Release 1.0 <release-1.0.rst>`_
   * - eco1-a
     - ECO on final-8, detailed route stopped (DRT-1010)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `Read-path ECO on final-8 <read-path-eco.rst>`_
   * - eco1-b
     - ECO, detailed route stopped (DRT-0218, DRT-0300)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `Read-path ECO on final-8 <read-path-eco.rst>`_
   * - eco1-c
     - ECO, antenna repair removed the wires of 33,000 nets
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `Read-path ECO on final-8 <read-path-eco.rst>`_
   * - eco1-d
     - ECO to GDS, 33,600 nets rerouted by in-session extraction
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `Read-path ECO on final-8 <read-path-eco.rst>`_
   * - signoff-7
     - sign-off run of release 1.1 on eco1-e, SIGNOFF PASS
     - +0.812
     - 0.000
     - +0.019
     - not reported
     - 0
     - 748,389
     - `Release 1.1 <release-1.1.rst>`_
   * - signoff-8
     - release run of release 1.1 on eco1-e, SIGNOFF PASS
     - +0.812
     - 0.000
     - +0.019
     - not reported
     - 0
     - 748,389
     - `Release 1.1 <release-1.1.rst>`_
   * - rebuild-2
     - clean rebuild and both sign-off runs from commit c964c61, SIGNOFF PASS
     - +0.812
     - 0.000
     - +0.019
     - not reported
     - 0
     - 748,389
     - `Release 1.1 <release-1.1.rst>`_
   * - g117-3 placed
     - detailed placement of the 117 MHz grade, ideal clocks at 8.55 ns
     - +0.008
     - 0.000
     - not run
     - not run
     - not run
     - 645,929
     - `The 117 MHz grade <grade-117.rst>`_
   * - g117-3 global route
     - global route of the grade, after its own clock tree
     - -0.090
     - -0.090
     - +0.089
     - 0
     - not run
     - 719,385
     - `The 117 MHz grade <grade-117.rst>`_
   * - signoff-9
     - sign-off run of release 1.2 on g117-3, SIGNOFF FAIL (one TopMetal1 spacing fault, one slew), both in signoff/pending
     - +0.099
     - 0.000
     - +0.075
     - not reported
     - 1
     - 720,803
     - `Release 1.2 <release-1.2.rst>`_
   * - rebuild-3
     - fresh clone of commit 1f4c783, ``make -j3 signoff``, stopped at the grade's final stage; SIGNOFF PASS acq on final-8
     - +0.810
     - 0.000
     - +0.019
     - not reported
     - 0
     - 747,070
     - `Release 1.2 <release-1.2.rst>`_
   * - rebuild-4
     - fresh clone of commit 7a499da, ``make signoff``; SIGNOFF PASS acq and acq-eco1, the grade stopped at its repair stage's gate
     - +0.810
     - 0.000
     - +0.019
     - not reported
     - 0
     - 747,070
     - `Release 1.2.1 <release-1.2.1.rst>`_
   * - repair-9 last global route
     - the grade's last global route after its repair, fitted capacitance
     - -0.410
     - -6.019
     - +0.019
     - 0
     - not run
     - not reported
     - `Release 1.2.1 <release-1.2.1.rst>`_
   * - signoff-13
     - sign-off run on repair-9's final database, SIGNOFF FAIL (one clock pin at 151.37 ps at typical)
     - +0.120
     - 0.000
     - +0.070
     - not reported
     - 0
     - 722,454
     - `Release 1.2.1 <release-1.2.1.rst>`_
   * - signoff-14
     - sign-off run of release 1.2.1 on g117-6, SIGNOFF PASS
     - +0.120
     - 0.000
     - +0.072
     - not reported
     - 0
     - 722,476
     - `Release 1.2.1 <release-1.2.1.rst>`_
   * - rebuild-5
     - fresh clone of commit 0d38425, one ``make signoff`` from an empty folder; SIGNOFF PASS acq, acq-eco1 and acq-117 (g117-6 again, bit for bit), record 20 of 20 each, 187 minutes
     - +0.120
     - 0.000
     - +0.072
     - not reported
     - 0
     - 722,476
     - `Release 1.2.1 <release-1.2.1.rst>`_
   * - rebuild-6
     - ``make eco`` and ``make g117`` from an empty build folder at commit 91fc290; final-8, release 1.1's database and g117-6 again, their netlists equal to the views at tags v1.0, v1.1 and v1.2.1
     - +0.120
     - 0.000
     - +0.072
     - not reported
     - 0
     - 722,476
     - `Release 1.2.2 <release-1.2.2.rst>`_
   * - signoff-16
     - sign-off run of release 1.1.1 on eco2-1, SIGNOFF PASS
     - +0.812
     - 0.000
     - +0.019
     - not reported
     - 0
     - 748,396
     - `Release 1.1.1 <release-1.1.1.rst>`_
   * - signoff-17
     - release run of release 1.1.1 on eco2-1, SIGNOFF PASS, record 20 of 20
     - +0.812
     - 0.000
     - +0.019
     - not reported
     - 0
     - 748,396
     - `Release 1.1.1 <release-1.1.1.rst>`_
   * - signoff-18
     - sign-off run of release 1.2.2 on g117-eco2-1, SIGNOFF PASS
     - +0.120
     - 0.000
     - +0.072
     - not reported
     - 0
     - 722,483
     - `Release 1.2.2 <release-1.2.2.rst>`_
   * - signoff-19
     - release run of release 1.2.2 on g117-eco2-1, SIGNOFF PASS, record 20 of 20
     - +0.120
     - 0.000
     - +0.072
     - not reported
     - 0
     - 722,483
     - `Release 1.2.2 <release-1.2.2.rst>`_
   * - rebuild-7
     - fresh clone of the tagged commit ae4c07b, one ``make signoff`` from an empty folder; SIGNOFF PASS acq, acq-eco1, acq-eco2, acq-117 and acq-117-eco2, record 20 of 20 each, every database bit for bit, 102 minutes
     - +0.120
     - 0.000
     - +0.072
     - not reported
     - 0
     - 722,483
     - `Release 1.1.1 <release-1.1.1.rst>`_
