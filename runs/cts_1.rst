================================================
Run cts-1: hold repair with BUFx2 only
================================================

.. sectnum::

Run
===

``make -f flow/flow.mk cts`` took ``3_place.odb`` of run rtl-ci5 through the
clock tree and the repair of ``cts.tcl``, with the platform's list of barred
cells unchanged. The tree builder took 18 s, and setup repair met setup at SS
(+0.2 ps) with 62 buffers, all on the enables of the clock gates.

Hold repair then found 8,532 endpoints below the 15 ps margin at FF, the worst
at a register file input:

.. code-block:: text

   [INFO RSZ-0046] Found 8532 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -90.924 | -75694.289 | u_channel0.u_write_path.u_buffer.u_low/wdata_in[51]
        4580 |       0 |   10671 |            0 |    +4.8% | -69.883 | -13890.379 | u_channel0.u_write_path.u_buffer.u_low/wdata_in[43]

Cause and fix
=============

The platform bars every cell with ``xp`` in its name, which includes the HB
delay cells, so ``BUFx2_ASAP7_75t_L`` was the only hold buffer. After 10,671
buffers and 4,580 iterations the worst slack had not moved for 2,000
iterations, and the run was stopped. Its database was not written.

``cts.tcl`` now frees ``HB1xp67`` to ``HB4xp67`` (LVT) for its own repair. The
list in ``flow/flow.mk`` is left as it is, because it is part of the hash of
every stage. Run cts-2 is the run with the freed cells.

Not checked
===========

No figures of the tree were read in this run.
