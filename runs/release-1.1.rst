Release 1.1
===========

Release 1.1 of the Fagersta-ACQ macro is eco1-e, the database that ``make
eco`` builds from final-8 (release 1.0) with the patches in ``eco/``. The AHB
slave reads its data from a register, and the views now carry ``hrdata`` arcs
that agree with flat timing, the block's OCV in their input checks and
antenna figures on every LEF signal pin. The ECO's runs are in
`Read-path ECO on final-8 <read-path-eco.rst>`_.

The flow, patches and sign-off configuration are those of commit c964c61 (the
ECO stage itself is unchanged since commit 477026a). The sign-off runs are
``signoff run signoff/acq-eco1.toml`` on eco1-e:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - signoff-7
     - ``-j 12 --record``, whole run
     - SIGNOFF PASS acq-eco1: 31 passed; not applicable: levels, faults, record
   * - signoff-8
     - ``-j 6 --release``
     - SIGNOFF PASS acq-eco1: 32 passed; not applicable: levels, faults (record 20 of 20)
   * - views-5
     - ``scripts/check_views.py`` in ``make views``
     - view check passed
   * - rebuild-2
     - ``make signoff`` in a fresh clone with an empty build folder
     - SIGNOFF PASS acq-eco1: 31 passed; not applicable: lock, levels, faults (record 20 of 20), and SIGNOFF PASS acq on final-8: 29 passed

Targets and results
-------------------

The figures come from signoff-7, the whole sign-off run of
``signoff/acq-eco1.toml`` (``-j 12 --record``) on eco1-e, the database that
``make eco`` of commit 477026a built, unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Sign-off of the ECO
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks
     - signoff-7
   * - Release bars
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 32 checks, record 20 of 20
     - signoff-8
   * - Locked bench on the patched RTL and both netlists
     - every run passes bit for bit
     - 12 of 12 runs on the RTL, 24 of 24 on the synthesized and final netlists
     - signoff-7 (bench, gatesim)
   * - STATUS lag (E3)
     - at most four ``hclk`` cycles from the bit's change in ``clk_acq``, seen to fail at three
     - 4 cycles at every rise and fall, fails when held to three (3 on the RTL of release 1.0)
     - bench run ``test=status_lag`` in eco-rtl-5
   * - Coverage and mutants on the patched RTL
     - 90%; 26 of 30, 14 of 20
     - 99.82% lines, 99.60% branches; 30 of 30, 17 of 20
     - signoff-7
   * - Equivalence, RTL against the final netlist
     - proved
     - both proved
     - signoff-7 (equiv, rtl)
   * - Frozen against final-8
     - ports, pins, pin order, outline and placement unchanged
     - unchanged but the 28 removed cells listed
     - signoff-7 (frozen)
   * - Cells moved and resized
     - 0
     - 0 and 0
     - signoff-7 (goals)
   * - Cells added
     - at most 113
     - 111
     - signoff-7 (goals)
   * - Cells removed
     - at most 28
     - 28
     - signoff-7 (goals)
   * - Nets rerouted
     - at most 221
     - 219
     - signoff-7 (goals)
   * - Clock fanout and slew (E1)
     - fanout 8, 150 ps at typical
     - none over, 46.3 ps
     - signoff-7
   * - Mean ``hclk`` arrival
     - moves little
     - 0.374 ns slow, 0.157 ns fast (0.351 and 0.146 ns in release 1.0)
     - signoff-7, signoff-5
   * - Setup and hold, every mode and corner
     - slack ≥ 0
     - +0.812 ns, +0.019 ns
     - signoff-7
   * - ``hrdata`` arcs against flat timing
     - within 5 ps, setup and hold, both corners
     - all outputs within 1.4 ps nominal and 1.5 ps derated (``hrdata`` hold 971.8 ps off in release 1.0)
     - views-5
   * - Input checks of the Liberty views
     - carry the block's OCV
     - derated inputs within 0.1 ps of flat timing (213.7 ps off in release 1.0)
     - views-5
   * - Antenna figures in the LEF
     - every signal pin, equal to the database's
     - 213 of 213
     - views-5
   * - Chain 7 (E2)
     - 23 less 3 plus the new flops
     - 34 flops, all eight chains shift intact
     - ``scripts/scan_shift.py`` on eco1-e
   * - Slice registers, SRAM clock pins
     - 150 um, 150 ps
     - 130.3 um, 24 ps
     - ``check_slices.py``, ``clock_report.py`` on eco1-e
   * - Routing, antennas, DRC, LVS
     - clean
     - clean
     - signoff-7
   * - Static IR drop
     - 3% per rail
     - 0.061% at 68.9 mW
     - signoff-7
   * - ``make signoff`` from an empty build folder
     - SIGNOFF PASS for the ECO, figures within 2% of the record
     - SIGNOFF PASS for the ECO (31 checks) and for release 1.0 on final-8 (29 checks), record 20 of 20 each; every database and view equal bit for bit but the GDS time stamps and SPEF dates
     - rebuild-2

Frozen figures
--------------

signoff-7 compared eco1-e with final-8 and kept ports, pins, pin order,
outline and placement. The 28 removed cells are listed under ``except`` with
their reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - cells added
     - 111 (91 gates of the fan-in cones, 14 registers, 2 clock leaf, 2 reset and 2 scan enable buffers; the 2 antenna diodes are not counted)
     - at most 113
   * - cells removed
     - 28 (3 read-select registers, 25 gates of the read multiplexer)
     - at most 28
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 219
     - at most 221

Clock and ``hrdata``
--------------------

