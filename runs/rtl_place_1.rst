=============================================
Run rtl-p1: first placement of the RTL
=============================================

.. sectnum::

Run
===

The RTL of 23:49 was taken through placement with
``make -f flow/flow.mk place timing``, then checked with ``ci-place``. Synthesis
gave 65,254 cells, 11,589 of them SLVT (17.8%), and 11,655 flops, of which
11,625 became scan flops and 6 (the reset synchronizers) kept their asynchronous
reset.

Timing
======

Placed timing in the functional mode, with scan flops, clock gates, OCV and
uncertainty and with ideal clocks, is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup WNS at SS
     - -44.1 ps
   * - Setup TNS at SS
     - -2,344.8 ps over 145 endpoints
   * - Hold WNS at FF
     - -11.8 ps (before the tree and hold repair)
   * - Cells, SLVT
     - 69,472, 11.4%

Every failing path starts at a port register of ``u_channel_select`` and ends in
a channel front end, after 18 to 20 gates:

.. code-block:: text

   -44.1  19  u_channel_select.g_port[6].addr[12]$_DFFE_PP_/QN  u_channel1.u_frontend.buffer_wr_data[112]$_DFF_P_/D
   -22.5  19  u_channel_select.g_port[6].addr[12]$_DFFE_PP_/QN  u_channel1.u_frontend.g_requestor[7].u_write_queue.g_entry[1].value[11]$_DFF_P_/D
   -13.2  20  u_channel_select.g_port[6].addr[12]$_DFFE_PP_/QN  u_channel1.u_frontend.g_requestor[6].u_write_queue.head[26]$_DFF_P_/D

This is the address compare of a waiting request against the other kind's queue
entries, which decides whether the request leaves its port register. The
target of -59 ps at placement is met.

Checks
======

Two checks failed, and both were faults of the flow:

.. code-block:: text

   FAIL keep-out cells         6 instances inside (_077171_)
   FAIL supplies: 15396 supply pins on no net

Global placement leaves cells across the edge of the keep-out until they are
legalized, so ``ci-place`` now runs the ``place`` stage and checks
``3_place.odb``. The 7,698 buffers that placement adds (port buffers, the
placer's timing repair and ``repair_design``) join no supply net, so
``detail_place.tcl`` applies the global connections again after detailed
placement.

The utilization of the trial outline was 55.3% after global placement (9,782 um²
of cells and 7,595 um² of macros over 31,416 um²), which is reported and not
judged until the outline is set at RTL freeze.
