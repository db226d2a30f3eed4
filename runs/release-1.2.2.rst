Release 1.2.2
=============

Release 1.2.2 is the 117 MHz grade of release 1.2.1 with ``hresetn`` taken
off the two status synchronizers, the change of release 1.1.1 (run record
Release 1.1.1, which gives the fault and the fix), as an ECO on release
1.2.1's database g117-6. The whole sign-off run signoff-18 ends SIGNOFF PASS
acq-117-eco2, and the release run signoff-19 ends SIGNOFF PASS with the release bars. Its views are
those in ``views/``.

The grade's copy of the sources takes release 1.1's patches, the two patches
of the status synchronizers and then its own bench clock patch, which still
applies. Synthesis of the copy differs from g117-6's only in the four reset
pins and the names of the registers' output nets. ``flow/status_sync_eco.py``
runs on g117-6 with the grade's settings (``GRADE_SETTINGS``) and the grade's
final stage and GDS follow:

::

    ECO 4 registers lose their reset: u_ahb.u_sync_busy.stage1_q u_ahb.u_sync_busy.stage2_q u_ahb.u_sync_ready.stage1_q u_ahb.u_sync_ready.stage2_q
    ECO placed eco2_status_tie_0 sg13g2_tiehi at 2211.84 34.02
    ECO 2 nets to route: eco2_status_high_0 net17791
    [INFO ANT-0002] Found 0 net violations.

In g117-6 the four reset pins share one net of the ``hresetn`` tree, so two
nets are routed, against three in release 1.1.1. The ECO stage took 42 s, the
final stage 52 s and the GDS 7 s on 8 threads (g117-eco2-1).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Verdict
   * - rebuild-6
     - ``make g117`` from an empty build folder at commit 91fc290, beside ``make eco``
     - g117-6's netlists equal the views at tag v1.2.1
   * - status-117-old, status-117
     - ``--only lock,design,bench`` on the grade's copy of release 1.1's RTL with the new bench, and on the changed RTL
     - status-117-old: ``test=bus_reset`` fails in the first two reads after each release; status-117: bench 16 of 16 items
   * - g117-eco2-1
     - ``make g117-eco2``: the ECO stage, the final stage and the GDS
     - one tie cell added, two nets routed, no router violation
   * - views-11
     - ``make g117-views``, then ``scripts/check_views.py`` on the views
     - view check passed
   * - signoff-18
     - ``signoff run signoff/acq-117-eco2.toml -j 8 --record``, whole run
     - SIGNOFF PASS acq-117-eco2: 31 passed
   * - own-g117-eco2
     - ``check_floorplan.py``, ``check_slices.py``, ``clock_report.py``, ``scan_shift.py``, ``four_state.sh`` on g117-eco2-1
     - all pass
   * - signoff-19
     - ``signoff run signoff/acq-117-eco2.toml -j 8 --release``
     - SIGNOFF PASS acq-117-eco2: 32 passed, record 20 of 20
   * - signoff-20
     - ``signoff run signoff/acq-117.toml -j 7``, release 1.2.1's configuration without its view comparison, which moved to release 1.2.2's
     - SIGNOFF PASS acq-117: 31 passed, record 20 of 20; the view comparison not applicable

Release 1.2.1 against 1.2.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (signoff-14)
     - Release 1.2.2 (signoff-18)
   * - setup, hold (worst mode and corner)
     - +0.120 ns, +0.072 ns
     - +0.120 ns, +0.072 ns
   * - power on the workload
     - 61.39 mW
     - 61.39 mW
   * - clock slew at typical
     - 130.6 ps
     - 130.6 ps
   * - cells as placed, without fill
     - 47,650
     - 47,651
   * - timed endpoints
     - 22,521
     - 22,513
   * - cells added, removed, resized, moved against g117-6
     -
     - 1, 0, 0, 0
   * - nets rerouted
     -
     - 2
   * - ``hclk`` insertion in the slow view
     - 0.318 to 0.348 ns (views-10)
     - 0.319 to 0.350 ns (views-11)
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

Views
-----

``make g117-views`` wrote the views from g117-eco2-1 and
``scripts/check_views.py`` passed on them (views-11): outputs within 0.9 ps
of flat timing nominal and 1.0 ps derated, inputs within 0.1 ps, and 213 of
213 LEF pins with the database's antenna figures, as in views-10. The LEF and
the two SDC files equal release 1.2.1's byte for byte.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``acq.lef``
     - 93,671
     - ``2aaa7baa8bb272e69195fa4f6ef319768c0899bf3b5047c7cac85b0ac8b8b8eb``
   * - ``acq.slow_1p08V_125C.lib``
     - 129,643
     - ``4e25a7dcbcb93d87e0b67162b39646fbd0a7a849d0c9edd04cc8c2ce6c8d190c``
   * - ``acq.fast_1p32V_m40C.lib``
     - 129,643
     - ``dfcb2afb3c92bcb876d18c6f2149a7e335e317ab060efa23b03792fad697e5e7``
   * - ``acq.v.gz``
     - 1,283,150
     - ``402067ca3d84ab57f25c2f9810ec48021e7df6af63d1631c9fdce567f31716b4``
   * - ``acq_power.v.gz``
     - 1,348,617
     - ``bf8a0cf8e4b61157c3fe69d9f82fab2d178d903ed41bbc3ba1d7a7cb3aab95e8``
   * - ``acq.slow_1p08V_125C.spef.gz``
     - 12,389,136
     - ``8fd71dc5af4c78a7b8389cb0b0d0e1d2ac487929e9b73854f34bbea2e08d44d4``
   * - ``acq.fast_1p32V_m40C.spef.gz``
     - 12,389,136
     - ``17bdc0a9723ede8391fd6d7f0c50402033c223299260eeda32cf793505923c68``
   * - ``acq.func.sdc``
     - 85,833
     - ``7f6cd0c3d4ee27237baa7573c474a543bb5c14eb7a7d4b6b866b6a2ff8e10bab``
   * - ``acq.shift.sdc``
     - 86,730
     - ``1e8bf7d44857444967b9d1e1c2ef78ed499d702a9dc10910992dc7909ebdf96d``
   * - ``acq.gds.gz``
     - 8,386,151
     - ``555010429f13363dc7a92339cb0ece9a711048049c09a2a1b38f32013154a3d1``

The GDS is 59,103,722 bytes uncompressed, SHA-256
``95d6806c2bda7996c3c62ac84767e0b60ac02e0acac8a2b1263a9fe8cae17f54``; it
holds the stream's time stamps.

.. image:: release-1.2.2-route.png

One make signoff from an empty folder
-------------------------------------

rebuild-7, one ``make signoff`` in a fresh clone of the tagged commit
ae4c07b with an empty build folder, built g117-6 and release 1.2.2 again bit
for bit and ended SIGNOFF PASS acq-117-eco2 with 32 checks, its views equal
to the committed ones but for the SPEF dates and GDS time stamps, in 102
minutes for all five levels (run record Release 1.1.1).
