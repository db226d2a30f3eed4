Release 1.2.1
=============

Release 1.2.1 of the Fagersta-ACQ macro is the 117 MHz grade of release 1.2,
built again from its repair stage with the two routing faults of release 1.2
fixed where they arose: signoff-14 ends SIGNOFF PASS and the release run signoff-15 ends SIGNOFF PASS with the release bars. Its database is g117-6, the final
stage that ``make g117`` of commit af02de5 built in runs repair-9 and clock-3. The RTL,
the bench, the pins, the outline and every stage up to detailed routing are
release 1.2's, and no input of a release 1.0 or 1.1 stage changed. rebuild-5, one
``make signoff`` from an empty folder, built releases 1.0 and 1.1 and the
grade again bit for bit and ended SIGNOFF PASS for all three (section One
make signoff from an empty folder).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Verdict
   * - so-route, so-eco, so-final
     - ``signoff run signoff/acq-117.toml --only routing`` on g117-3's databases after detailed routing, after the repair stage and final
     - 0, 1 and 1 TopMetal1 spacing faults
   * - gate-1
     - ``g117/route_gate.tcl`` on g117-3's repair database
     - stopped: slew 2, capacitance 0, fanout 0
   * - repair-1 to repair-7
     - the grade's repair stage on g117-3's detailed route, as it was written (section Antenna diodes and the sections before it)
     - each stopped or changed; repair-5 and repair-7 routed with no violation and stopped on the gate's fanout
   * - rebuild-4
     - ``make signoff`` in a fresh clone of commit 7a499da with an empty build folder
     - SIGNOFF PASS acq (29 passed) and acq-eco1 (30 passed); the grade's lane stopped at its repair stage's gate, fanout 9
   * - jump-30, jump-60, jump-90
     - ``repair_antennas -jumper_only`` at three ratio margins on rebuild-4's last global route
     - one net each time, ``net21049``, one of the ten that broke the ratio after detailed routing; never ``net20558``
   * - ant-1, ant-2, ant-parse
     - the one-diode round on rebuild-4's gated database, and its report parser on a report with a violation outside a pin
     - ant-2: two diodes placed and routed, no violation left; ant-parse: stopped, as it should
   * - repair-9
     - ``make g117`` of commit 7faf731 from rebuild-4's detailed route: the repair stage
     - gate passed: slew 0, capacitance 0, fanout 0; setup +0.071 ns slow, hold +0.070 ns fast (flow)
   * - so-route-6, so-eco-6
     - ``--only routing`` on the detailed route and on repair-9's repair database
     - no TopMetal1 spacing fault in either
   * - signoff-13
     - ``-j 12 --record``, whole run on repair-9's final database
     - SIGNOFF FAIL acq-117: 30 passed; failed: clocks (151.37 ps at typical at one clock pin)
   * - clock-1 to clock-3
     - ``make g117`` of commits 1d30a9b, a0f9232 and af02de5: the clock slew stage and the final stage
     - clock-3 resized one tree buffer, 130.6 ps worst at typical; database g117-6
   * - views-10
     - ``scripts/check_views.py`` in ``make views`` on g117-6
     - view check passed
   * - own-g117-6
     - ``check_floorplan.py``, ``check_slices.py``, ``clock_report.py``, ``scan_shift.py``, ``four_state.sh`` on g117-6
     - all pass
   * - signoff-14
     - ``-j 14 --record``, whole run on g117-6
     - SIGNOFF PASS acq-117: 31 passed; not applicable: levels, faults, record. Its figures are the acq-117 rows of ``runs/signoff.csv``.
   * - signoff-15
     - ``-j 8 --release`` on g117-6
     - SIGNOFF PASS acq-117: 32 passed; not applicable: levels, faults (record 20 of 20)
   * - paths-5, paths-6
     - named paths on repair-9's last global route; DOUT capture on g117-6 with signoff-14's slow SPEF
     - section Build and judge; section SRAM read paths
   * - ln-4 to ln-8
     - long nets with a weak driver (section Long nets with a weak driver)
     - -
   * - rebuild-5
     - ``make signoff`` in a fresh clone of commit 0d38425 beside the locked files, with an empty build folder and an empty ``HOME``
     - SIGNOFF PASS acq (30 passed), acq-eco1 (31) and acq-117 (32), record 20 of 20 each; own checks and view check pass; final-8, the ECO's and the grade's databases bit for bit; 187 minutes on 15 threads

The TopMetal1 spacing fault
---------------------------

Where it arises
~~~~~~~~~~~~~~~

``signoff run signoff/acq-117.toml --only routing`` ran on the grade's
databases after each routing step, each with its own ``--out``, before the
fix on g117-3 and after it on g117-6:

