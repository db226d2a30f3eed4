Fagersta-ACQ hand-off
=====================

Fagersta-ACQ is one flat IHP SG13G2 macro with eight SRAMs, clocked at
117 MHz on ``clk_acq`` and 50 MHz on ``hclk`` in release 1.2.2. The chip places it as a hard
block and builds on the views in ``views/``: the LEF abstract, a Liberty model
at the slow and the fast corner, the final netlist with and without supply
pins, the SPEF of each corner, the SDC of each mode and the GDS.
``views/README.rst`` says how each is made. This note is for the engineer who
places the macro on the chip.

The views are those of release 1.2.2, the 117 MHz grade with the status
synchronizer ECO (run record Release 1.2.2). Every figure here comes from its
final database g117-eco2-1, through its views (tested in run views-11), its
whole sign-off run signoff-18 or the project's own checks (own-g117-eco2),
unless a row names an earlier release.

A chip that used release 1.2.1 takes the new netlist, Liberty models and
SPEF. Release 1.2.2 keeps every cell and wire of release 1.2.1 but one added
tie cell and two nets routed again. The reset pins of the two status synchronizers
are tied high, so a read of ``STATUS`` right after ``hresetn`` returns both
bits. The LEF, the SDC and the scan chains are unchanged. The ``hclk``
insertion is up to 2 ps later, and the AHB port figures move by up to 2 ps.
The two status synchronizers have no reset, so after power-up ``hclk`` must
run two rising edges while ``rst_acq_n`` is asserted (interface note, section
Resets).

Release 1.2.2, like releases 1.2 and 1.2.1, matches release 1.1.1 in its function, pins and footprint only. It
is a new implementation, with its own placement, clock tree, scan chains and
routing, so a chip that used the 106 MHz grade (release 1.1, views-5) must
redo the following:

.. list-table::
   :header-rows: 1

   * - What the chip redoes
     - Release 1.1
     - Release 1.2.2
   * - balance its ``clk_acq`` tree against the block's insertion at slow (views)
     - 2.285 to 3.314 ns
     - 2.705 to 3.745 ns
   * - bound the wire of ``rst_acq_n`` to one ``clk_acq`` period
     - 9.43 ns
     - 8.55 ns
   * - generate scan patterns for all eight chains from the new netlist
     - 681, 6 x 682 and 34 flops
     - 681, 6 x 682 and 34 flops, in a new order
   * - run its antenna check with the new LEF
     - ``hclk`` has the highest metal to gate ratio, 56.0
     - ``hclk`` has the highest metal to gate ratio, 146.4
   * - time the block from the new views (Liberty, netlist, SPEF)
     - views-5
     - views-11

Outline and pins
----------------

The die is 2,678.40 x 1,685.88 um with its origin at the lower left corner,
long side east-west. The core is 2,658.24 x 1,663.20 um. Every signal pin is a
0.30 x 1.00 um rectangle on the die edge. The block draws on Metal1 to
TopMetal1, and the LEF obstructs each of these layers over the whole outline.
TopMetal2 is left to the chip.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position along the edge (um, centres)
   * - west
     - Metal3
     - ``smp_valid``, ``smp_data[3:0]``
     - 170.94 to 322.14 from the south corner
   * - east
     - Metal3
     - ``cm_req_valid``, ``cm_req_ready``, ``cm_req_data[31:0]``, ``cm_res_valid``, ``cm_res_ready``, ``cm_res_data[63:0]``
     - 25.20 to 732.06 from the south corner, in this order with bit 0 of each bus southmost, 7.14 apart
   * - south
     - Metal4
     - ``clk_acq``, ``rst_acq_n``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - 684.48 to 929.28 from the west corner
   * - south
     - Metal4
     - ``hclk``, ``hresetn``, the AHB-Lite slave (``hsel`` to ``hrdata[31:0]``), ``scan_in[7]``, ``scan_out[7]``
     - 1,751.04 to 2,648.16 from the west corner

The LEF has exactly these 213 signal pins and the two supply pins, and
``scripts/check_views.py`` finds each of them, with its label, on its layer
and edge in the GDS. Placed unrotated (R0), the macro has its sample port
on the west side, toward the front end, and its channel-manager port on the
east side.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
   * - ``clk_acq``
     - 8.55 ns
     - 40 ns
   * - ``hclk``
     - 20 ns, asynchronous to ``clk_acq``
     - 40 ns

