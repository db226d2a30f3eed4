Fagersta-ACQ interface
======================

Fagersta-ACQ takes one search request at a time from the channel manager,
captures a 1 ms snapshot from the front end, and returns one result word for
each Doppler hypothesis of each PRN that the request names. Configuration and
status sit in a small AHB-Lite register file on the fabric clock. This note
gives everything that is visible at the ports and registers, so that a
testbench can be written from it alone. The arithmetic behind each result is
defined in the plan (section Arithmetic) and by the reference model in
``model/``.

Ports
-----

Every port is a scalar or a packed vector. Inputs marked asynchronous are
synchronized inside the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_acq``
     - in
     - 1
     -
     - Engine clock, 106 MHz (releases 1.0, 1.1 and 1.1.1) or 117 MHz (releases 1.2, 1.2.1 and 1.2.2)
   * - ``rst_acq_n``
     - in
     - 1
     - async
     - Engine reset, active low, asserted asynchronously, released through a synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 50 MHz, asynchronous to ``clk_acq``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, released in step with ``hclk``
   * - ``smp_valid``
     - in
     - 1
     - ``clk_acq``
     - One sample in this cycle
   * - ``smp_data``
     - in
     - 4
     - ``clk_acq``
     - Sample, I in ``[3:2]``, Q in ``[1:0]``
   * - ``cm_req_valid``
     - in
     - 1
     - ``clk_acq``
     - Search request offered
   * - ``cm_req_ready``
     - out
     - 1
     - ``clk_acq``
     - Engine takes a request in this cycle
   * - ``cm_req_data``
     - in
     - 32
     - ``clk_acq``
     - Search request
   * - ``cm_res_valid``
     - out
     - 1
     - ``clk_acq``
     - Result offered
   * - ``cm_res_ready``
     - in
     - 1
     - ``clk_acq``
     - Channel manager takes the result in this cycle
   * - ``cm_res_data``
     - out
     - 64
     - ``clk_acq``
     - Result word
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, 0 in functional mode; bypasses the engine's reset synchronizer
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - both
     - Scan chains 0 to 6 on ``clk_acq``, chain 7 on ``hclk``

The AHB slave has no ``hburst``, ``hprot`` or ``hmastlock`` ports.

Clocks
------

Times in this note are counted in ``clk_acq`` cycles, except where they
count ``hclk`` edges, and only the capture of the snapshot depends on the
clock's frequency. Releases 1.2, 1.2.1 and 1.2.2 are the 117 MHz grade, with
the function of releases 1.1 and 1.1.1.

.. list-table::
   :header-rows: 1

   * - Release
     - ``clk_acq`` period
     - 1 ms snapshot
     - Search of 32 PRNs
   * - 1.0, 1.1 and 1.1.1
     - 9.43 ns (106 MHz)
     - 106,000 cycles
     - 106,000 + 32 ``prn_cycles``, at most 6,176,560 cycles (58.2 ms)
   * - 1.2, 1.2.1 and 1.2.2
     - 8.55 ns (117 MHz)
     - 116,960 cycles
     - 116,960 + 32 ``prn_cycles``, at most 6,187,520 cycles (52.9 ms)

With W = 6 and the half bins on, ``prn_cycles`` is at most 189,705 in a
search of 8 PRNs or more (plan, section Cycle budget). The bench's workload
run, a search of 2 PRNs, measured 189,658 (signoff-5). ``clk_acq`` may also
run slower than its grade. A search of 32 PRNs stays within 80 ms down
to 76.8 MHz (13.0 ns). ``hclk`` runs at up to 50 MHz in every release.

Sample port
-----------

The front end sends one sample in each cycle in which ``smp_valid`` is high,
at most one a cycle. At 2.048 Msps that is one sample every 51.76 cycles on
average at 106 MHz, and every 57.11 cycles at 117 MHz. Each component is coded in sign and magnitude:

.. list-table::
   :header-rows: 1

   * - Code
     - Value
   * - ``00``
     - +1
   * - ``01``
     - +3
   * - ``10``
     - -1
   * - ``11``
     - -3

