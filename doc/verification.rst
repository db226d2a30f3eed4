Fagersta-ACQ verification
=========================

The engine is verified at its ports against the reference model in
``model/``. The model implements the arithmetic of the plan bit for bit and
writes the bench's cases into ``tests/cases``. The self-checking bench
``tb/acq_tb.sv`` drives the snapshot, writes ``CONFIG`` over AHB, sends the
request and compares every result word with the model's. It was written from
the interface note and uses the ports only.

Model tests
-----------

``tests/test_model.py`` checks the model's arithmetic cases of design review
R5 (the 45-degree overflow, one rounding with the halving, the code clamp), the
rounding function, the first ten chips of every PRN against IS-GPS-200 (table
3-Ia), the twiddle symmetry, the transform against a floating-point FFT, the
peak rules, and that every committed case file still equals the model's output.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - case ``workload`` (two PRNs, W = 6, half bins on) at 2.048 Msps with ``cm_res_ready`` high; prints the figures
   * - ``test=engine_reset``
     - ``rst_acq_n`` alone during capture, the first transforms, mid-search and with the last result waiting, after odd and even numbers of ``CONFIG`` writes; a request in the first cycle ``cm_req_ready`` allows (R2)
   * - ``test=bus_reset``
     - ``hresetn`` alone mid-search, a transfer in the first cycle after its release (R3), a search that waits over a bus reset and takes the defaults (R11), and from release 1.1.1 on four back-to-back ``STATUS`` reads from the first cycle after ``hresetn`` held 1 to 4 cycles while the engine is ready and busy (S1)
   * - ``test=handshake``
     - back-to-back requests, ready held for two cycles, ready toggling every cycle, long result stalls (R1)
   * - ``test=malformed``
     - every kind of malformed request, and a request offered while busy
   * - ``test=registers``
     - ``ID``, ``CONFIG`` with every size and byte lane, unmapped addresses, read-only writes, ``STATUS.BUSY``
   * - ``test=arith``
     - case ``strong`` at full scale with halving and saturation (R5), case ``centre`` with a Doppler centre and no half bins
   * - ``test=peak``
     - cases ``delay`` and ``tie`` (R6), ``lobe`` (the second from the fifth entry of the peak unit's second list) and ``sweep`` (PRNs 10 to 32)
   * - ``test=small``
     - case ``small`` with random result stalls and sample gaps, two seeds and two ``hclk`` phases
   * - ``test=engine_reset +hclk_phase_ns=14.2``
     - the engine reset run at another ``hclk`` phase
   * - ``test=status_lag`` (release 1.1)
     - reads of ``ID``, ``CONFIG`` and ``STATUS`` in the first cycles after ``hresetn`` ends; ``STATUS`` read back to back while ``rst_acq_n`` is asserted or released, while a request is taken and while the last result of a search is taken, with every read that ends at the fourth rising ``hclk`` edge after the bit's change or later held to the new value (E3)

Every run checks the port protocol throughout, and samples are offered in the
cycle right after the request in most runs (R12). Assertions in the RTL check
the butterfly loop in every stage and that no multiply pass reads a spectrum
address before its copy (R7).

Release 1.1
-----------

Release 1.1 changes the AHB read path. The RTL change and the bench changes
are patches in ``eco/``, which ``make eco-design`` applies to a copy of
``rtl/``, ``tb/`` and ``design.json`` under ``build/eco1/src``. The bench
patch adds the twelfth run, ``test=status_lag``, and a check of ``hrdata`` in
the bus monitor, which every run executes.

Read data
~~~~~~~~~

The bus monitor follows the data phase of every transfer. A read's data phase
starts at the ``hclk`` edge that takes its address phase (``hsel`` high,
``htrans`` NONSEQ or SEQ, ``hwrite`` low, ``hready`` high) and lasts until the
next edge with ``hready`` high. In every other cycle, and whenever ``hresetn``
is low, ``hrdata`` must read 0. The check is made once a cycle in all twelve
runs, so it sees idle cycles, write data phases, IDLE and BUSY transfers,
``hready`` held low and both resets.

Status lag
~~~~~~~~~~

``test=status_lag`` reads ``STATUS`` back to back around each change below,
and counts every change from the event at which the interface note (section
Registers) puts the bit's own change in ``clk_acq``. A read that ends before
the change must show the old bits (before the release of ``rst_acq_n``, for a
rise of ``ENGINE_READY``), and a read whose data phase ends at the
rising ``hclk`` edge ``+status_lag_cycles`` (default 4) after the change, or
later, must show the new ones. The run prints each lag, the edge from which
every read shows the new bits.

.. list-table::
   :header-rows: 1

   * - Change
     - Counted from
     - Cases
   * - ``ENGINE_READY`` falls
     - the assertion of ``rst_acq_n``
     - engine idle, reset 0.35 of an ``hclk`` period after a falling edge
   * - ``ENGINE_READY`` and ``BUSY`` fall
     - the assertion of ``rst_acq_n``
     - in a search's capture, reset 0.75 of a period after a falling edge
   * - ``ENGINE_READY`` rises
     - the rise of ``cm_req_ready``
     - after each of the seven releases of ``rst_acq_n``
   * - ``BUSY`` rises
     - the ``clk_acq`` edge after the one that takes the request
     - five requests, offered so that this edge lies 1 to 3 (twice), 5 to 7, 11 to 13 and 16 to 18 ns before a rising ``hclk`` edge
   * - ``BUSY`` falls
     - the ``clk_acq`` edge after the one that takes the result marked ``last``
     - four whole searches of case ``tiny``, whose last result waits with ``cm_res_ready`` low and is then taken so that this edge lies 1 to 3, 5 to 7, 11 to 13 and 16 to 18 ns before a rising ``hclk`` edge

Every change reads 4 ``hclk`` cycles on the patched RTL, at both periods:

.. list-table::
   :header-rows: 1

   * - Change
     - Time from the change to the next rising ``hclk`` edge, 9.43 ns (eco-rtl-5)
     - The same at 8.55 ns (g117-rtl-1)
     - Lag (``hclk`` cycles)
   * - ``ENGINE_READY`` falls, engine idle
     -
     -
     - 4
   * - ``ENGINE_READY`` and ``BUSY`` fall, in a capture
     -
     -
     - 4
   * - ``ENGINE_READY`` rises, seven times
     - 5.66 to 11.19 ns
     - 9.22 to 14.28 ns
     - 4
   * - ``BUSY`` rises, five times
     - 1.55, 1.93, 5.34, 11.04 and 16.74 ns
     - 1.27, 2.83, 6.17, 12.12 and 16.07 ns
     - 4
   * - ``BUSY`` falls, four times
     - 2.64, 6.06, 11.77 and 16.33 ns
     - 1.02, 6.82, 12.78 and 16.72 ns
     - 4

The first version of the run counted the rise of ``BUSY`` from the
``clk_acq`` edge that takes the request. That gave 5 cycles in two of the
four phases (run eco-rtl-2), those where the request was taken less than one
``clk_acq`` period before a rising ``hclk`` edge. ``status_busy`` in
``acq_seq`` is loaded from ``request_pending_q``, which that edge sets, so
the bit changes one ``clk_acq`` cycle after it. The fall after the last
result is one cycle behind in the same way (scratch run bench-f1). The RTL of
release 1.1 is released and stays as it is. The four-cycle bound holds from
the bit's own change, so the interface note was made exact instead: it now
gives the ``clk_acq`` edge of every change, and the bench counts from that
edge. The falls caused by ``rst_acq_n`` read 3 on the RTL of release 1.0 in
the run's first version.

The rise of ``ENGINE_READY`` is counted from ``cm_req_ready`` because both
rise on the same ``clk_acq`` edge. Between a last result and a request taken
right after it, ``BUSY`` can be low for less than one ``hclk`` period, and the
run takes no request there.

Broken copies
~~~~~~~~~~~~~

Each check was seen to fail on a scratch copy of the patched RTL, or with a
tighter bound. These runs were made by hand from sign-off's Verilator build
of the bench, with the scratch copy in place of ``build/eco1/src/rtl``. A
delay of one ``clk_acq`` cycle shows only where it carries the change past a
rising ``hclk`` edge, so each delayed copy fails at the changes that lie less
than 9.43 ns before one and passes at the others.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - bench-h1
     - the read-data register is loaded by reads alone, so ``hrdata`` keeps the last word after the data phase
     - all twelve runs fail, ``test=registers`` first at cycle 34 with ``hrdata is 00000001 outside the data phase of a read``
   * - bench-r4
     - ``BUSY`` rises one ``clk_acq`` cycle late, and falls on time
     - ``test=status_lag`` fails at the ``BUSY`` rises 1.55, 1.93 and 5.34 ns before ``hclk``, with a lag of 5
   * - bench-r5
     - ``BUSY`` falls one ``clk_acq`` cycle late, and rises on time
     - ``test=status_lag`` fails at the ``BUSY`` falls 2.64 and 6.06 ns before ``hclk``, with a lag of 5
   * - bench-r6
     - none, with ``+status_lag_cycles=3``
     - ``test=status_lag`` fails at every fall and rise, 18 lines
   * - bench-r7
     - ``ENGINE_READY`` rises one ``clk_acq`` cycle after ``cm_req_ready``
     - ``test=status_lag`` fails at the ``ENGINE_READY`` rises 8.56, 7.10 and 5.66 ns before ``hclk``, with a lag of 5

bench-h1 ran on the bench before the ``BUSY`` checks were changed, and the
``hrdata`` check is the same in both. The first-read check was seen to fail
on a scratch copy of the patched RTL whose read-data register leaves reset
one edge late. bench-r6 gives, for example::

    BENCH FAIL cycle 31232: STATUS read ending at hclk edge 3 after the BUSY fall: expected 00000001, got 00000003 (mask 00000003, bound 3)

In sign-off's function checks on the patched RTL with this bench (run
eco-rtl-5, ``signoff run signoff/acq-eco1.toml --only
design,bench,coverage,mutants -j 4``), all twelve runs pass, the bench
reaches 99.82% of the lines (2,164 of 2,168) and 99.60% of the branches
(1,490 of 1,496), and catches 30 of 30 mutants and 17 of 20 in control logic.
These are the figures of eco-rtl-1, before the new checks. Four of the drawn
mutants lie in ``acq_ahb`` or its synchronizers, and every one is caught. The
three control survivors are the ``acq_fft`` code step and the ``acq_lane``
busy mutant below, and the ``acq_lane`` peak clock enable stuck at 1, which
costs power only. Run so-1 on the same RTL and bench gives the same counts and
survivors (mutants 100, 109 and 112).

