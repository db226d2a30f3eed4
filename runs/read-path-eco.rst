Read-path ECO on final-8
========================

Release 1.1 moves ``hrdata`` behind a read-data register as an ECO on
final-8. ``flow/eco1.py`` copies the fan-in cones of the 14 new registers
from the synthesized patched RTL (91 gates, 43 sources), removes the three
read-select registers and the 25 gates that only they and the old ``hrdata``
path used, joins chain 7 across them and appends the new registers. Two leaf
buffers of the ``hclk`` tree's type, each with a reset and a scan enable
buffer, serve 7 registers each. The cells were placed and repaired in the
first try. Routing the changed nets on the routed block took five runs, one
cause each.

Runs
----

eco1-a routed the changed nets with ``global_route -start_incremental`` and
``-end_incremental`` and a plain ``detailed_route`` on the block. The router
read back the released wires and stopped on jogs of its own at the SRAM pin
edges and ports::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(253.98, 132.97) end=(254.4, 133.56), layer Metal2 on net net16905

Each try reported a new batch of such nets (37, then 33, then 31), about five
minutes apart. The wires of the nets it names decode into orthogonal
segments, and the same structure appears on nets that it did not name, so we
found no rule that picks them out ahead of the router.

eco1-b held the released nets out of the router's sight instead: their wires
detached, their guides set aside, and their shapes around the changed nets
(169,325 rectangles in eco1-e, read from the database's DEF by
``flow/held_shapes.py``) given to the router as obstructions. Marked special, the held nets still
had guides (DRT-0218) and, once those were set aside, pins without a preferred
access point (DRT-0300). The stage now disconnects their cell pins for the
route instead, and leaves ports on their nets, because a port without a net
crashed the router in ``processBTermsAboveTopLayer``. Nine released nets whose
Metal1 or Metal2 wires crossed pins of the new cells left the router no access
there (shorts with the obstructions in the first pass), so they are routed
again with the changed nets.

eco1-c routed the 165 nets with no violation, but ``repair_antennas``, run on
the routed block for one violation on the scan enable net ``net16230``, left
only 12,256 of 45,722 nets with wires. The stage now places the diodes
itself, one beside each pin that ``check_antennas`` reports as violated, and
routes the net again.

eco1-d passed every stage, but sign-off's frozen check counted 33,600 nets
rerouted. The extraction that the repair needs had run in the ECO's own
session, and it reorders every wire it reads. It now runs on a copy of the
database in a session of its own (``flow/extract.tcl``).

eco1-e is the database of release 1.1, built again unchanged by ``make eco``
in 309 s on 8 threads::

    ECO 14 new registers: hrdata[0] hrdata[10] hrdata[11] hrdata[14] ...
    ECO 3 removed registers: u_ahb.config_read_q u_ahb.id_read_q u_ahb.status_read_q
    ECO fan-in cones: 91 gates, 43 sources
    ECO 9 neighbours cross the pins of new cells and are routed again: ...
    ECO diode eco1_antenna_0_0 on net16230 beside eco1_scan_enable_buffer_0/A
    ECO diode eco1_antenna_0_1 on net16230 beside eco1_scan_enable_buffer_1/A

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - final-8 (signoff-5)
     - eco1-e (signoff-7)
   * - setup slack, slow
     - +0.810 ns
     - +0.812 ns
   * - hold slack, fast
     - +0.019 ns
     - +0.019 ns
   * - mean ``hclk`` arrival, slow / fast
     - 0.351 / 0.146 ns
     - 0.374 / 0.157 ns
   * - clock slew at typical
     - 46.3 ps
     - 46.3 ps
   * - cells as placed, without fill
     - 46,687
     - 46,772
   * - registers
     - 4,796
     - 4,807
   * - cells added, removed, resized, moved
     -
     - 111, 28, 0, 0
   * - nets rerouted
     -
     - 219
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - power on the workload
     - 68.9 mW
     - 68.9 mW

The worst setup and hold paths are those of release 1.0 and lie outside the
read path. On the ECO's own paths, the worst hold slack before routing
(placement estimates on the changed nets, routed parasitics elsewhere) was
+0.134 ns at the ``hrdata[26]`` output and +0.195 ns at a scan input, so the
hold repair at a margin of 0.1 ns added no cell. The global route of the
changed nets ran incrementally and reported no overflow figure of its own.
