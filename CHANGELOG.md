# Changelog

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
