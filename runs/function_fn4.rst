==============================================
Run fn4: bench and mutants on the RTL
==============================================

.. sectnum::

Run
===

``signoff run signoff/betanzos_dmc.toml --only lock,design,bench,mutants -j 7``
was run on the RTL and testbench of commit 321dd34. It is the function part of
``make ci``.

Cause and fix
=============

The two runs before it (fn2, fn3) stopped in the mutant check, because the bench
failed on the RTL as Yosys reads it with no mutant on, while it passed on the RTL
itself:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 97 s
     error run: with no mutant on, run test=workload of betanzos_dmc_tb does not pass on the RTL as
     Yosys reads it: BENCH FAIL cycle 312 channel 0 slot 0: MWR check byte 0 of 00101e is 00, the code gives 7a

A variable-offset part-select on the left of an assignment becomes, in the
netlist that Yosys writes, a part-select whose offset is the negated index
(``x[$signed(- {k, 5'h00}) +: 128]``), and Verilator 5.046 evaluates a negative
offset wrongly. The three such writes of the RTL (bundle descriptors, the cache
update line, the masked-write data and mask) now select by a constant slot or
word, which the written netlist shows as plain assignments. The core-reset run
then failed on the Yosys netlist alone, because its register access rose at the
reg_clk edge after the reset began, where the RTL simulation and the netlist
simulation ordered the bench's drive and the port's sample differently. The
run now raises the access together with the reset, which the Interface
Specification states as lost, and the specification now also states the
outcome of an access that rises during a reset.

Result
======

The results before and after are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - fn3
     - fn4
   * - lock, design
     - PASS
     - PASS
   * - bench
     - PASS, 14 of 14
     - PASS, 14 of 14
   * - mutants
     - ERROR, baseline fails
     - PASS, both bars
   * - bench_bytes_per_kcycle
     - 5333
     - 5333
   * - bench_max_read_return_cycles
     - 4
     - 4

Four mutants survived, and 21 were set aside by the tool's rule (idle RAM pins,
unused reads, word order or scan mode) and redrawn:

.. code-block:: text

   survivor 8 (all): rtl/dmc_csr_registers.sv:100: slot_used[3] stuck at 1 in '&slot_used'
   survivor 20 (all): 'pending[tracker_way[t]] = 1'b1;' bit 0 inverted, u_channel0.u_metadata_cache.pending
   survivor 95 (control): rtl/dmc_csr_registers.sv:171: 'ce_count[c] != 16'hFFFF' stuck at 1
   survivor 108 (control): rtl/dmc_metadata_cache.sv:53: '!bundle_write[s]' stuck at 1, request_now

Survivor 95 is the saturation of a 16-bit counter, which no run of under 40 s
reaches (65,535 corrected reads need about 786,000 cycles). The other three got
better tests: eight refused slot tables, each missing one requestor
(``test=reconfig``), a hit beside a pending miss in one read frame for every slot
pair (``test=cache``), and a write frame of slots 0 and 4 alone, which share a
check-byte entry (``test=cache``). Run fn5 (same command, bench of those tests)
then passed with 49 mutants caught, 4 proved equivalent, 1 set aside and only
survivor 95 left.

Coverage
========

``signoff run signoff/betanzos_dmc.toml --only coverage -j 4`` (run cov1, same
commit) passed with 100% of the RTL's lines and 99.2% of its branches over the
ten runs, so coverage joins ``make ci`` before RTL freeze. The tool left 30
points in constant functions, or in code that constants switch off, uncounted.
No exclusion is listed.
