Release 1.1.1
=============

Release 1.1.1 is the 106 MHz grade of release 1.1 with ``hresetn`` taken off
the two status synchronizers of the AHB slave, as an ECO on release 1.1's
database. The whole sign-off run signoff-16 ends SIGNOFF PASS acq-eco2, and
the release run signoff-17 ends SIGNOFF PASS with the release bars. Release 1.2.2 carries the same
change into the 117 MHz grade (run record Release 1.2.2).

Fault
-----

With the engine ready and busy, ``hresetn`` alone held for 1 to 4 ``hclk``
cycles made the first two reads of ``STATUS`` after its release return 0
where the interface note, section Registers, gives both bits. ``hresetn``
cleared both flops of ``u_sync_ready`` and ``u_sync_busy`` in ``acq_ahb``,
which refill only at the second ``hclk`` edge after the release, and a read
takes its word from their outputs. Their inputs are ``clk_acq`` registers
that only ``rst_acq_n`` resets, so the synchronizers need no reset. The
request synchronizer keeps its reset, which holds the holding register still
while ``hresetn`` is low.

Fix
---

* RTL: ``eco/status_sync_reset.patch`` ties the reset of the two
  synchronizers high. Synthesis of the patched copy (``make eco2``) differs
  from release 1.1's only in the four registers' reset pins, which it ties
  high, and in the names of their output nets.
* Bench: ``eco/status_sync_bench.patch`` adds four back-to-back ``STATUS``
  reads from the first ``hclk`` cycle after ``hresetn`` to ``test=bus_reset``
  (verification note, section Releases 1.1.1 and 1.2.2). On release 1.1's RTL
  it fails in the first two reads after each release (status-old), and passes
  with the change (status-eco2).
* Layout: ``flow/status_sync_eco.py`` reads release 1.1's database, finds the
  registers whose reset pin the new netlist ties high and the database does
  not, moves their reset pins onto a new tie cell placed with every other cell
  locked, and routes the tie's net and the two reset nets again with the
  released nets held as obstructions, as release 1.1's ECO does. It then
  checks antennas, places fill and writes the database, and the release's
  final stage and GDS follow.

::

    ECO 4 registers lose their reset: u_ahb.u_sync_busy.stage1_q u_ahb.u_sync_busy.stage2_q u_ahb.u_sync_ready.stage1_q u_ahb.u_sync_ready.stage2_q
    ECO placed eco2_status_tie_0 sg13g2_tiehi at 2229.60 22.68
    ECO 3 nets to route: eco2_status_high_0 net15581 net8460
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The ECO stage took 40 s, the final stage 55 s and the GDS 7 s on 7 threads
(eco2-1).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Verdict
   * - rebuild-6
     - ``make eco`` and ``make g117`` from an empty build folder at this release's parent commit 91fc290, 7 and 8 threads side by side
     - final-8's netlists equal the views at tag v1.0, and release 1.1's netlist equals the view at tag v1.1
   * - size-1
     - ``signoff run --only lock,size`` on acq, acq-eco1, acq-117, acq-eco2 and acq-117-eco2 with the specification's 33,000 cells
     - every lock and size check passes; 46,552 synthesized cells for acq and 46,600 for the others, within 49,500
   * - status-old, status-eco2
     - ``--only lock,design,bench`` on release 1.1's RTL with the new bench, and on the changed RTL
     - status-old: ``test=bus_reset`` fails with 8 reads of 0; status-eco2: bench 16 of 16 items
   * - status-cm, status-4s
     - ``--only coverage,mutants`` and ``scripts/four_state.sh`` on the changed RTL
     - 99.82% of lines, 99.60% of branches, 30 of 30 and 17 of 20 mutants; four-state check passes
   * - eco2-1
     - ``make eco2``: the ECO stage, the final stage and the GDS
     - one tie cell added, three nets routed, no router violation
   * - signoff-16
     - ``signoff run signoff/acq-eco2.toml -j 7 --record``, whole run
     - SIGNOFF PASS acq-eco2: 30 passed
   * - own-eco2
     - ``check_floorplan.py``, ``check_slices.py``, ``clock_report.py``, ``scan_shift.py``, ``four_state.sh`` on eco2-1
     - all pass
   * - signoff-17
     - ``signoff run signoff/acq-eco2.toml -j 7 --release``
     - SIGNOFF PASS acq-eco2: 31 passed, record 20 of 20
   * - ci-4
     - ``.ci/run`` on a clean clone of commit 099c91a, empty ``HOME``
     - passed in 553 s
   * - rebuild-7
     - ``make signoff`` in a fresh clone of the tagged commit ae4c07b with an empty build folder
     - SIGNOFF PASS at all five levels, databases bit for bit, 102 minutes

Release 1.1 against 1.1.1
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-7)
     - Release 1.1.1 (signoff-16)
   * - setup, hold (worst mode and corner)
     - +0.812 ns, +0.019 ns
     - +0.812 ns, +0.019 ns
   * - power on the workload
     - 68.90 mW
     - 68.90 mW
   * - clock slew at typical
     - 46.3 ps
     - 46.3 ps
   * - cells as placed, without fill
     - 46,772
     - 46,773
   * - timed endpoints
     - 22,521
     - 22,513
   * - cells added, removed, resized, moved against the start
     - 111, 28, 0, 0 (against final-8)
     - 1, 0, 0, 0 (against release 1.1)
   * - nets rerouted
     - 219
     - 3
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The SRAM clock pins stay within 24 ps of their pin registers and the longest
slice data net is 130.3 um (own-eco2), as in release 1.1. The four registers
are still on scan chain 7 in the same order, and every chain shifts intact.

The final netlist is 10,775,090 bytes, SHA-256
``cde95f9aa49301971db5bb992d6f2f674678ce52d2803923a534a13ef05f7b83``. The GDS
is 58,559,628 bytes, SHA-256
``1129a23925de5dec71129e37758cb16e77a6f15f03299f5d3d8863b2d3e46c43``; it
holds the stream's time stamps, so a rebuild differs in those bytes.

One make signoff from an empty folder
-------------------------------------

rebuild-7 cloned the tagged commit ae4c07b (v1.1.1 and v1.2.2) into a new
folder beside the locked files, with ``build`` a link to an empty folder, an
empty ``HOME`` and its own ``TMPDIR``, and ran ``make signoff``. It ended
with exit status 0 after 6,105 s (102 minutes) on 15 threads, with no FAIL
line in its log::

    SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS acq-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS acq-eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS acq-117: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS acq-117-eco2: 32 passed; not applicable: levels, faults

Every lock check and every record check (20 of 20 figures within 2% of
``runs/signoff.csv``) passed. The project's own checks passed on all five
databases, and ``scripts/check_views.py`` on the rebuilt views (0.9 ps
nominal, 1.0 ps derated, 0.1 ps on inputs, 213 of 213 pins). Compared with
``cmp`` against this release's builds (rebuild-6, eco2-1 and g117-eco2-1),
the synthesized netlists and the final databases and netlists of final-8,
release 1.1, release 1.1.1, g117-6 and release 1.2.2 are equal, and so are
the committed views but for the ``*DATE`` line of each SPEF and the time
stamps of the GDS.

Not run
-------

* The views of release 1.1.1 are not committed. ``views/`` holds those of
  release 1.2.2, the latest release, and ``make views`` writes only the
  117 MHz grade's. Release 1.1's views at tag v1.1 differ from release 1.1.1
  in the netlist (four reset pins and one tie cell); the LEF's pins are the
  same.
