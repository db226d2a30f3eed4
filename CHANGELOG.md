# Changelog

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
