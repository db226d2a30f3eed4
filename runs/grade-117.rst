The 117 MHz grade
=================

Release 1.2 is release 1.1's RTL built again at ``clk_acq`` 8.55 ns, in the
same pins and outline. It runs release 1.0's stage scripts under
``g117/stage.tcl``, which reads ``g117/settings.tcl`` after the release's
settings and ``g117/acq.sdc`` in place of ``flow/acq.sdc``, and has a clock
tree stage of its own, ``g117/cts.tcl``. The build is ``build/g117``. No input
of a release 1.0 or 1.1 stage changed, and no RTL change was needed.

Release 1.1 at 8.55 ns
----------------------

Before any new layout, release 1.1's final database (eco1-e) was timed with
the grade's SDC and the flow's slow-corner SPEF (run paths-0). The SRAM read
paths keep 63 to 83 ps, as the plan estimated, and the three paths that the
plan names miss:

.. list-table::
   :header-rows: 1

   * - Path at slow, 8.55 ns
     - Slack
   * - ``u_seq.load_from_code[1]`` to ``u_lane1.u_fft.entry[129]``
     - -0.068 ns
   * - ``u_lane0.u_work1.rd_data_q[16]`` to ``u_lane0.u_fft.difference_q[14]``
     - -0.031 ns
   * - ``cm_res_ready`` to ``cm_res_data[48]``
     - -0.332 ns
   * - worst DOUT capture, 2P macros (``u_lane1.u_work1`` B_DOUT[16])
     - +0.063 ns
   * - endpoints under +1.2 ns
     - 866

The paths-N runs time a stage's database by hand with the grade's SDC at the
slow corner: placement estimates up to the clock tree, global-route estimates
after global routing, and the flow's extracted SPEF of a final database.
The flow's figures are slightly optimistic against sign-off's, whose own
extraction gave +0.943 ns on the worst DOUT path of final-8 at 9.43 ns where
the flow's SPEF gives +0.960 ns (``scripts/clock_report.py``).

Clock tree
----------

Release 1.0's tree is 1,335 sg13g2_buf_16 and 9 sg13g2_buf_8 (eco1-e), because
the tree builder takes the largest buffer of its list for every level. The
grade gives the builder sg13g2_buf_8 for the root and trunk and sg13g2_buf_4
for the leaves, each with at most 8 sinks.

Each SRAM's clock pins then get a driver of their own, hung on a net of the
wrapper's subtree, so that the capture registers at DOUT are clocked about
0.1 ns after the pins. The subtree's levels lie about 0.18 ns apart at slow,
so the stage tries each candidate net with a list of drivers (sg13g2_buf_8,
sg13g2_buf_4, and chains ending in sg13g2_buf_8) and keeps the one nearest
0.1 ns whose capture skew lies in 0.06 to 0.14 ns and whose last pin register
lags the pins by at most 0.13 ns. Four runs led there:

* g117-1 hung each macro on one sg13g2_buf_8. No net of a subtree gave a skew
  in the window (0.158 ns one level up, -0.026 ns two levels up for
  ``u_code``), and the stage stopped, as it should.
* cts-try (three runs by hand on the placed database) added weaker drivers and
  chains. With the builder's root buffer still sg13g2_buf_16, 369 of them
  remained, most of them the builder's balancing buffers (``delaybuf_*``,
  87) and the first buffers of each subtree (``clkbuf_*__f_*``).
* g117-2 took sg13g2_buf_8 as the root buffer too. The first driver within
  the window was kept, which put ``u_code``'s address registers 150 ps after
  its clock pin at global route, on the bound of ``scripts/clock_report.py``.
* g117-3 keeps the driver nearest 0.1 ns and bounds the last pin register.

