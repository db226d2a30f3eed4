Hand-off views on final-2 (views-1)
===================================

``make views`` ran on final-2 for the first time. final-2's own flow wrote one
SPEF at nominal RC, so the per-corner SPEFs of signoff-2
(``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``, capacitance
x1.12 and x0.88) stood in for ``build/final/acq.CORNER.spef``. Each view
session ran on one thread and took 10 to 60 s, and ``scripts/check_views.py``
took 2 minutes for both corners. Four faults of the stock commands showed up
and are worked around in ``flow/views.tcl`` and ``flow/timing_view.tcl``. Two
limits of the Liberty views remain and are stated in the hand-off note.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` obstructs each used layer only
up to the highest shape in the block, the TopMetal1 straps::

    LAYER Metal1 ;
     RECT  0 0 2678.4 1675.17 ;

That left a strip 10.71 um high along the north edge open on Metal1 to
TopMetal1, where a chip router could have run wires against the block's own
shapes. The script now obstructs every routing layer from Metal1 to TopMetal1
over the whole outline. Supply pins came out as wanted, 35 TopMetal1 straps
each for ``VDD`` and ``VSS``, and nothing is on TopMetal2. The view check
fails on the abstract as the command writes it::

    FAIL  obstructions cover the outline on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 and nothing else (the LEF obstructs Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1; Metal1 to [(0, 0, 2678400, 1675170)], Metal2 to [(0, 0, 2678400, 1675170)])

Liberty
-------

* ``write_timing_model`` adds its own load index to the load that the SDC
  sets on the outputs (20 fF). Every clock-to-output arc was 27 ps slow at
  slow_1p08V_125C (``cm_req_ready`` 5.052 ns at 1 fF, against 5.025 ns with
  the load removed). The script sets the output load to 0 before writing and
  reads the SPEF again, since the timer keeps a net's reduced model from
  before a later ``set_load``.
* ``write_timing_model`` lists ``VDD`` and ``VSS`` as plain inputs and gives
  the cell its own sum of areas (4,256,789 um2), written without a semicolon.
  The script rewrites the two supplies as ``pg_pin`` with a ``voltage_map``,
  as in the kit's SRAM views, and sets the area to the outline's
  (4,515,460.992 um2). Yosys and OpenSTA read the result.
* ``write_timing_model`` ignores ``set_timing_derate``. A model written with
  derates of 0.5 and 2.0 equalled the one written with 0.95 and 1.05 byte for
  byte. The views are therefore nominal. A chip that sets the same 5% derates
  derates the macro's delay arcs (clock insertion and clock to output) as the
  block's own cells, but not its setup and hold arcs.
* A Liberty arc holds one delay, the longest. The AHB read data leave
  through the read multiplexer, whose shortest path (from a status
  synchronizer, 0.49 ns to ``hrdata[0]`` at fast) is much shorter than its
  longest (from ``u_ahb.status_read_q``, 0.92 ns), so the view puts the hold
  slack of ``hrdata`` too high.

Test of the views
-----------------

The macro stands alone in an empty top (``sta`` with the view) and its ports
are timed against the clock of their interface with no outside delay. The
same constraints are read on the final database with the SPEF of the corner
(``openroad``, one corner loaded). The tolerance is 5 ps.

.. list-table::
   :header-rows: 1

   * - Comparison
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - nominal, every port check but hrdata hold (267)
     - within 1.4 ps
     - within 1.5 ps
   * - derated, outputs (158)
     - within 1.5 ps
     - within 1.5 ps
   * - derated, inputs, view above flat by up to
     - 294.4 ps
     - 126.1 ps
   * - hrdata hold, view above flat by up to
     - 884.6 ps
     - 295.7 ps
   * - LEF outline and 213 signal pins against the GDS
     - equal
     - equal

Before the load was removed the nominal outputs were 27 ps off at slow, and
before the test timed each port only against its own clock, ``hrdata`` hold in
the block picked up a path launched by ``clk_acq``.

To see the test fail, a fast view was written in a session with both corners
loaded (``define_corners slow fast``, each corner's Liberty and SPEF,
``write_timing_model -scene fast``). It took the slow clock-to-output
(``cm_req_ready`` 5.025 ns at 1 fF, against 2.146 ns from a fast-only
session), and the test failed with 318 FAIL lines::

    FAIL  fast_1p32V_m40C nominal: cm_req_ready hold slack 4.9008 ns from the view, 2.1069 ns flat
    FAIL  fast_1p32V_m40C nominal: 267 port slacks from the view lie within 3050.2 ps of flat timing (at most 5)

``signoff run signoff/acq.toml --only rebuilt`` passed its 5 items with the
views that ``make views`` copied into ``views/``. With the slow view's
earliest ``clk_acq`` insertion raised from 3.302 to 3.402 ns in the copy, it
failed one of them.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``acq.lef``
     - 36,874
   * - ``acq.slow_1p08V_125C.lib``, ``acq.fast_1p32V_m40C.lib``
     - 129,570 each
   * - ``acq.v.gz`` (11.0 MB unpacked)
     - 1,315,692
   * - ``acq_power.v.gz`` (16.0 MB unpacked)
     - 1,382,498
   * - ``acq.slow_1p08V_125C.spef.gz``, ``acq.fast_1p32V_m40C.spef.gz`` (48.0 MB unpacked)
     - 13,020,761 and 13,020,759
   * - ``acq.func.sdc``, ``acq.shift.sdc``
     - 85,057 and 85,912
   * - ``acq.gds.gz`` (60.7 MB unpacked)
     - 8,674,750

Not checked
-----------

* The views were not placed in a chip flow: no chip grid was built over the
  macro, and no chip router reached its pins.
* The LEF carries no antenna figures.
* The SPEFs, SDCs and GDS are not held to a rebuild by ``[[rebuilt]]``. The
  SPEF header and the GDS carry the time they were written.
