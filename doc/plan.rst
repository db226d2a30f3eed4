Fagersta-ACQ plan
=================

Fagersta-ACQ is the GPS L1 C/A acquisition engine of the reference-station
receiver, hardened as one flat IHP SG13G2 macro at 106 MHz. It captures a 1 ms
snapshot of 2-bit complex baseband, transforms it once per pass, and searches
code phase in parallel for each Doppler hypothesis by reading the stored
spectrum at a circular shift. The method is the parallel code phase search of
the GPS L1 C/A acquisition thesis (section 3.6.3). The code generator follows
its section 2.5.2, with the G2 phase-selector taps of IS-GPS-200 (table 3-Ia).
The ports, registers and result format are in the interface note.

Search
------

For each PRN we run two passes over the same snapshot. Pass 0 uses the plain
snapshot and covers the integer-kHz hypotheses. Pass 1 rotates the snapshot by
-500 Hz as it is read out and covers the half-kHz hypotheses. A hypothesis at
bin shift m reads X[(k + m) mod 2048], multiplies it by the conjugate code
spectrum C*[k], inverse-transforms the 2,048 products and keeps the peak. One
bin is 1 kHz, since the snapshot holds 2,048 samples at 2.048 Msps.

Both lanes run in lockstep, so that one twiddle read a cycle serves both. Work
is scheduled in slots. With the full window (W = 6, half bins on) a PRN takes
14 slots:

.. list-table::
   :header-rows: 1

   * - Slot
     - Lane 0
     - Lane 1
     - Cycles
   * - 1
     - load and forward transform of the snapshot, copy to the spectrum banks
     - load and forward transform of the code, quantize and copy to the code memory
     - 14,430
   * - 2 to 7
     - integer hypothesis
     - integer hypothesis
     - 13,399 to 13,403 each
   * - 8
     - last integer hypothesis
     - load of the rotated snapshot during lane 0's multiply pass, forward transform, copy to the spectrum banks
     - 14,435 to 14,439
   * - 9 to 14
     - half-kHz hypothesis
     - half-kHz hypothesis
     - 13,399 to 13,403 each

Slot 9 starts only when the copy of slot 8 has ended, because its first reads
can hit any spectrum address.

Cycle budget
~~~~~~~~~~~~

A transform has 11 radix-2 stages of 1,024 butterflies. Each stage waits for
the last write-back of the one before, which the butterfly loop bounds at 8
cycles (7 in this design), so a transform takes 11 x (1,024 + 7) = 11,341
cycles. A multiply pass takes 2,058 cycles with its pipeline, and the load
phase of a slot in which a lane loads the snapshot (slots 1 and 8) takes 2,062.

A slot ends when both lanes' peak units have reported. A peak unit's merge
takes up to 4 cycles more when the largest entries lie within 2 phases of the
best, so the length of a slot with hypotheses depends on the data. The figures
below are for W = 6 with the half bins on and ``cm_res_ready`` held high.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - capture, 2,048 samples at 106 / 2.048 cycles each
     - 106,000
   * - hypothesis slot, 2,058 + 11,341, and up to 4 for the merge
     - 13,399 to 13,403
   * - slot 1, loads, forward transforms and copies
     - 14,430
   * - slot 8, 2,062 + 11,341 + 1,032 for the copy, and up to 4 for the merge
     - 14,435 to 14,439
   * - one PRN, 14,430 + 12 x 13,403 + 14,439
     - at most 189,705
   * - 32 PRNs and capture, 106,000 + 32 x 189,705
     - at most 6,176,560 (58.2 ms)
   * - the specification's limit, 80 ms
     - 8,480,000

A search adds 7 cycles to the slots of its PRNs, 6 from the last sample of the
snapshot to the start of slot 1 and 1 from the end of the last slot to the last
result. Each lane's result follows its own merge, so the first results of two
consecutive hypothesis slots lie up to 13,403 + 4 = 13,407 cycles apart, inside
the specification's 15,000 for a pair.