Sample 0 of the snapshot is the first sample whose ``smp_valid`` is high in a
cycle after the cycle in which the request was taken. The next 2,047 valid
samples complete the snapshot. Capture starts at once and does not wait for the
configuration copy, so the origin of the code phase never depends on the clock
phase between ``clk_acq`` and ``hclk``. Samples outside a capture are ignored.

Search request
--------------

A request is taken in a cycle in which ``cm_req_valid`` and ``cm_req_ready``
are both high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[5:0]``
     - ``first_prn``
     - First PRN, 1 to 32
   * - ``[13:8]``
     - ``prn_count``
     - Number of PRNs, 1 to 32, with ``first_prn + prn_count - 1`` at most 32
   * - ``[18:16]``
     - ``half_width``
     - Doppler half-width W in kHz, 0 to 6
   * - all others
     -
     - Reserved, ignored

A request that breaks any range above is malformed. It is taken like any
other, captures nothing, and is answered by a single result word with
``error`` and ``last`` set and every other bit 0.

For a well-formed request with Doppler centre c (register ``CONFIG``, copied at
the start of the search) the engine searches, for each PRN in turn from
``first_prn`` upwards:

* the integer hypotheses, bin shifts m = c - W to c + W, reported as Doppler
  2m half-kHz, and
* with ``HALF_BIN_EN`` set and W above 0, the half-kHz hypotheses, bin shifts
  m = c - W to c + W - 1 on the snapshot rotated by -500 Hz, reported as
  Doppler 2m + 1 half-kHz.

A PRN therefore gives 2W + 1 results, or 4W + 1 with the half bins.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[15:0]``
     - ``best``
     - Largest magnitude, unsigned
   * - ``[31:16]``
     - ``second``
     - Largest magnitude more than 2 samples from the best, counted circularly
   * - ``[42:32]``
     - ``code_phase``
     - Snapshot sample at which the code epoch of the best starts, 0 to 2,047
   * - ``[48:43]``
     - ``exponent``
     - Block exponent of the hypothesis, 0 to 33
   * - ``[53:49]``
     - ``prn``
     - PRN minus 1
   * - ``[59:54]``
     - ``doppler``
     - Doppler in half-kHz, two's complement
   * - ``[61:60]``
     -
     - Reserved, 0
   * - ``[62]``
     - ``error``
     - The request was malformed
   * - ``[63]``
     - ``last``
     - Last result of the search

The magnitude of a correlation value is ``|I| + |Q|`` of the inverse
transform's output. The best is the largest magnitude, and the lower code phase
wins a tie. The second excludes the best's code phase and the two phases on each
side of it, modulo 2,048. A magnitude counts 2 to the power ``exponent`` in the
units of the model, so results of different hypotheses and passes compare after
scaling.

Results leave in this order. For each PRN the engine works in slots, each
giving at most two results, lane 0's first:

#. Snapshot and code transforms, no result.
#. Integer hypotheses in pairs, in ascending m, W slots.
#. The last integer hypothesis (m = c + W) on lane 0, while lane 1 transforms
   the rotated snapshot when the half bins are on.
#. Half-kHz hypotheses in pairs, in ascending m, W slots.

So the doppler field of one PRN runs 2(c - W), 2(c - W + 1), ... 2(c + W),
then 2(c - W) + 1 up to 2(c + W) - 1.

Handshake rules
---------------

* ``cm_req_ready`` and ``cm_res_valid`` are driven from registers.
  ``cm_req_data`` and ``cm_res_ready`` reach a register through one level of
  logic.
* ``cm_req_ready`` falls in the cycle after a request is taken, whatever
  ``cm_req_valid`` does next. A second request offered back to back is
  therefore held off, never lost. The accepted request depth is one.
* ``cm_req_ready`` rises again in the cycle after the result marked ``last``
  has been taken, and not before the configuration copy that follows a reset
  of ``clk_acq`` has arrived.
