=====================================================
Run narrow-p1: narrow revision through the clock tree
=====================================================

.. sectnum::

Run
===

The narrow revision was built with ``flow/narrow/flow.mk`` through the clock
tree at ``NUM_CORES`` 4, in a work area of its own, from the base's build in
``build/flow`` (RTL c7dd30e). That build had reached detailed routing, so its
``4_cts.odb`` stood in for the base's final block as ``DMC_BASE_ODB``. Its pins
are final, and so is its chain order, which the base sets after the tree and
the ECO does not change.

.. code-block:: text

   make -f flow/narrow/flow.mk cts BUILD=NARROW NUM_CORES=4 \
        DMC_BASE_ODB=build/flow/results/asap7/betanzos_dmc/base/4_cts.odb
   make -f flow/narrow/flow.mk timing congestion stage-report STAGE=cts ...
   signoff run signoff/betanzos_dmc_narrow.toml --early NARROW/.../3_place.odb

The floorplan placed every pin from the base, found the spine's place and put
the write-data buffers of channel 1 around the east pins:

.. code-block:: text

   [INFO FLW-1107] Pins from the base: 2360 north, 604 south, 34 west, 83 east moved by -17.238 um.
   [INFO FLW-1113] Spine centre at 108.786 um for 4822 registers west and 5133 east.
   [INFO FLW-1120] Register block window on the east edge from 58.704 to 70.944 um.
   All pins are placed. Skipping global placement without IOs

The chain list of the narrow revision equals the base's chain list after its
tree (``scan_chains_cts.txt``) line for line, traced through the base's hold
buffers. The clock tree step logged ``FLW-1130`` for the reordering that it
left out.

Figures
=======

The placed figures of both outlines are given in the following table. The base
figures are those of its own build, the timing from its ``dmc_timing.rpt`` and
the global route from the ``congestion`` script on a copy of its
``3_place.odb``. Timing is in the functional mode with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (228 um)
     - Narrow (210.762 um)
   * - Utilization (floorplan check)
     - 50.8%
     - 55.3%
   * - Cells, SLVT share
     - 59,725, 11.5%
     - 59,866, 11.5%
   * - Setup WNS, TNS at SS
     - +70.8 ps, 0
     - +82.3 ps, 0
   * - Hold WNS at FF, before repair
     - -10.4 ps
     - -9.0 ps
   * - Global route usage, wire
     - 27.9%, 758,801 um
     - 32.1%, 786,717 um
   * - Overflow after the extra iterations
     - 0 (12 iterations)
     - 0 (12 iterations)

The narrow revision's worst placed path runs from a port register of the
channel select into channel 1's write-data buffer register. It needs 3.7% more
wire than the base.

The clock tree figures are given in the following table, from the logs of the
tree step (``cts.tcl``) and, for the narrow revision, its ``stage-report``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Narrow
   * - Setup, hold after repair (tree step)
     - +2.13 ps, +3.31 ps
     - +2.46 ps, +5.64 ps
   * - Ungated clk mean at SS
     - 413.6 ps
     - 428.6 ps
   * - Delay buffers ahead of clock gates
     - 237
     - 370, and 4 at the root
   * - Hold misses before repair (D, SI, SRAM)
     - 1,478, 3, 244
     - 1,510, 123, 130
   * - Port registers from the clk mean at SS
     - not run
     - north 17.1 ps, south 24.2 ps, west 16.4 ps
   * - Cells, hold cells
     - not run
     - 64,701, 2,404

The chains keep the base's order across the narrow tree's leaves, which gives
123 SI hold misses before repair against the base's 3.

Checks
======

The floorplan check with both configuration files passed every line on the
placed database, with utilization judged at 55% +-1. ``pin_compare.py`` passed
on the tree databases of both. The early sign-off run ended
``SIGNOFF PARTIAL betanzos_dmc_narrow (not signed off): 5 passed`` (lock,
placement taps, exceptions, constrained, sdc). The scan shift simulation
passed on the narrow tree database: ``SCAN PASS: 16 chains, 9949 flops``.

An earlier trial built its own base from the RTL of 5da3b79 and took pins and
chains from that base's ``3_3_place_gp.odb``, as CI does. It gave the same
macro places, 55.2% utilization, +58.3 ps placed and +1.5 ps after the tree,
0 overflow and 1,102 SI hold misses before repair, because those chains were
in the order of the base's placement and not of a tree. The scan shift
simulation passed on its tree database as well.

Not run: routing, the ECO, the views, and the whole sign-off with its frozen
comparison, since the base's final block did not exist yet.
