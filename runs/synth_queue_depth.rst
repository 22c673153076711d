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

Release 1.1
===========

The RTL of commit d58a79e, with the command tables of release 1.1 and the
commit rounds of the register file, was synthesized by the flow's synthesis
stage at ``QUEUE_DEPTH`` 2 (``make -f flow/flow.mk synth``, 131 s). The counts of
its ``stat`` are given in the following table beside those of release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - RTL
     - Cells
     - Without buffers and ties
     - Flip-flops
     - Cell area (um²)
   * - 0775f3b (release 1.1, register port crossing)
     - 57,666
     - 53,148
     - 10,013
     - 7,199
   * - bd89d6e (release 1.1, reset fixes)
     - 57,518
     - 53,006
     - 10,012
     - 7,179
   * - d58a79e (release 1.1)
     - 58,274
     - 53,759
     - 10,008
     - 7,268
   * - release 1.0.1
     - 57,450
     - 52,945
     - not recorded
     - not recorded

The design is 7.5% above the estimate of about 50,000 cells without buffers and
ties, and 16.5% above it with them. ``QUEUE_DEPTH`` stays at 2, the legal value
nearest the estimate. The 824 added cells come with the new command tables and
the commit rounds, which hold a second copy of ``SLOT_TABLE`` and ``TIMING``; the
two were not synthesized apart.

The RTL of commit bd89d6e adds the initialization handshake of each channel and
the crossing's reset copies, four flip-flops in all, and was synthesized by the
same stage of ``make signoff`` (run rel-4). Synthesis gave 756 fewer cells
than for d58a79e, and the cause was not traced. The design is 6.0% above the
estimate without buffers and ties.

The RTL of commit 0775f3b adds one flip-flop to the register port crossing
(``req_last``) and clears three handshake flops from the crossing reset. The
synthesis stage of ``make signoff`` (run rel-5) gave 148 cells more than for
bd89d6e, and the design is 6.3% above the estimate without buffers and ties.
That RTL is frozen, and both layouts of release 1.1 are built from it.