* ``cm_res_valid`` stays high with ``cm_res_data`` stable until the result is
  taken. With ``cm_res_ready`` held high, each result is taken once, and the
  next one may follow in the next cycle.
* The result queue holds 4 words. A slot starts only when the queue has room
  for its results, so a channel manager that holds ``cm_res_ready`` low stalls
  the engine and loses nothing.

Registers
---------

The slave answers in zero wait states, with ``hreadyout`` high and ``hresp``
OKAY on every transfer. Only ``haddr[11:2]`` is decoded. Writes honour
``hsize`` and the byte lanes of ``haddr[1:0]``. Unmapped addresses and bits
that the table does not list read 0 and ignore writes. Writes to read-only
fields are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - ``[31:0]``
     - RO
     - ``0x46414351``
     - Block identifier
   * - ``0x004``
     - ``CONFIG``
     - ``[0]`` ``HALF_BIN_EN``
     - RW
     - 1
     - Search the half-kHz hypotheses
   * -
     -
     - ``[11:8]`` ``DOPPLER_CENTRE``
     - RW
     - 0
     - Doppler centre c in kHz, two's complement, -8 to +7
   * - ``0x008``
     - ``STATUS``
     - ``[0]`` ``ENGINE_READY``
     - RO
     - 0 after ``rst_acq_n``
     - The engine is out of reset and holds a configuration copy
   * -
     -
     - ``[1]`` ``BUSY``
     - RO
     - 0 after ``rst_acq_n``
     - A search is in progress

A read takes its word at the end of its address phase, from the registers'
next state, so a write whose data phase ends on the same edge is already in
it, byte lanes included, and ``hrdata`` leaves from a register. Outside the
data phase of a read, ``hrdata`` reads 0.

Each status bit is a register on ``clk_acq`` and changes at the port events
in the table.

.. list-table::
   :header-rows: 1

   * - Bit
     - Rises
     - Falls
   * - ``ENGINE_READY``
     - on the ``clk_acq`` edge at which ``cm_req_ready`` first rises after the release of ``rst_acq_n``
     - when ``rst_acq_n`` is asserted
   * - ``BUSY``
     - on the ``clk_acq`` edge after the one that takes a request
     - on the ``clk_acq`` edge after the one that takes the result marked ``last``, and when ``rst_acq_n`` is asserted

The bits cross to ``hclk`` through two-flop synchronizers, and a read takes
them from the synchronizer outputs. ``hresetn`` does not clear the status
synchronizers, so a read right after its release returns both bits. Counting
the rising ``hclk`` edges after a bit changes, a read whose data phase ends at
the fourth of them or later returns the new value, so a change takes up to
four ``hclk`` cycles to reach a read. Release 1.0 selected the word in the
data phase and took three. The rule holds while the bit keeps its new
value. When a request is taken less than one ``hclk`` period after the last
result of the search before it,
``BUSY`` is low for less than one ``hclk`` period, and a read may never show
the fall.

Configuration copy
------------------

The engine pulls the configuration with a four-phase level handshake. At the
release of ``rst_acq_n``, and when a well-formed request is taken, the engine
raises a request. The ``hclk`` side, seeing the request high and its
acknowledge low, copies ``CONFIG`` into a holding register and raises the
acknowledge. The engine takes the holding register when it sees the
acknowledge high and drops its request. The ``hclk`` side then drops the
acknowledge, and the engine raises a new request only after it has seen the
acknowledge low. The holding register has no reset.

A search uses the copy made at its start. The engine raises its request on
the third ``clk_acq`` edge after the edge that takes a well-formed request.
While the acknowledge of the previous copy is still high (right after a reset
of ``clk_acq``, or with ``hclk`` far slower than a search), it raises the
request on the third ``clk_acq`` edge after that acknowledge falls instead. The
``hclk`` side copies on the third rising ``hclk`` edge after the request
rises, so a write to ``CONFIG`` whose data phase ends before that edge is in
the copy, and one whose data phase ends at that edge or later is not. The
first flop of a synchronizer can miss a change that comes just before an
edge, so either step may come one edge later.

