================================================
Run cts-2: clock trees and repair with HB cells
================================================

.. sectnum::

Run
===

``make -f flow/flow.mk cts`` took ``3_place.odb`` of run rtl-ci5 through the
clock trees, the SRAM clock leaves, the SDC reread and the repair at SS and FF,
with the HB delay cells freed for hold repair. The stage took 620 s, of which
510 s were ``repair_timing``. The figures come from
``make -f flow/flow.mk stage-report STAGE=cts`` (placement parasitics, M5
clock wires).

Between rtl-ci5 and this run, the three SDC files changed in one comment line
each, which changes the hash of every stage. The stamps of synthesis to
placement were renewed for the new hash without a rebuild, so ``3_place.odb``
is that of rtl-ci5. The edit that names the HB cells by ``*/`` was made after
the stage had started and before ``cts.tcl`` was read, and the stamp of the
stage was renewed for it.

The tree builder gave ``clk`` a register tree of 5,061 sinks and a second tree
for the 112 clock gates, which it counts as macro sinks. Each SRAM was hung on
the leaf buffer nearest to it, 3.0 to 24.7 um away:

.. code-block:: text

   [INFO FLW-0950] 16 SRAM clock pins taken off the clock nets.
   [INFO FLW-0952] u_channel0.u_write_path.u_buffer.u_low  on dmc_sram_clkbuf_5 beside leaf clkbuf_leaf_57_clk_regs, 8.0 um away
   [INFO FLW-0953] Hold misses at FF before repair by endpoint pin: SRAM 1183 D 1590 SI 1186

Repair
======

Setup repair needed 64 buffers on the enables of the clock gates (-38.7 ps
before). Hold repair then started from 8,533 endpoints below the margin and
ended above zero, though not everywhere above the 15 ps margin:

.. code-block:: text

   [INFO RSZ-0046] Found 8533 endpoints with hold violations.
       final |      40 |     125 |            0 |    +5.7% |   9.113 |   0.000 | u_channel0.u_scheduler.running$_SDFFE_PN0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The buffer column of the repair log restarts during the run. The database
holds 9,082 cells named ``hold*``, which is the count used here.

Figures
=======

The figures before and after the stage are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Placed (rtl-ci5)
     - After the tree
   * - Setup WNS and TNS at SS
     - +45.4 ps, 0
     - +0.4 ps, 0
   * - Hold WNS at FF
     - -15.2 ps (ideal clocks)
     - +9.1 ps
   * - Cells (no taps or fill)
     - 59,291
     - 70,509
   * - Cell area
     - 8,286 um²
     - 9,586 um²
   * - Tree buffers, hold cells
     - none
     - 1,290, 9,082
   * - Utilization (``report_design_area``)
     - not read
     - 52%

The clock arrival at the registers is given in the following table (ps).

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 16 16 18

   * - Clock
     - Corner
     - Min
     - Mean
     - Max
     - Skew
   * - ``clk``
     - SS
     - 277.6
     - 337.7
     - 384.1
     - 106.5
   * - ``clk``
     - TT
     - 208.1
     - 252.1
     - 292.2
     - 84.0
   * - ``clk``
     - FF
     - 168.5
     - 203.9
     - 240.3
     - 71.8
   * - ``reg_clk``
     - SS
     - 74.7
     - 75.8
     - 77.1
     - 2.4

The port registers by edge are given in the following table, as the largest
distance of a register from the mean of its clock (ps). The sign-off limit is
5% of the period (58.8 ps) or 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 17 17 18

   * - Edge
     - Clock
     - Registers
     - SS
     - TT
     - FF
   * - North
     - ``clk``
     - 2,377
     - 23.2
     - 18.9
     - 16.0
   * - South
     - ``clk``
     - 565
     - 46.2
     - 39.9
     - 36.3
   * - East
     - ``clk``
     - 6
     - 23.5
     - 18.6
     - 15.6
   * - East
     - ``reg_clk``
     - 67
     - 1.3
     - 1.1
     - 1.1
   * - West (scan)
     - ``clk``
     - 30
     - 41.6
     - 31.7
     - 26.0

The worst clock-pin slew at TT is 35.3 ps, at the ``wclk`` pin of
``u_channel0.u_write_path.u_buffer.u_low``.

Open problems
=============

The skew of ``clk`` (106.5 ps at SS) comes from the separate tree of the clock
gates. In the worst hold path before repair, a gated register was clocked at
166 ps at FF and an ungated leaf at 196 ps. This skew is the main cause of the
9,082 hold cells. The south port registers are within 58.8 ps but not within
30 ps of the mean. Which of the two limits sign-off applies was not checked.
