==========================================================================
Runs rel-4, rel-4b and rel-4n: make signoff and sign-off of the reset fixes
==========================================================================

.. sectnum::

Run rel-4
=========

``make signoff`` was started at commit bd89d6e on an empty build folder. It
built both revisions (runs route-7 and narrow-r3), wrote their views, ran the
own checks and the timing models' check, and both levels' sign-off with
``--record``. The parts and their results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Part
     - Time
     - Result
   * - base to the clock tree
     - 681 s
     - built
   * - base flow, narrow flow
     - 3,789 s, 5,826 s
     - built to the ECO's second round, side by side
   * - own checks
     - 134 s
     - passed, the reset reach check among them
   * - base views, narrow views
     - 187 s, 208 s
     - written
   * - own checks of the base
     - 154 s
     - passed, the utilization of 51.1% printed as open
   * - own checks of the narrow revision
     - 171 s
     - passed: kept pins, floorplan (55.5% placed), scan shift
   * - timing models
     - 226 s
     - passed for the base (the narrow revision's part was of a layout that
       was later replaced)
   * - sign-off, base
     - 1,433 s
     - SIGNOFF FAIL, 26 checks passed, ``slack``, ``constrained`` and
       ``rebuilt`` failed
   * - sign-off, narrow
     - 135 s
     - stopped once ``rebuilt`` had failed

The whole command took 6,941 s. The base's sign-off lines are in
runs/signoff_rel_4_base.txt.

Failures and fixes
==================

``rebuilt`` failed on both levels because the committed views were those of the
layouts of rel-3. The views of rel-4 were committed, and each later sign-off
compared them equal.

``slack`` failed on hold in shift mode at every corner:

.. code-block:: text

   fail hold/shift/SS: -0.31263 ns (at least 0), u_csr.u_crossing.request_level$_SDFFE_PP0P_/QN to u_csr.u_crossing.u_request_sync.first$_DFF_P_/D; 174 of 21608 endpoints miss, by 33.81 ns in all

Commit bd89d6e had taken the hold exceptions between ``clk`` and ``reg_clk`` out
of the shift mode, because their reason (address and data held by the
handshake) is false there. The 174 endpoints are all in the ``clk`` domain and
all D inputs of ``SDFHx1`` scan flops (``accepted_slot_table``, ``ce_count``,
``read_hold``, ``u_request_sync.first`` and the like), which ``scan_en``
deselects in shift, and no scan chain crosses between the clocks. The shift mode
now has no hold check between the clocks, with that reason.

``constrained`` failed in capture mode:

.. code-block:: text

   fail crossings/capture: clk to reg_clk: no bound on the paths to u_csr.u_crossing.csr_rdata[0]$_SDFFE_PP0P_/D, ... and 31 more; reg_clk to clk: no bound on the paths to u_csr.u_crossing.read_hold[0]$_SDFFE_PP0P_/D, ... and 172 more

The capture SDC of bd89d6e set a full false path between the clocks, which also
removed the crossing bound. It now removes only the hold check, and the bound
stays.

The narrow revision's sign-off was run again by hand on the same layout once its
views were committed, and its ``routing`` check failed on one marker:

.. code-block:: text

   fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: net11094 and obstruction: ... at 20.556 38.035 um

That run was stopped after the check. The ECO's guard and the narrow
revision's second build of its ECO stages are described in runs/route_7.rst.

Runs rel-4b and rel-4n
======================

With the scan modes' constraints of commit afffbaf and the views of rel-4
committed, ``signoff run signoff/betanzos_dmc.toml -j 7 --record`` on the base
layout of rel-4 (run rel-4b) passed every check in 1,995 s
(runs/signoff_rel_4b_base.txt). After the narrow revision's ECO stages and views
were built again, ``signoff run signoff/betanzos_dmc_narrow.toml -j 7 --record``
(run rel-4n) passed every check in 1,541 s (runs/signoff_rel_4n_narrow.txt). Both wrote
runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS betanzos_dmc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS betanzos_dmc_narrow: 30 passed; not applicable: antenna, levels, faults, record

Figures
=======

The recorded figures of both levels against those of rel-3 are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - base rel-4b
     - base rel-3
     - narrow rel-4n
     - narrow rel-3
   * - Setup slack, SS (ps)
     - +11.8
     - +5.2
     - +1.1
     - +11.5
   * - Hold slack, FF (ps)
     - +2.1
     - +2.7
     - +1.9
     - +2.2
   * - Synthesized cells
     - 57,506
     - 58,262
     - 57,506
     - 58,262
   * - Placed cells
     - 66,268
     - 67,169
     - 65,682
     - 66,929
   * - Cell area (um²)
     - 9,138
     - 9,244
     - 9,080
     - 9,233
   * - Wire length (um)
     - 655,757
     - 663,642
     - 687,422
     - 699,940
   * - Power at TT (mW)
     - 81.2
     - 81.2
     - 81.1
     - 81.4
   * - Static drop, worst rail
     - 2.46%
     - 2.46%
     - 2.43%
     - 2.43%

Not run
=======

The release run (``make signoff SIGNOFF_FLAGS=--release``) was not run, and no
single ``make signoff`` passed every part: the base's sign-off of record (rel-4b)
and the narrow revision's (rel-4n) are separate ``signoff run`` commands. The
timing models of both revisions were checked in a separate run of ``make
liberty-model-check liberty-model-check-selftest`` on the views that were
committed, and passed (runs/models.rst, section Layouts of rel-4). CI passed on a
clean clone of commit afffbaf in 1,033 s.
