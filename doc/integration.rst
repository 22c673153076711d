==========================================
Betanzos-DMC Integration Notes
==========================================

.. sectnum::

Block
=====

``betanzos_dmc`` is the two-channel LPDDR5X-6800 memory controller of the
Betanzos-DMC Memory Controller Specification, hardened flat in ASAP7 as one
rectangular block. It is clocked by ``clk`` at 850 MHz from the PHY and by
``reg_clk`` at 100 MHz for its register port, and it is supplied by ``VDD`` and
``VSS`` on M8. Two revisions are delivered with the same ports and function.
``betanzos_dmc`` is the base outline of 228 um x 152 um. ``betanzos_dmc_narrow``
has the same height, and its east edge lies further west to make room for the
safety island.

The block is not signed off. In run eco-2, the last whole sign-off, every check
passed except setup at SS, which missed by 121.2 ps on 74 endpoints inside the
block. Every
timing figure of this document rests on the SRAMs' typical-only timing views with
a 10% derate and is therefore an estimate.

Outlines and pins
=================

Base outline
------------

The requestor ports are placed on the north edge in eight groups, requestor 0 at
the west. The DFI ports, ``clk`` and ``rst_n`` are on the south edge, east of the
keep-out. The register port, ``reg_clk``, ``reg_rst_n`` and the error lines are
on the east edge at mid-height, and the scan and test ports on the west edge above
the keep-out. Every north and south pin lies west of 0.82 times the base width
(186.96 um), so that these pins keep their coordinates in the narrow outline.
The tables below were generated from the routed block of run route-3. Pins do
not move after placement, so they also hold for the layout after the ECO.

.. include:: generated/pins_betanzos_dmc.rst

Narrow outline
--------------

The narrow outline keeps the height of 152 um, the south-west origin and the
keep-out of the base outline. Its floorplan is planned at 210.762 um wide, for 55%
utilization of the core less the keep-out, and the width is final once the narrow
revision is routed. Every north and south pin has the coordinates of the base
outline. The east pins keep their order and layer and move with the east edge, so
that only their x coordinate changes.

The pin tables of the narrow revision are written by the same script from its
routed database, once that exists:

.. code-block:: text

   python3 scripts/pin_table.py --odb build/narrow/results/asap7/betanzos_dmc/eco2/6_final.odb \
     --name betanzos_dmc_narrow

The script writes ``doc/generated/pins_betanzos_dmc_narrow.rst``, which is then
included here in the same way as the base tables.

Power
=====

Supply pins
-----------

