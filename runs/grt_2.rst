================================================
Run grt-2: resistance-aware global route
================================================

.. sectnum::

Run
===

``ENABLE_RESISTANCE_AWARE`` 1 was added to the routing section, and
``4_cts.odb`` of run cts-2 was routed globally again. During the run three
RTL files changed in the working tree, which changes the hash of synthesis
and so of every stage. The stage was therefore started with the ORFS target
itself, as ``flow/flow.mk`` would run it, and its stamp was not written:

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=8 \
     DONT_USE_CELLS='<list of flow/flow.mk>' do-5_1_grt

A first try of the option in a flow variant of its own, without repair, was
stopped during global route in favour of this run, which repairs as the stage
does. Pin access took 259 s and the global route 899 s, against 590 s without the
option. The overflow reached zero after 21 extra iterations again.

Results
=======

The figures of the two global routes are given in the following table.
Timing is that of the repair log, with global-route parasitics after
``repair_design`` and before ``repair_timing``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - grt-1
     - grt-2
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 878,773 um
     - 850,090 um
   * - Usage of M5, M6, M7
     - 26.2%, 28.5%, 7.6%
     - 20.4%, 32.4%, 9.6%
   * - Slew and capacitance misses (buffers)
     - 202, 6 (389)
     - 112, 1 (233)
   * - Setup WNS at SS
     - -304.4 ps
     - -63.7 ps
   * - Setup TNS at SS (endpoints)
     - -167,450 ps (1,970)
     - -1,545.6 ps (141)

.. code-block:: text

   [INFO RSZ-0094] Found 141 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -63.743 |   -57044.5 |    -1545.6 |    141 | u_channel1.u_frontend.g_requestor\[1\].u_write_queue.g_entry\[0\].u_gate.u_icg/ENA

With resistance-aware assignment, wire moves from M5 to M6 and M7, and setup
at global route comes within 64 ps, so the option is kept. The misses were on
the enables of the write-queue clock gates and the write-data buffers of the
front ends. Setup repair met them in 227 iterations with 110 buffers and 45
resized cells. Hold repair then started from 284 endpoints below the 15 ps
margin, with a worst hold slack of +3.3 ps:

.. code-block:: text

       final |       1 |      45 |      110 |      0 |     3 |    +0.1% |    0.030 |   -54099.6 |        0.0 |      0 | u_channel0.u_frontend.buffer_wr_data\[114\]$_DFF_P_/D
   [INFO RSZ-0046] Found 284 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 403 hold buffers.

Hold repair ended at +15.0 ps after 608 s of ``repair_timing``. The stage took
2,102 s and wrote ``5_1_grt.odb``.

Figures
=======

The figures of ``make -f flow/flow.mk stage-report STAGE=grt`` (global-route
parasitics, test ports held low as in sign-off) are given in the following
table, beside those of run cts-2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - cts-2
     - grt-2
   * - Setup WNS and TNS at SS
     - +0.4 ps, 0
     - -5.1 ps, -5.1 ps (1 endpoint)
   * - Hold WNS at FF
     - +9.1 ps
     - +13.9 ps
   * - ``clk`` insertion (mean) and skew at SS
     - 337.7 ps, 106.5 ps
     - 324.5 ps, 106.8 ps
   * - ``clk`` skew at TT and FF
     - 84.0 ps, 71.8 ps
     - 80.2 ps, 66.4 ps
   * - ``reg_clk`` insertion and skew at SS
     - 75.8 ps, 2.4 ps
     - 77.1 ps, 2.8 ps
   * - Port registers, worst distance from the mean at SS
     - north 23.2, south 46.2, east 23.5, west 41.6 ps
     - north 22.0, south 43.5, east 22.6, west 42.4 ps
   * - Clock-pin slew at TT
     - 35.3 ps
     - 38.8 ps
   * - Cells, cell area
     - 70,509, 9,586 um²
     - 71,254, 9,670 um²
   * - Hold cells
     - 9,082
     - 9,485
   * - Utilization (``report_design_area``)
     - 52%
     - 53%
   * - Global-route overflow
     - not run
     - 0

The flow repairs with ``scan_en`` and ``test_mode`` free, and met setup
there (+0.03 ps). With both held low the one failing endpoint is at -5.1 ps.

Detailed route
==============

Detailed routing of ``5_1_grt.odb`` was started with the ORFS
targets of the ``route`` stage, at ``NUM_CORES`` 7 while the stage report ran
on one thread:

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=7 \
     DONT_USE_CELLS='<list of flow/flow.mk>' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

It ended without a result: the log stops after pin access (``Complete 20000
groups``), with no routed database, when the process was stopped with the work
session. Detailed routing, filler, the final report and GDS are therefore still
to be run, from a rebuilt database, since the RTL and the SDC have changed since
run rtl-ci5.

Not checked
===========

The stage report of a routed database (extraction and one SPEF read into each
corner) has not run yet, nor have the ``final`` and ``gds`` targets. The SRAM
timing rests on their typical-only views with a 10% derate. Whether sign-off
judges the port registers against 30 ps or 58.8 ps was not checked. South and
west exceed 30 ps at SS.