Both clocks enter at the south edge and are buffered inside the block. The
Liberty models carry the insertion of each clock as ``min_clock_tree_path``
and ``max_clock_tree_path`` on the clock pin, and every setup, hold and
clock-to-output arc counts from the clock pin of the macro, with the insertion
included. The block's port budgets count from the mean arrival of the clock at
its registers, which sign-off measures.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion in the view, earliest to latest register (rise)
   * - ``clk_acq``
     - slow_1p08V_125C
     - 2.705 to 3.745 ns
   * - ``clk_acq``
     - fast_1p32V_m40C
     - 1.128 to 1.590 ns
   * - ``hclk``
     - slow_1p08V_125C
     - 0.319 to 0.350 ns
   * - ``hclk``
     - fast_1p32V_m40C
     - 0.138 to 0.151 ns

The insertion is that of the views of release 1.2.2 (views-11), nominal and from
a sharp edge at the clock pin. The mean arrival of ``clk_acq`` at the
registers, which sign-off measures, is 3.215 ns at slow and 1.320 ns at fast, and that of ``hclk``
0.473 ns and 0.184 ns (signoff-18). It is later than the insertion of the view, because
sign-off derates the tree and counts from the sg13g2_buf_4 that the block's
SDC puts on every input, the clocks included. The grade's tree is built of
sg13g2_buf_8 and sg13g2_buf_4 where release 1.1's was built of
sg13g2_buf_16, so its insertion is 0.42 to 0.43 ns longer at slow.

The chip must balance the registers that talk to the block against this
insertion. Its ``clk_acq`` tree must reach the macro's clock pin earlier than
those registers by 2.7 to 3.7 ns at slow, or 1.1 to 1.6 ns at fast. The ratio
between the corners (about 2.2) will differ from that of the chip's own tree,
so the balance can be exact at one corner only, and the rest appears as skew
at the sample and channel-manager ports. The ``hclk`` insertion is small.

Port budgets
------------

Each budget is an input or output delay against the mean register arrival, as
in the specification.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget
     - What the chip must meet
   * - sample
     - west
     - ``clk_acq``
     - input 3.4 ns
     - data valid at the pin by 3.4 ns after the edge, and held until the edge
   * - channel manager
     - east
     - ``clk_acq``
     - input and output 6.1 ns
     - inputs as above with 6.1 ns. Outputs leave registers at the east edge, and the chip has 6.1 ns from the pin to its capturing register, setup included, and must hold with the data changing at the edge itself
   * - AHB-Lite
     - south
     - ``hclk``
     - input and output 10 ns
     - as for the channel manager, with 10 ns
   * - scan
     - south
     - both
     - input and output 18 ns in mode shift
     - as above, with 18 ns at 40 ns

``hresetn`` belongs to the AHB group. The uncertainty of 0.28 ns (setup) and
0.05 ns (hold) lies inside the block's part. Every port is driven in the
block's timing by sg13g2_buf_4 and loaded with 20 fF. The chip's drivers must
be at least that strong and its loads no larger.

Seen from the chip, at the macro's pins and against the clock at the macro's
clock pin, the views of release 1.2.2 (views-11) give these worst figures. The
input figures include the block's OCV. A negative setup time is caused by the
clock insertion.

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Worst input setup
     - Worst input hold
     - Clock to output at 20 fF
   * - sample
     - slow
     - -1.940 ns
     - 2.498 ns
     -
   * - sample
     - fast
     - -0.815 ns
     - 1.040 ns
     -
   * - channel manager
     - slow
     - -1.205 ns
     - 2.455 ns
     - 3.579 to 4.236 ns
   * - channel manager
     - fast
     - -0.508 ns
     - 1.051 ns
     - 1.508 to 1.780 ns
   * - AHB-Lite
     - slow
     - 3.904 ns
     - -0.209 ns
     - 0.830 to 1.154 ns
   * - AHB-Lite
     - fast
     - 1.357 ns
     - -0.077 ns
     - 0.350 to 0.456 ns

Using the timing views
----------------------

The Liberty models are written one corner a session, in mode func, with no
driving cell and no output load, so that the chip's own drivers and loads
apply. The OpenSTA command that writes them ignores the derates, so the
models are nominal, with one exception:

