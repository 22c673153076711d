=============================================================
Run route-5: the block of record, rebuilt from the clock tree
=============================================================

.. sectnum::

Run
===

Run route-4's database was taken again from its placement (the stage hashes
kept synthesis to placement) and rebuilt from the clock tree with the scan
order fix of commit 1e655e2 and the ECO rule of commit d1d99e1, at 8 threads in
``build/flow``. The tree and the chain order came out as in run route-4, so the
narrow revision of run narrow-r1, which took its pins and chain order from
route-4's tree, keeps them. The figures come from ``make stage-report
STAGE=final`` on the routed block and on the layout after the ECO, and from the
ECO's log. Sign-off judged the layout after the second ECO round.

Stages
======

The stage times and figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Time
     - Figures
   * - Clock tree
     - 339 s
     - 9,895 core scan flops in 15 chains, 1,029 links between leaves; hold
       misses before repair D 1520, SRAM 217, SI 2; 2,158 hold buffers
   * - Global route
     - 596 s
     - no overflow
   * - Detailed route
     - 1,978 s
     - 0 markers
   * - Final report and GDS
     - 255 s
     -
   * - ECO round 1
     - 1,161 s
     - from -13.24 ps (TNS -30.7 ps, 5 endpoints) and +0.92 ps hold: 6 cells
       resized, 4 hold buffers, 39 nets rerouted; its extraction read
       +5.82 ps and +2.07 ps
   * - ECO round 2
     - 858 s
     - nothing misses at zero margin, 0 nets rerouted

The layout after the ECO gives the following figures.

.. code-block:: text

   setup WNS at SS             5.8 ps
   hold WNS at FF              2.1 ps
   clk      slow    9911     247.4     372.2     398.3     151.0   (sinks, min, mean, max, skew in ps; SRAM pins early)
   clk      fast    9911     140.6     219.7     237.1      96.5
   reg_clk  slow      72      69.0      69.6      70.1       1.2
   reg_clk  fast      72      40.3      40.8      41.2       0.9
   cells 64727, cell area 8984 um2, tree buffers 1274, hold cells 2299
   global route: Total          4313269       1106658           25.66%             0 /  0 /  0

The first ECO round's own view was +6.13 ps, and its extraction +5.82 ps, so
the estimate of the changed nets was 0.3 ps too good here. In run route-3,
with long nets through the address compare, it was 70 ps too good.

Sign-off
========

``signoff run signoff/betanzos_dmc.toml -j 7 --record`` gave SIGNOFF PASS with 28
checks passed (frozen, antenna, rebuilt, levels and faults not applicable) in
33 minutes at 7 threads, beside the narrow revision's run; its verdict lines are
in ``signoff_route_5.txt`` and its figures in ``signoff.csv``. The main figures
follow.

.. code-block:: text

   setup +5.8 ps at SS (func), +227.2 ps TT, +279.4 ps FF; shift and capture +4,553 ps
   hold +2.1 ps worst
   clock latency 372.2 ps, register skew 47.8 ps, port skew 17.0 ps, clock slew 23.7 ps
   IR drop VDD 2.46% (17.2 mV), VSS 2.44%; power 81.2 mW (workload, TT)
   57,450 synthesized cells, 52,945 without buffers and ties, 64,727 placed, 8,984 um² of cells
   0 router markers, 0 DRC markers, LVS by trace passed, equiv and rtl passed
   coverage 100% lines, 99.2% branches; mutants 30 of 30 and 20 of 20

The own checks (``make own-checks final-checks``) passed on this layout: the
schedule, the four-state simulation, the self-tests, the floorplan check on the
placed and the routed block, and the scan shift through the routed netlist (16
chains, 9,965 flops).

``signoff run signoff/betanzos_dmc.toml -j 7 --release`` at commit b24035a then
gave SIGNOFF PASS with 29 checks, the record among them
(``signoff_release_base.txt``). At the release the extra saturation bench does
not count, and mutant 97 (``CE_COUNT`` saturation) survives within the bars.
