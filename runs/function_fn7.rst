=====================================================================
Run fn7: register accesses around a short reset (register port crossing)
=====================================================================

.. sectnum::

Fault
=====

Commit bd89d6e gave the ``reg_clk`` side of the register port crossing a copy of
its reset taken at ``reg_clk`` edges and cleared the handshake with that copy, so
the ``reg_clk`` side saw every reset one edge late. With E0 a ``reg_clk`` edge and
E1 the next:

* an access raised just after E0 and open when a short ``rst_n`` or ``reg_rst_n``
  pulse fell between E0 and E1 was started at E1, performed after the pulse and
  never acknowledged;
* an access raised just after E1, the first edge after such a pulse, was never
  acknowledged, because ``idle_seen`` was started again at E2 with ``csr_req``
  already high;
* for the same reason, an access raised just after the first edge inside a
  longer reset, or inside overlapping resets, was never acknowledged.

Fix
===

Commit 0775f3b clears ``request_level``, ``ack`` and ``reg_armed`` with the
crossing reset itself, which reaches their D inputs and clears them, and holds
them cleared until the copy has ended. The held address and data and the read
data keep the copy: ``start`` needs ``request_level``, ``ack_seen`` and ``ack`` low,
so a load never changes an access that the core side can still take in the
cycle in which the pin falls. ``idle_seen`` is started again one edge after the
first edge of a reset and also counts that first edge's ``csr_req``, held in the
new flop ``req_last``. The core side is unchanged.

Tests
=====

The eight cases (an open access lost through a short pulse of each pin, an
access raised after the first edge after a short pulse of each pin, an access
raised after the first edge inside a ``rst_n`` reset, a ``reg_rst_n`` reset, and
two overlapping resets with a write and a read) run as the last part of
``test=reset_reg`` (verification plan, section Runs). They drive ``csr_req``
0.2 ns after the edge.

``scripts/run_bench.sh`` (Verilator 5.046) on the RTL of dd34fec, with the new
testbench, failed ``test=reset_reg`` with 10 failures, all in the new part:

.. code-block:: text

   BENCH FAIL cycle 4106 channel -1 slot -1: register 10 reads 0000000b, expected 0000001e (mask ffffffff)
   BENCH FAIL cycle 4531 channel -1 slot -1: register 10 reads 0000000b, expected 0000001e (mask ffffffff)
   BENCH FAIL cycle 4692 channel -1 slot -1: csr_ack does not rise within 9 reg_clk edges (write raised after a short rst_n pulse)
   BENCH FAIL cycle 4786 channel -1 slot -1: register 10 reads 0000001e, expected 00000018 (mask ffffffff)
   BENCH FAIL cycle 4880 channel -1 slot -1: csr_ack does not rise within 9 reg_clk edges (write raised after a short reg_rst_n pulse)
   BENCH FAIL cycle 4973 channel -1 slot -1: register 10 reads 0000001e, expected 00000017 (mask ffffffff)
   BENCH FAIL cycle 5109 channel -1 slot -1: csr_ack does not rise within 12 reg_clk edges (access raised in a reset, rst_n first)
   BENCH FAIL cycle 5254 channel -1 slot -1: csr_ack does not rise within 12 reg_clk edges (access raised in a reset, reg_rst_n first)
   BENCH FAIL cycle 5407 channel -1 slot -1: csr_ack does not rise within 12 reg_clk edges (access raised in a reset, reg_rst_n first)
   BENCH FAIL cycle 5560 channel -1 slot -1: csr_ack does not rise within 12 reg_clk edges (access raised in a reset, reg_rst_n first)
   BENCH FAIL 10 failures

On the RTL of 0775f3b the same script passed all 14 lines of tb/runs.txt, and
``make reset-reach-check`` passed: ``rst_n`` reaches 1,160 flop inputs and
``reg_rst_n`` 5, all reset by it (1,157 and 2 before: the three handshake flops
are added).

A first version of the test drove ``csr_req`` at the edge, as the bench's
register port driver does. Verilator makes that assignment blocking in a task
of an initial block, so the design sampled ``csr_req`` high at E1, where the
rule rightly loses the access, and the cases of an access raised after E1
failed on the fixed RTL too. The verification plan lists this under Not
checked for the bench's other accesses.

The cases were run at ``QUEUE_DEPTH`` 2, the bench's value, only.

Bench, coverage and mutants
===========================

``signoff run signoff/betanzos_dmc.toml -j 5 --only lock,design,bench,coverage,mutants``
on the RTL of 0775f3b with the testbench of 2006f34 ended ``SIGNOFF PARTIAL``
with every check that it ran passed (about 3,080 s of wall time, beside the layout
flows of run rel-5). Its figures against those of run fn6 are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - fn7
     - fn6
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Throughput (bytes a kilocycle)
     - 5333
     - 5333
   * - Read return (cycles)
     - 4
     - 4
   * - Lines
     - 100.0% (843 of 843)
     - 100.0% (842 of 842)
   * - Branches
     - 99.7% (375 of 376)
     - 99.7% (375 of 376)
   * - Mutants, all modules
     - 30 of 30 (2 proved equivalent, 1 set aside)
     - 30 of 30 (2 proved equivalent, 1 set aside)
   * - Mutants, control logic
     - 20 of 20 (1 proved equivalent)
     - 20 of 20 (1 proved equivalent)

Three of the drawn mutants were in the crossing: ``reg_armed`` stuck at 0 was
proved equivalent (``reg_arm`` also holds through ``idle_seen``, and ``start``
needs ``ack_seen`` low), the restart condition of ``idle_seen`` stuck at 0 was
caught by ``test=reset_core``, and ``request_level`` inverted in the read data's
load was caught by ``test=random +seed=2``. The uncovered branch is still the
``test_mode`` arm of ``dmc_reset_sync``.

Not run
=======

No timed or gate-level simulation of the cases was run; a pin that falls inside
a flop's setup window is not simulated.
