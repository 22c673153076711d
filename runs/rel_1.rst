===========================================================
Run rel-1: make signoff from a clean checkout, release 1.0.1
===========================================================

.. sectnum::

Run
===

``make signoff`` of commit 2936b99 was run on a fresh clone with an empty build
folder, on 15 cores. Beside it ran only the development of the timing-model check
at two threads and, after both flows had ended, the views of the release commit
at 8 and 6 threads. The parts ran side by side: the base to its clock tree, then
the base's routing and ECO (8 threads) beside the narrow revision's whole flow
(6 threads) and the own checks, then the views and the own checks of the routed
blocks.

Both sign-off parts stopped after two seconds with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
because the target then called ``signoff run`` with ``--release --record``. Each
sign-off was then run by hand with the recipe's own command and ``--record``
(``signoff run signoff/NAME.toml -j 7 --record``), the base's once its views were
written and the narrow revision's once the target had ended. The recipe now uses
``--record``, and a release run is ``make signoff SIGNOFF_FLAGS=--release`` on a
committed record.

Parts
=====

The parts and their times are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Part
     - Time
     - Result
   * - base to the clock tree
     - 952 s
     - synthesis 129 s, floorplan 93 s, global placement 337 s, placement
       109 s, clock tree 284 s
   * - base flow
     - 5,071 s
     - global route 590 s, detailed route 2,027 s, final 230 s, GDS 20 s, ECO
       rounds 1,240 s and 964 s; routed -13.24 ps, ECO +5.82 ps setup and
       +2.07 ps hold in its own extraction
   * - narrow flow
     - 7,347 s
     - synthesis 15 s, floorplan 74 s, global placement 372 s, placement 89 s,
       clock tree 299 s, global route 600 s, detailed route 3,055 s, final 276 s,
       GDS 16 s, ECO rounds 1,448 s and 1,103 s; routed -29.35 ps and
       -4.99 ps, ECO +2.86 ps setup and +2.02 ps hold
   * - own checks
     - 167 s
     - passed, beside both flows
   * - base views, narrow views
     - 271 s, 312 s
     - written
   * - own checks of the routed blocks
     - 262 s, 289 s
     - floorplan check passed on the placed and routed blocks of both
       revisions, the chain-end rule included; kept pins passed; scan shift
       passed on 16 chains of 9,965 flops in both
   * - sign-off, base
     - 2,224 s
     - SIGNOFF PASS, 28 checks passed, by hand from 03:13, beside the narrow
       revision's ECO
   * - sign-off, narrow
     - 1,927 s
     - SIGNOFF PASS, 29 checks passed, ``frozen`` among them, by hand once the
       target had ended

The target ended after 8,612 s (2 h 24 min) with both sign-off parts failed as
described. The parts as now written start each sign-off once its views exist,
so the base's runs beside the narrow revision's flow and the narrow one's last:
counted so from the parts' times, the whole command takes about 10,540 s
(2 h 56 min) on this machine, against the 6 h 43 min of the earlier target that
ran everything one after the other.

The ECO slacks equal those of runs route-5 and narrow-r1, and each sign-off's
``--record`` wrote runs/signoff.csv unchanged, so every recorded figure of both
levels came out the same.

Sign-off
========

The verdict lines are in runs/signoff_rel_1_base.txt and
runs/signoff_rel_1_narrow.txt. The last lines follow.

.. code-block:: text

   SIGNOFF PASS betanzos_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS betanzos_dmc_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``rebuilt`` had nothing to judge at commit 2936b99, because no view was
committed yet. The own checks of the routed blocks passed as given above.

Views and timing models
=======================

After both flows had ended, the views recipe of the release commit wrote the
views of both revisions again from the same layouts, with the early models.
Without its generator note, each text view equalled that of the target's own
views part line for line. ``make liberty-model-check`` passed in all four runs
(about 80 s each at two threads), and its self-test failed on both damaged
models as expected:

.. code-block:: text

   FAIL requestor slow rq0_req_valid setup: model 366.29 ps, flat 258.91 ps, difference +107.37 ps beyond 41.27 ps
   FAIL requestor slow rq0_rsp_valid hold: model -27.28 ps, flat 103.02 ps, difference -130.30 ps beyond 15.00 ps

The views were committed in ``views/``, and ``signoff run --only rebuilt`` passed
6 of 6 items on each level.

Release
=======

Commit 84ed67a adds the early models, the committed views, their
``[[rebuilt]]`` entries, the timing models' check and this record to commit
2936b99, and changes no input of a flow stage. ``make signoff
SIGNOFF_FLAGS=--release`` of commit 84ed67a, on the same build, kept every stage
by its input hashes and ran the other parts in 2,368 s:

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Part
     - Time
     - Result
   * - flows
     - 1 s each
     - every stage of both revisions kept
   * - own checks
     - 201 s
     - passed
   * - views
     - 245 s, 255 s
     - written, equal to the committed ones
   * - own checks of the routed blocks
     - 230 s, 233 s
     - passed
   * - timing models
     - 376 s
     - four runs passed, both self-tests failed as expected
   * - sign-off, base
     - 2,122 s
     - SIGNOFF PASS, 30 checks passed
   * - sign-off, narrow
     - 1,892 s
     - SIGNOFF PASS, 31 checks passed

.. code-block:: text

   SIGNOFF PASS betanzos_dmc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS betanzos_dmc_narrow: 31 passed; not applicable: antenna, levels, faults
   make signoff: 2368 s, every part passed

``rebuilt`` passed 6 of 6 views and ``record`` 17 of 17 figures on each level.
The figures equal those of the ``--record`` runs. The verdict lines are in
runs/signoff_release_1_0_1_base.txt and runs/signoff_release_1_0_1_narrow.txt.

Not run: ``make signoff`` of commit 84ed67a from a clean checkout. The views that
``rebuilt`` compared were written from the same layouts as the committed ones,
not from a second build.
