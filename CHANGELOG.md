# Changelog

## 1.1.1 and 1.2.2

Both shipped grades with `hresetn` taken off the two status synchronizers, as
ECOs on their released databases: release 1.1.1 on release 1.1's (106 MHz,
`signoff/acq-eco2.toml`) and release 1.2.2 on g117-6 (117 MHz,
`signoff/acq-117-eco2.toml`). Run records Release 1.1.1 and Release 1.2.2.

- RTL: `eco/status_sync_reset.patch`. A read of `STATUS` right after
  `hresetn` alone now returns both bits, where the first two reads returned 0.
- Bench: `eco/status_sync_bench.patch` reads `STATUS` four times back to back
  from the first `hclk` cycle after `hresetn` in `test=bus_reset`.
- Flow: the ECO stage `flow/status_sync_eco.py` moves the four reset pins
  onto a new tie cell and routes three nets again.
- Limits: the specification's size is 33,000 cells again. The README lists
  the cells as placed against it as a miss.
- Views: those of release 1.2.2.
- Build: `make eco2` and `make g117-eco2` build the two ECOs, and `make
  signoff` signs off all five levels. The grade's sign-offs start once the
  release lane has ended, since release 1.2.1's frozen check reads release
  1.1's database (commit 0d38425).
- CI: coverage, mutants and the peak clock check run on release 1.1.1's RTL,
  the bench on every level.
- Docs: the plan's slot lengths and search bounds, and the interface note's
  configuration copy timing, copy after `hresetn`, unlisted bits and the
  status synchronizers at power-up.
- rebuild-7: one `make signoff` from an empty folder at the tagged commit,
  SIGNOFF PASS at all five levels, every database bit for bit.

## 1.2.1

Release 1.2's 117 MHz grade built again from its repair stage, with the two
routing faults of release 1.2 fixed in the grade's own stages, and signed off
by ``signoff/acq-117.toml`` (run record Release 1.2.1). Database g117-6.

- RTL and bench: unchanged. The project's own check ``scripts/peak_clock.sh``
  (``make peak-clock-check``, in CI) runs release 1.1's RTL with a check of
  each lane's peak clock enable and fails on mutant 112, which sign-off's
  bench cannot see. The specification states when the peak clock is enabled.
- Flow: the grade's own repair stage ``g117/repair.tcl``. It makes the
  TopMetal1 tracks again at the layer's width plus spacing (3.28 um, where
  the platform gives 2.28 um), routes every net again from one last global
  route, repairs antennas and then slew, capacitance and fanout on that route
  with Metal5 and TopMetal1 capacitance fitted to the extracted g117-3,
  places one diode beside each pin over the antenna ratio after detailed
  routing, and stops on any slew, capacitance or fanout violation after the
  last route (``g117/route_gate.tcl``). A new ECO stage,
  ``g117/clock_slew.tcl``, holds the clock pins to 150 ps at the typical
  corner, which no stage timed, by giving an overloaded tree net's driver the
  next larger buffer.
- Views: those of release 1.2.1 (views-10).
- Build: ``make signoff`` runs two lanes, release 1.0 and its ECO on 7
  threads beside the grade on 8.
- Docs: the README gives one table for the two shipped grades. The tables of
  releases 1.0, 1.1 and 1.2 moved to their run records.

## 1.2

The 117 MHz grade of release 1.1: a new implementation of the same RTL in the
same pins and outline, with ``clk_acq`` at 8.55 ns, judged by its own
configuration, ``signoff/acq-117.toml`` (run record Release 1.2). It is not
signed off: one TopMetal1 spacing fault and the slew of one net stay open in
``signoff/pending``.

- RTL: release 1.1's, unchanged.
- Bench: the read-path patch in ``eco/`` now also holds ``hrdata`` to 0
  outside a read's data phase in every run, and checks the rises of both
  status bits and the fall of ``BUSY`` after a search in ``test=status_lag``.
  The grade's own patch (``g117/bench_clock.patch``) takes the period from
  ``+period_ns`` alone and paces samples at 2.048 Msps of that clock.
- Flow: the grade's period and margins in ``g117/settings.tcl``, its SDC in
  ``g117/acq.sdc``, read in place of the release's by ``g117/stage.tcl``, and
  its build in ``build/g117``. The clock tree stage ``g117/cts.tcl`` builds
  the tree of sg13g2_buf_8 and sg13g2_buf_4 in place of sg13g2_buf_16, and
  clocks each SRAM about 0.1 ns ahead of its capture registers.
- Views: those of release 1.2. Scan chains, clock insertion, antenna figures
  and every timing view changed, so the chip must redo its clock balance,
  scan patterns, antenna check and timing (hand-off note).
- Docs: the interface note gives each grade's clock and the ``clk_acq`` edge
  of each status change. The README gives 6,175,056 cycles at 9.43 ns as
  58.2 ms, not 58.3 ms.
- Build: ``make signoff`` builds and signs off releases 1.0, 1.1 and 1.2, one
  target each, so that ``make -j 3 signoff`` runs them side by side.

## 1.1

An ECO on release 1.0, signed off by its own sign-off configuration,
``signoff/acq-eco1.toml`` (run record Release 1.1).

- RTL (patch ``eco/ahb_read_register.patch``): ``hrdata`` leaves from a
  read-data register loaded at the end of the address phase from the
  registers' next state. The three read-select registers are gone. A status
  change now reaches a read within four ``hclk`` cycles instead of three.
- Bench (patch ``eco/status_lag_bench.patch``): run ``test=status_lag``, the
  four-cycle bound and reads in the first cycles after ``hresetn``.
- Layout: ``make eco`` changes final-8 in place of a new build. Scan chain 7
  holds 34 flops instead of 23, so its patterns must be generated again.
- Views: ``hrdata`` arcs agree with flat timing, setup and hold. The input
  constraint arcs carry the block's 5% OCV, and every LEF signal pin carries
  its antenna figures.
- Build: ``make views`` and ``make signoff`` work from an empty build
  folder, and ``make signoff`` builds release 1.0 and then the ECO.

## 1.0

First release of the macro, signed off by the whole sign-off run signoff-5 on
final-8 (run record Release 1.0).

- RTL: two lanes and eight SRAMs as planned, with three changes after the
  RTL freeze, each for a sign-off finding. The twiddle decode has a cycle of
  its own, the peak lists are packed vectors, and the twiddle table holds one
  octant.
- Flow: per-corner wire estimates and extraction, a twiddle stage after
  global placement, one clock subtree per SRAM wrapper, clock fanout split,
  setup margins at the tree, at global route and in the ECO, and an ECO stage
  on extracted parasitics that also moves flops off clock branch nets.
- Views: LEF abstract, Liberty at slow and fast, netlists, SPEF, SDC and GDS,
  tested against the block's flat timing and its GDS.
