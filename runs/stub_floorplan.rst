==========================================
Run stub-fp: floorplan on the stand-in top
==========================================

.. sectnum::

Run
===

The floorplan hooks were first run on a stand-in top with the ports of the
Interface Specification section 2, the 12 macros and about 18,400 cells, before
the RTL existed. The stand-in was kept in the build area and is not part of the
project. The command was
``make -f flow/flow.mk floorplan VERILOG_FILES=<stand-in>``.

Macro placer
============

The macros were placed by ``macros.tcl``, which also gave each one a 2 um halo
with ``odb::dbBox_create``. ORFS then ran ``rtl_macro_placer`` on the same
database, which read the halos in the wrong unit and stopped:

.. code-block:: text

   [ERROR MPL-0006] Found macro that does not fit in the core.
      Width  |           4005.51 |   223.67

The halos were dropped and the macros set to LOCKED. The macro placer now
reports ``MPL-0017 No unfixed macros`` and skips. The halo is the row cut of
``MACRO_ROWS_HALO_X`` and ``_Y`` (2 um) around each macro.

Grid check
==========

``check_power_grid`` after the grid failed on VDD, because the standard cells are
not placed yet and lie at the origin, which is inside the keep-out:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_core_reset.stage1_q$_DFF_PN0_/VDD ...
   [ERROR PSM-0069] Check connectivity failed on VDD.

With ``-floorplanning`` only fixed instances are checked, and both nets pass.
The macro supply pins are checked separately for a via to the grid.

Result
======

The results before and after the changes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - Macro placement
     - MPL-0006
     - 12 macros fixed
   * - Grid check, VDD and VSS
     - PSM-0069
     - all shapes connected
   * - Macro supply pins with a via
     - not checked
     - 12 of 12 macros

The picture of the grid showed the M7 and M8 straps ending at the keep-out and no
rails inside it. Timing of the stand-in was not looked at.
