==========================================
Betanzos-DMC Implementation Runs
==========================================

.. sectnum::

Runs
====

The implementation runs are listed in the following table. Timing is in the
functional mode, setup at SS and hold at FF, and rests on the typical-only SRAM
views, so every slack is an estimate. Up to placement the clocks are ideal.
From the clock tree on, the figures come from ``stage-report`` or from the
repair log of the stage, as each record says. Overflow is that of a global
route where one was run.

.. list-table::
   :header-rows: 1
   :widths: 11 17 12 9 14 8 9 7 13

   * - Run
     - Design
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - stub-fp
     - stand-in, 18k cells
     - floorplan
     - not run
     - not run
     - not run
     - not run
     - not run
     - 12 macros
   * - stub-gp
     - stand-in, 18k cells
     - global place
     - not run
     - not run
     - not run
     - not run
     - not run
     - 35.3%
   * - synth-qd
     - RTL 787e119, depth 2 to 4
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 56,710 cells at depth 2
   * - rtl-p1
     - RTL 23:49, depth 4
     - placed
     - -44.1
     - -2,345
     - -11.8
     - not read
     - not run
     - 55.3% at GP
   * - rtl-e1
     - RTL 00:46, depth 2
     - placed
     - +62.2
     - 0
     - -15.8
     - not read
     - not run
     - 50.6%
   * - rtl-am
     - as rtl-e1, stock adder map
     - placed
     - -74.5
     - -7,821
     - -15.5
     - not read
     - not run
     - not read
   * - rtl-ci5
     - RTL 00:46, depth 2
     - placed
     - +45.4
     - 0
     - -15.2
     - 0
     - not run
     - 50.5%
   * - cts-1
     - rtl-ci5, BUFx2 hold
     - tree, stopped
     - +0.2
     - 0
     - -69.9
     - not run
     - not run
     - not read
   * - cts-2
     - rtl-ci5, HB cells freed
     - tree
     - +0.4
     - 0
     - +9.1
     - not run
     - not run
     - 52%
   * - grt-1
     - cts-2
     - global route, stopped
     - -304.4
     - -167,450
     - not read
     - 0
     - not run
     - not read
   * - grt-2
     - cts-2, resistance-aware
     - global route
     - -5.1
     - -5.1
     - +13.9
     - 0
     - not run
     - 53%
   * - cts-3
     - RTL 7f9eda5, frozen outline
     - tree
     - -0.6
     - -0.6
     - +13.6
     - not run
     - not run
     - 52%
   * - grt-3
     - cts-3
     - global route, stopped
     - not read
     - not read
     - not read
     - 69
     - not run
     - not read
   * - grt-4
     - cts-3, M6/M7 reduction 10%
     - global route
     - +0.1
     - 0
     - +12.2
     - 0
     - not run
     - 52%
   * - route-1
     - grt-4
     - routed, signed off (FAIL)
     - -92.4
     - -7,794
     - -3.9
     - 0
     - 2
     - 54.8% (floorplan check)
   * - syn-mem
     - RTL 7f9eda5, no implicit memories
     - placed, rtl check
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - route-2
     - RTL 7f9eda5, fixes of route-1
     - routed, signed off (FAIL)
     - -93.3
     - -6,495
     - +2.5
     - 0
     - 0
     - 55.2% (floorplan check)
   * - eco-1
     - route-2, HB cells free
     - ECO, sign-off stopped
     - -236.8
     - -5,233
     - not read
     - 0
     - 0
     - not read
   * - eco-2
     - route-2, HB cells for hold only
     - ECO, signed off (FAIL)
     - -121.2
     - -1,605
     - +2.5
     - 0
     - 0
     - 9,740 um² cells
   * - narrow-p1
     - RTL c7dd30e, narrow outline
     - clock tree
     - +2.9
     - 0
     - +5.6
     - 0 (placed)
     - not run
     - 55.3% placed
   * - route-3
     - RTL c7dd30e, flow 01eb19e
     - routed, first ECO
     - -63.4
     - -3,360
     - -0.4
     - 0
     - 0
     - 9,013 um² cells
   * - route-4
     - RTL f6b812d, flow 702d43a
     - ECO, sign-off stopped
     - pass
     - 0
     - pass
     - 0
     - 0
     - 8,981 um² cells
   * - route-5
     - RTL f6b812d, flow d1d99e1
     - ECO, signed off (PASS)
     - +5.8
     - 0
     - +2.1
     - 0
     - 0
     - 8,984 um² cells
   * - narrow-r1
     - route-4 netlist, narrow outline
     - ECO, signed off (PASS)
     - +2.9
     - 0
     - +1.6
     - 0
     - 0
     - 9,043 um² cells
   * - rel-1
     - commit 2936b99, both revisions
     - ECO, signed off (PASS)
     - +5.8, +2.9
     - 0
     - +2.1, +1.6
     - 0
     - 0
     - 8,984 and 9,043 um² cells
   * - rel-2
     - commit 84ed67a, both revisions
     - ECO, signed off (PASS, release)
     - +5.8, +2.9
     - 0
     - +2.1, +1.6
     - 0
     - 0
     - 8,984 and 9,043 um² cells
   * - route-6
     - RTL d58a79e, base, spares
     - ECO
     - +5.2 (routed -28.8)
     - 0
     - +2.7
     - 0
     - 0 (routed 1)
     - 51.4% placed
   * - narrow-r2
     - RTL d58a79e, narrow, spares
     - ECO
     - +11.5 (routed -18.4)
     - 0
     - +2.2
     - 0
     - 0 (routed 1)
     - 55.9% placed
   * - rel-3
     - commit 4b8958f, both revisions
     - ECO, sign-off
     - +5.2, +11.5
     - 0
     - +2.7, +2.2
     - 0
     - 0
     - 9,244 and 9,233 um² cells
   * - route-7
     - RTL bd89d6e, base, reset fixes
     - ECO
     - +11.8 (routed +3.6)
     - 0
     - +2.1 (routed -10.6)
     - 0
     - 0
     - 51.1% placed
   * - narrow-r3
     - RTL bd89d6e, narrow, guard band
     - ECO
     - +1.1 (routed -50.1)
     - 0
     - +1.9 (routed -6.1)
     - 0
     - 0 (routed 1)
     - 55.5% placed
   * - rel-4b, rel-4n
     - commit afffbaf, both revisions
     - ECO, sign-off
     - +11.8, +1.1
     - 0
     - +2.1, +1.9
     - 0
     - 0
     - 9,138 and 9,080 um² cells

