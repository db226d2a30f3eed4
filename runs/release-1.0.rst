Release 1.0
===========

Release 1.0 of the Fagersta-ACQ macro is final-8, the layout that the whole
sign-off run signoff-5 signed off (SIGNOFF PASS at level acq, both modes, no
row in the pending list). Its record is in `Closure, third pass <closure-2.rst>`_.
The views in ``views/`` were written from final-8 by ``make views`` and tested
there as run views-4. The chip's use of them is in the hand-off note.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``acq.lef``
     - 36,874
     - ``e2ede3b114defb43847863af25dc00f618b961d2bd515157631bd32cb1447088``
   * - ``acq.slow_1p08V_125C.lib``
     - 129,570
     - ``eac96fe46211a351558c04a11d7382f28b71a1e2ace209e336d24fb4c7ca5638``
   * - ``acq.fast_1p32V_m40C.lib``
     - 129,570
     - ``f353edae25064ac65b0fedf81d657f2eee070424e6b711cd60de58b679fc1f17``
   * - ``acq.v.gz``
     - 1,258,213
     - ``16aa8eca9a030e010e81da7f263255887a430e73823d1b4c3cf6b343831c8cb8``
   * - ``acq_power.v.gz``
     - 1,324,307
     - ``3a6b9282a9ff2fa2ade2c6663b95e96179d8700ea9a210ec07368e7ca336844a``
   * - ``acq.slow_1p08V_125C.spef.gz``
     - 12,201,971
     - ``1ba9cd26d8c1785be146575e2e99f489a024fa75446adeb729258fbf4d5251f2``
   * - ``acq.fast_1p32V_m40C.spef.gz``
     - 12,201,970
     - ``0e68b92e718fda486ae48806a57313aea3dfc61942f2d87eb0be624fe3789d73``
   * - ``acq.func.sdc``
     - 86,247
     - ``0ee39dd5a847433cd379d6132dc0342d30b6de80797e4d9ec7c74abb385543c8``
   * - ``acq.shift.sdc``
     - 87,132
     - ``7263e720b5e1f5589771bdfcc53e9354b32ad17a0b4d62f6f5e8850db6497947``
   * - ``acq.gds.gz``
     - 8,282,493
     - ``ebf6ae3782d4c41faea08a95a16d58a166cac4ca5460b6dfd12c33f1347e1bfb``

The GDS is 58,484,472 bytes uncompressed, SHA-256
``a7706c84c27f366a60711f8de5bcbda3034271abacd3361c0dfa0bfa3cad2759``.

Release bars
------------

The release run signoff-6 (``signoff run signoff/acq.toml -j 6 --release`` on
final-8 and the committed views and record) ended::

    SIGNOFF PASS acq: 31 passed; not applicable: frozen, levels, faults

Its record check held the main figures within 2% of ``runs/signoff.csv``
(20 of 20 items).

How final-8 was built
---------------------

Every stage ran the committed flow of commit 87dbcee, one stage after the
other, in three build folders: global placement on 7 threads, the stages from
placement to global routing (place-7, cts-7, groute-7) on 6, and routing
(route-7), the ECO (eco-8) and the final stage on 8. The thread count made no
difference to the result (Clean rebuild, below). The views were written
and tested by ``make views``, and signoff-5 ran
``signoff run signoff/acq.toml -j 14 -D build=build --record`` on them. The
project's own checks of ``make signoff`` ran on the same database and passed.

Targets and results
-------------------

