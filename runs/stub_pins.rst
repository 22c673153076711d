==========================================
Run stub-gp: pins and scan on the stand-in
==========================================

.. sectnum::

Run
===

The stand-in top of run stub-fp was taken through global placement with the
pin regions and the scan stitching, by the ORFS steps ``do-3_1_place_gp_skip_io``
to ``do-3_3_place_gp``.

Pin placement
=============

Pin placement stopped at the first attempt:

.. code-block:: text

   [WARNING PPL-0113] -random and -random_seed are obsolete. Skipping random pin placement.
   [ERROR PPL-0014] Pin clk does not have layer assignment.

The same regions placed all 3,073 pins in a session of their own without
``-random_seed``, so the option was removed from ``PLACE_PINS_ARGS``.

Result
======

The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - Pins placed
     - PPL-0014
     - 3,073 of 3,073
   * - Scan chains
     - not reached
     - 16, chain 15 with the 76 reg_clk flops
   * - Floorplan check
     - not run
     - PASS, 23 checks

Global placement took 3 min 37 s at 6 threads. The stand-in has no realistic
logic, so its timing and congestion were not judged.
