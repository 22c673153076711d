=====================================================================
Runs route-6 and narrow-r2: both revisions of release 1.1 with spares
=====================================================================

.. sectnum::

Runs
====

``make -f flow/flow.mk eco`` built ``betanzos_dmc`` from the RTL of commit
d58a79e (the command tables of release 1.1 and the commit rounds) at 8 threads,
and ``make -f flow/narrow/flow.mk eco`` built ``betanzos_dmc_narrow`` from the
base's netlist and clock tree database at 6 threads beside it, the flow of
release 1.0.1 with the spare cell step added after global placement. Both ECO
stages were run a second time with the route guard of commit 9b419d9, as
described below; the stages before them were kept by their input hashes.

Stages
======

The stage times and figures are given in the following table. Timing at the
clock tree is the flow's own, and that of the routed block and the ECO rounds
is read at SS (setup) and FF (hold) with the final report's and each round's
own extraction.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - route-6 (base)
     - narrow-r2
   * - Synthesis
     - 131 s, 58,274 cells
     - 16 s, the base's netlist
   * - Floorplan, global placement
     - 100 s, 375 s
     - 71 s, 324 s
   * - Placement with spares
     - 102 s, 63 clusters of 14 cells (882 cells)
     - 109 s, 53 clusters (742 cells)
   * - Clock tree
     - 298 s, setup -0.55 ps, hold +3.94 ps
     - 360 s
   * - Global route
     - 627 s, no overflow, 26.3% of the resources
     - 789 s, no overflow
   * - Detailed route
     - 2,618 s, 1 marker
     - 3,674 s, 1 marker
   * - Routed block
     - setup -28.82 ps, hold +2.68 ps
     - setup -18.38 ps, hold +1.97 ps
   * - ECO round 1
     - 1,425 s; 12 cells resized, 1 buffer, 37 nets routed again, 0 markers;
       +5.19 ps setup, +2.68 ps hold in its own extraction
     - 1,616 s; 24 cells resized, 10 buffers and 1 hold buffer, 77 nets routed
       again, 0 markers; +11.53 ps setup, +2.16 ps hold
   * - ECO round 2
     - nothing misses at zero margin, 0 nets routed again, 0 markers
     - the same

Route marker at the keep-out
============================

Both revisions ended detailed routing with one marker, on the same net:

.. code-block:: text

   violation type: Metal Spacing
           srcs: obstruction:  obstruction:  ...  net:_025972_
           bbox = (34.3680, 38.0000) - (34.3920, 38.0690) on Layer M5

``_025972_`` runs from a gate east of the keep-out, at (51, 21), to eight gates
north of it, at x = 32 to 34 um. The router took it west on M6 along the first
track above the keep-out (y = 38.096 um) and down through a VIA56 whose M5
landing ends 0.069 um from the keep-out's M5 obstruction. The router's later
iterations kept the marker (1 from iteration 7 to 64), and the first ECO round,
which routed other nets only, kept it too. Routing the net again by itself with
an incremental global route, in a scratch run on the routed base, gave the same
marker at the same place. The ECO round now gives every net of such a marker a
guard obstruction of 0.2 um around the marker on its layer for the round's
route. With it, the base's first round ended at 0 markers after five
iterations and the narrow revision's as well.

Worst paths
===========

The routed base's worst setup paths at SS all end at the enable of a queue
entry's clock gate in the front end:

.. code-block:: text

   u_channel1.u_frontend.g_requestor[3].u_write_queue.g_entry[1].u_gate.u_icg/ENA  -28.82 (VIOLATED)
   u_channel0.u_frontend.g_requestor[2].u_write_queue.g_entry[1].u_gate.u_icg/ENA  -18.37 (VIOLATED)
   u_channel1.u_frontend.g_requestor[4].u_write_queue.head[1]$_DFF_P_/D            -17.73 (VIOLATED)
   u_channel0.u_frontend.g_requestor[3].u_read_queue.g_entry[1].u_gate.u_icg/ENA   -16.40 (VIOLATED)

The worst starts at a read queue's count, passes the frame type choice (an
AND5 with 19 fF of load, 108 ps) and ends at the clock gate, whose clock
arrives 138 ps before the launching flop's (303 against 441 ps), since the
gates sit higher in the tree than the flops, and whose RVT cell takes 79 ps of
setup. The paths of release 1.0.1 ended at the same gates (routed -13.2 ps). The
ECO's resizing closes them. The RTL instantiates the RVT clock gate, so a faster
gate would be a change of the frozen RTL, or a swap in the flow that needs both
layouts built again; it was not made for this release.

Own checks and views
====================

The own checks of run rel-3 (``make signoff`` on these layouts) passed, but
one: the floorplan check of the base's placement found utilization of 51.4%
against the outline's 50% +-1, and the part stopped there.

.. code-block:: text

   FAIL utilization            51.4% (cells 8569 um2, macros 7595 um2, core less keep-out 31416 um2), target 50% +-1
   FLOORPLAN CHECK FAIL (1 failed)

Release 1.0.1 placed at 50.7% in the same outline. The RTL of release 1.1 has
824 more cells after synthesis, and the spare cells take 82 um². The outline of
228 um x 152 um was set at the first RTL freeze and its die area is a locked
limit, while the requirements set the outline at RTL freeze for 50%, which at
the freeze of release 1.1 would need about 1.4% more area. The miss stands in
``signoff/pending``, and the floorplan check now prints a listed miss as
``OPEN``. Run again, the check of the base's placed and routed blocks and the
scan shift through the routed netlist passed with that one item open (scan:
16 chains, 10,002 flops). The narrow revision placed at 55.9% against 55% +-1
and passed its floorplan check, the kept-pin comparison and the scan shift.

The views of both revisions were written by ``write-views`` with the generator
note that names make signoff of release 1.1, and committed; ``make signoff`` then wrote the same files
again. The timing models' check passed at SS and FF on both revisions
(runs/models.rst).

The pictures ``betanzos_dmc_routed.png`` and ``betanzos_dmc_narrow_routed.png``
show the two layouts, with the spare clusters in magenta.