Up to placement, Area is the utilization of the core less the keep-out by
``scripts/floorplan_check.py``, which is reported and not judged in the trial
outline, and Hold is before the clock tree and hold repair. From the clock
tree on, Area is the utilization by ``report_design_area``, and a stopped run
gives the slack at which it was stopped.

Records
=======

Each run that decided something has a record of its own, listed by title in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Record title
     - Decision
   * - stub-fp
     - Run stub-fp: floorplan on the stand-in top
     - fixed macros without odb halos, grid checked with ``-floorplanning``
   * - stub-gp
     - Run stub-gp: pins and scan on the stand-in
     - no ``-random_seed`` for pin placement
   * - synth-qd
     - Run synth-qd: cell count by queue depth
     - ``QUEUE_DEPTH`` 2, nearest 50,000 cells
   * - rtl-p1
     - Run rtl-p1: first placement of the RTL
     - checks on the legalized placement, global connections after it
   * - rtl-e1
     - Run rtl-e1: early sign-off of the placed block
     - three port entries for the sign-off configuration
   * - rtl-am
     - Run rtl-am: stock adder map against an empty one
     - empty adder map and ``-noabc`` kept
   * - rtl-ci5
     - Run rtl-ci5: clean ci-place of the RTL
     - no input delay on the static test ports; stage times
   * - fc-bad
     - Run fc-bad: floorplan check on a bad input
     - the floorplan check fails on its bad inputs
   * - cts-1
     - Run cts-1: hold repair with BUFx2 only
     - HB delay cells freed for hold repair after the tree
   * - cts-2
     - Run cts-2: clock trees and repair with HB cells
     - SRAMs on copies of the nearest register leaf, tree kept
   * - grt-1
     - Run grt-1: global route of the tree database
     - repair at global route stopped, layer assignment to be changed
   * - grt-2
     - Run grt-2: resistance-aware global route
     - ``ENABLE_RESISTANCE_AWARE`` kept, detailed route started
   * - grt-3
     - Run grt-3: global route overflow at the tags
     - M6 and M7 capacity reduction lowered to 10%
   * - route-1
     - Run route-1: first routed block and whole sign-off
     - gated branches balanced, denser M7 and M8, slew margin, keep-out
       margin, buffered scan ports
   * - syn-mem
     - Run syn-mem: registers instead of memories
     - ``--no-implicit-memories`` for the slang front end
   * - route-2
     - Run route-2: the fixes of route-1, to GDS
     - all checks but slack and electrical pass; ECO on the routed block
   * - eco-1
     - Run eco-1: repair on the routed block
     - SPEF of the final report instead of extraction; HB cells for hold only
   * - eco-2
     - Run eco-2: repair with the HB cells held
     - the layout of record; setup miss on the address compare listed
   * - narrow-p1
     - Run narrow-p1: narrow revision through the clock tree
     - narrow floorplan, kept pins and chain order taken to the clock tree
   * - route-3
     - Run route-3: review fixes, hold changes and two ECOs
     - hold cells 9,115 to 2,382; buffer write staged in the RTL; ECO rounds
       without the incremental route after the first
   * - route-4
     - Run route-4: the staged buffer write, to GDS and sign-off
     - setup and hold pass; scan order's chain-output walk fixed after equiv failed
   * - route-5
     - Run route-5: the block of record, rebuilt from the clock tree
     - SIGNOFF PASS of ``betanzos_dmc``
   * - narrow-r1
     - Run narrow-r1: the narrow revision to GDS and its ECO
     - SIGNOFF PASS of ``betanzos_dmc_narrow``; chain-end rule listed
   * - rel-1
     - Run rel-1: make signoff from a clean checkout, release 1.0.1
     - both levels rebuilt and signed off in one command, parts side by side;
       release run of release 1.0.1
   * - rel-2
     - Run rel-2: release run of release 1.0.1 from a clean checkout of its commit
     - both levels rebuilt from the release commit and signed off with the
       release bars in one command, 2 h 50 min
   * - fn5
     - Run fn5: bench, coverage and mutants with the hot setting
     - testbench of release 1.1 kept; coverage and mutants at or above 1.0.1
   * - route-6, narrow-r2
     - Runs route-6 and narrow-r2: both revisions of release 1.1 with spares
     - route guard in the ECO; utilization miss of the base listed
   * - models-1, models-2
     - Runs models-1 and models-2: timing models with derates
     - models carry the block's derates; self-test asks for any requestor input
   * - rel-3
     - Run rel-3: make signoff on the layouts of release 1.1, with --record
     - record of release 1.1 written; unused ``frozen`` exception removed
   * - fn6
     - Run fn6: DFI init after a core reset and the crossing reset copies
     - the new reset test and the reset reach check fail on release 1.1 and pass
       on the fix; coverage and mutants as in fn5
   * - route-7, narrow-r3
     - Runs route-7 and narrow-r3: both revisions with the reset fixes
     - route guard along the keep-out's edge; utilization miss of the base
       listed (51.1%)
   * - rel-4, rel-4b, rel-4n
     - Runs rel-4, rel-4b and rel-4n: make signoff and sign-off of the reset fixes
     - scan-mode exceptions corrected; SIGNOFF PASS of both levels, record
       written
   * - fn7
     - Run fn7: register accesses around a short reset (register port crossing)
     - the reset edge cases of ``test=reset_reg`` fail on the RTL of dd34fec
       and pass on the fix; coverage and mutants as in fn6
   * - rel-5, rel-5b, route-8, narrow-r4
     - Runs rel-5 and rel-5b: layouts of the register port crossing fix
     - ECO routes again after DRT-1231; SIGNOFF PASS of both levels, record
       written; utilization miss of the base listed (51.1%)

The picture ``betanzos_dmc_placed.png`` shows the placement of run rtl-ci5: cells in blue,
macros in red, the keep-out hatched and signal pins in green. ``betanzos_dmc_routed.png``
and ``betanzos_dmc_narrow_routed.png`` show the layouts of runs route-8 and
narrow-r4, with hold buffers in orange, clock buffers in dark blue and spare
cells in magenta.
