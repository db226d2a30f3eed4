Runs
====

Each row is one run of the flow on the committed RTL. Timing is setup at
slow_1p08V_125C with the 0.28 ns uncertainty and 5% derates of flow/acq.sdc,
before the clock tree (ideal clocks, placement parasitics). Area is standard
cell area without the macros (1,784,595 um2).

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