The bench's workload run measures the figures ``capture_cycles``,
``prn_cycles`` (cycles from the end of capture to the last result, divided by
the PRN count, with ``cm_res_ready`` held high) and ``pair_cycles`` (the cycles
between the first results of two consecutive hypothesis slots). The design
holds ``pair_cycles`` to at most 13,407, and ``prn_cycles`` to at most 189,705
in a search of 8 PRNs or more (189,708 in the workload's search of 2 PRNs).
The specification's goal is 106,000 + 32 ``prn_cycles`` at most 8,480,000.

Arithmetic
----------

All values are two's complement. ``rnd(v, s)`` is a right shift by s bits that
rounds half away from zero: ``sign(v) * ((|v| + 2^(s-1)) >> s)`` for s above 0,
and v for s = 0. ``sat(v)`` clamps to -32,767 to +32,767. The size of a
complex value is ``|I| + |Q|``, which bounds its modulus.

Samples
~~~~~~~

A sample with components vI and vQ (each +-1 or +-3, coded as in the interface
note) is loaded as 1,024 (vI + j vQ). In pass 1 sample n is rotated by
exp(-j 2 pi n / 4096):

* ``I = rnd(vI * c + vQ * s, 4)``
* ``Q = rnd(vQ * c - vI * s, 4)``

where c and s are the twiddle table's values for index n (below). The rotated
load of sample 0 equals the plain one.

Twiddles
~~~~~~~~

The table holds, for index a from 0 to 2,047, ``c(a) = round(16384 cos(2 pi a /
4096))`` and ``s(a) = round(16384 sin(2 pi a / 4096))``, rounded half away from
zero. It is stored as one quarter wave (1,025 values) and unfolded by symmetry.
The forward transform multiplies by W = c - j s, the inverse by W = c + j s.

Code
~~~~

The C/A generator clocks G1 (1 + x^3 + x^10) and G2 (1 + x^2 + x^3 + x^6 + x^8
+ x^9 + x^10), both started at all ones. Chip i is G1's last stage XOR the two
G2 stages that the PRN's phase selector names, and chip 0 is taken before the
first shift. Sample n of the code (n = 0 to 2,047) holds chip floor(1,023 n /
2,048). A chip of 0 loads as +8,192, a chip of 1 as -8,192, with Q = 0.

Transform
~~~~~~~~~

The transform is an in-place decimation-in-frequency radix-2 transform of 2,048
points. Stage t (t = 0 to 10) has half-span h = 1024 >> t. For each position p
whose bit (10 - t) is 0, with A at p and B at p + h, j = p mod h and twiddle
index a = j << (t + 1):

* ``sum = A + B`` and ``diff = A - B``, carried at 17 bits,
* ``A' = sat(rnd(sum, e))``,
* ``B' = sat(rnd(diff * W(a), 14 + e))``, each component rounded once,

where e is 1 when any output of the previous stage, as written after
saturation, had a size above 2^14, and 0 otherwise. For stage 0 the previous stage is the load or the multiply pass. The
transform's exponent counts the stages with e = 1. After stage 10, position p
holds X[bitrev(p)], with bitrev over 11 bits.

With the products written out, the forward product is
``(dI c + dQ s) + j (dQ c - dI s)`` and the inverse one
``(dI c - dQ s) + j (dQ c + dI s)``.

Code spectrum
~~~~~~~~~~~~~

Each bin of the code's transform is quantized to ``q = clamp(rnd(v, 8), -127,
127)`` per component and stored conjugated, as (qI, -qQ) at 8 bits each. Block
floating point keeps the code spectrum near 2^14, so real codes give values up
to about 70 and the clamp acts only on the extreme values of the arithmetic
cases. We keep the shift of 8 so that no code can reach the clamp in normal
use.

Multiply pass
~~~~~~~~~~~~~

For bin k and shift m, with x = X[(k + m) mod 2048] and the stored code (cI,
cQ):

* ``P_I = sat(rnd(xI cI - xQ cQ, 8))``
* ``P_Q = sat(rnd(xI cQ + xQ cI, 8))``

P[k] is written to position k of the lane's work buffer, and the inverse
transform follows. Its stage 0 halves when any product has a size above 2^14.

Peak
~~~~

Output n of the inverse transform has the magnitude ``|I| + |Q|`` (at most
65,534, so 16 bits). The best, the second and the code phase follow the result
format of the interface note. The exponent of a result is the sum of the
exponents of the spectrum's transform, the code's transform and the inverse
transform.

Pipeline and the butterfly loop
-------------------------------

The 1024x32 two-port macro gives data 7.4 to 7.7 ns after its clock at the slow
corner, 7.8 to 8.1 ns with the 5% derate, against a 9.43 ns period less 0.28 ns
of uncertainty. Every SRAM output therefore goes straight into a register at its
pin, and every address, enable and write-data input comes from a register next
to the macro. The memory wrappers hold these registers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - read address registers, loaded from the bank mapping computed a cycle earlier
   * - 1
     - SRAM read
   * - 2
     - read data captured in the bit-slice registers
   * - 3
     - operand swap by bank, add and subtract at 17 bits
   * - 4, 5
     - complex multiply by the twiddle
   * - 6
     - one rounding with the halving, saturation, write-data swap, bit-slice write registers
   * - 7
     - SRAM write