* With the chip's 5% derates, the macro's clock insertion and clock-to-output
  arcs derate like the block's own cells, and the outputs then agree with the
  block's flat timing.
* The setup, hold and recovery arcs of the inputs would not derate, so each
  is moved by the difference between the block's derated and nominal flat
  slack of that input (``flow/input_ocv.tcl``), up to 228.2 ps at slow and
  95.6 ps at fast. The input checks from the view therefore equal the
  block's derated flat timing, with or without the chip's derates, and lie up
  to 228.2 ps (slow) and 95.6 ps (fast) below its nominal flat timing.
* Every output leaves from a register, ``hrdata`` included since release 1.1,
  so the single delay of each arc serves setup and hold alike.

In views-11 (``scripts/check_views.py`` on release 1.2.2's database, with the
clocks at 8.55 ns and 20 ns) the 172 output checks agreed with flat timing
within 0.9 ps nominal and 1.0 ps derated, and the 109 input checks with
derated flat timing within 0.1 ps, at both corners. In release 1.0 (views-4)
the ``hrdata`` hold slack from the view was up to 971.8 ps (slow) and 324.0 ps
(fast) too high and the derated input checks up to 213.7 ps and 93.8 ps too
optimistic. Sign-off of the chip should still time
the block flat from ``acq.v.gz`` and the SPEF of each corner.

The LEF gives every signal pin its antenna figures from the database and the
kit's cell LEF (``flow/pin_antennas.py``): the gate area that an input's net
reaches, the diffusion area of an output's driver, and the partial metal and
cut area of the block's own wiring of the pin's net on each layer, which the
kit's cumulative area rules use. ``scripts/check_views.py`` traces those
areas again in the GDS and found all 213 pins equal to the database's
(views-11). The largest ratio of metal to gate area inside the block is that of
``hclk``, 146.4 (56.0 in release 1.1).

The SDC of each mode (``acq.func.sdc``, ``acq.shift.sdc``) is the block's own,
with its port delays referred to the register nearest the mean clock arrival.
It serves to time the block alone from its netlist and SPEF. The chip writes
its own constraints at its ports.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
   * - ``rst_acq_n``
     - ``clk_acq``
     - asynchronous, active low
     - through the block's two-flop synchronizer, so it may be asynchronous
   * - ``hresetn``
     - ``hclk``
     - active low
     - synchronous to ``hclk``, timed as an AHB input

Either reset may be asserted alone, at any time, and the interface note
(section Resets) says what each does. No order is required between them. The
engine takes a request only after its first configuration copy, so
``cm_req_ready`` rises only once ``hclk`` runs with ``hresetn`` high. The
chip must bound the wire of ``rst_acq_n`` to one ``clk_acq`` period, as the
block does (``set_max_delay 8.55 -ignore_clock_latency`` with no hold check,
9.43 ns in releases 1.0 and 1.1).
The Liberty gives ``rst_acq_n`` a setup arc, the recovery check of the
synchronizer's flops. The release is synchronized inside, so the chip replaces
that check by the bound. With
``test_mode`` at 1 the pin bypasses the synchronizer, so the test controller
drives the engine's reset directly.

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal1, 35 straps each, 4.0 um wide,
running north-south at a pitch of 75.6 um per net. The block has no pin on
TopMetal2 and no shape there. The chip grid that the block assumes, the
crossings through which it is fed and its static drop with that feed are given
in the interface note, section Supply. With that feed the worst static drop
is 0.059% (0.704 mV) at 61.39 mW on the workload at 8.55 ns (signoff-18), against 3% per
rail. Release 1.1.1 draws 68.9 mW at 9.43 ns (signoff-16). The chip's own drop from its pads to
the crossings adds to the block's and must fit in the chip's share of the
3%.

Scan
----

Every flop of the block is a scan flop in one of eight chains. Chain *i* runs
from ``scan_in[i]`` to ``scan_out[i]``. The flops of each chain are stitched by
location, and their order is the netlist's (each flop's scan input is the
previous flop's output). ``scripts/scan_shift.py`` traces it. No chain ends on
the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
   * - 0
     - ``clk_acq``
     - 681
   * - 1 to 6
     - ``clk_acq``
     - 682
   * - 7
     - ``hclk``
     - 34

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - 8.55 ns and 20 ns
   * - shift
     - 1
     - 1
     - 40 ns (25 MHz) on both

