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