A read whose address register is loaded in cycle 7 or later sees the write, so
the loop is 7 cycles, one under the limit of 8. A bench assertion in the lane
checks that no stage reads a position before the previous stage's write to it.

The twiddle lookup runs beside the loop and does not lengthen it, because the
index follows from the schedule alone. The lane registers the index together
with the read address in cycle 0. In cycle 1 the table folds the
first-quadrant address m about the middle of the quadrant (j = 1024 - m above
512, which swaps sine and cosine) and registers the octant address j, next to
its decode. In cycle 2 each quarter of the first octant (128 addresses) is
decoded into registers of its own, 102 flops in all once synthesis has
removed the constant bits. In cycle 3 the table picks one quarter, or the
constant of the middle entry, swaps, unfolds and negates, and the twiddle
meets the read data. The capture unit presents its rotation index three cycles
ahead of the sample in the same way.

The table took three forms. The whole decode shared one cycle with the unfold
until run signoff-2 missed setup there by 0.642 ns at the slow corner. The
decode of each quarter of the whole quadrant in a cycle of its own still
missed by 0.320 ns in signoff-3: its deepest paths ran through about twenty
minimum-size gates and long wires across the control band. The octant fold
halves the table (617,402 um2 of synthesized area against 630,183, 46,552
cells against 48,528), and with it the flow's twiddle slack at global route
went from -0.420 to +0.915 ns (runs groute-5 and groute-6). The flow also
places each part register at the gate that drives it (stage ``table``, run
groute-7: +1.187 ns).

Memories and bank mapping
-------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_snap``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - snapshot, 2,048 samples of 4 bits, 8 a word, sample n at word n >> 3, bits 4(n mod 8) + 3 to 4(n mod 8)
   * - ``u_code``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - conjugate code spectrum, bin k at word k >> 2, bits 16(k mod 4) + 15 to 16(k mod 4), Q above I
   * - ``u_spec0``, ``u_spec1``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - input spectrum, X[k] in bank k[0] at address k[10:1], Q in [31:16], I in [15:0]
   * - ``u_lane0.u_work0/1``, ``u_lane1.u_work0/1``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - work buffer, position p in bank parity(p) at address p[9:0]

The two operands of any radix-2 butterfly differ in one bit, so they always
lie in different work banks. Each two-port bank reads on port B and writes on
port A. After a transform, X[2i] and X[2i + 1] lie at positions that differ only
in bit 10, so the copy to the spectrum reads both in one cycle and writes
address i of both spectrum banks.

In the multiply pass both lanes step through k in pairs (2i, 2i + 1) and share
one code read every 4 cycles. Lane j reads X[(k + m_j) mod 2048]. When m_0 and
m_1 have the same parity, lane 1 takes each pair in the order 2i + 1, 2i, so
that the two reads of a cycle always fall in different spectrum banks.

Every BIST input is tied to 0, and A_DLY and B_DLY are tied to 1.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_acq``
     - 9.43 ns (106 MHz)
     - the engine, sample and channel-manager ports
   * - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``clk_acq``
     - AHB-Lite slave and its registers

In mode ``shift`` both clocks run at 40 ns (25 MHz). ``rst_acq_n`` is asserted
asynchronously and released through ``acq_reset_sync``, which passes the pin
straight through while ``test_mode`` is 1 so that scan shift never resets the
domain. ``hresetn`` clears the ``hclk`` domain directly, except the two status
synchronizers, and is timed as an ``hclk`` input with the AHB budget. The
configuration copy and the status bits cross through ``acq_sync``.

