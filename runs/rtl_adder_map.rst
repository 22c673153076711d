==================================================
Run rtl-am: stock adder map against an empty one
==================================================

.. sectnum::

Run
===

The same RTL (of 00:46, ``QUEUE_DEPTH`` 2) was synthesized and placed twice. The
flow's settings leave ``ADDER_MAP_FILE`` empty and pass ``-noabc`` to Yosys's
``synth``. The comparison run called the ORFS steps from synthesis to detailed
placement directly, with ``FLOW_VARIANT=stockmap``, ``NUM_CORES=4``,
``ADDER_MAP_FILE`` set to the platform's ``cells_adders_L.v`` and ``SYNTH_ARGS``
empty, and every other setting equal.

Result
======

The figures of both runs are given in the following table. Placed timing is at
SS in the functional mode with ideal clocks, hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Empty map, ``-noabc``
     - Stock map
   * - Synthesized cells
     - 56,963
     - 56,393
   * - Synthesized area (macros included)
     - 14,712 um²
     - 14,717 um²
   * - SLVT share at synthesis
     - 16.0%
     - 14.2%
   * - Placed setup WNS
     - +62.2 ps
     - -74.5 ps
   * - Placed setup TNS
     - 0 ps
     - -7,821 ps over 261 endpoints
   * - Placed hold WNS (before the tree)
     - -15.8 ps
     - -15.5 ps

With the stock map, the read latency arithmetic is built from ``FAx1`` and
``HAxp5`` cells and becomes the worst path:

.. code-block:: text

   -74.5  28  u_channel0.u_scheduler.active_rdlat[0]$_SDFFE_PN0P_/QN  u_channel0.u_read_path.rsp_data[99]$_SDFF_PN0_/D

Decision
========

The empty adder map and ``-noabc`` stay, because they gain 137 ps of placed
slack for the same area and a small rise in SLVT cells. ``HAxp5`` is also one of
the cells that the platform otherwise bars from use.
