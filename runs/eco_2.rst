===========================================
Run eco-2: repair with the HB cells held
===========================================

.. sectnum::

Run
===

The ECO stage was run again on the layout of run route-2, with the HB delay
cells barred until the hold repair. The repair ended as in run eco-1:

.. code-block:: text

   [INFO RSZ-0038] Inserted 9 buffers in 10 nets.
   [INFO RSZ-0045] Inserted 26 buffers, 26 to split loads.
   [INFO RSZ-0051] Resized 127 instances: 58 up, 0 up match, 0 down, 69 VT
   [INFO RSZ-0033] No hold violations found.
   worst slack max 0.29
   [INFO FLW-0960] 358 nets rerouted after the repair.
   [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/betanzos_dmc.toml -j 8 --record`` then judged the result
(``eco/6_final.odb``, ``eco/6_final.gds``), and ``make views`` wrote the hand-off
views from it.

Result
======

The run took 43 minutes and ended ``SIGNOFF FAIL betanzos_dmc (not signed off):
27 passed; failed: slack``. Its console output is in ``signoff_eco_2.txt``, and
its figures are in ``signoff.csv``.

Every check passed except slack:

.. code-block:: text

   fail setup/func/SS: -0.12119 ns (at least 0), u_channel_select.g_port[0].addr[9]$_DFFE_PP_/QN to
        u_channel0.u_frontend.g_requestor[1].u_write_queue.g_entry[0].u_gate.u_icg/ENA;
        74 of 21471 endpoints miss, by 1.605 ns in all

The slew misses of run route-2 are gone (electrical passed in every mode and
corner). Setup improved in total (TNS -6.50 ns to -1.61 ns, 220 to 74
endpoints) but not in its worst path. That path starts at the channel select's
address register, runs through the address compare (1.07 ns of logic and wire)
and ends at a write queue's clock-gate enable, whose CLK pin is clocked about
130 ps before the registers, as every gate's must be for its registers to
arrive with the ungated ones. A ``NAND2x2`` on 22.9 fF of routed wire costs
217 ps in it. The repair saw +0.29 ps because the nets that it changed carry
no extracted parasitics until they are routed, so it underrates them.

The figures of the run are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup at SS (func)
     - -121.2 ps, 74 endpoints, TNS -1.61 ns
   * - Hold (worst of every mode and corner)
     - +2.5 ps
   * - Cell area, synthesized cells
     - 9,740 um², 58,059
   * - Wire length
     - 704,540 um
   * - Power (workload, TT)
     - 81.2 mW
   * - Port skew, clock slew, slew and capacitance
     - passed in every mode and corner
   * - Static IR drop
     - VDD 2.46% (17.2 mV), VSS 2.44% (17.1 mV), at the channel 1 tags
   * - Routing, DRC, LVS
     - 0 router markers, 0 judged DRC markers, LVS by trace passed
   * - Logic cells (buffers and ties aside), placed cells
     - 53,397 (6.8% above the estimate of 50,000), 72,204
   * - Clock latency, skew, port skew at SS
     - 361 ps, 41 ps, 22 ps

Slack by mode and corner is given in the following table (ps). Shift and
capture share their figures, because both time the scan clock at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - -121.2
     - +30.3
   * - func
     - TT
     - +179.6
     - +17.8
   * - func
     - FF
     - +272.7
     - +2.5
   * - shift, capture
     - SS
     - +4,538.7
     - +30.3
   * - shift, capture
     - TT
     - +4,659.7
     - +17.8
   * - shift, capture
     - FF
     - +4,729.1
     - +2.5

Second round
============

A second round of the ECO from this layout, with a setup margin of 20 ps, was
tried in the variant ``eco2``. Its first timing equalled sign-off's again
(-121.19 ps), but the setup repair stopped on a net that the first round's
detailed route had rerouted:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place10095/Y'
   and net 'net10069' at grid (46455, 124545): found route to 1 pins, expected 29

The incremental global route of a second round needs the guides of every net,
and the first round's detailed route left only partial ones. The miss stays
listed in ``signoff/pending``. A next round needs either a fresh global route of
the repaired nets before the repair, or the address compare retimed in the
RTL, which is frozen.