The RTL was frozen at commit d84e63e with the outline below, and changed three
times since, each time for a sign-off finding (specification, RTL freeze).
The figures come from signoff-5, the whole sign-off run on final-8, the layout
that the flow of commit 87dbcee built, unless the row names another run. Its
verdict is SIGNOFF PASS at level acq in both modes, with no pending row. There
is one level, so its flat timing is the level's own.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Bench, bit for bit against the model
     - every run passes
     - 11 of 11 runs pass on the RTL, and on the synthesized and final netlists from four starts each
     - signoff-5 (bench, gatesim)
   * - Search of 32 PRNs, ±6 kHz in 500 Hz steps
     - 106,000 + 32 prn_cycles ≤ 8,480,000
     - 6,175,056 cycles (58.2 ms), prn_cycles 189,658
     - signoff-5 (goals)
   * - Hypothesis pair
     - about 15,000 cycles
     - 13,399 cycles
     - signoff-5 (bench ``test=workload``)
   * - Coverage
     - 90% lines and branches
     - 99.82% lines, 99.60% branches
     - signoff-5
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 17 of 20
     - signoff-5
   * - clk_acq at 9.43 ns, slow_1p08V_125C, OCV 5%, 0.28 ns
     - setup slack ≥ 0
     - +0.810 ns
     - signoff-5
   * - Hold, every mode and corner
     - slack ≥ 0
     - +0.019 ns (fast, ``u_lane1.u_specmul.spectrum_element[10]`` to ``u_spec0.rd_addr_q[9]``)
     - signoff-5
   * - Slew, capacitance, fanout
     - Liberty limits, fanout 8
     - none over
     - signoff-5
   * - Clock slew
     - 150 ps at typical
     - 46.3 ps
     - signoff-5
   * - Outline
     - 1.6:1 at 54% starting utilization
     - core 2,658.24 x 1,663.20 um, die 2,678.40 x 1,685.88 um, 57.3% after routing
     - signoff-5 (placement, goals)
   * - Cells as placed
     - about 45,000 (planned size)
     - 46,687 without fill
     - signoff-5 (placement)
   * - Butterfly loop
     - at most 8 cycles
     - 7 cycles
     - lane assertion in every bench run
   * - Slice registers
     - data net at most 150 um, registers fixed in their slices through routing
     - 130.3 um longest, all fixed
     - ``scripts/check_slices.py`` on final-8 and as a gate after every stage
   * - SRAM clock pins against their pin registers
     - 150 ps
     - 24 ps worst
     - ``scripts/clock_report.py`` on final-8
   * - Layers
     - Metal1 to TopMetal1
     - signals on Metal2 to TopMetal1, supply pins on TopMetal1
     - signoff-5 (routing)
   * - Routing, antennas
     - no violation
     - none
     - signoff-5
   * - Static IR drop
     - 3% per rail
     - 0.061% at 68.9 mW, fed at the chip's TopMetal2 crossings
     - signoff-5 (power, ir)
   * - LVS
     - clean
     - clean
     - signoff-5
   * - DRC, main deck
     - clean
     - clean
     - signoff-5
   * - Equivalence, RTL against final netlist
     - proved
     - both proved
     - signoff-5 (equiv, rtl)
   * - Scan
     - 8 chains, shift at 25 MHz
     - 7 chains of 681 or 682 flops on clk_acq and 23 on hclk shift intact, every synchronizer flop at 0 and 1
     - ``scripts/scan_shift.py`` on final-8
   * - Four-state reset
     - no unknown output after reset
     - none on the RTL and the synthesized netlist
     - ``scripts/four_state.sh`` on final-8's synthesis

Clean rebuild
-------------

Run rebuild-1 cloned commit 87dbcee and ran ``make views`` and then
``make signoff`` on 8 threads, with the pending list and the record file of
signoff-5 in its working tree. Its build folder already held an empty
``build/views``: on the Makefile of that commit, ``make views`` in an empty
build folder runs every stage to the GDS and then stops at the LEF rule, which
writes its log into ``build/views`` before anything has made that folder. The
Makefile of release 1.1 makes each rule's folder first, and run rebuild-2
built final-8 again from an empty folder (run record Release 1.1). Every stage database
from synthesis to the final one equals that of final-8 bit for bit, and so do
the LEF, both Liberty files, both netlists and both SDC files. The SPEF files
differ only in the date of their header, and the GDS only in its time stamps.
Its whole sign-off run, ``make signoff`` with ``signoff run -j 8``, ended::

    SIGNOFF PASS acq: 30 passed; not applicable: lock, frozen, levels, faults

The lock check had nothing to compare there, because the folder had no copy
of the locked files beside it. Its record check held the figures within 2% of
signoff-5's (20 of 20 items).
The project's own checks in ``make signoff`` (``check_floorplan.py``,
``check_slices.py``, ``clock_report.py``, ``scan_shift.py`` and
``four_state.sh``) passed on the rebuilt database, and the target ended
without error.

What the release does not include
---------------------------------

* The worst hold slack inside the block is +0.019 ns at the fast corner.
* The Liberty views carry no derate on their input checks and one delay for
  each arc (hand-off note, Using the timing views).