The peak clock mutant has no check in sign-off's bench. Only the enable
shows it, and sign-off's design check fails a bench that reads a signal inside
``dut``. The mutant runs and the gate simulations also build the bench around
flat netlists, which have no lane instances, and in the mutant runs' netlist
the enable is an unnamed net. A scratch check of each lane's ``peak_enable``
against the rule in the plan, section Clocks, resets and test, passed
all twelve runs on the RTL (so-trial-2) and failed all twelve with the enable
stuck at 1 in both lanes (so-trial-3)::

    BENCH FAIL cycle 134354: lane 0 peak clock enable is 1, expected 0

It failed ``bench/inside`` at 10 places (so-trial-1) and did not build on the
mutant runs' netlist, so it is not in the bench.

The check runs instead as an own check of the RTL in CI (``make
peak-clock-check``), on release 1.1's patched sources with
``tests/peak_clock/acq_tb.patch`` and on a copy with line 119 of
``acq_lane.sv`` stuck at 1 in both lanes. In run peak-2 (46 s),
``test=small +seed=1`` and ``test=small +seed=2 +hclk_phase_ns=13.3`` passed
on the RTL over three inverse transforms in lane 0 and two in lane 1, and
failed on the copy in both lanes, first at cycles 37,044 and 37,368 with
``lane 0 peak clock enable is 1, expected 0``.