Clock gates (``acq_clock_gate``, sg13g2_slgcp_1) stop each lane, the capture
unit, the code generator and the peak units while they are idle. ``scan_en``
drives their test enable. A lane's peak unit is clocked only for an inverse
transform. Its enable is set on the ``clk_acq`` edge that accepts the
transform and cleared on the second edge after the one that raises the
lane's result, so that the unit clears its done flag before its clock stops.
Every flop is a scan flop in one of 8 chains, 7 on ``clk_acq`` and 1 on
``hclk``, stitched by location after global placement. The modes are ``func``
(``scan_en`` and ``test_mode`` at 0) and ``shift`` (both at 1).

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``acq``
     - top level: units, memory wrappers, clock gates, scan ports
   * - ``acq_capture``
     - writes samples into the snapshot memory, 8 a word; reads them out as 16-bit complex, with the optional rotation
   * - ``acq_codegen``
     - C/A code from G1 and G2, PRN 1 to 32, at 2,048 samples a code period
   * - ``acq_fft``
     - transform engine of one lane: butterfly schedule, bank mapping, butterfly datapath, block floating point
   * - ``acq_specmul``
     - multiply pass of one lane: shifted spectrum addressing, code bin select, product into the work buffer
   * - ``acq_peak``
     - best and second magnitude with the code phase of the best
   * - ``acq_lane``
     - one lane: ``acq_fft``, ``acq_specmul``, ``acq_peak`` and its two work banks
   * - ``acq_twiddle``
     - quarter-wave table of 4,096-point roots of unity
   * - ``acq_seq``
     - request decode, slot schedule, bank and twiddle arbitration, result queue
   * - ``acq_ahb``
     - AHB-Lite slave, registers, configuration copy, status synchronizers
   * - ``acq_sram_2p_1024x32``, ``acq_sram_1p_512x64``, ``acq_sram_1p_256x32``
     - memory wrappers with the pin registers
   * - ``acq_clock_gate``, ``acq_sync``, ``acq_reset_sync``
     - clock gate, two-flop synchronizer, reset synchronizer with test bypass

Floorplan
---------

The outline is about 1.6:1, long side east-west, at 54% starting utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - six 2P 1024x32 macros, 685.49 x 385.37 um each
     - 1,585,000 um2
   * - 1P 512x64, 784.48 x 191.34 um
     - 150,100 um2
   * - 1P 256x32, 416.64 x 118.78 um
     - 49,500 um2
   * - all macros
     - 1,784,600 um2
   * - standard cells with scan flops, after synthesis (run place-2)
     - 602,900 um2
   * - core at 54%, (1,784,600 + 602,900) / 0.54
     - 4.42 mm2, 2,658.24 x 1,663.20 um at 1.6:1
   * - die, with a ring of about 10 um around the core
     - 2,678.40 x 1,685.88 um

The estimate before synthesis was 700,000 um2 of cells and a core of about
2,710 x 1,700 um. The flow derives the core from the synthesized area in every
run, and the outline is fixed at RTL freeze.

Cell count
~~~~~~~~~~

The planned size is the specification's, about 33,000 cells and eight SRAMs
as placed. Trial synthesis of the two-lane RTL held about 33,900 cells (29,304
logic cells, 4,620 flops and 6 clock gates, run place-2), so we kept two
lanes. Placement then added buffers, inverters and 1,216 tie cells (place-2:
43,234 cells before the clock tree), and the clock tree, hold repair and
antenna repair add more. The layouts therefore miss the size:

.. list-table::
   :header-rows: 1

   * - Release
     - Database
     - Cells as placed, without fill
     - Against about 33,000
   * - 1.1, 106 MHz
     - eco1-e (signoff-7)
     - 46,772
     - missed, 42% over
   * - 1.1.1, 106 MHz
     - eco2-1 (signoff-16)
     - 46,773
     - missed, 42% over
   * - 1.2.1, 117 MHz
     - g117-6, counted in its netlist view (views-10)
     - 47,650
     - missed, 44% over
   * - 1.2.2, 117 MHz
     - g117-eco2-1 (signoff-18)
     - 47,651
     - missed, 44% over

Sign-off's size check counts synthesized cells and allows 1.5 times the
specification's 33,000, which is 49,500.

The routed layout final-8 of release 1.0 holds 46,687 standard cells without
fill in 747,070 um2 (57.3% of the core with the macros):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - logic
     - 28,313
     - 279,341
   * - flops
     - 4,796
     - 304,614
   * - clock gates
     - 6
     - 185
   * - tie cells
     - 1,218
     - 8,840
   * - buffers (clock tree, repair, ports)
     - 5,495
     - 97,468
   * - inverters
     - 4,401
     - 25,411
   * - hold delay cells
     - 1,638
     - 26,748
   * - antenna diodes
     - 820
     - 4,463