The engine uses the copy only after the capture of the snapshot, so the copy
never delays capture.

Resets
------

``rst_acq_n`` alone drops the search in progress and the result queue. While it
is low, and until the first configuration copy after its release has arrived,
``cm_req_ready`` and ``cm_res_valid`` are low and ``STATUS.ENGINE_READY`` reads
0. ``STATUS.BUSY`` also falls when ``rst_acq_n`` is asserted. The engine's acknowledge synchronizer resets to 1, so after the release the
engine waits for the ``hclk`` side to show a low acknowledge before it raises
its request. A stale acknowledge from before the reset is therefore never
taken as a copy.

``hresetn`` alone returns ``CONFIG`` to its defaults and clears the
acknowledge. A search in progress goes on with the copy it made at its start.
If the engine's request is high when ``hresetn`` is released, the ``hclk``
side copies ``CONFIG`` at the third rising ``hclk`` edge after the release and
acknowledges, so a search that was waiting for its copy goes on with the
defaults, or with a ``CONFIG`` write whose address phase was in the first
``hclk`` cycle after the release. Because ``hresetn`` acts on the ``hclk``
registers directly, not through a synchronizer, a transfer in the first
``hclk`` cycle after its release is served normally.

The two status synchronizers have no reset, so after power-up ``hclk`` must
run two rising edges while ``rst_acq_n`` is asserted, and ``STATUS`` is
unknown until it has.

No port accepts a transfer while the logic behind it is in reset.

Where requests meet
-------------------

* Two lanes on one spectrum bank: never. In the multiply pass the two lanes'
  shifted reads are ordered so that they always fall in different banks.
* Spectrum copy against a multiply pass: the rotated spectrum is copied only
  after lane 0's multiply pass of that slot has ended, and the next slot starts
  only when the copy has ended.
* Capture against a forward load: the snapshot memory is written only during
  capture and read only after it, and a new capture needs a new request.
* AHB write against a configuration copy: a copy made at the same ``hclk``
  edge as a write to ``CONFIG`` takes the value from before the write.
* A request offered while a search is running waits, with ``cm_req_ready``
  low.

Supply
------

The block has one supply, ``VDD`` at 1.2 V (1.08 V at the slow corner), and
its ground ``VSS``. The SRAMs' periphery and array supplies are joined to
``VDD`` inside the block. The supply pins are TopMetal1 straps that run
north-south over the whole core:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centre of the westmost strap
     - Pitch
     - Width
     - Extent, from the south die edge
   * - ``VDD``
     - 35
     - 85.68 um
     - 75.6 um
     - 4.0 um
     - 11.12 to 1,674.76 um
   * - ``VSS``
     - 35
     - 47.88 um
     - 75.6 um
     - 4.0 um
     - 10.71 to 1,675.17 um

TopMetal2 carries nothing of the block. The block assumes that the chip runs
its TopMetal2 grid east-west across the block, ``VDD`` and ``VSS`` straps
alternating, at most 75.6 um apart for each net and at least 2.2 um wide,
with a TopVia2 array at every crossing with a block strap of the same net.
This is the usual grid of the kit's platform, and it is an assumption that
the chip must meet. It is not checked inside the block.

The block's static drop is measured from those crossings. Sign-off takes the
770 crossings of each net as its feed points, with the chip's ``VDD`` straps
at 13.6 + 75.6 k um from the south die edge and its ``VSS`` straps 37.8 um
above them. The chip places the block, so this phase is only one of many, and
the drop hardly depends on it.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst static drop at 68.9 mW (typical corner, workload run)
     - Limit
   * - ``VDD``
     - 0.061% (0.729 mV)
     - 3%
   * - ``VSS``
     - 0.053% (0.630 mV)
     - 3%

These figures come from the sign-off run signoff-5 on final-8 (signoff-3 on
final-4 gave 0.063% and 0.060% with the same feed). The drop of the chip's own
grid, from its pads to the crossings, adds to them and must fit in the chip's
share of its budget.
