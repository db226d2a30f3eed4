ECO stage on extracted parasitics
================================

The ECO stage (flow/eco.tcl, ``make eco``) sits between detailed routing and
the final stage. It repairs the routed block on parasitics extracted as
sign-off extracts them, so that the last repair works on the figures that
sign-off will read. The final stage now reads build/eco/acq.odb.

Steps
-----

* Nets whose names break the SPEF are renamed first (this moved from the
  final stage), and the routed place of every cell and the pins of every net
  are recorded.
* flow/keep_slices.tcl marks the SRAM pin registers and the nets between them
  and the SRAM data pins dont_touch, and holds the registers in place.
* The layout is extracted per corner (flow/rc.tcl), and the SDC is read on it.
* remove_fillers, ``global_route -start_incremental``, then repair_design at
  10% margins, repair_timing for setup (0.02 ns margin) and hold (0.03 ns),
  with scan_en free as in the earlier stages.
* Every cell that kept its master is LOCKED around detailed_placement and
  PLACED again after it, so only new and resized cells move.
* Each net whose pins changed, or that touches an added, resized or moved
  cell, loses its wires (``odb::dbWire_destroy``), and
  ``global_route -end_incremental`` routes it globally.
* detailed_route, antenna rounds as in the route stage, fill, global_connect,
  then a new extraction per corner for the figures after.

Run eco-1
---------

We ran the stage on final-2's routed database (``build/route/acq.odb``) at
4 threads.

Before the repair, the stage's own extraction read exactly what signoff-2
read::

    ECO before slow: worst setup -0.642 ns, total -5.546 ns, worst hold 0.101 ns
    ECO before fast: worst setup 1.963 ns, total 0.000 ns, worst hold -0.003 ns

keep_slices split 23 far loads off pin registers
(``SLICES kept 1859 cells and 1859 nets at the SRAM pins, 23 far loads split
off``). The repair was small. repair_design inserted 4 buffers and resized one
cell. repair_timing resized 5 cells in the twiddle decode and swapped the pins
of one, which took the worst setup endpoint from -0.642 to +0.008 ns on the
repairer's view, and inserted one hold buffer. 34 cells were added, resized or
moved, and the wires of 46 nets were removed::

    [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO 34 cells added, resized or moved, wires of 46 nets removed

The first detailed_route stopped about 10 minutes in, during its first pass,
on wires of about 40 nets that no repair had touched. They are nets at the
SRAM pins and at east-edge ports, which the route stage had routed itself::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(310.18, 132.97) end=(310.08, 133.56), layer Metal3 on net net17085
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2645.76, 302.82) end=(2677.44, 303.66), layer Metal3 on net cm_res_data[3]_net

eco-1 then removed every signal wire and routed the whole block again on its
guides. The stage now first removes only the wires of the nets that DRT-1010
or DRT-1231 name and routes again, and removes every wire only if that stops
too. That path was not run in eco-1.

The full route took about 37 minutes at 4 threads and ended with no
violation. One antenna round inserted 9 diodes and routed again (11 minutes),
after which check_antennas found nothing, and 145,607 fill cells were placed.
The stage then stopped at its own check, before it wrote the database::

    [INFO DPL-0001] Placed 145607 filler instances.
    Error: eco.tcl, 189 unrouted nets remain
    rc=1 eco took 3570 s

So eco-1 gives no figures after the ECO. Part of the cause is the 23 nets
that keep_slices made when it split far loads. It ran before
``global_route -start_incremental``, so the global router never saw those nets,
and the detailed router routes no net without a guide. We checked this on the
route database alone: with keep_slices before the start of incremental global
routing, none of the 23 split nets had a guide afterwards, and with it after
the start, all 23 had. The stage now takes the second order, and names the
unrouted nets if any remain. The other 166 unrouted nets were not identified,
because the stage stops before it writes the database. Every signal net of
final-2's route has a guide, and the stage has not been run again.

.. list-table::
   :header-rows: 1

   * - Step of eco-1
     - Time
   * - extraction, SDC and repair
     - about 5 min
   * - first detailed route, to DRT-1010
     - about 9 min
   * - full detailed route
     - about 37 min
   * - one antenna round
     - about 11 min
   * - whole stage, to the failed check
     - 3,570 s

Open
----

* Figures after the ECO (setup, hold, capacitance and slew at both corners
  from the stage's own extraction) need a run that passes the routed check.
  166 of the 189 unrouted nets of eco-1 are not explained.
* The retry on the nets that DRT-1010 or DRT-1231 name has not run.
* The DRT-1010 wires sit in final-2's route database itself, so every ECO on
  it meets them. Why the router writes wires that it can't read back was not
  traced.
* Mode shift is not repaired in the stage.
* The flow/keep_slices.tcl used here is a copy of the one on the branch that
  owns it, and is not committed with the stage.
