================================================================
Runs route-7 and narrow-r3: both revisions with the reset fixes
================================================================

.. sectnum::

Runs
====

``make signoff`` at commit bd89d6e (run rel-4) built ``betanzos_dmc`` from that
RTL at 8 threads and ``betanzos_dmc_narrow`` from the base's netlist and clock
tree database at 6 threads beside it, with the flow of release 1.1. The RTL adds
the initialization handshake of each channel and the register port crossing's
reset copies (run fn6). The narrow revision's ECO stages were then run again
with the wider route guard of commit afffbaf, as described below. The base's
stages were not run again: the guard changes nothing there, since its routed
block has no marker.

Stages
======

The stage times and figures are given in the following table. Timing of the
routed block and of the ECO rounds is read at SS (setup) and FF (hold) with each
round's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - route-7 (base)
     - narrow-r3
   * - Synthesis
     - 91 s, 57,518 cells (run synth-qd)
     - 8 s, the base's netlist
   * - Floorplan, global placement
     - 45 s, 250 s
     - 48 s, 207 s
   * - Placement with spares
     - 60 s
     - 69 s
   * - Clock tree
     - 202 s
     - 257 s
   * - Global route
     - 449 s, no overflow, 26.0% of the resources
     - 490 s, no overflow
   * - Detailed route
     - 1,487 s, 0 markers
     - 2,350 s, 1 marker
   * - Routed block
     - setup +3.55 ps, hold -10.55 ps (176 endpoints)
     - setup -50.13 ps, hold -6.10 ps
   * - ECO round 1
     - 1 cell resized, 7 buffers, 182 hold buffers, 381 nets routed again,
       0 markers; +9.50 ps setup, +2.02 ps hold before routing
     - 24 cells resized, 5 buffers, 31 hold buffers, 139 nets routed again
       with one guard band, 0 markers; +6.25 ps setup, +2.06 ps hold before
       routing
   * - ECO round 2
     - +11.85 ps setup, +2.09 ps hold, nothing repaired, 0 markers
     - +1.07 ps setup, +1.92 ps hold, nothing repaired, 0 markers

The base's placed utilization is 51.1% (cells 8,461 um², macros 7,595 um², core
less keep-out 31,416 um²), against 51.4% in route-6, and still above the
outline's 50% +-1. The narrow revision placed at 55.5%.

Route marker at the keep-out
============================

The narrow revision's detailed route ended with one marker against the keep-out
obstruction on M5, on net ``net11094``, as in route-6:

.. code-block:: text

   violation type: Metal Spacing
           srcs: obstruction:  obstruction:  ...  net:net11094
           bbox = (18.1440, 38.0000) - (18.1680, 38.0690) on Layer M5

The net runs east on M6 along the first track above the keep-out (y =
38.096 um) and drops to its pin on M5 through a VIA56 whose M5 landing ends
0.069 um from the obstruction. In rel-4 the ECO's guard, a box of 0.2 um around
the marker, moved the landing to x = 19.488 um in round 1 and to 20.556 um in
round 2, and sign-off's routing check failed on the last:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 1175 s
           fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: net11094 and obstruction: ... at 20.556 38.035 um

A band 0.2 um deep and 5 um to either side of the marker, tried next in round 1,
moved it to x = 23.664 um, just past the band. The guard is now a band 0.2 um
deep along the whole edge of the obstruction that the marker touches (0 to
45.6 um on M5 above the keep-out). With it, round 1 routed the net and the
nets whose wires lay in the band again and ended at 0 markers after its repair
iterations (749, 33, 1, 1 and 0 violations).

Hold after routing
==================

The routed base missed hold at 176 endpoints by up to 10.55 ps at FF, where
route-6 had met it (+2.68 ps). The ECO's 182 hold buffers closed them. The
endpoints were not listed, so the cause was not traced.

Not run
=======

The base's stages were not run again after the guard and the scan-mode
constraints changed, since neither changes the base's layout. The edit of the
scan modes' SDC files started a rebuild of the base from synthesis, because the
synthesis hash then covered them, and that rebuild was stopped in synthesis. Its
stamp is gone, so the next ``make signoff`` builds the base again from
synthesis. That build was not run, and it was not shown that it gives the same
layout.