The 14 read-data registers hang on two new leaf buffers of 7 registers each,
driven from ``clknet_0_hclk`` beside the four released leaves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (final-8)
     - Release 1.1 (eco1-e)
   * - mean ``hclk`` arrival at the registers, slow / fast
     - 0.351 / 0.146 ns (signoff-5)
     - 0.374 / 0.157 ns (signoff-7)
   * - ``hclk`` insertion in the view, slow
     - 0.228 to 0.239 ns (views-4)
     - 0.246 to 0.258 ns (views-5)
   * - worst ``hrdata`` setup slack, flat, slow / fast, no output delay
     - 17.393 / 19.017 ns
     - 18.769 / 19.511 ns
   * - worst ``hrdata`` hold slack, flat, slow / fast, no output delay
     - 0.872 / 0.367 ns
     - 0.910 / 0.377 ns
   * - ``hrdata`` clock to output in the view at 20 fF, slow
     - 1.133 to 2.604 ns (all AHB outputs)
     - 0.909 to 1.230 ns

The flat slacks are those of ``scripts/check_views.py``, each port timed
against its clock with no delay outside: for release 1.0 in its run on
final-8 with the new script, for release 1.1 in views-5.

View check before and after
---------------------------

.. list-table::
   :header-rows: 1

   * - Check of ``scripts/check_views.py``
     - views-4 (release 1.0)
     - views-5 (release 1.1)
   * - nominal outputs against flat timing, slow / fast
     - 971.8 / 324.0 ps (``hrdata`` hold, then excepted); 1.4 / 1.4 ps for the rest
     - 1.3 / 1.4 ps, ``hrdata`` hold included
   * - derated outputs, slow / fast
     - 1.5 / 1.4 ps without ``hrdata`` hold
     - 1.5 / 1.5 ps
   * - derated inputs, slow / fast
     - 213.7 / 93.8 ps
     - 0.1 / 0.1 ps
   * - antenna figures against the database
     - none in the LEF, 0 of 213 pins
     - 213 of 213 pins
   * - LEF against GDS, pins, obstructions, supply
     - pass
     - pass

The views-4 column is the new script run on the committed views of release
1.0 with final-8, where it fails on all three new checks, which shows each of
them failing once.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``acq.lef``
     - 93,863
     - ``a951d1d8f7d55a36f85603efc4def7b17515cc83784b93b6297ec8db9085583f``
   * - ``acq.slow_1p08V_125C.lib``
     - 129,643
     - ``5131d8c8ec72d0cf89b3a8711a4264939c96d8f0e6159fc0b310570886a2e359``
   * - ``acq.fast_1p32V_m40C.lib``
     - 129,643
     - ``3128f6a4f8b5285ee238b730533211426730943ef459c0df2bf05de73ba6be73``
   * - ``acq.v.gz``
     - 1,260,578
     - ``e8f9d17f7bf10e8f02ff4dcdba14cf03e304d2344918e86b0a40989e8c3a1b54``
   * - ``acq_power.v.gz``
     - 1,326,718
     - ``881cb7188b95801f1285c6a4cb351ca8e23a0a9aa4aa1fb6f4ee077648aa7fd9``
   * - ``acq.slow_1p08V_125C.spef.gz``
     - 12,222,983
     - ``991f566145c3d34f4ea4c7d0ece6cc425b0f16d8844f89885cced77cf4a0b0ba``
   * - ``acq.fast_1p32V_m40C.spef.gz``
     - 12,222,985
     - ``50bba93290650cf981deb76ec998afa1f93c0345590fbdd4813d722392e354a6``
   * - ``acq.func.sdc``
     - 82,865
     - ``d1c140429554d725338f31d7e74a633f82b036e1adf126ca62619eeb373282e6``
   * - ``acq.shift.sdc``
     - 83,750
     - ``bdbb1ea76c2ee6a3674f1d9745106f04330f1ecc32ad5c0ef4fb9fcd069fe2cc``
   * - ``acq.gds.gz``
     - 8,296,871
     - ``9e896f52dd6fa1cd3029822b30009b1be6432cad5a7321db63b15ea41b7abdf7``

The GDS is 58,560,190 bytes uncompressed, SHA-256
``321d102776a9753350d505d503fa2f6b46a2be520e421a2e5ef4b3c97048ef9d``.

Stage times
-----------

Run rebuild-2 cloned the project into a new folder with an empty build
folder and ran ``make final`` on 8 threads at commit 7e98ec1, then pulled
commit c964c61 and ran ``make signoff``. No input of a release 1.0 stage
changed between the two commits, so ``make signoff`` found final-8 built and
went on to the ECO. Every stage database of final-8 equals the cached one bit
for bit, and so do the ECO's route and final databases, its netlists and all
views but the GDS (time stamps) and the SPEF (header date). Both sign-off runs
passed and held their figures within 2% of ``runs/signoff.csv`` (20 of 20
items each). The lock check had no locked copy beside that folder. The
project's own checks and ``check_views.py`` passed on both databases. The
machine ran other jobs beside it, so the times are upper bounds.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - release 1.0 from synthesis to GDS (``make final``)
     - 66 min (global placement 237 s, routing 1,416 s, repair 1,604 s)
   * - ECO synthesis of the patched RTL
     - 77 s
   * - ECO stage (``flow/eco1.py``)
     - 326 s
   * - ECO final stage and GDS
     - 76 s and 14 s
   * - views (abstract and antennas, two Liberty files, two SDC files)
     - 15 s, 141 s, 43 s
   * - ``make signoff`` after that: the ECO and views above, both sign-off runs, the own checks and the view check
     - 61 min
   * - the whole target from an empty folder
     - 127 min

What the release does not include
---------------------------------

* The worst hold slack inside the block stays +0.019 ns at the fast corner,
  on a path that the ECO did not touch.
* The router of the ECO stage saw the released nets as obstructions, not as
  nets. Sign-off's routing, DRC and LVS checks ran on the whole layout and
  found nothing.
