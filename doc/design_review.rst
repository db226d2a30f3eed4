Fagersta-ACQ design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it: ordinary searches, limits, errors, resets of one domain, and the
timing and area budgets. The table keeps each fault that could be shown, the
fix that went into the plan, and the test or run that covers it. Rows R1 to R10
come from the first review of the plan, rows R11 to R13 from a second reading of
the plan and the requirements, rows E1 to E3 from the review of the plan of
release 1.1, the ECO that reads AHB data from a register, rows G1 to G5
from the review of the plan of release 1.2, the 117 MHz grade, and row S1
from a case worked through release 1.1's RTL after its release. The status
column says what has run so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - With ``cm_res_ready`` going straight into a flop, a result taken in
       cycle t still shows valid in t+1 and is taken twice. A request offered
       in t+1 is accepted with nowhere to go.
     - high
     - ``cm_res_ready`` is the load enable of the result register, and
       ``cm_req_ready`` is a register computed from the raw ``cm_req_valid``.
       The accepted request depth is one.
     - bench run ``test=handshake``
     - passes in sign-off's bench check
   * - R2
     - A pushed toggle for the configuration loses its parity when
       ``clk_acq`` alone is reset, so the next search runs on defaults while
       AHB reads back the written values.
     - high
     - The engine pulls the configuration at reset release and at each
       request. ``cm_req_ready`` stays low until the first copy after reset.
     - bench run ``test=engine_reset``, after odd and even write counts
     - passes in sign-off's bench check
   * - R3
     - Behind a reset synchronizer, the first AHB transfer after ``hresetn``
       is dropped.
     - high
     - ``hresetn`` clears the ``hclk`` domain directly, except the two
       status synchronizers, and is timed as an ``hclk`` input with the AHB
       budget.
     - bench run ``test=bus_reset``, gate simulation of the same run
     - passes on the RTL and, in the gatesim check of signoff-5, on the synthesized and final netlists
   * - R4
     - Scan shift through the reset synchronizer clears the whole domain.
     - high
     - ``acq_reset_sync`` passes the reset pin through while ``test_mode`` is
       1.
     - scan shift simulation through every chain (after scan insertion)
     - scan_shift.py passes on final-8
   * - R5
     - Block floating point wraps at 46,340, rounds twice, and code values
       round to 128.
     - high
     - Size is ``|I| + |Q|``, 17-bit sum and difference, one rounding with the
       halving, saturation at +-32,767, code clamped to +-127 before
       conjugation.
     - model tests of the arithmetic cases; bench run ``test=arith`` on the
       full-scale case ``strong``
     - model tests and ``test=arith`` pass
   * - R6
     - The second magnitude is the main lobe, and ties follow bit-reversed
       order.
     - medium
     - The second excludes the best's phase and two phases each side,
       circularly. The lower phase wins a tie. The peak unit keeps the six
       largest entries.
     - model tests; bench run ``test=peak`` on cases ``delay`` and ``tie``
     - model tests and ``test=peak`` pass
   * - R7
     - Slot 8 takes about 14,430 cycles, so a slot 9 started at 13,400 reads
       spectrum addresses not yet copied.
     - medium
     - Slot 9 starts when the copy ends.
     - assertion in ``acq_seq`` in every bench run; ``FIGURE prn_cycles`` of
       ``test=workload``
     - assertion held in every run; prn_cycles 189,656
   * - R8
     - Counting ``prn_cycles`` from the request counts the capture once per
       PRN.
     - medium
     - ``prn_cycles`` counts from the end of capture, and ``capture_cycles``
       is printed apart.
     - ``test=workload`` prints both, and the goal in the limits uses them
     - goal met in signoff-5: 6,175,056 cycles against 8,480,000
   * - R9
     - A pin formula puts the slice registers of bit 15 inside the address
       pins.
     - medium
     - The slice script reads every ``B_DOUT[i]`` and ``A_DIN[i]`` position
       from the macro master.
     - ``scripts/check_floorplan.py`` after placement
     - check_floorplan.py passes on final-8; check_slices.py passes after every stage of final-8, as a gate of the flow
   * - R10
     - About 700 hold cells and tie cells for 1,865 constant macro pins are
       missing from the estimate.
     - medium
     - Counted in the estimate, with a free row of sites along each pin edge.
     - cell report by kind of the placed run; hold at both corners in the
       first full pass
     - cell report by kind of final-8 in the plan; hold at every corner met in signoff-5 (+0.019 ns), SRAM inputs included
   * - R11
     - After the first copy, request and acknowledge of a toggle handshake both
       stand at 1. ``hresetn`` alone clears the acknowledge, and a search taken
       meanwhile toggles the request back to 0, so no copy is ever made and the
       search hangs, or takes the holding register without a copy.
     - high
     - Four-phase level handshake. The engine's acknowledge synchronizer
       resets to 1 and the holding register has no reset, so a search that
       waits over a bus reset takes the defaults.
     - bench run ``test=bus_reset`` with a search taken around ``hresetn``
     - passes in sign-off's bench check
   * - R12
     - Sample 0 of the snapshot was undefined. Starting capture after the
       configuration copy moves every code phase by one sample with the clock
       phase between the domains.
     - high
     - Sample 0 is the first valid sample after the request is taken, and
       capture does not wait for the copy.
     - bench runs with samples in the first cycle after the request and with
       two ``hclk`` phases
     - passes in sign-off's bench check
   * - R13
     - The coding of the 2-bit samples was not specified. Reading sign and
       magnitude as two's complement biases every component and costs about
       2.2 dB.
     - high
     - Sign and magnitude (``00``, ``01``, ``10``, ``11`` = +1, +3, -1, -3) in
       the interface, the capture unit, the model and the bench.
     - every bench run compares against the model, whose sample table is
       typed from the interface
     - passes in sign-off's bench check
   * - E1
     - About 14 new read-data registers hung on one existing ``hclk`` leaf
       give it 14 or more clock sinks against the fanout limit of 8. A repair
       of only what the ECO touched does not buffer clock nets, and the late
       leaf moves the mean ``hclk`` arrival that every AHB port delay refers
       to.
     - high
     - The new registers get leaf buffers of their own, of the tree's type,
       at most 8 registers each, driven from the net that feeds the AHB
       leaves and placed amid their registers.
     - sign-off's fanout and clock slew checks on the ECO database, and the
       mean ``hclk`` arrival before and after
     - two leaf buffers of 7 registers each; fanout and clock slew (46.3 ps) pass in signoff-7; mean ``hclk`` arrival 0.374 ns at slow, 0.351 ns in release 1.0
   * - E2
     - ``id_read_q``, ``config_read_q`` and ``status_read_q`` stay in chain 7
       after the change, because each still drives the next scan input, so a
       sweep of dead gates keeps them and the equivalence checks find three
       registers without a partner.
     - medium
     - The ECO removes them and joins chain 7 across them. The new registers
       join the chain, which holds 23 less 3 plus 14 flops.
     - sign-off's equiv and rtl checks on the ECO database, and
       ``scripts/scan_shift.py`` through chain 7
     - equiv and rtl pass in signoff-7; chain 7 shifts 34 flops intact in ``scan_shift.py``
   * - E3
     - With the read word registered at the end of the address phase from
       the synchronizer outputs, a status change reaches the master one
       ``hclk`` cycle later than in release 1.0, four cycles instead of the
       three that the interface note promised.
     - medium
     - The interface note states a lag of up to four ``hclk`` cycles, and the
       hand-off note lists it as a change of release 1.1.
     - bench run ``test=status_lag`` on the patched RTL, which checks the
       four-cycle bound, counted from the bit's change in ``clk_acq``, at
       rises and falls of both bits, and fails when held to three
     - passes with a lag of 4 cycles at every rise and fall in eco-rtl-5 and, at 8.55 ns, in g117-rtl-1 (3 on release 1.0's RTL for the falls at ``rst_acq_n``); fails when held to three (bench-r6)
   * - G1
     - The plan took the 2P SRAM's clock-to-output as 7.41 to 7.60 ns and
       left out the capture register's setup. The Liberty table reaches
       7.71 ns (8.10 ns derated), and sg13g2_sdfrbpq_1 needs 0.32 ns of setup
       at slow, so the DOUT capture paths fail below about 8.49 ns with
       release 1.0's clocking.
     - high
     - The grade is 8.55 ns, from the measured slack. Each SRAM's clock pins
       get a driver of their own, about 0.1 ns ahead of the capture registers
       and within the 150 ps of the SRAM clock rule, and the paths behind
       the capture registers give up that time.
     - worst DOUT capture slack of each macro at slow, with the clock pin
       slew and the skew to its capture registers, at placement, after
       routing and in sign-off (``scripts/clock_report.py`` and the run
       record of the grade)
     - release 1.2.1 (g117-6): 2P macros' worst DOUT capture slack +0.139 to +0.150 ns with signoff-14's SPEF (paths-6), capture registers 45 to 67 ps after the clock pins, every pin register within 116 ps, clock pin slew 46 to 74 ps at slow (own-g117-6); release 1.2 (g117-3): +0.148 ns placed (paths-1), +0.137 to +0.150 ns with sign-off's SPEF (paths-4); +0.063 ns with release 1.1's clocking
   * - G2
     - With release 1.2's views in ``views/``, the ``[[rebuilt]]`` entries of
       acq-eco1 compare them with views built from release 1.1's database
       and fail.
     - high
     - ``views/`` holds the latest release's views, the ``[[rebuilt]]``
       entries move to acq-117, and release 1.1's views stay in its tag.
     - the whole sign-off runs of acq, acq-eco1 and acq-117 in one ``make
       signoff``
     - one ``make signoff`` from an empty folder at commit 0d38425 (rebuild-5): SIGNOFF PASS acq, acq-eco1 and acq-117, whose ``[[rebuilt]]`` entries passed on release 1.2.1's views (5 of 5); also signoff-14 (5 of 5). At the tag v1.2.1, one commit earlier, whose ``make signoff`` differs only in the order of its targets, the whole run was not made
   * - G3
     - The grade's period and margins in ``flow/settings.tcl``, the release's
       scripts or ``eco/`` would change the inputs of every stage of release
       1.0 and 1.1, and rebuild final-8 differently.
     - high
     - The grade's period and margins are in ``g117/settings.tcl``, read
       after the release's by ``g117/stage.tcl``, its SDC is
       ``g117/acq.sdc`` and its patches lie in ``g117/``, applied after
       ``eco/``.
     - a rebuild from an empty folder in which final-8 and the release 1.1
       database come out bit for bit
     - rebuild-5 (commit 0d38425, empty folder, one ``make signoff``): every stage database of final-8 and the ECO's route and final databases equal rebuild-4's bit for bit, and their netlists, SPEF (but the date line) and GDS (but its time stamps) equal the views handed over at v1.0 and v1.1; SIGNOFF PASS acq and acq-eco1, record checks 20 of 20 within 2%. Earlier: rebuild-3 bit for bit against the cache, rebuild-4 SIGNOFF PASS for both
   * - G4
     - "Same footprint, either clock" promised the chip too much. A new
       implementation changes the clock insertion, the chain lengths, the
       LEF antenna figures and every view.
     - medium
     - The hand-off note says that release 1.2 matches release 1.1 in pins
       and footprint only, and lists what the chip must redo, each with its
       figure.
     - the hand-off note's figures from release 1.2's views, checked by
       ``scripts/check_views.py`` against the grade's flat timing at 8.55 ns
     - hand-off note with figures from release 1.2.1's views (views-10), which pass ``check_views.py`` at 8.55 ns (outputs within 0.9 ps nominal and 1.0 ps derated, inputs within 0.1 ps, 213 of 213 antenna figures)
   * - G5
     - Figures tied to 9.43 ns stay on the grade's path: ``synth_clock_ps``
       9430, the four-state bench's half period, the search goal's 106,000
       cycles of capture, and 58.3 ms in the README for 6,175,056 cycles at
       9.43 ns (58.2 ms).
     - medium
     - One setting, ``acq_period_ns`` in ``g117/settings.tcl``, gives the
       period to synthesis, the SDC, the grade's design file, the four-state
       bench and the view check, and the goal counts 116,960 cycles of
       capture.
     - a search of the grade's flow and checks for 9.43 and 9430, and the
       goal in acq-117's whole run
     - no 9.43, 9430 or 4.715 in ``g117/`` or ``build/g117/design.json`` but a line the grade's bench patch removes; the goal passes in signoff-9 and signoff-14 with 6,186,016 cycles
   * - S1
     - With the engine ready and busy, ``hresetn`` alone held for 1 to 4
       ``hclk`` cycles clears the status synchronizers, so the first two
       reads of ``STATUS`` after the release return 0 (release 1.1's RTL).
     - medium
     - ``hresetn`` no longer resets ``u_sync_ready`` and ``u_sync_busy``,
       whose inputs only ``rst_acq_n`` resets. The request synchronizer keeps
       its reset. Releases 1.1.1 and 1.2.2 carry the change as ECOs.
     - bench run ``test=bus_reset``, four back-to-back reads of ``STATUS``
       from the first ``hclk`` cycle after each release
     - fails on release 1.1's RTL in the first two reads after each release (status-old); passes on releases 1.1.1 and 1.2.2 in their bench checks (signoff-16, signoff-18)