The 117 MHz grade runs the same patched RTL at 8.55 ns, with one more patch
to the bench, ``g117/bench_clock.patch``. The locked bench takes its clock
period from ``+period_ns`` with 9.43 ns as its default, and paces the
workload's samples at 2,048 every 106,000 cycles whatever the period. The
grade's copy has no default, so a run without ``+period_ns`` stops (seen once
by hand on sign-off's Verilator build of the grade's bench, with ``+test=arith``
alone: ``the grade's bench needs +period_ns``), and it paces the samples at
2,048 every 116,960 cycles, one millisecond at 8.55 ns. Its design and bench
checks pass all twelve runs (run g117-rtl-1 before the patch and so-bench4
with it, ``signoff run signoff/acq-117.toml --only design,bench -j 4``), with
the lags in the table above and a capture of 116,923 cycles. Its coverage and
mutants ran in the grade's whole sign-off runs (signoff-9 and signoff-14: 99.82% of lines,
99.60% of branches, 30 of 30 mutants and 17 of 20 in control, the same three
survivors).

Releases 1.1.1 and 1.2.2
------------------------

Releases 1.1.1 and 1.2.2 take ``hresetn`` off the two status synchronizers
(``eco/status_sync_reset.patch``). Their bench patch,
``eco/status_sync_bench.patch``, adds a step to ``test=bus_reset`` rather than a
run of its own, because sign-off's bench check takes at most twelve runs and
the bench has twelve. The step writes ``CONFIG`` 0x001, takes a search of one
PRN with W = 1 and offers no sample, so that the search stays in its capture
with ``STATUS`` at 0x3. For holds of 1, 2, 3 and 4 ``hclk`` cycles it asserts
``hresetn`` alone, releases it in step with ``hclk`` with a ``STATUS`` read in
its address phase, reads ``STATUS`` three more times back to back and requires
0x00000003 from each read. It then offers the samples and requires the search
to end with every result equal to the model's.