The block's supply pins are the horizontal M8 straps of its grid, which the top
level joins from M9. The block uses no M9. The straps stop at the keep-out, so the
straps south of its north edge begin east of it. The grid under the pins is given
in the following table, as the power-grid script builds it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 32

   * - Layer
     - Width (um)
     - Pitch (um)
     - Spacing (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - none
     - rails along the cell rows
   * - M5
     - 0.120
     - 5.4
     - 0.072
     - vertical straps, joined to the SRAMs' M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - 0.096
     - horizontal straps
   * - M7
     - 0.544
     - 10.8
     - 0.4
     - vertical straps
   * - M8
     - 1.6
     - 10.8
     - 1.6
     - horizontal straps, the block's supply pins

Pitch is between straps of one net and spacing is between a ``VDD`` and the next
``VSS`` strap. The supply voltage is that of the ASAP7 corners: 0.63 V at SS,
0.70 V at TT and 0.77 V at FF.

Static IR drop
--------------

The specification limits the block's own static drop to 3% of the supply on each
rail (REQ-18), measured from its M8 pins with ideal supplies there. The top level's
drop down to those pins adds to it, so the chip's budget for static drop must set
aside 3% for the block and hold the top-level grid within the rest. The sign-off takes the power of the bench's workload at TT, with
3 mW for each ``fakeram7_64x256`` and ``fakeregfile_128x64`` and 1 mW for each
``fakeram7_64x21``. The measured drop is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 24 24

   * - Revision
     - Rail
     - Limit
     - Drop
     - Run
   * - ``betanzos_dmc``
     - ``VDD``
     - 3% (21 mV)
     - 2.46% (17.2 mV)
     - eco-2, 81.2 mW
   * - ``betanzos_dmc``
     - ``VSS``
     - 3% (21 mV)
     - 2.44% (17.1 mV)
     - eco-2, 81.2 mW
   * - ``betanzos_dmc_narrow``
     - ``VDD``, ``VSS``
     - 3% (21 mV)
     - open
     - final narrow run

The worst drop of run eco-2 lies at the channel 1 tag macros.

Keep-out
========

The south-west corner of the block is kept free for the PHY's PLL and its
decoupling. The keep-out is a fifth of the base width by a quarter of the height,
45.6 um x 38 um from the block's origin, and its obstructions appear in the outline
table of section 2.1. The layout holds no cell, wire or supply strap in it on any
layer up to M8. No cell is placed within 0.54 um of its east and north edges, and
the rows beside it start east of that margin, so that no tap or rail touches it.
The nearest pins (``clk`` and ``rst_n``) lie at least 1 um east of it.

The LEF abstract obstructs the rest of the outline on every occupied layer and
leaves the keep-out open. The block's outline in the abstract still includes the
corner, so the top level must allow its PLL and decoupling to overlap that corner
of the block's boundary. The narrow revision has the same keep-out.

Clocks
======

Clocks and modes
----------------

The clocks of each mode are given in the following table. ``clk`` enters at the
south edge next to the keep-out and ``reg_clk`` at the east edge. The two clocks
are asynchronous, and only the register port crossing joins them.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Mode
     - ``clk`` period
     - ``reg_clk`` period
     - ``scan_en``, ``test_mode``
   * - func
     - 1.176 ns
     - 10 ns
     - 0, 0
   * - shift
     - 10 ns
     - 10 ns
     - 1, 1
   * - capture
     - 10 ns
     - 10 ns
     - 0, 1

Setup uncertainty is 35 ps and hold uncertainty 10 ps in every mode, and cells
and wires are derated by 5% each way.

Insertion delay and skew
------------------------

``clk`` has one tree balanced over the whole block, with the SRAM clock pins on
the register tree, and ``reg_clk`` clocks only the register port side of the
crossing. The insertion delay, skew and port skew are the sign-off's figures
of clock latency, clock skew and port skew, the last over the registers behind
the ports. The figures at the slow and fast corners are given in the following
table. **The figures of both revisions are filled in from their final
runs.** Today's figures come from two runs at SS. Run route-3 measured ``clk`` on
its routed block before the ECO, where the skew includes the SRAM clock pins,
which are clocked one tree level early on purpose, and the port skew is the worst
port register's distance from the mean. The sign-off of run eco-2 recorded one set
for the block without naming the clock, and it is entered under ``clk``, whose
tree serves all but the register port side.

.. list-table::
   :header-rows: 1
   :widths: 22 11 9 15 11 13 19

   * - Revision
     - Clock
     - Corner
     - Insertion delay (ps)
     - Skew (ps)
     - Port skew (ps)
     - Run
   * - ``betanzos_dmc``
     - ``clk``
     - SS
     - 416.4
     - 187.4
     - 50.4
     - route-3 (today)
   * - ``betanzos_dmc``
     - ``clk``
     - SS
     - 361
     - 41
     - 22
     - eco-2 (sign-off)
   * - ``betanzos_dmc``
     - ``clk``
     - FF
     - open
     - open
     - open
     - final run
   * - ``betanzos_dmc``
     - ``reg_clk``
     - SS, FF
     - open
     - open
     - open
     - final run
   * - ``betanzos_dmc_narrow``
     - ``clk``, ``reg_clk``
     - SS, FF
     - open
     - open
     - open
     - final narrow run

The Liberty models hold the insertion delay in their clock arcs. A top level that
balances its own registers against the block must use the model of the corner at
hand, because the delay differs between SS and FF.

Port budgets
============

Each budget is the time allowed outside the block, counted from the mean clock
arrival at the block's port registers. A top-level path to or from the block
therefore has its budget plus the difference between the block's insertion delay
and the clock arrival at the top-level register. Every port is registered directly
behind its pin. The budgets of the functional mode are given in the following
table, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Source
   * - ``rqN_``
     - ``clk``
     - 645 ps
     - 645 ps
     - REQ-15
   * - ``dfiN_``
     - ``clk``
     - 470 ps
     - 470 ps
     - REQ-15
   * - ``err_``
     - ``clk``
     - none
     - 590 ps
     - REQ-15
   * - ``csr_``
     - ``reg_clk``
     - 5 ns
     - 5 ns
     - REQ-15
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 40% of the period
     - 40% of the period
     - block SDC
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 40% of the period
     - 40% of the period
     - block SDC
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 0 (static)
     - none
     - block SDC
   * - ``rst_n``, ``reg_rst_n``
     - none
     - at most one ``clk`` period
     - none
     - block SDC

The block was closed with a ``BUFx4_ASAP7_75t_L`` driving each input and 4 fF on
each output. The first four rows are also the budgets of the Betanzos-DMC
Interface Specification, section 6 (Port timing). The scan budget is 470.4 ps in
the functional mode and 4 ns in shift and capture. The resets are asynchronous,
and the bound of one ``clk`` period (one ``reg_clk`` period to ``csr_ack``)
covers only their path inside the block.

Resets
======

``rst_n`` resets the core domain and ``reg_rst_n`` the register port side. Each
is asserted asynchronously and released at the second edge of its own clock after
the pin rises, so both clocks must run when a reset is released. The behaviour of
each reset is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Clock
     - Effect
   * - ``rst_n``
     - ``clk``
     - Queues, cache state and registers return to their reset values, and the
       register port crossing is cleared. ``dfiN_reset_n`` is low while it is
       asserted. After release the DFI initialization and the 64-cycle tag sweep
       run, and the requestor ports are not ready until the sweep has ended.
   * - ``reg_rst_n``
     - ``reg_clk``
     - The register port crossing is cleared. Traffic continues and register
       values are kept.

The resets need no order between them. At power-up both are asserted while both
clocks start, and may then be released in either order. The register port accepts
an access once both have been released and ``csr_req`` has been low at a
``reg_clk`` edge. The first frame of channel 0 starts 11 cycles after the tag sweep
has ended with both ``dfiN_init_complete`` high, and channel 1 starts 6 cycles
later. The effect of a reset of one domain alone in traffic is given in the
Betanzos-DMC Memory Controller Specification, section 7.3 (Resets).

Test
====

``test_mode`` forces every clock gate on and takes both reset synchronizers out of
the reset path, so that the flops see the reset pins directly. ``scan_en`` selects
the scan path of every scan flop. In functional use both must be held at 0, and in
shift and capture both resets must be held high.

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]`` and each
within one clock domain. The chains are given in the following table, with the
lengths of run rtl-ci5. The lengths of the final netlists are filled in from the
scan shift simulation of the final runs.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 22 24

   * - Chains
     - Clock
     - Flops (rtl-ci5)
     - Flops (final)
     - Inversion
   * - 0 to 13
     - ``clk``
     - 658 each
     - open
     - none
   * - 14
     - ``clk``
     - 659
     - open
     - inverted
   * - 15
     - ``reg_clk``
     - 70
     - open
     - none

