==================================================================
Run fn6: DFI init after a core reset and the crossing reset copies
==================================================================

.. sectnum::

Faults
======

Two faults of release 1.1 were found after its layouts were signed off.

After ``rst_n`` alone, a PHY that stays initialized keeps
``dfiN_init_complete`` high through the reset. The scheduler took that level
both as a reason not to raise ``dfiN_init_start`` and as the completion of the
initialization. After every core reset channel 0 issued its CAS-WS_FS 70 cycles
after the release, and its first frame sent ACT, RD, MWR and WR commands to a
device that ``dfiN_reset_n`` had reset and nothing had initialized.

``reg_rst_n`` in the cycle of a register write reached the write strobe of the
register file through the crossing's reset synchronizer, whose output falls at
once with the pin. The strobe feeds the D inputs of ``accepted_rdlat``,
``accepted_wrlat``, ``accepted_slot_table``, the refresh interval, the counters'
clears and other registers that ``reg_rst_n`` does not reset, so a fall inside
their setup window could leave a register partly written (``rdlat`` 24 written
as 40 could end as 56 or 8). On the ``reg_clk`` side ``reset_last`` and
``idle_seen`` took the same fall at their D inputs.

Fixes and tests
===============

The scheduler raises ``dfiN_init_start`` after every core reset and takes
``dfiN_init_complete`` as complete only once it has been low since the release.
The crossing's flops and its write strobe take copies of the crossing resets
that change only at their own clock's edges.

The testbench's PHY model can now stay initialized through ``rst_n`` and then
answers ``dfiN_init_start`` by lowering ``dfiN_init_complete`` after a set number
of cycles (tinit_start). The device model rejects every command between
``dfiN_reset_n`` low and the end of the next initialization, and the PHY model
fails when no ``dfiN_init_start`` comes within 16 cycles of the release.
``test=reset_core`` uses it for both channels in its first core reset (answers
after 2 and 5 cycles) and for channel 0 in its second (7 cycles), with channel
1's PHY reset there. A zero-delay simulation cannot show the register tear, so
its test is structural: ``make reset-reach-check`` elaborates the RTL into
single-bit gates with Yosys and evaluates, with the pin asserted, the D input of
every flop that a net falling with ``rst_n`` or ``reg_rst_n`` reaches.

The two tests on the RTL of release 1.1 (commit 6f02fc4, with the new testbench)
and on the fixed RTL (commit bd89d6e) gave the following results.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - Release 1.1 RTL
     - Fixed RTL
   * - ``test=reset_core`` (``scripts/run_bench.sh``, Verilator)
     - fails at cycle 1194 and 1247
     - passes, with the other 12 runs
   * - ``make reset-reach-check``
     - fails on 12 registers
     - passes; 1,157 flop inputs reached by ``rst_n`` and 2 by ``reg_rst_n``,
       all reset by it

The first failures on the RTL of release 1.1 were these:

.. code-block:: text

   BENCH FAIL cycle 1194 channel 0 slot -1: no dfi_init_start in 16 cycles after the core reset, so the device is not initialized again
   BENCH FAIL cycle 1194 channel 1 slot -1: no dfi_init_start in 16 cycles after the core reset, so the device is not initialized again
   BENCH FAIL cycle 1247 channel 0 slot -1: command to a device whose mode registers are not set since its reset
   BENCH FAIL cycle 1253 channel 1 slot -1: command to a device whose mode registers are not set since its reset

   RESET_REACH FAIL rst_n reaches u_csr.u_crossing.idle_seen (1 bits), which it does not reset
   RESET_REACH FAIL reg_rst_n reaches u_csr.u_registers.accepted_rdlat (6 bits), which it does not reset
   RESET_REACH FAIL reg_rst_n reaches u_csr.u_registers.accepted_slot_table (24 bits), which it does not reset
   RESET_REACH FAIL reg_rst_n reaches u_csr.u_registers.settings_written (1 bits), which it does not reset
   ...
   RESET_REACH FAIL: 12 flops or macro inputs

The crossing of release 1.1 stays in ``tests/cases/reset_reach_bad_crossing.sv``,
and the check's self-test in ``make reset-reach-check`` expects these failures
from it. The scheduler of release 1.1 is kept in no test case, and the bench
failure above was seen once, in this run.

Bench, coverage and mutants
===========================

``signoff run signoff/betanzos_dmc.toml -j 6 --only lock,design,bench,coverage,mutants``
(``make ci-function``) on commit bd89d6e ended ``SIGNOFF PARTIAL`` with every
check that it ran passed. Its figures against those of run fn5 are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - fn6
     - fn5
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
     - 100.0% (842 of 842)
     - 100.0%
   * - Branches
     - 99.7% (375 of 376)
     - 99.7%
   * - Mutants, all modules
     - 30 of 30 (2 proved equivalent, 1 set aside)
     - 30 of 30
   * - Mutants, control logic
     - 20 of 20 (1 proved equivalent)
     - 20 of 20

The uncovered branch is still the ``test_mode`` arm of ``dmc_reset_sync``.

Not run
=======

No timed simulation of a reset inside a register write was run. The gate-level
runs are left to the sign-off of the layouts (run rel-4).
