==========================================================
Run fn5: bench, coverage and mutants with the hot setting
==========================================================

.. sectnum::

Run
===

``signoff run signoff/betanzos_dmc.toml -j 4 --only lock,design,bench,coverage,mutants``
was run on the RTL of commit d58a79e (the command tables of release 1.1 with
commit rounds) and the testbench that adds the hot setting, the split-commit
phase with the ``settings_agree`` assertion, the early write data beats with
the write latency sweep, and the tests for the two survivors of the run before.
It ended ``SIGNOFF PARTIAL``, every check that it ran passed, in 690 s.

Results
=======

The figures of the run against those of release 1.0.1 are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - fn5
     - Release 1.0.1
   * - Bench runs passed
     - 12 of 12
     - 10 of 10
   * - Throughput (bytes a kilocycle)
     - 5333
     - 5333
   * - Read return (cycles)
     - 4
     - 4
   * - Lines
     - 100.0%
     - 100%
   * - Branches
     - 99.7%
     - 99.2%
   * - Mutants, all modules
     - 30 of 30
     - 30 of 30
   * - Mutants, control logic
     - 20 of 20
     - 20 of 20
   * - RTL simulation of all runs
     - 3.2 s
     - not recorded

Two exclusions with their reasons were added to the coverage check: the cancel
of a pending fill by a write lookup, which no ``RDLAT`` up to 40 reaches, and
the hold at 63 of the refresh count, which never passes 30. The one branch
still uncovered is the ``test_mode`` arm of ``dmc_reset_sync``, since the bench
holds ``test_mode`` at 0.

Not run
=======

The gate-level runs are left to the sign-off of the layouts. ``test=reconfig``
grew from about 9,000 to 72,525 cycles with the new phases, so its gate-level
runs take about eight times as long as before.