Both pins are static in each mode. ``scan_en`` at 1 selects the scan input of
every flop and opens every clock gate. Capture (``scan_en`` 0 with
``test_mode`` 1) is not timed. All 4,807 flops are on a chain and every chain
shifted intact in simulation (``scripts/scan_shift.py`` on the grade's
database). In mode shift the worst setup slack is +7.433 ns and the worst
hold slack +0.072 ns (signoff-18).

The chains of the 117 MHz grade have the lengths of release 1.1's, but the
flops were stitched by location after the grade's own placement, so their
order differs in every chain. Release 1.2.2 keeps release 1.2.1's chains
flop for flop, and ties the reset pins of four flops of chain 7 high, so the
chip's scan patterns must be generated from the netlist of release 1.2.2.
In mode func the scan ports are
constant or unread, and the block's SDC gives them half a period.

SRAM pins
---------

No SRAM pin reaches a port of the block. Every BIST input of the eight SRAMs
is tied low by an sg13g2_tielo cell, and ``A_DLY`` and ``B_DLY`` are tied high
by sg13g2_tiehi cells, as the SRAM datasheet asks. The SRAMs are not in the
scan chains, but each address, enable and write-data input comes from a scan
flop and each data output goes straight into one.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Parasitics
   * - slow_1p08V_125C
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - maximum RC, capacitance x1.12
   * - fast_1p32V_m40C
     - 1.32 V, -40 C
     - 1.32 V, -55 C, the kit's only fast view
     - minimum RC, capacitance x0.88

Sign-off checks setup and hold at both corners, with 5% derates on cells and
nets.

Known limits and open items
---------------------------

Release 1.2.2 is signed off: its whole sign-off run signoff-18 on
``signoff/acq-117-eco2.toml`` ends SIGNOFF PASS with 31 checks in both modes,
the release run signoff-19 passes too, and ``signoff/pending`` holds no row.
Release 1.1.1, the 106 MHz grade, is signed off by signoff-16 and signoff-17
on ``signoff/acq-eco2.toml``. The limits below remain for the chip, each with
the run that shows it.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - worst setup inside the block, slow (``cm_res_ready`` to ``cm_res_data[0]``)
     - +0.120 ns
     - signoff-18
   * - worst hold inside the block, fast (``u_capture.term_qc_q[7]`` to ``u_capture.term_qc_q[8]``)
     - +0.072 ns
     - signoff-18
   * - a status change reaches a read one ``hclk`` cycle later than in release 1.0, counted from the ``clk_acq`` edge at which the bit changes (interface note, Registers)
     - up to 4 cycles, and 5 from the edge that takes a request or the last result
     - bench run ``test=status_lag`` in eco-rtl-5 and g117-rtl-1
   * - the input checks of the Liberty views carry the block's OCV, so without derates they read pessimistic
     - up to 228.2 ps (slow) and 95.6 ps (fast)
     - views-11
   * - the chains of the 117 MHz grade differ from release 1.1's, and the netlist from release 1.2.1's, so all patterns must be generated again
     - 681, 6 x 682 and 34 flops
     - ``scripts/scan_shift.py`` on release 1.2.2's database (own-g117-eco2)
   * - the two status synchronizers have no reset, so after power-up ``hclk`` must run two rising edges while ``rst_acq_n`` is asserted
     - two ``hclk`` edges
     - four-state bench on the changed RTL and netlist (own-g117-eco2)

The hold margin inside the block is small. A chip that times the block flat
with other parasitics or derates must keep it in view.

The project's own checks pass on release 1.2.2's database (run own-g117-eco2).
``scripts/clock_report.py`` puts every SRAM clock pin within 116 ps of its pin
registers at slow and 51 ps at fast, with the capture registers at the 2P
macros' outputs 45 to 67 ps after the pins at slow.
``scripts/check_slices.py`` finds every SRAM pin register fixed with no data
net longer than 115.4 um, and ``scripts/check_floorplan.py``,
``scripts/scan_shift.py`` and ``scripts/four_state.sh`` (on the patched RTL
and the grade's synthesized netlist, at 8.55 ns) pass.