.. list-table::
   :header-rows: 1

   * - Database
     - g117-3: run, TopMetal1 spacing faults
     - g117-6: run, TopMetal1 spacing faults
   * - after detailed routing (``build/g117/route``, the same stage in both)
     - so-route, 0
     - so-route-6, 0
   * - after the repair stage's full reroute and its antenna rounds (``build/g117/eco``)
     - so-eco, 1
     - so-eco-6, 0
   * - final (``build/g117/final``)
     - so-final, 1 (signoff-9: routing and DRC, TM1.b)
     - signoff-13 and signoff-14, 0 (routing: "0 violations"; DRC: 590 KLayout rules, no marker)

so-route and so-eco-6 failed only on a row of ``signoff/pending`` that they
did not need, which they name; so-route-6 ran after the rows were taken out
and passed. so-eco and so-final print the same line::

    _37372_ and u_lane0.u_specmul.spectrum_element[2]$_DFF_P_.Q at 1403.660 707.070 um

The fault is therefore made inside the repair stage. Both shapes that meet
there are TopMetal1 wires of the router, on the track at x = 1403.66 um: the
net of ``u_lane0.u_specmul.spectrum_element[2]`` ends at y = 705.60 um and
turns off the track on Metal5 (a wrong-way jog to 707.70 um), and ``_37372_``
starts at 708.54 um. Line end to line end they are 1.30 um apart, where TM1.b
asks for 1.64 um. ``_37372_`` got two diodes (``ANTENNA_66`` and
``ANTENNA_67``) in the stage's antenna round, and was routed again then; its
TopMetal1 pieces lie off the track grid. No via and no patch of the router
takes part. The intermediate database of the antenna round was not kept, so
which of the router's passes in that round drew each piece was not read.

Cause
~~~~~

The floorplan gives TopMetal1 the platform's tracks, 2.28 um apart, as in the
platform's technology LEF. The layer's wires are 1.64 um wide and 1.64 um
apart, 3.28 um centre to centre, as the kit's own LEF gives the pitch. Wires
on neighbouring tracks are therefore 0.64 um apart, and every TopMetal1 wire
on one track blocks the tracks on both sides. The global router counts
capacity on every track (160,017 on TopMetal1 in the global route stage,
3.51% used), and the detailed router, which had to place the
wires that the guides asked for, pushed them off the tracks. In the repair
stage's reroute of g117-3 the TopMetal1 wires over ``u_spec1`` ran in such a
cluster, and one line end pair came out 1.30 um apart without a marker from
the router. Keeping signal nets off TopMetal1 in the guides alone did not
help: the router still used the layer, and after ten passes 75 of the 166
violations of run repair-3 lay on TopMetal1, nearly all between wires on
neighbouring tracks.

Fix
~~~

