=========================================
Runs of the project's own checks
=========================================

.. sectnum::

Results
=======

The project's own checks were run as the following table shows. Each was also
run once on its bad input in tests/cases/ and failed there.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Command
     - Result
   * - Frame schedule
     - ``python3 scripts/schedule_check.py``
     - SCHEDULE PASS, four frame-type pairs (runs/schedule_check.txt); the
       table with a misplaced masked write fails with a command collision
   * - Scan shift
     - ``python3 scripts/scan_shift_sim.py`` on 3_place.odb of 00:59
     - SCAN PASS in 120 s: chains 0 to 13 of 658 clk flops, chain 14 of 659
       (inverting), chain 15 of 70 reg_clk flops, 9,941 flops with no wrong bit;
       the broken two-chain netlist fails with "chain 1 breaks after"
   * - Four-state
     - ``scripts/fourstate_sim.sh``
     - FOURSTATE PASS in 3 s: 79 control bits known in every cycle of 4,000
       after reset, with a write, a read and a register read; the bad reset
       synchronizer fails with unknown ``dfiN_reset_n``
   * - Floorplan
     - ``make -f flow/flow.mk check-floorplan``
     - FLOORPLAN CHECK PASS, 23 lines (runs/rtl_ci_5.rst); the bad dump and the
       M8 configuration fail with 11 lines
   * - Hand-off SDC
     - ``make -f flow/flow.mk write-views`` on a copy of the routed block of
       run route-3 before the ECO (``base/6_final.odb``)
     - SDC PASS, 9,259 commands, in a recipe of 3.5 minutes on 4 threads;
       ``make sdc-check-selftest`` fails the bad hand-off SDC with 11 errors

Not checked
===========

The scan shift has no delays and does not exercise capture. The four-state run
checks the ports only, on the RTL, where an unknown condition takes the else
branch. Neither has been run on a routed netlist, which does not exist yet.
The hand-off views were written from the routed base layout, because no layout
after the ECO existed then, and the top level has not read them.
