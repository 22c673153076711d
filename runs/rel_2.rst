===========================================================================
Run rel-2: release run of release 1.0.1 from a clean checkout of its commit
===========================================================================

.. sectnum::

Run
===

``make signoff SIGNOFF_FLAGS=--release`` of commit 84ed67a, the release commit of
1.0.1, was run on a fresh clone with an empty build folder, on 15 cores with
nothing else running. The parts ran side by side as the target starts them: the
base to its clock tree, then the base's routing and ECO (8 threads) beside the
narrow revision's whole flow (6 threads) and the own checks, then each
revision's views and own checks of the routed block, each sign-off (7 threads)
once its views existed, and the timing models' check once both views existed.
Sign-off ran with the release bars, so ``rebuilt`` compared the views just built
with those committed in ``views/``, and ``record`` compared every figure with
runs/signoff.csv.

Parts
=====

The parts and their times are given in the following table, with those of run
rel-1 (commit 2936b99, same flow inputs) beside them.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Part
     - rel-2
     - rel-1
     - Result in rel-2
   * - base to the clock tree
     - 918 s
     - 952 s
     - synthesis 138 s, floorplan 60 s, global placement 340 s, placement
       86 s, clock tree 257 s
   * - base flow
     - 4,843 s
     - 5,071 s
     - global route 504 s, detailed route 2,002 s, final 249 s, GDS 10 s, ECO rounds
       1,147 s and 853 s; routed -13.24 ps, ECO +5.82 ps setup and +2.07 ps
       hold in its own extraction
   * - narrow flow
     - 6,796 s
     - 7,347 s
     - synthesis 10 s, floorplan 54 s, global placement 264 s, placement 102 s, clock tree
       269 s, global route 599 s, detailed route 2,922 s, final 238 s, GDS 15 s, ECO
       rounds 1,291 s and 974 s; routed -29.35 ps and -4.99 ps, ECO +2.86 ps
       setup and +2.02 ps hold
   * - own checks
     - 156 s
     - 167 s
     - passed, beside both flows
   * - base views, narrow views
     - 234 s, 250 s
     - 271 s, 312 s
     - written
   * - own checks of the routed blocks
     - 201 s, 232 s
     - 262 s, 289 s
     - passed: floorplan check on the placed and routed blocks of both
       revisions, the chain-end rule included, kept pins, scan shift
   * - timing models
     - 351 s
     - 376 s [#]_
     - four runs passed, both self-tests failed as expected
   * - sign-off, base
     - 1,906 s
     - 2,224 s
     - SIGNOFF PASS, 30 checks passed
   * - sign-off, narrow
     - 2,263 s
     - 1,927 s
     - SIGNOFF PASS, 31 checks passed

.. [#] In the release run on rel-1's build; rel-1 itself had no such part.

The target ended after 10,227 s (2 h 50 min) with every part passed, against
the estimate of 2 h 56 min from rel-1's parts. The ECO slacks equal
those of runs route-5 and narrow-r1, and both layouts were built again from the
release commit's own files.

Sign-off
========

The verdict lines are in runs/signoff_rel_2_base.txt and
runs/signoff_rel_2_narrow.txt. The last lines follow.

.. code-block:: text

   SIGNOFF PASS betanzos_dmc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS betanzos_dmc_narrow: 31 passed; not applicable: antenna, levels, faults
   make signoff: 10227 s, every part passed

``rebuilt`` passed 6 of 6 views and ``record`` 17 of 17 figures on each level,
so the views written from the new layouts equal the committed ones (without
their generator notes) and every recorded figure came out the same. The
``frozen`` comparison of the narrow revision with the base passed 3 of 3 items.
Apart from the order in which they finished, the verdict lines equal those of
the release run on rel-1's build (runs/signoff_release_1_0_1_base.txt and
runs/signoff_release_1_0_1_narrow.txt).

Not run: a second machine. Both builds ran on this one at the same thread counts.
