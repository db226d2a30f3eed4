First placement of the full RTL
===============================

We ran ``make place`` on the two-lane RTL as committed with the bench
(commit 1644268). Timing is setup at slow_1p08V_125C with flow/acq.sdc in
mode func, ideal clocks and placement parasitics. Hold, the clock tree and
routing were not run.

Twiddle table in one cycle
--------------------------

The first run (place-1) missed by 0.65 ns on a single group. Every other group
had positive slack.

::

    Startpoint: u_lane1.u_fft.twiddle_request
    Endpoint: u_twiddle.quadrant_cos[3]
         1    0.064    0.979    0.847    8.094 ^ _66177_/Y (sg13g2_o21ai_1)
         1    0.074    0.850    1.093    9.188 v _66208_/Y (sg13g2_a22oi_1)
                                         -0.646   slack (VIOLATED)

``quadrant_cos`` is a wire in acq_twiddle, not a register. Yosys had turned
the quarter-wave case statement into a ROM and merged the index register
``index_q`` into its read port, and the ROM was then mapped with the register
behind the table. The lanes' index mux in acq and the whole 1,025-entry decode
therefore sat in one cycle, 25 levels deep. The RTL has them in separate
cycles.

Synthesis now runs with ``-nordff``, so no register is merged into a memory
read port, and ``index_q`` stays in front of the table. The worst twiddle path
now starts at ``u_twiddle.index_q[1]`` and ends at ``u_twiddle.cos_value[13]``
with 0.174 ns to spare.

Tie cells
---------

repair_tie_fanout gave every constant pin its own tie cell. 3,552 of them hold
the reset pins of flops without a reset. Neighbouring pins of one level now
share a tie cell after global placement, up to 8 pins within 50 um
(flow/share_ties.py). The constant macro pins share tie cells in the free row
under their macro (flow/place_slices.py).

Global placement with the pins
------------------------------

An intermediate run placed with ``-skip_io``, which leaves the placed pins out
of global placement, and reached +0.005 ns. Without it, global placement takes
about 420 s instead of 68 s, but the port logic moves to its edges and timing
repair after detailed placement has little left to do.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - worst setup slack (ns)
     - -0.646
     - +0.091
   * - total negative slack (ns)
     - -1.296
     - 0.000
   * - twiddle table (ns)
     - -0.646
     - +0.174
   * - butterfly, lane 0 and lane 1 (ns)
     - +0.053, +0.022
     - +0.624, +0.512
   * - channel manager in (ns)
     - +0.003
     - +0.091
   * - cells, macros aside
     - 45,361
     - 43,234
   * - tie cells
     - 4,032
     - 1,216
   * - standard cell area (um2)
     - 661,698
     - 645,601
   * - utilization
     - 55%
     - 55%

The final run took 72 s for synthesis, 14 s for the floorplan stages
(floorplan, macros, pins, slices, grid), 420 s for global placement, 10 s for
scan and ties and 39 s for detailed placement. A second run from a clean build
gave the same figures.

Not checked
-----------

* Hold, clock tree, routing, IR drop and extracted parasitics were not run.
* The placed design holds 43,234 cells against the 33,000 of the plan. Logic
  alone is 29,304 cells.
* ``signoff run --early`` fails its sdc check on the scan ports in mode func,
  because the limits give them no budget there. It passes with a
  ``[[timing.port]]`` entry for ``scan_in*`` and ``scan_out*`` in mode func.
* scripts/check_floorplan.py passed all 94 of its items on place-2. On a copy
  of the database with u_spec0 mirrored (MX, pins facing north), it failed
  six: orientation, halo, free row, Metal4 closure, slice columns and data net
  length.