The cells that the flow adds after synthesis are mostly buffers and hold
delay cells. The tree stage adds 2,292 buffers and 1,527 delay cells (run
cts-7, against place-7), for the clock tree with a leaf for at most eight
flops under the kit's fanout limit, for the repair to 0.4 ns of setup after it
and for hold.
final-4 held 50,369 cells before the twiddle table was folded.

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - Contents
   * - north macro row, pins facing south
     - ``u_lane0.u_work0``, ``u_spec0``, ``u_lane1.u_work0``
   * - datapath spine
     - lane 0 (west), spectrum slices, copy path and twiddle table (middle), lane 1 (east)
   * - south macro row, mirrored, pins facing north
     - ``u_lane0.u_work1``, ``u_spec1``, ``u_lane1.u_work1``
   * - control band
     - ``u_snap`` (west) and ``u_code`` (middle), pins facing north; capture, code generator, sequencer and result queue (east); AHB slave and synchronizers (south edge)

Three macro columns of 685.49 um with two gaps of 60 um take 2,177 um of the
2,710. Each column of two macros and the spine between them forms one lane, and
the middle column is the spectrum. The gaps carry the code spectrum and the
snapshot samples up to the spine. The sample port enters at the west end,
next to the capture logic, and the channel-manager port leaves at the east end,
where lane 1 and the result queue sit.

The bit-slice registers of bit i of a bank sit in a column under that bit's
read pin B_DOUT[i] and write pin A_DIN[i]. The slice script reads every pin
position from the macro master, mirrored for the south row, and uses no formula.
The read pins lie at 2.19 + 17.68 i um from the macro's left edge for I and
from 401 um for Q. The address, clock and enable pins take 307 to 379 um and
keep their own registers. A row of free sites is left along each pin edge for
hold delay cells and tie cells. No net from an SRAM data pin to its register
may be longer than 150 um.

Signals route on Metal1 to TopMetal1, and above a macro only on Metal5 and
TopMetal1. The clocks enter at the south edge.

Macro rows and wells
~~~~~~~~~~~~~~~~~~~~

Each macro takes whole rows with at least one row height to spare, so that no
macro edge lies under the Metal1 rail of a row boundary. The rows are cut
around every macro, 10 um to each side and 1 um above and below, and row
pieces shorter than 79.6 um are removed. The spare height is shared out for
the wells:

* The kit's SRAM layouts carry NWell 0.225 um past their pin edge. A standard
  cell's NWell reaches 0.39 um past its VDD edge and 0.3 um past its sides, and
  begins at least 1.595 um from its VSS edge.
* Rule NW.b1 asks 1.8 um of PWell between NWells of different nets. The
  layout that sign-off checks keeps the SRAM's NWell but none of its well
  ties, so that NWell counts as another net than the rows'.
* The pin edge therefore keeps 1.8 + 0.225 + 0.39 = 2.415 um to the first
  row, whichever way that row faces. It stays inside the part row that is cut,
  so the free row and the slice rows along it are unchanged.
* The far edge takes the rest of the spare height.

.. list-table::
   :header-rows: 1

   * - Macro
     - Height, rows taken
     - Pin edge to row
     - Far edge to row
   * - 2P 1024x32
     - 385.37 um, 103 rows (3.97 um spare)
     - 2.415 um
     - 1.555 um, at the core edge (north row) or a row turning its VSS side to the macro (south row)
   * - 1P 512x64
     - 191.34 um, 52 rows (5.22 um spare)
     - 2.61 um
     - 2.61 um, at the core edge
   * - 1P 256x32
     - 118.78 um, 33 rows (5.96 um spare)
     - 2.98 um
     - 2.98 um, at the core edge

The floorplan check measures, at every macro edge, the distance from the NWell
of the nearest row (taken as full of cells, since fill closes every row) to
the macro's NWell, with the extents above. In final-2 the 2P banks stood in
the middle of their rows, 1.985 um from the row at the pin edge, and sign-off
(signoff-2) found one NW.b1 marker along each of the six pin edges.

.. list-table::
   :header-rows: 1

   * - Edge, row NWell to macro NWell
     - final-2
     - place-5
   * - pin edges of the six 2P banks
     - 1.370 um
     - 1.800 um
   * - far edges of the south 2P banks
     - 3.355 um
     - 2.925 um
   * - far edges of the north 2P banks, u_snap and u_code
     - no row
     - no row
   * - pin edge of ``u_code``
     - 3.980 um
     - 3.980 um
   * - pin edge of ``u_snap``
     - 2.365 um
     - 2.365 um

