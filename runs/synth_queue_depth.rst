===========================================
Run synth-qd: cell count by queue depth
===========================================

The RTL of commit 787e119 was synthesized by the flow's synthesis stage
(``flow/config.mk``, ASAP7 LVT and SLVT, ``-noabc``, no adder map) at three
values of ``QUEUE_DEPTH``, to set the parameter nearest the estimate of about
50,000 cells. The counts are Yosys's ``stat`` of ``1_2_yosys.v`` (every cell,
buffers and ties included), as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - QUEUE_DEPTH
     - Cells
     - Flip-flops
     - Cell area (um²)
     - Against 50,000
   * - 4
     - 67,228
     - 11,675
     - 8,610
     - +34%
   * - 3
     - 61,671
     - 10,811
     - 7,745
     - +23%
   * - 2
     - 56,710
     - 9,947
     - 7,121
     - +13%

Cell area is the chip area less the 7,595 um² of macros. Each step of the queue
depth moves about 5,000 cells and 860 flip-flops in both channels together. The
parameter is set to 2, the legal value nearest the estimate, and the design stays
13% above it. Nothing was added or removed to approach the figure. The 4-entry
counts were the flow's own stage (``build/flow``), the others separate work
folders with ``VERILOG_TOP_PARAMS`` set.
