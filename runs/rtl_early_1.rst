==============================================
Run rtl-e1: early sign-off of the placed block
==============================================

.. sectnum::

Run
===

``signoff run signoff/betanzos_dmc.toml --early build/flow/results/asap7/betanzos_dmc/base/3_place.odb``
was run on the placement of the RTL of 00:46 (``QUEUE_DEPTH`` 2), in the three
modes of the SDC.

Finding
=======

Lock, placement (taps), exceptions and constrained passed. The sdc check failed
in every mode, and not for a fault of the SDC:

.. code-block:: text

   fail driver/func: clk, csr_addr[2], csr_addr[3] and 1575 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
   fail load/func: csr_ack, csr_rdata[0], csr_rdata[10] and 1476 more: no [[timing.port]] gives load_ff (the SDC has 4)
   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns
   fail input_delay/shift: csr_addr[2], ... no [[timing.port]] gives input_ns (the SDC has [0, 5] ns as written at SS)

The locked limits give the port budgets of the functional mode only, and no
driver or load. The configuration therefore needs three ``[[timing.port]]``
entries of its own, which tighten nothing that is locked:

.. code-block:: toml

   [[timing.port]]
   name = "scan_*"
   modes = ["func"]
   input_ns = [0.0, 0.47]
   output_ns = [0.0, 0.47]

   [[timing.port]]
   name = "*"
   modes = ["shift", "capture"]
   input_ns = [0.0, 0.47]
   output_ns = [0.0, 0.47]

   [[timing.port]]
   name = "*"
   driver = "BUFx4_ASAP7_75t_L"
   load_ff = 4

Result
======

With these entries in a copy of the configuration, the same database gave the
following result.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - sdc
     - FAIL, 18 of 30 items
     - PASS, 30 of 30 items
   * - constrained, exceptions, placement, lock
     - PASS
     - PASS
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL

The same entries were then added to the project's configuration, and the early
run with it also gave ``SIGNOFF PARTIAL``, with all five checks passed. Sign-off
noted that ``rst_n`` and ``reg_rst_n`` are timed by ``set_max_delay`` alone,
which is intended.
