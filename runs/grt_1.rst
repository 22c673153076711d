================================================
Run grt-1: global route of the tree database
================================================

.. sectnum::

Run
===

``make -f flow/flow.mk grt NUM_CORES=7`` routed ``4_cts.odb`` of run cts-2
globally, with the platform's layer adjustment of 0.25 on M2 to M7. Pin access
took 267 s and the global route 590 s. The router needed 21 of its 30 extra
iterations and then ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              644518        277214           43.01%             0 /  0 /  0
   M3              872523        375059           42.99%             0 /  0 /  0
   M4              672999        246368           36.61%             0 /  0 /  0
   M5              725314        189836           26.17%             0 /  0 /  0
   M6              536186        152566           28.45%             0 /  0 /  0
   M7              569226         43226            7.59%             0 /  0 /  0
   Total          4020766       1284269           31.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 878773 um

The congested cells counted in the router's reports fell from 95 at
iteration 5 to 1 at iteration 20. All lay north of the spine, between x = 115
and 130 um.

Timing
======

``repair_design`` inserted 389 buffers in 203 nets (202 slew and 6
capacitance misses) in 154 s. With global-route parasitics, setup at SS then
failed on 1,970 endpoints:

.. code-block:: text

   [INFO RSZ-0094] Found 1970 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -304.395 |  -155399.5 |  -167450.4 |   1970 | u_channel0.u_frontend.buffer_wr_data\[89\]$_DFF_P_/D
        190* |       4 |     118 |       68 |      6 |    28 |    +0.0% | -174.075 |  -111786.0 |  -112429.4 |   1970 | u_channel1.u_frontend.buffer_wr_data\[104\]$_DFF_P_/D

The setup figures of the stage are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - After the tree (placement estimate)
     - Global route, before repair
   * - Setup WNS at SS
     - +0.4 ps
     - -304.4 ps
   * - Setup TNS at SS (endpoints)
     - 0
     - -167,450 ps
   * - Failing endpoints
     - 0
     - 1,970

Cause
=====

The placement estimate uses the platform's average signal wire (32 ohm/um),
while global route puts half of the wire on M2 and M3 (46 and 36 ohm/um), and M7 (13
ohm/um) carries 7.6% of its capacity. A wire of 300 um on M2 then adds about
380 ps of RC delay. The worst endpoints are the write-data buffers of the front
ends and the scheduler's bundle address, both fed across the die.

Repair made 190 iterations in about 4 minutes and had reached -174 ps, with
all 1,970 endpoints still failing. The run was stopped there, so
``5_1_grt.odb`` was not written. Run grt-2 tries resistance-aware layer
assignment.