Each scan flop's output is inverted, so a chain inverts when it holds an odd
number of flops plus inverters. Shift runs both clocks at 10 ns. Outside test,
``scan_out[i]`` follows the last flop of chain i and must not be used. Six flops
with an asynchronous reset have no scan equivalent and are in no chain.

Requestor latency
=================

Every bundle returns its response a fixed number of cycles after it starts, hit or
miss in the metadata cache. The first response beat of slot s comes
70 + RDLAT − 8s cycles after the bundle starts, where RDLAT is ``TIMING.rdlat``
(24 after reset, 12 to 40). A read returns a second beat in the next cycle, and a
write responds with one beat at the same time. The bound of each slot is given in
the following table, with the requestor that the reset value of ``SLOT_TABLE``
places in it.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 18 18

   * - Slot
     - Requestor after reset
     - Cycles at RDLAT 24
     - ns at RDLAT 24
     - Cycles at RDLAT 40
     - ns at RDLAT 40
   * - 0
     - 0
     - 94
     - 110.5
     - 110
     - 129.4
   * - 1
     - 1
     - 86
     - 101.1
     - 102
     - 120.0
   * - 2
     - 2
     - 78
     - 91.7
     - 94
     - 110.5
   * - 3
     - 3
     - 70
     - 82.3
     - 86
     - 101.1
   * - 4
     - 4
     - 62
     - 72.9
     - 78
     - 91.7
   * - 5
     - 5
     - 54
     - 63.5
     - 70
     - 82.3
   * - 6
     - 6
     - 46
     - 54.1
     - 62
     - 72.9
   * - 7
     - 7
     - 38
     - 44.7
     - 54
     - 63.5