The kit's NWell rules were run on 24 um strips along both edges of all eight
macros, clipped from a layout of each database with fill in every row and the
SRAMs reduced to their NWell, as the sign-off deck sees them. The strips of
final-2 give the six markers of signoff-2 at the same places, and those of
place-5 give none outside the macros. The full main deck on final-4, the
routed layout of the new floorplan, finds no marker (signoff-3).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch per net
   * - Metal1
     - rails along every row
     - 0.44 um
     - 7.56 um
   * - Metal5
     - straps across each SRAM, over its Metal4 supply pins
     - 2.2 um
     - 30 um
   * - TopMetal1
     - north-south straps over the whole core, the block's VDD and VSS pins
     - 4.0 um
     - 75.6 um
   * - TopMetal2
     - the chip's east-west straps
     - see the interface note
     -

The Metal1 rails meet the TopMetal1 straps through via stacks, and the Metal5
straps meet both the SRAMs' VDD!, VDDARRAY! and VSS! pins and the TopMetal1
straps. Sign-off feeds the grid only where the chip's TopMetal2 straps cross
the block's TopMetal1 pins (interface note, section Supply). With that feed
(run ir-feed, sign-off's power and ir checks on final-2) the static drop at
69.6 mW is 0.062% on VDD and 0.068% on VSS, against the specification's 3%.
Fed along the whole length of every strap it was 0.061% and 0.068%
(signoff-2). Almost all of the drop therefore lies in the Metal1 rails and the
via stacks, and the feed adds less than 0.01 mV.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget
     - Left inside, after 0.28 ns uncertainty
   * - sample
     - west
     - input 3.4 ns
     - 5.75 ns
   * - channel manager
     - east
     - input and output 6.1 ns
     - 3.05 ns
   * - AHB-Lite
     - south
     - input and output 10 ns
     - 9.72 ns
   * - test
     - south
     - input and output 18 ns, 40 ns period
     - 21.72 ns

Every port is driven by sg13g2_buf_4 and loaded with 20 fF. The channel manager
drives and samples its side from unregistered arbitration, so every ``cm_``
output leaves from a register at the east edge, and each ``cm_`` input reaches
a register through one level of logic.

RTL freeze
----------

The RTL is frozen from commit d84e63e on. The last change before the freeze
registers the twiddle values inside the capture unit, because the first whole
sign-off run (runs/signoff-1.rst) missed setup by 1.096 ns on that path. From
here an RTL change needs a reason from a report, a review finding or a failing
test, and its commit names the reason.

The outline is fixed with the RTL. It follows from the synthesized area with
scan flops of run place-2 at 54% utilization and 1.6:1:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - core
     - 2,658.24 x 1,663.20 um (4,421,184 um2)
   * - die
     - 2,678.40 x 1,685.88 um (4,515,461 um2)

The die area is a goal on ``die_area_um2`` in the specification's limits.

Three RTL changes followed the freeze, each with its reason from a sign-off
run. The twiddle table decodes each quarter of the quadrant into its own
registers (signoff-2: setup missed by 0.642 ns in the decode), the peak lists
are packed vectors without the constant phase bit (signoff-2: 172 register
names unmatched in the rtl check), and the twiddle table holds one octant and
folds the address ahead of its index register (signoff-3: setup missed by
0.320 ns in the decode). None changes the outline, the ports or the cycle
counts.

Release 1.1
-----------

Release 1.1 reads AHB data from a register. In the address phase of a read
the slave selects the word from the registers' next state and loads it into a
read-data register at the end of that phase, so ``hrdata`` leaves from one
flop and a write whose data phase ends on the same edge is already in the
word. Bits that are 0 in every register get no flop, which leaves 14 of them,
and the three read-select registers of release 1.0 go. Status bits are taken
from the synchronizer outputs one ``hclk`` cycle earlier in the read than
before, so a status change reaches a read within four cycles. The ports, the
register map and the zero wait states stay.

The change is an ECO on final-8, so release 1.0's RTL, bench and flow stay as
they are and make still builds final-8 bit for bit. The RTL and bench changes
are patches in ``eco/`` that make applies to a copy of the sources. The ECO
stage copies the fan-in cones of the new registers from the patched RTL's
synthesis into final-8, removes what the old read path alone used, joins scan
chain 7 across the removed registers and appends the new ones, and clocks
them from two leaf buffers of the tree's type with 7 registers each, driven
from the net that feeds the AHB leaves. Every released cell keeps its place.
The ECO adds 111 cells and removes 28, and the block then holds 46,772 cells
as placed without fill and 4,807 flops (signoff-7).
