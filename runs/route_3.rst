=====================================================
Run route-3: review fixes, hold changes and two ECOs
=====================================================

.. sectnum::

Run
===

The flow was run from synthesis to GDS on RTL c7dd30e (bank-group schedule,
CA pins and WCK controls, queue gates enabled from registers) with the flow of
commit 01eb19e: SRAM clock pins one tree level above the register leaves, core
scan chains cut afresh along the clock tree, ``HOLD_SLACK_MARGIN`` 8 ps and the
ECO in two rounds. The figures after routing come from ``make stage-report
STAGE=final`` on the routed block before the ECO; the ECO's from its log and
from a timing run on its database with its SPEF. No sign-off run was made on
this block.

Hold
====

Before this run, hold repair after the tree met about 4,000 endpoints below
zero at FF and the routed block carried 9,115 hold cells. A trial of the old
RTL with the SRAM clocks one level early and the margin at 8 ps (run route-3's
companion, stopped after global route) showed where the rest came from. Of
9,919 scan links, those inside one leaf had no hold cell, those between sibling
leaves 12, and those between unrelated leaves 2,770. The chains are therefore
cut along the tree after it is built (``flow/hooks/scan_order.tcl``):
1,001 links now cross a leaf boundary, against 7,346.

.. code-block:: text

   route-2 [INFO FLW-0953] Hold misses at FF before repair by endpoint pin: D 1431 SRAM 1094 SI 1464
   trial   [INFO FLW-0953] Hold misses at FF before repair by endpoint pin: D 1419 SRAM 229 SI 1570
   route-3 [INFO FLW-0973] 9879 core scan flops in 15 chains by tree order, 1001 links between leaves
   route-3 [INFO FLW-0953] Hold misses at FF before repair by endpoint pin: D 1478 SRAM 244 SI 3
   route-3 [INFO FLW-0958] Worst setup slack into an SRAM input 9.0 ps
   route-3 [INFO FLW-0959] Worst hold slack into an SRAM input at FF 7.0 ps

The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run route-2
     - Run route-3
   * - Hold buffers inserted after the tree (repair log)
     - 3,217 (count restarts)
     - 2,145
   * - Hold cells in the routed netlist
     - 9,115
     - 2,382
   * - Clock tree step
     - 13 min
     - 5 min
   * - Cells in the routed netlist
     - 72,204
     - 64,572
   * - Cell area
     - 9,740 um²
     - 9,013 um²

Timing
======

At placement, with ideal clocks, the worst setup slack at SS was +70.8 ps and
the queue gates' enables were at +100.0 ps or more. Global route ended without
overflow (25.8% of the resources used) and detailed route without markers in
34 minutes. The routed block missed setup as follows:

.. code-block:: text

   setup WNS at SS           -83.7 ps
   setup TNS at SS         -5566.6 ps over 239 endpoints
   hold WNS at FF            -14.8 ps
   clk      slow    9895     255.4     416.4     442.8     187.4   (sinks, min, mean, max, skew in ps; SRAM pins early)
   west   clk         30 slow           50.4                       (worst port register from the mean)

Every missing endpoint was a bit of ``buffer_wr_data`` or ``buffer_wr_addr``
of a channel's write-data buffer: the port register's address runs through the
address compare and the round-robin grant into a 128-bit select of eight port
registers. The change of RTL c7dd30e took the compare off the gate enables
but left this select.

ECO
===

The first ECO round repaired against the routed SPEF and reported +5.08 ps
(66 cells resized, 11 buffers, 3 clones, 352 hold buffers, 897 nets rerouted,
24 minutes). Its own extraction then gave -63.4 ps (TNS -3.36 ns), again on
103 endpoints of channel 0's ``buffer_wr_data``. The resizer sees a net that it
changes with no parasitics until the net is routed (EST-0027, wire load
models), so its slack is about 70 ps too good on these long nets.

The second round first routed every net globally, as planned against
RSZ-0074. That cleared the parasitics read from the SPEF, and repair then found
no setup violation at all, so the round was stopped. Reading placement
estimates ahead of the SPEF stopped at EST-0104 (inconsistent parasitics
state). Later rounds now repair without the incremental global route and route
the touched nets globally after the repair.

Outcome
=======

The select of the write-data buffer was moved out of the grant's cycle in the
RTL: the grant and the buffer address are registered, and the data is taken
from the port register one cycle later (run route-4). Run route-3's first ECO
round, at -63.4 ps, is kept as the fallback layout.