The grade's repair stage (``g117/repair.tcl``) makes the TopMetal1 tracks
again at the layer's width plus spacing, 3.28 um from an offset of 1.64 um,
ahead of its last global route. Every TopMetal1 wire on a track then keeps
its spacing to the next track by construction, and the global route counts
only that capacity. repair-4 made the tracks again from the platform's LEF
pitch (2.28 um), which changed nothing, and was stopped. With 3.28 um
(repair-5) the last global route's TopMetal1 capacity fell to 91,645 with
3.94% used and no overflow, the detailed route converged with no
violation in about 11 minutes, and TopMetal1 carried 29.8 mm of signal wire.
In repair-9, the run of g117-6, the last global route had the same 91,645
and 3.94% with no overflow on any layer, the detailed route ended with no
violation, and TopMetal1 carries 34,083 um of wire against 43,276 um after
the route stage (signoff-14, and the route stage's router).

The slew of ``_00611_``
-----------------------

The gate after the last route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's repair stage ends with ``g117/route_gate.tcl``, which prints every
pin over its slew, capacitance or fanout limit at each corner on the stage's
own extraction of the last route, and stops the stage if any is found, as the
gates after the earlier stages do. make then deletes the stage's database, so
the gate's input is kept as ``gated.odb``. Run gate-1 ran the gate on
g117-3's repair database with the flow's SPEF of that stage. It stopped
with::

    ROUTE GATE slew 2, capacitance 0, fanout 0 violations over 2 scenes

The count is of pins over the limit in both scenes. The log of gate-1 was
in a build folder that is no longer there, so only this line is quoted.

Why the register lies 450 um from its driver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_lane0.u_specmul.spectrum_element[10]`` has one driver, the xnor2_1
``_56952_`` at 1480.8, 330.8 um, below the middle SRAM row (``u_spec1``
spans y = 360.7 to 746.0 um), and its Q drives the bank read address logic
of the work buffers at about y = 770 um. The placer put the register at
1485.4, 780.6 um, beside its loads. 18 of the 22 ``spectrum_element``
registers of the two lanes lie above the row: bits 0, 4 and 6 to 10 of lane
0 and every bit of lane 1. The placement is therefore not a fault of one
register: one input against several loads pulls each register to its loads,
and the net from the single driver crosses the row. Such nets need a buffer
after the route is known, which the repair stage of release 1.2 did not
give: it repaired on the route stage's extracted wires, and its full reroute
then took ``_00611_`` from about 850 um at global route to 886 um round the
row.

Fix
~~~

The grade's repair stage repairs slew, capacitance and fanout on its last
global route, after which the block is routed in full, with no other repair
before the router. On the global route stage's guides of g117-3's placement
the flow's layer values estimate ``_00611_`` at 1.979 ns (ln-4), where
sign-off extracted 2.603 ns from its routed 886 um (signoff-9).
A fit over the 1,072 nets of g117-3 longer than 300 um gives 0.177 fF/um on
Metal5 and 0.139 fF/um on TopMetal1 at slow, where the flow's values give
0.096 and 0.124. With the fitted values (``last_route_capacitance`` at the
head of ``g117/repair.tcl``) the estimated slews came within 1.52 times the
extracted ones (median 0.87) on the 906 nets whose routed length was within
10% of their global route, against 2.50 times with the flow's values. The
repair therefore works with a slew and capacitance margin of 35%
(``last_route_margin``), which covers the 1.52. This is a margin on the
estimate rather than a maximum wire length: a length derived from the
weakest driver (683 um for the xnor2_1, at 80% of its 2.507 ns limit from
886 um and 2.603 ns) would have buffered every long net of a weak driver,
where the calibrated estimate buffers those whose load makes them slow.

Antennas are repaired on the same global route ahead of the repair, at a
ratio margin of 30%, so that the repair counts the diodes as loads. The
rounds after detailed routing are in the section Antenna diodes after the
last route.

Long nets with a weak driver
----------------------------

The length is that at which the weakest driver of ``_00611_``, the
sg13g2_xnor2_1, reaches 80% of its 2.507 ns limit at slow on the extraction
of g117-3, 886 um at 2.603 ns: 683 um. Each run below lists the nets longer
than that which a drive-1 cell drives, with the worst slew at any of their
loads at slow. At global route the length is that of the net's guides and the
slews are the global-route estimates; after routing the length is that of the
net's wires and the slews come from the extracted layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Database, estimate
     - Nets over 683 um
     - Worst slew at slow
   * - ln-4
     - global route stage (that of g117-3, built again in rebuild-4), the flow's layer values
     - 241
     - 1.979 ns, ``_00611_`` to ``u_lane0.u_specmul.spectrum_element[10]/D``
   * - ln-5
     - the same, with the fitted Metal5 and TopMetal1 capacitance
     - 241
     - 2.252 ns, ``_00617_`` (sg13g2_xor2_1, 943 um) to ``spectrum_element[6]/D``; ``_00611_`` 2.203 ns
   * - ln-6
     - detailed route stage (g117-3's, rebuild-4), the repair stage's extraction of it
     - 124
     - 3.033 ns, ``_26085_`` (sg13g2_o21ai_1, 793 um); ``_00611_`` 2.502 ns at 883 um
   * - signoff-9
     - g117-3 after release 1.2's repair stage and full reroute, sign-off's extraction
     - not listed
     - 2.603 ns at ``spectrum_element[10]/D``, 1.038 times the limit
   * - ln-7
     - g117-6's last global route after its repair, the fitted values
     - 178
     - 1.524 ns, ``_37225_`` (sg13g2_nand2_1, 792 um)
   * - ln-8
     - repair-9's final database as routed, the flow's extraction (the clock slew stage after it changed two clock nets only)
     - 77
     - 1.771 ns, ``_37225_`` (800 um), 0.71 times the limit

In g117-6 ``_00611_`` is 85 um long: the repair put a buffer chain between
the xnor2_1 and the register, whose last sg13g2_buf_8 drives
``spectrum_element[10]/D`` over 247 um. The routed nets over 683 um fell
from 124 to 77 and the worst of them from 3.033 to 1.771 ns. Sign-off found
no pin over its slew limit in any mode or corner; the pin nearest its limit
is ``u_lane1.u_work0.u_macro/A_ADDR[7]``, 0.268 ns against 0.595 ns at slow
(signoff-14).
Antenna diodes after the last route
-----------------------------------

Every diode is a load, and the gate counts fanout with them. The repair
stage's antenna rounds after detailed routing could not keep to that:

.. list-table::
   :header-rows: 1

   * - Run
     - Antenna rounds after detailed routing
     - Gate
   * - repair-5
     - ``repair_antennas`` in each round: 10 nets, 18 diodes
     - stopped on fanout: ``place14641`` 10, ``u_twiddle.sin_value[12]`` 9 (diodes of the last global route), ``net20558`` 9 (five diodes of the round)
   * - repair-7
     - as repair-5, with the last global route's diodes ahead of its repair
     - stopped on ``rebuffer20566/X``, fanout 9 (``net20558``)
   * - rebuild-4
     - jumpers only in the first two rounds, ``repair_antennas`` in the last
     - stopped on ``rebuffer20566/X``, fanout 9: the jumper rounds found the same ten nets each time, and the last round gave them 18 diodes, five of them on ``net20558``
   * - repair-9
     - one diode beside each pin that ``check_antennas`` names
     - passed: slew 0, capacitance 0, fanout 0; ten diodes in the first round, three in the second, none needed in the third

``net20558`` runs 418 um from ``rebuffer20566`` (sg13g2_buf_16) to four
loads, and only ``rebuffer20564/A`` broke the ratio (Metal4, cumulative
258.74 against 200). On a detailed route ``repair_antennas`` put a diode
beside every gate of the net, and one more, so the net came to nine loads.
Jumpers serve only on a global route (rebuild-4), and a larger ratio margin
on the last global route does not reach these nets: with margins of 30%, 60%
and 90% on rebuild-4's last global route, ``repair_antennas -jumper_only``
found the same one net each time, ``net21049``, and none of ``net20558``,
``net18891``, ``net18417``, ``net17984`` and ``net15936``, which broke the
ratio after detailed routing (runs jump-30, jump-60, jump-90).

Each round after detailed routing therefore reads the pins that
``check_antennas`` reports, places one sg13g2_antennanp beside each of them,
joins it to the pin's net, legalizes it with every other cell locked,
removes that net's wires, gives the changed nets new guides by incremental
global routing and routes the block again. A report line over the ratio
that names no pin stops the stage; given a report whose violation stood
outside any pin, the parser stopped with "antenna report: a violation
outside a pin" (run ant-parse). Run ant-2 forced one round on rebuild-4's
gated database for ``rebuffer20564/A`` and
``u_lane1.u_fft.factor_c[6]/D``: two diodes placed, at most 5.3 um from
where they were put, the two nets routed again with no violation left, no
antenna violation and every net routed. Run ant-1 had first removed the five
diodes of ``net20558`` from that database: its route as it stood then broke
no ratio, which shows that the round's own new route, not the diodes, had
cleared the net.
Clock slew at the typical corner
--------------------------------

signoff-13, the first whole run on the repaired database, passed everything
but one clock pin, with the three rows of release 1.2 already taken out of
``signoff/pending``::

    fail slew/func/typ_1p20V_25C: 151.37 ps (at most 150), u_capture.term_qs_q[6]/CLK; 1 of 4807 pins over

The flop's clock net ``net18030`` is one of the tree's: ``max_length18038``
(sg13g2_buf_8) at 1587.8, 344.0 um drives only ``u_capture.term_qs_q[6]`` at
1445.8, 793.8 um, across the middle SRAM row. The route stage had routed it
in 782.1 um; the repair stage's full reroute, on the new TopMetal1 tracks,
took 861.6 um. No stage of the flow times the typical corner, at which the
specification holds the clock pins to 150 ps, so none had seen it.

The grade's clock slew stage (``g117/clock_slew.tcl``) is an ECO on the
repaired database between the repair and the final stage. It times the
registers', clock gates' and SRAMs' clock pins at the typical corner on the
repair stage's extraction, gives the driver of each clock net over 140 ps
the next larger buffer, legalizes it with every other cell locked, routes
its two nets again, checks antennas and stops if any clock pin is over
150 ps on its own extraction. Its first run (clock-1) also held the tree's
own buffer inputs to the limit, which sign-off does not, and stopped on one
of them behind an sg13g2_buf_16 before it changed anything; clock-2 stopped
on a bracket of the script. clock-3 gave ``max_length18038`` an
sg13g2_buf_16 (151.4 ps at typical before, from the flow's extraction),
routed the two nets again with no violation left, and read 130.6 ps worst at
typical afterwards, with no pin over. A trial on the repaired database with
the buffer swapped and the wire kept (run clkslew-1) had estimated 120.4 ps.
Build and judge
---------------

The earliest stage that changed is the grade's repair stage. Every stage
before it is release 1.2's: rebuild-4 built them again from an empty folder,
and repair-9 started from its detailed route. Their placement was judged in
release 1.2 (run record The 117 MHz grade): placed timing at slow with ideal
clocks, scan flops, clock gates, OCV and uncertainty +0.008 ns (``cm_res_ready``
into ``cm_res_data[43]``), within 5% of 8.55 ns, and global route with no
overflow. rebuild-4's placement stage printed the same worst slack (0.01 ns).

The repair stage was judged at its last global route before its detailed
route started (repair-9's log, the same figures in rebuild-4):

.. list-table::
   :header-rows: 1

   * - Last global route
     - Figure
   * - overflow
     - none on any layer; 15.50% of the capacity used
   * - TopMetal1
     - 91,645 of capacity at the 3.28 um pitch, 3,614 used (3.94%); the global route stage had 160,017 at 2.28 um, 5,616 used
   * - diodes ahead of the repair
     - 44 (43 and 1 in two iterations, 2 jumpers), at a ratio margin of 30%
   * - repair
     - 71 cells added or resized
   * - setup at slow, global-route estimate with the fitted capacitance
     - -0.442 ns before the repair, -0.410 ns after it (total -6.02 ns)
   * - hold at fast
     - +0.019 ns


The paths that the grade's record names, on the last global route after its
repair, with the fitted capacitance (paths-5):

.. list-table::
   :header-rows: 1

   * - Path at slow
     - Slack
   * - ``u_seq.load_from_code`` to ``u_lane1.u_fft.entry``
     - +1.261 ns
   * - ``u_lane0.u_work1.rd_data_q`` to ``u_lane0.u_fft.difference_q``
     - +0.177 ns
   * - ``cm_res_ready`` to the registers
     - -0.082 ns (``cm_res_data[43]``)
   * - worst DOUT capture, 2P macros
     - +0.138 ns (``u_spec1`` B_DOUT[26])
   * - DOUT capture, ``u_code`` and ``u_snap``
     - +1.172, +2.574 ns
   * - clock gate enables
     - +3.705 ns
   * - crossing ``clk_acq`` to ``hclk``, bound 8.55 ns
     - +7.522 ns
   * - crossing ``hclk`` to ``clk_acq``, bound 8.55 ns
     - +7.301 ns
   * - ``rst_acq_n``, bound 8.55 ns
     - +6.849 ns
   * - worst of all paths
     - -0.410 ns, ``u_lane1.u_fft.factor_c[13]`` to ``u_lane1.u_fft.low_ic[23]``
   * - endpoints under +1.2 ns
     - 1,148

The global-route estimate with the fitted capacitance reads low against the
extracted layout. rebuild-4 had run the same stage with the same last global
route to the end of its detailed route, where the flow's extraction read
+0.07 ns of setup at slow against -0.410 ns on the global route, and
g117-3's global route had read -0.090 ns for +0.093 ns routed. With no
overflow and that evidence, repair-9's detailed route was started. It came
to +0.071 ns of setup at slow and +0.070 ns of hold at fast on the flow's
extraction, and signoff-14 to +0.120 ns and +0.072 ns.
g117-3 against g117-6
---------------------

g117-3's figures come from signoff-9 and release 1.2's record, g117-6's from
signoff-14, unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Figure
     - g117-3 (release 1.2)
     - g117-6 (release 1.2.1)
   * - TopMetal1 spacing faults, routing and DRC
     - 1, at 1403.66, 707.07 um
     - 0
   * - pins over their slew limit
     - 1, ``spectrum_element[10]/D`` at 2.603 ns against 2.507 ns
     - 0; the pin nearest its limit has 0.328 ns to spare (``u_lane1.u_work0.u_macro/A_ADDR[7]``)
   * - clock pin slew at typical
     - 106.5 ps
     - 130.6 ps, ``u_capture.term_qs_q[6]/CLK``
   * - setup, slow
     - +0.099 ns, ``cm_res_ready`` to ``cm_res_data[58]``
     - +0.120 ns, ``cm_res_ready`` to ``cm_res_data[0]``
   * - setup, typical
     - not in release 1.2's record
     - +0.877 ns, ``cm_res_ready`` to ``cm_res_data[0]``
   * - setup, fast
     - +1.319 ns, ``cm_res_ready`` to ``cm_res_data[0]``
     - +1.325 ns, ``cm_res_ready`` to ``cm_res_data[0]``
   * - hold, slow
     - +0.325 ns, ``smp_data[0]`` to ``smp_data_stage1_q[0]``
     - +0.326 ns, ``u_lane1.u_fft.code_write_data[58]`` to ``u_code.wr_data_q[58]``
   * - hold, typical
     - not in release 1.2's record
     - +0.168 ns, ``u_capture.term_qc_q[7]`` to ``u_capture.term_qc_q[8]`` (SCD)
   * - hold, fast
     - +0.075 ns, ``u_lane0.u_fft.copy_a[19]`` to ``u_spec0.wr_data_q[19]``
     - +0.072 ns, ``u_capture.term_qc_q[7]`` to ``u_capture.term_qc_q[8]`` (SCD)
   * - mode shift, setup and hold
     - +7.478 ns, +0.075 ns
     - +7.433 ns, +0.072 ns
   * - worst DOUT capture slack, slow, 2P macros, sign-off's SPEF
     - +0.137 ns, ``u_lane1.u_work0`` B_DOUT[16] (paths-4)
     - +0.139 ns, ``u_lane1.u_work1`` B_DOUT[16] (paths-6)
   * - power on the workload, typical
     - 61.34 mW
     - 61.39 mW
   * - clock tree, flops, macros, other logic
     - 13.63, 20.56, 17.90, 9.26 mW
     - 13.65, 20.55, 17.90, 9.30 mW
   * - static drop
     - 0.058% (0.698 mV)
     - 0.059% (0.704 mV)
   * - clock tree buffers
     - 730 sg13g2_buf_4, 599 sg13g2_buf_8, 16 sg13g2_buf_16
     - 730 sg13g2_buf_4, 598 sg13g2_buf_8, 17 sg13g2_buf_16
   * - delay cells, buffers (area), inverters, flow's count
     - 1,658, 6,258 (69,049 um2), 4,410
     - 1,658, 6,316 (70,382 um2), 4,410
   * - standard cell area, utilization with the macros
     - 720,803 um2, 56.7%
     - 722,476 um2, 56.7%
   * - routed wire length
     - 2,557,540 um
     - 2,566,916 um
   * - Metal2, Metal3, Metal4, Metal5, TopMetal1
     - 607,824, 1,024,284, 368,905, 511,594, 43,276 um after detailed routing (route stage); g117-3's figures after its repair stage were not kept
     - 610,189, 1,028,762, 377,120, 516,762, 34,083 um
   * - vias
     - not in release 1.2's record
     - 318,499
   * - antenna diodes
     - not in release 1.2's record
     - 44 on the last global route, 13 in two rounds after detailed routing
   * - scan chains
     - 681, 6 x 682, 34
     - 681, 6 x 682, 34 (own-g117-6)
   * - mean ``clk_acq`` arrival, slow and fast
     - 3.209, 1.321 ns
     - 3.215, 1.320 ns
   * - mean ``hclk`` arrival, slow and fast
     - 0.480, 0.187 ns
     - 0.471, 0.184 ns

The wire lengths count every routed net, the tree included, as sign-off's
routing check gives them; the route stage's are its router's own totals
(rebuild-4, whose route stage is g117-3's). The tree's buffers are those
whose output drives a clock net, counted in the final databases. The
power groups are sign-off's own figures.

SRAM read paths
---------------

At slow, from ``scripts/clock_report.py`` with the flow's SPEF of g117-6
(own-g117-6) and the worst DOUT capture slack with signoff-14's SPEF
(paths-6):

.. list-table::
   :header-rows: 1

   * - Macro
     - Slack, sign-off's SPEF
     - Clock pin slew
     - Capture skew
   * - ``u_code`` (1P 512x64)
     - +1.171 ns
     - 74 ps
     - +83 to +116 ps
   * - ``u_snap`` (1P 256x32)
     - +2.575 ns
     - 44 ps
     - +101 to +111 ps
   * - ``u_spec0``
     - +0.150 ns
     - 46 ps
     - +50 to +58 ps
   * - ``u_spec1``
     - +0.147 ns
     - 47 ps
     - +50 to +67 ps
   * - ``u_lane0.u_work0``
     - +0.140 ns
     - 51 ps
     - +45 to +51 ps
   * - ``u_lane0.u_work1``
     - +0.145 ns
     - 49 ps
     - +45 to +64 ps
   * - ``u_lane1.u_work0``
     - +0.143 ns
     - 49 ps
     - +47 to +53 ps
   * - ``u_lane1.u_work1``
     - +0.139 ns
     - 53 ps
     - +45 to +66 ps

Every SRAM clock pin lies within 116 ps of its pin registers at slow and 51
ps at fast, and the longest slice data net is 115.4 um (own-g117-6).
Views
-----

``make views`` wrote the views from g117-6 and tested them (views-10):
outputs within 0.9 ps of flat timing nominal and 1.0 ps derated, inputs
within 0.1 ps, 213 of 213 LEF pins with the database's antenna figures, at
8.55 ns, inside the tolerances that views-9 met (1.0, 1.1 and 0.1 ps). The
inputs carry up to 228.2 ps (slow) and 95.6 ps (fast) of OCV.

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
     - ``63228d158ece147dc2f98c98fab8fe3de0fb144ed0da845e3a8459c8eed81e23``
   * - ``acq.fast_1p32V_m40C.lib``
     - 129,643
     - ``3cd53732c15112ec3cf68df490fc4c2db659b563cac5efb7a1c668ef43c8e938``
   * - ``acq.v.gz``
     - 1,283,065
     - ``f733c1eacc177e1e68557bb1418b4f42461aa8251b9e45ef9fcc386601df8d3b``
   * - ``acq_power.v.gz``
     - 1,348,517
     - ``9c0babe7e34f73d92a04a2e2fcbdd7c1b5165a537b1184a7aa4668c0a28fa669``
   * - ``acq.slow_1p08V_125C.spef.gz``
     - 12,389,086
     - ``0509f88a25562d2d4281f19d718a6ec4447bfbd070187a72b2f1bd1006a755a0``
   * - ``acq.fast_1p32V_m40C.spef.gz``
     - 12,389,086
     - ``70dfd25b0d8cd4a2d73bcf4aa5652185d50c3cb2c7676994813ea250474cbcb6``
   * - ``acq.func.sdc``
     - 85,833
     - ``7f6cd0c3d4ee27237baa7573c474a543bb5c14eb7a7d4b6b866b6a2ff8e10bab``
   * - ``acq.shift.sdc``
     - 86,730
     - ``1e8bf7d44857444967b9d1e1c2ef78ed499d702a9dc10910992dc7909ebdf96d``
   * - ``acq.gds.gz``
     - 8,388,938
     - ``e20fd24c9613968a07d1b5751a9004afd203e78592e422956d2b4c5fb7e9f3d0``

The GDS is 59,104,112 bytes uncompressed, SHA-256
``c73dca0acf07e44a82182746547c6c91f713b0ccd03fa42fa96c6487fff11787``.

.. image:: release-1.2.1-route.png

Stage times
-----------

On 8 threads a stage. The stages up to detailed routing are rebuild-4's,
which ran beside release 1.0's chain on 7 threads; repair-9 ran while CI ran
beside it, so its time is an upper bound.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 92 s
   * - floorplan, macros, pins, slices and grid
     - 19 s
   * - global placement, table, scan, ties, detailed placement
     - 561 s, 2 s, 13 s, 3 s, 135 s
   * - clock tree (``g117/cts.tcl``)
     - 686 s
   * - global route, shift-mode hold
     - 482 s, 58 s
   * - detailed route
     - 3,764 s
   * - repair stage (``g117/repair.tcl``): last global route, repair, detailed route, three antenna rounds (repair-9)
     - 2,871 s
   * - clock slew stage (``g117/clock_slew.tcl``, clock-3)
     - 586 s
   * - final stage and GDS
     - 163 s and 24 s
   * - views (abstract, antennas, two Liberty files, two SDC files) and their check
     - 15 s, 4 s, 113 s and 110 s, 39 s and 42 s, then about 8 minutes of check
   * - whole sign-off run signoff-14 (``-j 14``)
     - 1,649 s to its last check (DRC)

One make signoff from an empty folder
-------------------------------------

rebuild-4 cloned commit 7a499da into an empty folder and ran ``make
signoff`` (7 threads for release 1.0 and its ECO, 8 for the grade). Its
release lane ended after 161 minutes with SIGNOFF PASS acq (29 passed) and
SIGNOFF PASS acq-eco1 (30 passed); its grade lane stopped at that commit's
repair stage, on the gate (``rebuffer20566/X``, fanout 9), which is how the
one-diode rounds came about. repair-9 and the stages after it started from
rebuild-4's detailed route.

At the release's commit 9737dcf, ``make signoff`` started the grade's
sign-off as soon as the grade's views were built. Its frozen check reads the
ECO's database, and the grade's lane had no rule that waited for the release
lane to write it. Commit 0d38425 changes only that: the grade's lane builds
the grade and its views (``make g117-views``), waits for the release lane,
and then runs ``make signoff-117`` on the cores of both lanes
(``signoff run -j 15``). No stage's inputs changed.

rebuild-5 cloned commit 0d38425 into a new folder beside the locked
files, with ``build`` a link to an empty folder, an empty ``HOME`` and its
own ``TMPDIR``, and ran ``make signoff`` as the README gives it, with no
other argument, at 15:34. It ended at 18:41 with exit status 0, after 187
minutes on the machine's 15 cores (Intel Xeon at 2.0 GHz): the release lane
on 7 threads, the grade's lane on 8, and the grade's sign-off on 15 once the
release lane had ended. Its verdicts::

    SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS acq-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS acq-117: 32 passed; not applicable: levels, faults

The lock check passed in all three (3 of 3 items), and each record check
held its 20 figures within 2% of ``runs/signoff.csv`` (20 of 20 items). Setup,
hold and power of each level equal its rows there to the digits
that sign-off prints: acq +0.81027 ns, +0.019214 ns, 68.856 mW; acq-eco1
+0.81172 ns, +0.019214 ns, 68.902 mW; acq-117 +0.12038 ns, +0.072387 ns,
61.395 mW. The project's own checks
(``check_floorplan.py``, ``check_slices.py``, ``clock_report.py``,
``scan_shift.py``, ``four_state.sh``) passed on final-8, on the ECO's
database and on the grade's, and ``scripts/check_views.py`` passed on the
rebuilt views within views-10's figures (0.9 ps nominal, 1.0 ps derated,
0.1 ps on inputs, 213 of 213 pins with their antenna figures). The log has
no FAIL line.

The rebuilt files were compared byte by byte (``cmp``, SHA-256) with the
views handed over at each release's tag and with the databases that earlier
runs had left in the cache:

.. list-table::
   :header-rows: 1

   * - Files of rebuild-5
     - Compared with
     - Result
   * - final-8: every stage database from synthesis to final, its DEF, SDC and both netlists
     - rebuild-4's databases
     - equal
   * - final-8: both netlists, both SPEF files, the GDS
     - ``views/`` at tag v1.0
     - equal, the SPEF files but their ``*DATE`` line, the GDS but the time stamps of its library and structure headers (414 records)
   * - release 1.1: the ECO's synthesis netlist, route and final databases, DEF, SDC and both netlists
     - rebuild-4's, and those of the cache that signoff-14's frozen check read
     - equal
   * - release 1.1: both netlists, both SPEF files, the GDS
     - ``views/`` at tag v1.1
     - equal, with the same two exceptions
   * - the grade: every stage database from synthesis through the repair stage, the clock slew stage and final, its DEF, SDC and both netlists
     - g117-6, the database of signoff-14
     - equal
   * - the grade's views
     - ``views/`` of this release
     - LEF, both Liberty files, both SDC files and both netlists equal; the SPEF files but their ``*DATE`` line, the GDS but its time stamps

The GDS comparison zeroed the time stamps of the BGNLIB and BGNSTR records in
a scratch script and hashed the rest; it gives different hashes for the v1.0
and v1.1 GDS. It is not part of the project.

Times, from the log's stage lines and the files' times:

.. list-table::
   :header-rows: 1

   * - Step
     - Release lane, 7 threads
     - Grade lane, 8 threads
   * - synthesis
     - 72 s
     - 80 s
   * - floorplan, macros, pins, slices, grid
     - 17 s
     - 16 s
   * - global placement, table, scan, ties, detailed placement
     - 320 s, 2 s, 14 s, 4 s, 88 s
     - 271 s, 2 s, 14 s, 3 s, 105 s
   * - clock tree
     - 164 s
     - 598 s (``g117/cts.tcl``)
   * - global route, shift-mode hold
     - 205 s, 55 s
     - 425 s, 58 s
   * - detailed route
     - 1,866 s
     - 3,795 s
   * - repair stage
     - 2,149 s (``flow/eco.tcl``)
     - 2,757 s (``g117/repair.tcl``)
   * - clock slew stage
     - -
     - 557 s
   * - final stage and GDS
     - 123 s and 17 s: final-8 at 85 minutes
     - 105 s and 18 s: the grade's GDS at 147 minutes
   * - whole sign-off run of acq, own checks
     - 85 to 111 minutes (``-j 7``), then 2 minutes
     - -
   * - release 1.1: synthesis, ECO, final stage and GDS
     - 92 s, 463 s, 123 s and 21 s: GDS at 126 minutes
     - -
   * - whole sign-off run of acq-eco1, own checks
     - 126 to 153 minutes (``-j 7``), then 3 minutes; the lane ended at 156
     - -
   * - views (abstract, antennas, Liberty, SDC)
     - -
     - 10 s, 2 s, 71 s and 97 s, 36 s and 39 s: done at 151 minutes, then idle until 156
   * - whole sign-off run of acq-117 (``-j 15``), own checks, view check
     - 156 to 180 minutes, then 3 minutes, then 4 minutes: end at 187
     -

What the release does not include
---------------------------------

* rebuild-5 ran at commit 0d38425, one commit after the tag v1.2.1, which
  changes only the order of the targets in ``make signoff`` (section One make
  signoff from an empty folder). At the tagged commit itself a whole ``make
  signoff`` was not run.
* The per-layer wire lengths and the DOUT capture slacks of g117-3 with
  sign-off's SPEF come from release 1.2's record where it gives them; the
  figures that it does not give, such as g117-3's wire length by layer after
  its repair stage, are not in the table, because g117-3's databases were no
  longer on the machine.
* Mutant survivors 100, 109 and 112 stand in sign-off's count, as in
  releases 1.1 and 1.2. 112 has the project's own check
  (``make peak-clock-check``), which sign-off's bench cannot hold.
* The grade's clock insertion is about 0.42 ns longer at slow than release
  1.1's, which the chip's tree must balance.
