Flow timing against sign-off
============================

The flow's own timing must read what sign-off reads, or every repair works
towards the wrong figure. On final-2 it did not: the final stage reported
-0.034 ns of setup at the slow corner where signoff-2 reported -0.642 ns, and
it never saw the inverter ``_63819_`` drive 306.9 fF against a limit of
300 fF.

Causes
------

We compared the flow's SPEF of final-2 with the three that signoff-2 wrote
under ``parasitics/``. All four come from one OpenRCX extraction with the
platform's nominal rules, and their bodies are identical byte for byte. Only
the capacitance unit in the header differs::

    typ_1p20V_25C.spef:   *C_UNIT 1 PF
    slow_1p08V_125C.spef: *C_UNIT 1.12 PF
    fast_1p32V_m40C.spef: *C_UNIT 0.88 PF

Sign-off thus scales capacitance by 1.12 at the slow corner and 0.88 at the
fast one and keeps resistance nominal. The flow read its nominal file at both
corners. That accounts for the setup and capacitance gaps.

A second cause sits in the order of reading. The SDC takes its port delays
from the register nearest the mean clock arrival (``at_mean_arrival``), and
picks that register when it is read. The final stage read the SDC before any
parasitics, so it picked a different register from sign-off. We loaded
sign-off's own two SPEFs into the flow's two-corner session to separate the
two causes:

.. list-table::
   :header-rows: 1

   * - Session on final-2, sign-off's SPEFs
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - SDC read before the SPEFs
     - -0.642
     - +0.150
     - +1.957
     - +0.003
   * - SDC read after the SPEFs
     - -0.642
     - +0.101
     - +1.963
     - -0.003
   * - signoff-2
     - -0.642
     - +0.095
     - +1.959
     - +0.001

The worst hold path is a scan input (``scan_in[1]`` to
``u_lane1.u_peak.best_q[9]/SCD``) in mode func, whose input delay counts from
the reference register. The rest of the gap comes from the two-corner
session, which picks one register for both corners
(``u_lane0.u_work0.wr_data_q[31]/CLK``), where sign-off picks one a corner
(``u_seq.job_pass_q[1]/CLK`` at slow, ``u_lane1.u_peak.list_a_q[0][47]/CLK``
at fast).

Two more things were checked and are not causes. The 5% derates of
flow/acq.sdc are read in both. The platform's setRC.tcl, sourced in every
stage from global placement on, calls ``set_layer_rc -via`` without
``-corner``, which also writes 2 ohms into the database's cut layers, against
20 ohms in the technology LEF. Every stage database since global placement
carries those 2 ohms, and sign-off sets its own cut resistances before it
extracts, yet the two extractions came out identical, so OpenRCX does not read
them here. The placement and routing estimates did use 2 ohms a via.

Fix
---

* flow/rc.tcl holds the wire estimates for every stage. Each stage sets the
  platform's layer values by corner, capacitance scaled by 1.12 at slow and
  0.88 at fast, vias at the LEF's resistances, and writes nothing into the
  database. A single-corner stage (global and detailed placement) takes the
  slow values. It replaces setRC.tcl in global_place.tcl, detail_place.tcl,
  cts.tcl, global_route.tcl and shift_hold.tcl.
* The final stage extracts once at nominal RC, with sign-off's cut
  resistances, into build/final/acq.spef, and writes
  build/final/acq.slow_1p08V_125C.spef and acq.fast_1p32V_m40C.spef with the
  corner's scale in the header. Each is read with ``read_spef -corner``.
* The final stage reads the SDC after the parasitics, and the parasitics
  again after the SDC.

Result
------

Run rc-1 is the new final stage on final-2's routed database
(``build/route/acq.odb``) at 4 threads. Its two corner SPEFs equal
signoff-2's except for the date line.

.. list-table::
   :header-rows: 1

   * - Figure on final-2
     - final-2 flow
     - rc-1 flow
     - signoff-2
     - rc-1 against signoff-2
   * - setup, slow (ns)
     - -0.034
     - -0.642
     - -0.642
     - 0 ps
   * - hold, slow (ns)
     - +0.120
     - +0.101
     - +0.095
     - +6 ps
   * - setup, fast (ns)
     - +1.922
     - +1.963
     - +1.959
     - +4 ps
   * - hold, fast (ns)
     - +0.017
     - -0.003
     - +0.001
     - -4 ps
   * - worst capacitance, slow (fF)
     - none over the limit
     - 306.9 (``_63819_/Y``)
     - 306.9 (``_63819_/Y``)
     - 0%
   * - worst slew, slow (ns)
     - none over the limit
     - 2.428 (``_83032_/A``)
     - 2.428 (``_83032_/A``)
     - 0%

From the log of rc-1::

    corner slow worst setup slack -0.642 ns, worst hold slack 0.101 ns
    corner fast worst setup slack 1.963 ns, worst hold slack -0.003 ns
    _63819_/Y                               0.300    0.307   -0.007 (VIOLATED)

Every figure lies within 6 ps and the capacitance is equal. The fast hold
reads 4 ps worse in the flow, so a repair in the flow that meets hold there
also meets it at sign-off. The final stage took about 4 minutes.

Estimates on the same layout
----------------------------

We also read the global-route estimates on final-2's routed database, whose
guides are kept, with the platform's setRC.tcl and with flow/rc.tcl, and
compared them with rc-1's extraction of the same layout:

.. list-table::
   :header-rows: 1

   * - Parasitics on final-2's route
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
     - ``_63819_/Y`` load, slow (fF)
   * - estimates, setRC.tcl
     - -0.209
     - +0.407
     - +1.857
     - +0.176
     - 180
   * - estimates, flow/rc.tcl
     - -0.607
     - +0.447
     - +1.909
     - +0.146
     - 200
   * - extracted, rc-1
     - -0.642
     - +0.101
     - +1.963
     - -0.003
     - 307

Setup at the slow corner now lies 35 ps from the extraction, against 433 ps
before (groute-2 read the same -0.209 ns). Hold and long nets do not
correlate. The estimates give the 1,200 um net of ``_63819_`` two thirds of
its extracted load, and read hold 150 to 350 ps better than the extraction.
So the ECO stage, and not the estimates, has to settle hold and the
capacitance limit.

Not checked
-----------

* Mode shift was not compared. The final stage times mode func only.
* Why hold reads so much better on estimates was not traced. The clock
  nets' estimates and the reference register picked by the SDC are the first
  suspects.
