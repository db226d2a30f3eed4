# Changelog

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
