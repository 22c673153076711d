=============================================
Run route-2: the fixes of route-1, to GDS
=============================================

.. sectnum::

Run
===

The flow was run from synthesis to GDS with every fix of run route-1:
``--no-implicit-memories`` for synthesis, the keep-out margin and the clock
pins clear of it, M7 and M8 straps at 10.8 um, buffered scan ports,
``SLEW_MARGIN`` 20, RVT fillers and the balance of the gated clock branches.
It ran in a second work area with ``SYNTH_SLANG_ARGS`` on the command line,
which ``flow/config.mk`` now sets, and the work area then became
``build/flow``. ``signoff run signoff/betanzos_dmc.toml -j 8 --record`` judged
it in 45 minutes.

Clock tree
==========

Before the balance, the gated branches arrived from 92 ps before to 20 ps
after the mean of the ungated registers at SS:

.. code-block:: text

   [INFO FLW-0957] Latest gated branch 20.2 ps after the ungated mean; 1 delay buffers at the register tree root.
   [INFO FLW-0955] 172 delay buffers ahead of clock gates; gated branches now -7.5 to 17.9 ps from the ungated mean.
   [INFO FLW-0953] Hold misses at FF before repair by endpoint pin: D 1431 SRAM 1094 SI 1464
   [INFO RSZ-0032] Inserted 3217 hold buffers.

The repair log's count restarts during the run, so the hold cells are counted
in the routed netlist (instances named ``hold``): 9,115, against 9,202 in run
route-1. The balance did not reduce them.

Route
=====

Global route ended without overflow and detailed route without markers:

.. code-block:: text

   Total          4313753       1204877           27.93%             0 /  0 /  0
   Number of violations: 28942, 5092, 4353, 295, 17, 0   (iterations 0 to 5)

Sign-off
========

Every check passed except slack and electrical. The rows of
``signoff/pending`` for the other checks still stood and failed as stale,
and were removed. The misses are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -93.3 ps at SS on 220 endpoints, TNS -6.50 ns; hold met
     - the address compare of the channel select drives the channel 0
       write buffer's load enables across the die: a BUFx10 with 114 loads,
       then AO21x1 and AO221x1 gates on 18 to 20 fF of routed wire
       (114 ps and 142 ps)
   * - electrical
     - slew up to 346 ps against 320 ps on 28 pins at SS, 17 at TT, 23 at FF
     - long nets that the placement estimates underrated

The capture clock of the worst path now arrives 47 ps before its launch,
against 130 ps in run route-1, so the rest of the miss lies in the data path.
Both are repaired on the routed database by the ECO stage (run eco-1).

The figures of the run are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesized cells (``QUEUE_DEPTH`` 2)
     - 58,071
   * - Utilization, core less keep-out
     - 50.9% placed, 55.2% routed (``floorplan_check.py``)
   * - SLVT share
     - 8.1% of 72,166 cells routed
   * - Static IR drop
     - passed (limit 3%), 13 and 14 pin shapes on M8
   * - DRC
     - passed (59,471 markers in 17 rules that stock blocks also break are
       not judged; 74 of 368 windows)
   * - RTL comparison
     - passed; 397 of 33,181 points rest on 20,000 random cycles
   * - Scan shift, floorplan checks
     - passed on the routed database (``make final-checks``)
