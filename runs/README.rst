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
