================================================
Run route-1: first routed block and whole sign-off
================================================

.. sectnum::

Run
===

The RTL of commit 7f9eda5, with the global route hook of run grt-3, was taken
through detailed route, fill, final report and GDS. Detailed routing converged
to two markers after 50 iterations and kept them to the end:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25911.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 232.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 2.       (iterations 26 to 64)

Fill first stopped with ``[ERROR DPL-0050] No fillers found for RVTN``, because
the RVT clock gates need RVT fill beside them. The RVT fillers were added to
``FILL_CELLS`` and fill, final report and GDS were run again on the routed
database. ``signoff run`` then judged a copy of ``6_final.odb``, ``6_final.gds``
and ``1_2_yosys.v`` (``build/snap1``) with ``-j 6`` in 44 minutes.

Result
======

The run ended ``SIGNOFF FAIL``, with 21 checks passed. Lock, size, placement,
grid, design, crossings, equiv, LVS, parasitics, corners, coverage, macros,
power, bench, DRC, mutants, exceptions, clocks, constrained, sdc and goals
passed. The failures, each with its cause and the fix that followed, are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Figure
     - Cause and fix
   * - slack
     - setup -92.4 ps at SS, 202 endpoints, TNS -7.79 ns; hold -3.9 ps on
       one scan input
     - gated registers clocked up to 130 ps before ungated ones (launch at
       377 ps, gated capture at 248 ps); ``cts.tcl`` now balances each gated
       branch against the ungated mean
   * - electrical
     - slew up to 389 ps against 320 ps on 326 pins at SS; 7 scan ports
       without a buffer
     - long nets repaired against estimates; ``SLEW_MARGIN`` 20, and the
       scan stitch now gives every scan port a buffer
   * - ir
     - VDD 3.53%, VSS 3.44% (limit 3%), at the channel 1 tags
     - M7 and M8 straps at 21.6 um; pitch halved to 10.8 um
   * - routing
     - M5 spacing and M4 short against the keep-out's obstructions
     - cells abutted the keep-out and ``clk`` sat on its edge; cells now
       keep 0.54 um and the clock pins 1 um from it
   * - structure
     - 14 unread inputs
     - ``csr_addr[1:0]``, ``csr_wdata[31:24]`` and ``dfiN_phyupd_type`` are
       unused by the interface's definition; listed under ``[[allow]]``
   * - gatesim
     - every test on ``files.synth`` failed with the third random start
       state: ``command while dfi_reset_n is low`` at cycle 0
     - the device model read the DFI before the first clock edge in reset;
       it now waits for that edge
   * - rtl
     - 33 outputs, 1,643 registers and 84 macro inputs differ; 1,588
       registers unmatched
     - synthesis turned unpacked arrays into memories whose words it widened
       (``take_burst[0][0]`` to ``[0][11]`` for eight 3-bit words), so the
       netlist's registers did not match the RTL's; see run syn-mem
   * - record
     - no row in ``runs/signoff.csv``
     - the configuration was a copy; the next run records

Figures
=======

The main figures of the run are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesized cells
     - 56,522
   * - Cell area, utilization of the core less keep-out
     - 9,607 um², 54.8% routed (50.6% placed)
   * - Wire length
     - 703,330 um
   * - Power (workload, TT)
     - 80.9 mW
   * - Port skew, clock slew
     - passed in every mode and corner
   * - DRC
     - passed (41,624 markers in 16 rules that stock blocks also break are
       not judged; 74 of 368 windows)

The picture of the routed block (``layout_picture.py`` on the dump of
``floorplan_check.py --routed``) showed hold buffers spread over every
column, most densely along the channel 0 write path.
