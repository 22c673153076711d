=====================================================
Run narrow-r1: the narrow revision to GDS and its ECO
=====================================================

.. sectnum::

Run
===

``make -f flow/narrow/flow.mk eco`` placed and routed the base's synthesized
netlist of run route-4 (RTL f6b812d) in the narrow outline of 210.762 um x
152 um, at 6 threads beside the base's run. Pins and chain order came from the
base's clock tree database of run route-4, which run route-5 rebuilt with the
same tree and order (``FLW-0973``: 9,895 core flops, 1,029 links between leaves in
both). The second ECO round crashed on its first resize (signal 11 in
``GlobalRouter::addDirtyNet``); with commit d1d99e1's rule that a later round
repairs only misses at zero margin, it was run again by hand with the stage's
own command and passed through unchanged.

Stages
======

The stage times and figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Time
     - Figures
   * - Floorplan to placement
     - 8 min 20 s
     - 55.3% placed by the floorplan check's measure (base 50.8%)
   * - Clock tree
     - 329 s
     -
   * - Global route
     - 708 s
     - no overflow, 30.69% of the resources
   * - Detailed route
     - 2,927 s
     - 0 markers
   * - Routed block
     -
     - setup -29.4 ps at SS on 72 endpoints (TNS -720 ps), hold -4.9 ps at FF;
       65,313 cells, 9,042 um² of cells, 2,700 hold cells; clock mean
       389.5 ps at SS and 227.4 ps at FF
   * - ECO round 1
     - 1,604 s
     - 18 cells resized, 1 hold buffer, 54 nets rerouted; its extraction read
       +2.86 ps setup and +2.02 ps hold
   * - ECO round 2
     - 12 min
     - nothing misses at zero margin, 0 nets rerouted

The layout picture is ``betanzos_dmc_narrow_routed.png``.

Own checks
==========

``scripts/pin_compare.py`` against the base's clock tree database passed: 604
south and the north pins at their coordinates, shapes and layers, 83 east pins
in the base's order on the same layers, none east of 189.686 um. The scan shift
simulation passed on the routed netlist (16 chains, 9,965 flops). The floorplan
check passed every line but one on the placed and the routed block:

.. code-block:: text

   PASS utilization            55.3% (cells 8360 um2, macros 7595 um2, core less keep-out 28877 um2), target 55% +-1
   FAIL scan chain ends        chains ending on a synchronizer first stage: [6]

Chain 6 ends on ``u_csr.u_registers.parity_count[1]``, as the base's chain 6
does, because the revision keeps the base's order. The check follows the flop's
data input back four gates and finds a flop of ``reg_clk``; in the base's
netlist that flop lies further back, so the base passes. The flop takes the
register port's qualified write, which the sign-off configuration lists as a
qualified crossing, not a synchronizer. The miss stands in the pending list.

Sign-off
========

``signoff run signoff/betanzos_dmc_narrow.toml -j 7 --record`` gave SIGNOFF PASS
with 29 checks passed, among them ``frozen`` (ports, logic and pin order against
the base's layout of run route-5), in 35 minutes at 7 threads; its verdict lines
are in ``signoff_narrow_r1.txt`` and its figures in ``signoff.csv``. The main
figures follow.

.. code-block:: text

   setup +2.9 ps at SS (func), +201.6 ps TT, +276.6 ps FF; shift and capture +4,511 ps
   hold +1.6 ps worst
   clock latency 389.6 ps, register skew 71.3 ps, port skew 27.0 ps, clock slew 28.6 ps
   IR drop VDD 2.43% (17.0 mV), VSS 2.21%; power 81.5 mW (workload, TT)
   65,321 placed cells, 9,043 um² of cells, 55.0% utilization by sign-off's measure
   frozen: 1,339 cells added, 745 removed, 2,848 resized against the base's layout
   0 router markers, 0 DRC markers, LVS by trace passed, equiv and rtl passed

The kept-pin comparison passed against the base's layout of run route-5.

``signoff run signoff/betanzos_dmc_narrow.toml -j 7 --release`` at commit
b24035a then gave SIGNOFF PASS with 30 checks (``signoff_release_narrow.txt``).