``SLOT_TABLE`` can move a requestor to another slot, and the bound is then that of
the new slot. The wait before the bundle starts is bounded separately, by the frame
type choice of the Betanzos-DMC Memory Controller Specification, section 3.5 (Frame
type choice): a request at the head of its queue waits at most one frame for a
frame of its type, plus maintenance and commit frames. The derivation of the bound
is in section 4.4 (Read latency) of the same document.

Hand-off views
==============

``make views`` writes the views of the base revision from the layout after the ECO.
``make views-narrow`` writes those of the narrow revision by the same recipe, with
the file stem ``betanzos_dmc_narrow``. Both revisions carry the cell name
``betanzos_dmc``, so a top level reads the views of one revision and instantiates
it unchanged. The files of the base revision are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Contents
     - Corner
   * - ``betanzos_dmc.gds``
     - layout of the block; the SRAM cells are empty, because the kit has no
       layout for them
     - none
   * - ``betanzos_dmc.lef``
     - abstract with pins and obstructions, keep-out open
     - none
   * - ``betanzos_dmc.v``
     - routed netlist without physical-only cells
     - none
   * - ``betanzos_dmc_slow.lib``
     - timing model
     - SS, 0.63 V, 100 C, max RC
   * - ``betanzos_dmc_fast.lib``
     - timing model
     - FF, 0.77 V, 0 C, min RC
   * - ``betanzos_dmc_slow.spef``
     - parasitics
     - max RC
   * - ``betanzos_dmc_fast.spef``
     - parasitics
     - min RC
   * - ``betanzos_dmc.sdc``
     - constraints of the functional mode, in ps and fF
     - none

Each timing model is written in an OpenROAD session that has only its own corner
loaded, because with both corners loaded the fast model took the slow clock to
output. Both models are written without a driving cell at any port, since the
model would otherwise count that cell into every arc from the port. The top level
adds its own drivers. The SDC keeps the drivers and loads of the port budgets, and
its port delays are numbers that count from the clock pin of the register nearest
the mean arrival at SS (``-reference_pin``). It reads without any file of the flow
or the sign-off, which ``make views`` checks with
``scripts/sdc_standalone_check.py``.

Both SPEF files come from the flow's own extraction of the routed layout, one
session for each corner. ASAP7 has a single set of extraction rules, so the max
and min RC files carry the same values, as the sign-off's own extraction does. No TT views are
delivered, although sign-off also checks TT. The README that ``make views`` writes
beside the files marks the figures that rest on the SRAMs' typical-only views as
estimates.

Open figures
============

The figures that the final runs fill in are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision
     - Section
   * - Width of the outline, pin and outline tables
     - ``betanzos_dmc_narrow``
     - 2.2
   * - Static IR drop of both rails
     - ``betanzos_dmc_narrow``
     - 3.2
   * - Insertion delay and skew at FF, and of ``reg_clk``
     - ``betanzos_dmc``
     - 5.2
   * - Insertion delay and skew at SS and FF
     - ``betanzos_dmc_narrow``
     - 5.2
   * - Scan chain lengths of the final netlist
     - both
     - 8