.. list-table::
   :header-rows: 1

   * - Macro (g117-3)
     - Driver
     - Capture skew at the tree
     - At global route, slow (mean, last pin register)
   * - ``u_code``
     - sg13g2_buf_4 on ``clknet_1_1_0_u_code_clock``
     - 0.105 ns
     - +96 ps, +111 ps
   * - ``u_snap``
     - two sg13g2_buf_8
     - 0.114 ns
     - +102 ps, +106 ps
   * - ``u_spec0``, ``u_spec1``
     - two sg13g2_buf_8
     - 0.075, 0.080 ns
     - +65 and +71 ps, +76 and +80 ps
   * - ``u_lane0.u_work0``, ``u_lane0.u_work1``
     - two sg13g2_buf_8
     - 0.075, 0.080 ns
     - +63 and +69 ps, +73 and +79 ps
   * - ``u_lane1.u_work0``, ``u_lane1.u_work1``
     - two sg13g2_buf_8
     - 0.075, 0.080 ns
     - +66 and +67 ps, +77 and +75 ps

The tree of g117-3 after the clock tree stage is 685 sg13g2_buf_4, 593
sg13g2_buf_8 and 16 sg13g2_buf_16 (nets of the flow's long-wire repair),
1,294 buffers. With each clock net toggling at its clock and the typical
corner, OpenSTA gives its buffers 8.58 mW at 8.55 ns on the global-route
database, against 16.31 mW for release 1.1's tree at 9.43 ns on its SPEF (run
tree-power, an estimate; sign-off's power check on the workload is the
figure that counts).

Placement and global route
--------------------------

The stages before the tree are release 1.0's with the grade's settings and
SDC. Placed timing with ideal clocks, scan flops, clock gates, OCV and
uncertainty is +0.008 ns at slow (``cm_res_ready`` into ``cm_res_data[43]``),
within 5% of the period (0.43 ns). Global route had no overflow. Setup at
global route is -0.090 ns (``u_lane1.u_fft.low_is[2]`` to
``u_lane1.u_fft.combined_q[30]``), where release 1.0's flow read +0.216 ns at
9.43 ns.

.. list-table::
   :header-rows: 1

   * - Path at slow (g117-3)
     - Placed, ideal clocks (paths-1)
     - Tree (paths-2)
     - Global route (paths-3)
   * - ``u_seq.load_from_code`` to ``u_lane1.u_fft.entry``
     - +2.077
     - +1.178
     - +1.119
   * - ``u_lane0.u_work1.rd_data_q`` to ``u_lane0.u_fft.difference_q``
     - +1.099
     - +0.924
     - +0.561
   * - ``cm_res_ready`` to the registers
     - +0.008
     - +0.062
     - +0.172
   * - worst DOUT capture, 2P macros
     - +0.148
     - +0.168
     - +0.139
   * - DOUT capture, ``u_code`` and ``u_snap``
     - +1.165, +2.524
     - +1.203, +2.590
     - +1.177, +2.570
   * - clock gate enables
     - +7.689
     - +3.821
     - +3.806
   * - crossing ``clk_acq`` to ``hclk``, bound 8.55 ns
     - +7.604
     - +7.534
     - +7.522
   * - crossing ``hclk`` to ``clk_acq``, bound 8.55 ns
     - +7.371
     - +7.361
     - +7.309
   * - ``rst_acq_n``, bound 8.55 ns
     - +8.172
     - +8.183
     - +8.173
   * - endpoints under +1.2 ns
     - 737
     - 692
     - 948
   * - worst setup, all paths
     - +0.008
     - +0.170
     - -0.090
   * - worst hold, slow and fast
     - not timed
     - +0.128
     - +0.089

The two named paths inside the engine gained from the placement at 8.55 ns,
so neither needed an RTL change. The DOUT capture paths gain the skew only in
part, because the late derate of the SRAM's own branch is not shared with the
capture registers.

.. image:: grade-117-place.png

Routing and sign-off
--------------------

Detailed routing and the repair stage's full reroute ended with no router
violation. The flow's extraction then read +0.093 ns of setup at slow and
+0.075 ns of hold at fast (``ECO after`` in the repair stage's log). Sign-off
found two faults that the flow had not reported, and seven tries to route
the two nets again on the routed database did not clear them without new
shorts. The faults, the tries and the sign-off figures are in `Release 1.2
<release-1.2.rst>`_.

.. image:: grade-117-route.png
