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
     - ``hresetn`` alone mid-search, a transfer in the first cycle after its release (R3), a search that waits over a bus reset and takes the defaults (R11)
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
     - reads of ``ID``, ``CONFIG`` and ``STATUS`` in the first cycles after ``hresetn`` ends; ``STATUS`` read back to back while ``rst_acq_n`` is asserted, once with the engine idle and once in a search's capture, with every read that ends at the fourth rising ``hclk`` edge after the change or later held to the new value (E3)

Every run checks the port protocol throughout, and samples are offered in the
cycle right after the request in most runs (R12). Assertions in the RTL check
the butterfly loop in every stage and that no multiply pass reads a spectrum
address before its copy (R7).

Release 1.1
-----------

Release 1.1 changes the AHB read path. The RTL change and the bench case
``test=status_lag`` are patches in ``eco/``, which ``make eco-design`` applies
to a copy of ``rtl/``, ``tb/`` and ``design.json`` under ``build/eco1/src``.
The locked bench runs unchanged on the patched RTL, and the patch adds only
the new run, so the bench has twelve runs.

The new run measures the lag of ``STATUS`` behind ``rst_acq_n`` and prints
it. It reads 4 ``hclk`` cycles on the patched RTL and 3 on the RTL of release
1.0. The bound is the plusarg ``+status_lag_cycles`` (default 4). Held to
three on the patched RTL, the run fails as it should::

    BENCH FAIL cycle 55: STATUS read ending at hclk edge 3 after rst_acq_n: expected 00000000, got 00000001 (mask 00000003, bound 3)
    BENCH FAIL cycle 1139: STATUS read ending at hclk edge 3 after rst_acq_n: expected 00000000, got 00000003 (mask 00000003, bound 3)

That run was made by hand from sign-off's Verilator build of the bench, with
``+test=status_lag +status_lag_cycles=3`` added. The first-read check was seen
to fail on a scratch copy of the patched RTL whose read-data register leaves
reset one edge late. The bench does not check that ``hrdata`` reads 0 outside
the data phase of a read. No status rise has a time that the interface note
fixes to the cycle, so only falls caused by ``rst_acq_n`` are measured.

In sign-off's function checks on the patched RTL (``signoff run
signoff/acq-eco1.toml --only design,bench,coverage,mutants``, run eco-rtl-1),
all twelve runs passed, the bench reached 99.82% of the lines and 99.60% of
the branches, and caught 30 of 30 mutants and 17 of 20 in control logic. Four
of the drawn mutants lie in ``acq_ahb`` or its synchronizers, and every one is
caught, two of them by ``test=status_lag``. The three control survivors are
the ``acq_fft`` code step and the ``acq_lane`` busy mutant below, and the
``acq_lane`` peak clock enable stuck at 1, which costs power only.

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

Sign-off does not trace scan chains or look at the SRAM clock pins, so the
project keeps four short scripts of its own. Each was seen to fail on a
deliberately broken copy of its input.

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

The scan bench uses cells generated from the Liberty files and SRAM stubs,
since in mode shift nothing that the SRAMs drive reaches a flop. The netlist
run of the four-state check uses the same cells. Before routing,
``check_slices.py`` measures pin-to-pin Manhattan distance and says so in its
output.
