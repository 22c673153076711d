================================================
Run rtl-ci5: clean ci-place of the RTL
================================================

.. sectnum::

Run
===

From an empty work area, ``make -f flow/flow.mk ci-place timing`` took the RTL of
00:46 (``QUEUE_DEPTH`` 2) through synthesis, floorplan, global placement,
repair and detailed placement, then ran the checks and the timing report, at
``NUM_CORES`` 8. The early sign-off step used a copy of the configuration with
the port entries of run rtl-e1.

Before this run, ``scan_en`` and ``test_mode`` had 40% of the clk period as
input delay. In the flow, where both are free, this made a false path from
``test_mode`` through the reset bypass to ``rqN_req_ready`` that failed by about
200 ps, and the floorplan's repair worked on it:

.. code-block:: text

   final |       0 |      52 |        0 |      0 |     1 |    +0.0% | -196.953 |   -63603.4 |    -1556.9 |      8 | rq0_req_ready

Both ports are static in every mode, so their input delay is now 0. The
floorplan's repair then reported ``RSZ-0098 No setup violations found``.

Stage times
===========

The stage times are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - This run
     - Range of five runs
   * - Synthesis
     - 100 s
     - 100 to 149 s
   * - Floorplan
     - 62 s
     - 61 to 82 s
   * - Global placement and scan stitching
     - 288 s
     - 288 to 338 s
   * - Repair and detailed placement
     - 67 s
     - 67 to 89 s
   * - Checks and timing report
     - about 170 s
     -
   * - Total
     - 11 min 27 s
     -

Global placement, which is timing and routability driven, takes half of the
time. A second clean run, after changes to comments and unused variables of the
hooks only, took 14 min 35 s on a busier machine (global placement 367 s), and
every database from ``1_synth.odb`` to ``3_5_place_dp.odb`` had the same SHA-1
as in this run:

.. code-block:: text

   1_synth ba8ef5b34be19466dad8 ... 3_3_place_gp 9c4e990a624e0116ac00 ... 3_5_place_dp bccd9d9573cf9b12f97e

Figures
=======

The figures of the placed block are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesized cells, SLVT share
     - 56,963, 16.0% (9,109)
   * - Flops, scan flops, clock gates
     - 9,947, 9,941, 112
   * - Placed cells, SLVT share
     - 59,291, 9.9%
   * - Utilization (cells and macros over core less keep-out)
     - 50.5% (8,286 um² and 7,595 um² over 31,416 um²)
   * - Setup WNS and TNS at SS
     - +45.4 ps, 0 ps
   * - Hold WNS at FF (before the tree)
     - -15.2 ps
   * - Scan chains
     - 15 of 658 or 659 clk flops, 1 of 70 reg_clk flops

The worst setup paths, by pair of registers, are the following:

.. code-block:: text

   slack  depth paths startpoint                                          endpoint
   45.4   18    74    u_channel1.u_scheduler.frame_cycle[4]$_SDFFE_PN0P_/QN  u_channel1.u_scheduler.bundle_addr[22]$_DFFE_PP_/D
   63.1   16    94    u_channel_select.g_port[3].addr[21]$_DFFE_PP_/QN      u_channel1.u_frontend.buffer_wr_data[51]$_DFF_P_/D
   74.5   17    78    u_channel1.u_frontend.write_open[0]$_SDFFE_PN0P_/QN   u_channel1.u_scheduler.bundle_addr[64]$_DFFE_PP_/D

Checks
======

The three modes read without a name that matches nothing, ``check_setup`` was
clean, the 12 macros are legal, every supply pin is connected and both grids
pass ``check_power_grid``. The floorplan check passed all 23 lines, and the early
sign-off run gave ``SIGNOFF PARTIAL`` with lock, placement, constrained,
exceptions and sdc passed.

Not checked
===========

Clock tree, hold repair, detailed routing and DRC are outside this run. Timing
rests on ideal clocks and placement parasitics, and the SRAM timing on their
typical-only views with a 10% derate, so the slack is an estimate.

Congestion
==========

The placement was routed globally afterwards, with the commands that are now
``make -f flow/flow.mk congestion`` and the platform's layer adjustments. That
target itself has not been run yet. Before the
tree ``clk`` is a single net of 5,190 pins. The router needed its extra
iterations to remove the first overflow, took 8 min, and ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              645005        269257           41.74%             0 /  0 /  0
   M3              872523        360476           41.31%             0 /  0 /  0
   M4              672999        234240           34.81%             0 /  0 /  0
   M5              725314        170769           23.54%             0 /  0 /  0
   M6              536186        142286           26.54%             0 /  0 /  0
   M7              569226         38306            6.73%             0 /  0 /  0
   Total          4021253       1215334           30.22%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 826272 um

The spine does not block the north band's east-west routing at this size, so the
fallback of way macros on the outer edges is not needed. The global placer's own
estimate had 5.0% of its tiles over capacity, with the worst 0.5% at 1.20.
