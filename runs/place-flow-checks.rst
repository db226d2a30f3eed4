Flow checks in the place stages
===============================

``make place`` now stops on four kinds of fault that CI must catch. Every
stage reads flow/acq.sdc through flow/constraints.tcl, which fails on any
``get_*`` that matches nothing (OpenSTA's ``not found`` warnings, captured with
``tee``) and on ``check_setup -unconstrained_endpoints -no_clock``. The global
placement stage checks the names only, because the scan chains are stitched
after it and every SCD pin is still open there. The detailed placement stage
also holds each macro to the core, the manufacturing grid and the other
macros, checks that every supply pin of every instance is connected after
``global_connect``, runs ``check_power_grid`` on VDD and VSS, and reads the
SDC once more in mode shift.

We ran the detailed placement stage of a scratch copy on five bad inputs. Each
stopped the stage with a non-zero exit:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message that stopped the stage
   * - SDC with ``set_load 0.020 [get_ports cm_res_dat[0]]``
     - ``[WARNING STA-0366] port 'cm_res_dat[0]' not found.`` then ``flow/acq.sdc in mode func: 1 names match nothing``
   * - SDC without the output delays of the channel-manager outputs
     - ``Warning: There are 64 unconstrained endpoints.`` then ``unconstrained endpoints or unclocked registers``
   * - u_spec0 moved onto u_lane0.u_work0
     - ``macros u_lane0.u_work0.u_macro and u_spec0.u_macro overlap``
   * - no global connection for ``VDDARRAY!``
     - ``supply pin u_code.u_macro/VDDARRAY! is not connected``
   * - Metal5 straps and vias over u_snap removed
     - ``[WARNING PSM-0039] Unconnected instance u_snap.u_macro/VDD!`` and ``[ERROR PSM-0069] Check connectivity failed on VDD.``

Note that ``check_placement`` passed the overlapping macros. Only the explicit
macro check caught them.

On the committed design (place-3) every check passes and the figures equal
place-2: +0.091 ns worst setup slack, 43,234 cells. The checks add about 50 s
to the stage (93 s against 39 s), most of it in ``check_power_grid``.
