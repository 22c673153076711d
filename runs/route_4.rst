==========================================================
Run route-4: the staged buffer write, to GDS and sign-off
==========================================================

.. sectnum::

Run
===

The flow was run from synthesis to GDS and through both ECO rounds on RTL
f6b812d, which registers the write-data buffer's grant and address and takes
the data from the port register a cycle later, with the flow of commit
01eb19e and the ECO rounds of commit 702d43a. It ran in ``build/flow`` in
2 hours 3 minutes at 8 threads, beside the narrow revision's run at 6 threads
and a CI run. The routed figures come from ``make stage-report STAGE=final``
before the ECO; sign-off judged the layout after the second ECO round with
``signoff run signoff/betanzos_dmc.toml -j 8 --record``.

Stages
======

The stage times and the figures after each stage are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 99 s
     -
   * - Placement
     - 7 min 54 s
     -
   * - Clock tree
     - 280 s
     - 369 delay buffers ahead of clock gates (branches -5.0 to +18.0 ps from
       the ungated mean); 1,029 scan links between leaves; hold misses before
       repair D 1520, SRAM 217, SI 2; 2,158 hold buffers; SRAM inputs +13.8 ps
       setup, +7.3 ps hold
   * - Global route
     - 499 s
     - no overflow, 25.66% of the resources, 758,723 um; 3 setup endpoints
       repaired, 127 hold buffers
   * - Detailed route
     - 2,208 s
     - 0 markers
   * - Routed block
     -
     - setup -5.7 ps at SS on 3 endpoints (TNS -12.2 ps), hold -8.4 ps at FF;
       64,701 cells, 8,981 um² of cells, 2,286 hold cells
   * - ECO round 1
     - 1,171 s
     - from -5.75 ps and -8.37 ps: 4 cells resized, 94 hold buffers, 204 nets
       rerouted
   * - ECO round 2
     - 925 s
     - its extraction of round 1 read +9.54 ps setup and +2.02 ps hold;
       nothing to repair, 0 nets rerouted

The write-data buffer's select, which held every missing endpoint of run
route-3, no longer appears among the routed block's misses.

.. code-block:: text

   setup WNS at SS            -5.7 ps
   setup TNS at SS           -12.2 ps over 3 endpoints
   hold WNS at FF             -8.4 ps
   clk      slow    9911     250.8     377.2     402.8     152.0   (sinks, min, mean, max, skew in ps; SRAM pins early)
   clk      fast    9911     141.1     221.7     236.2      95.1
   cells 64701, cell area 8981 um2, tree buffers 1274, hold cells 2286

Sign-off
========

``signoff run signoff/betanzos_dmc.toml -j 8 --record`` was stopped after
17 minutes, once equivalence had failed. Up to then it gave the following.

.. code-block:: text

   PASS  placement, size, structure, grid, design, lvs, bench, parasitics,
         electrical, corners, crossings, coverage
   PASS  slack        63 of 63 items passed, 517 s
   FAIL  equiv        3 of 6 items passed, 384 s
         fail outputs: 1 of 1471 outputs differ from the synthesised netlist: rq7_rsp_data[25]
         fail registers: 318 of 9971 registers' next states differ ...
   ERROR power, ir    the workload test=workload fails on the final netlist: BENCH FAIL cycle 275
                      channel 0 slot 0: rq0 read of 001152 has status 1, expected 0

Setup and hold now pass in every mode and corner. The logic was broken by the
scan order of the clock tree step: the walk from ``scan_out`` back to the chain
went on through a repair buffer on the last flop's output that also drove
logic (``wire13102`` on ``capture_data[41]``), and that buffer's input was then
moved to the new last flop. Three chains had such a buffer, which corrupted
bits 41 and 62 of channel 0's read capture and bit 86 of channel 1's. The walk
now stops at any buffer that does not serve the port alone (commit 1e655e2), and
a comparison of every pin but SI on the placed block before and after the scan
order finds only the 15 chain-output buffers and two link buffers changed. The
block is rebuilt from the clock tree in run route-5; route-4's layout is not
used.