On a copy of release 1.1's RTL with this bench (run status-old,
``signoff run signoff/acq-eco2.toml --only lock,design,bench`` with
``status_sync_reset.patch`` reversed), ``test=bus_reset`` fails and every
other run passes::

    BENCH FAIL cycle 182666: STATUS read 1 after hresetn held 1 hclk cycles: expected 00000003, got 00000000
    BENCH FAIL cycle 182668: STATUS read 2 after hresetn held 1 hclk cycles: expected 00000003, got 00000000
    ...
    BENCH FAIL 8 errors

The grade's copy of the same RTL fails in the same way (status-117-old). With
the change, all twelve runs pass at 9.43 ns (status-eco2) and at 8.55 ns
(status-117), and ``test=bus_reset`` ends after 240,592 cycles. The four-state
bench runs three rising ``hclk`` edges while ``rst_acq_n`` holds the status
registers cleared, so the synchronizers, which now start unknown, are known
before it checks the outputs, and ``scripts/four_state.sh`` passes on the
changed RTL (status-4s). With ``--only coverage,mutants`` (status-cm) the
bench reaches 99.82% of the lines (2,164 of 2,168) and 99.60% of the branches
(1,490 of 1,496) and catches 30 of 30 mutants and 17 of 20 in control logic,
with the survivors 100, 109 and 112 of release 1.1.

Coverage and mutants
--------------------

In sign-off's run of the function checks on the RTL of commit 3b18797 (run
rtl-5, ``--only lock,design,bench,coverage,mutants``), the bench reached
99.82% of the RTL's lines (2,160 of 2,164) and 99.60% of its branches (1,486
of 1,492), and caught 30 of 30 mutants over all modules and 17 of 20 in
control logic. The three control mutants that survive change nothing that a
port can show:

* ``acq_fft`` code step stuck on outside a code copy: it only changes the code
  memory's write data while the memory does not write.
* ``acq_seq`` capture read start without a reset: the sequencer is held in its
  first state during reset, so the register is loaded with 0 at every clock
  edge of the reset, and the capture unit is itself in reset.
* ``acq_lane`` busy ignored for a transform command: the sequencer issues a
  transform only when every lane is idle.

The draw follows the text of the RTL, so it moves a little with every change.
One more control mutant survived on earlier RTL and was not drawn here:

* ``acq_lane`` peak clock enable stuck at 1: the peak unit's clock then runs
  while it is idle, which costs power only.

These four reasons were checked with assertions in a scratch copy of an
earlier RTL over all bench runs, not by a proof.

Own checks
----------

Sign-off does not trace scan chains or look at the SRAM clock pins, and its
bench may not look inside the design, so the project keeps five short scripts
of its own. Each was seen to fail on a deliberately broken copy of its input.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
     - Fails on
   * - ``scripts/scan_shift.py``
     - Traces each chain from ``scan_in[k]`` to ``scan_out[k]`` in the netlist of a database, shifts a PRBS15 pattern through all eight chains in mode shift, and reads it back intact. Every synchronizer flop must hold a 0 and a 1 (R4), and no chain may end on a synchronizer's first stage.
     - a flop that stops shifting, a chain that ends on a first stage, a broken reset bypass
   * - ``scripts/four_state.sh``
     - Icarus four-state simulation of the RTL and of the synthesized netlist through both resets, a request and AHB traffic. No output may be X or Z once the resets have acted.
     - a flop whose reset is cut
   * - ``scripts/check_slices.py``
     - No net from an SRAM data pin to its first register is longer than 150 um, and every pin register is fixed within half a bit pitch of its pin's column (40 um for the single-port macros, whose pitch is too narrow for a register per column).
     - a pin register moved by 200 um
   * - ``scripts/clock_report.py``
     - Clock arrival at each SRAM clock pin against its own pin registers, at the slow and fast corners, within 150 ps.
     - a delayed SRAM clock pin
   * - ``scripts/peak_clock.sh``
     - Release 1.1's RTL and bench with a check of each lane's peak clock enable, in two short runs, and the same RTL with the enable's clear stuck at 1, which must fail in both lanes (mutant 112).
     - the stuck enable, in every run of the check

The scan bench uses cells generated from the Liberty files and SRAM stubs,
since in mode shift nothing that the SRAMs drive reaches a flop. The netlist
run of the four-state check uses the same cells. Before routing,
``check_slices.py`` measures pin-to-pin Manhattan distance and says so in its
output.
