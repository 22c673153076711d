====================================================
Run fc-bad: floorplan check on a bad input
====================================================

.. sectnum::

Run
===

``scripts/floorplan_check.py`` was run on the two bad inputs kept in
``tests/cases``: a configuration with ``MAX_ROUTING_LAYER = M8``
(``floorplan_m8.mk``) and a small dump (``floorplan_bad_dump.json``) with two
way macros, one flop inside the keep-out, a requestor pin on the west edge and
``clk`` on M8. The command is ``make -f flow/flow.mk floorplan-check-selftest``,
which passes only when the check fails.

Result
======

The check failed with exit code 1. The lines that the bad inputs were made for
are the following:

.. code-block:: text

   FAIL keep-out cells         1 instances inside (u_read_return.rsp_valid_q)
   FAIL pins north             2 pins, west of 186.96 um on M5 and M7; 1 misplaced, first rq1_req_valid
   FAIL macros                 2 macros, orientation, regions and 10 um pin channels; 2 fakeram7_64x256, 4 expected and 4 more
   FAIL routing layer          MAX_ROUTING_LAYER M8, M7 required
   FAIL pin layers             1 signal pins above M7 (clk)
   FAIL scan chains            1 of 16 chains from scan_in to scan_out, 1 of 1 scan flops chained
   FLOORPLAN CHECK FAIL (11 failed)

The dump has no east or west pins, one cell and no reg_clk chain, so those
checks fail as well. The same script passes on the placed database of run
rtl-ci5.

Chain ends
==========

The chain-end rule was later held to the specification's wording: a chain may
not end on a synchronizer's first stage, and a register of another clock domain
within four gates of the last flop no longer counts when the sign-off
configuration declares it as the source of a qualified crossing into that flop.
The narrow revision's chain 6 had failed on ``u_csr.u_registers.parity_count[1]``,
which takes ``u_csr.u_crossing.access_write`` within four gates in the narrow
netlist and not in the base's. The dump gained three chains: one ending on a
synchronizer's first stage, one ending on a flop that takes declared qualified
sources, and one ending on a flop that takes ``read_hold``, which is declared
for ``csr_rdata`` only. ``make -f flow/flow.mk floorplan-check-selftest`` now
greps each expected line, and the check gave these:

.. code-block:: text

   FAIL scan chains            4 of 16 chains from scan_in to scan_out, 4 of 4 scan flops chained
   FAIL scan chain ends        chains ending on a synchronizer first stage: 1 (u_csr.u_crossing.u_request_sync.first from u_csr.u_crossing.request_level), 3 (u_csr.u_registers.parity_count[0] from u_csr.u_crossing.read_hold[0])
   FLOORPLAN CHECK FAIL (12 failed)

On the placed and routed blocks of both revisions in run rel-1 the rule passes;
the narrow revision's chain 6 still ends on ``parity_count[1]``, whose only
source of another domain within four gates is ``access_write``.
