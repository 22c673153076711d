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

The layouts of release 1.1 are those of runs route-8 and narrow-r4. Sign-off
gave SIGNOFF PASS for the base and for the narrow revision (run rel-5b). The
base's placed utilization is 51.1% (run rel-5b), which misses its target by
0.1%, and it is listed as open. Every timing, power and drop figure of this
document rests on the SRAMs' typical-only views with a 10% derate and is
therefore an estimate.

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
The tables below were generated from the routed block of run route-8. Pins do
not move after placement, so they also hold for the layout after the ECO. The
flow placed the pins again for release 1.1. Measured between the centres of each
pin's first rectangle in the LEF abstracts, 2,765 of the 3,081 signal pins differ
from those of release 1.0.1, by up to 57.4 um (``dfi0_reset_n``), with the same
edges and groups. Against the previous layouts of release 1.1 (run route-7),
2,560 pins moved, by up to 54.8 um (``dfi0_phyupd_req``).

.. include:: generated/pins_betanzos_dmc.rst

Narrow outline
--------------

The narrow outline keeps the height of 152 um, the south-west origin and the
keep-out of the base outline and is 210.762 um wide, for 55% utilization of the
core less the keep-out. Every north, south and west pin has the coordinates of the
base outline. The east pins keep their order and layer and move with the east
edge, so that only their x coordinate changes. ``scripts/pin_compare.py`` checks
this for run narrow-r4 against the base's routed block of run route-8. The tables
below were generated from the narrow revision's routed block by the same script.

.. include:: generated/pins_betanzos_dmc_narrow.rst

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

The static drop of REQ-18 is 3% of the supply on each rail for the chip, and the
block's own drop and that of the top level's grid add. The sign-off feeds each
rail at the block's M8 pins with ideal supplies, so its figure is the block's
share. It takes the power of the bench's workload at TT, with 3 mW for each
``fakeram7_64x256`` and ``fakeregfile_128x64`` and 1 mW for each
``fakeram7_64x21``. The block's share is given in the following table. It
leaves the top level's grid, from the bumps to the block's M8 pins, 0.54% of the
supply (3.8 mV) at the block's current of about 116 mA.

.. list-table::
   :header-rows: 1
   :widths: 24 12 20 20 24

   * - Revision
     - Rail
     - Block's drop
     - Left to the top
     - Run
   * - ``betanzos_dmc``
     - ``VDD``
     - 2.46% (17.2 mV)
     - 0.54%
     - rel-5b, 81.1 mW
   * - ``betanzos_dmc``
     - ``VSS``
     - 2.44% (17.1 mV)
     - 0.56%
     - rel-5b, 81.1 mW
   * - ``betanzos_dmc_narrow``
     - ``VDD``
     - 2.43% (17.0 mV)
     - 0.57%
     - rel-5b, 81.2 mW
   * - ``betanzos_dmc_narrow``
     - ``VSS``
     - 2.21% (15.5 mV)
     - 0.79%
     - rel-5b, 81.2 mW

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

``clk`` has one tree balanced over the whole block, and ``reg_clk`` clocks only
the register port side of the crossing. The SRAM clock pins hang on their own
buffers beside a register leaf, fed from the leaf's parent net, so they are
clocked earlier than the registers on purpose (Memory Controller Specification,
section 10). The figures of the following table were measured with ``make
stage-report`` on the layout after the ECO of each revision, at SS with maximum
RC and at FF with minimum RC, over the register clock pins that sign-off's clock
arrival procedure lists (9,951 of ``clk`` and 74 of ``reg_clk``).

.. list-table::
   :header-rows: 1
   :widths: 22 11 9 14 14 14 16

   * - Revision
     - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Run
   * - ``betanzos_dmc``
     - ``clk``
     - SS
     - 332.4
     - 362.7
     - 381.3
     - route-8
   * - ``betanzos_dmc``
     - ``clk``
     - FF
     - 195.0
     - 213.4
     - 231.4
     - route-8
   * - ``betanzos_dmc``
     - ``reg_clk``
     - SS
     - 71.1
     - 72.4
     - 73.1
     - route-8
   * - ``betanzos_dmc``
     - ``reg_clk``
     - FF
     - 40.8
     - 42.0
     - 42.7
     - route-8
   * - ``betanzos_dmc_narrow``
     - ``clk``
     - SS
     - 224.8
     - 365.7
     - 388.6
     - narrow-r4
   * - ``betanzos_dmc_narrow``
     - ``clk``
     - FF
     - 131.8
     - 214.4
     - 233.5
     - narrow-r4
   * - ``betanzos_dmc_narrow``
     - ``reg_clk``
     - SS
     - 64.0
     - 64.8
     - 65.5
     - narrow-r4
   * - ``betanzos_dmc_narrow``
     - ``reg_clk``
     - FF
     - 37.4
     - 38.2
     - 39.0
     - narrow-r4

The narrow revision's earliest ``clk`` register lies 141 ps before its mean at
SS. The stage report does not name it, and it was not traced.

The registers behind the ports lie within the following distances of their
edge's mean arrival at SS: north 17.6 ps, south 17.7 ps, west 15.8 ps and east
10.7 ps for ``betanzos_dmc`` (run route-8), and north 16.2 ps, south 16.1 ps,
west 23.5 ps and east 0.8 ps for ``betanzos_dmc_narrow`` (run narrow-r4).

Sign-off measures the registers alone. Its clock latency (mean arrival at SS),
register skew and port skew are 362.7 ps, 40.3 ps and 17.7 ps for
``betanzos_dmc`` and 365.7 ps, 71.9 ps and 23.6 ps for ``betanzos_dmc_narrow``
(run rel-5b), and its clock slew at TT is 20.1 ps and 22.3 ps.

The Liberty models hold the insertion delay in their clock arcs. A top level that
balances its own registers against the block must use the model of the corner at
hand, because the delay differs between SS and FF.

The worst hold slack inside the block is +1.3 ps for ``betanzos_dmc`` and +2.3 ps
for ``betanzos_dmc_narrow`` (run rel-5b), on top of the 10 ps hold uncertainty.
It was timed with every input, the clock ports included, driven by
``BUFx4_ASAP7_75t_L``. A top level that drives the clock ports with a
slower edge, or times the block flat with its own parasitics, moves the internal
clock arrivals, and the block keeps no hold margin for that beyond the
uncertainty.
Flat timing of the block inside a top level has not been run.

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
       The PHY need not be reset with ``rst_n``. One that stays initialized
       must answer ``dfiN_init_start`` by lowering ``dfiN_init_complete``
       (Interface Specification, section Start-up).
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

``test_mode`` forces every clock gate on and takes the reset synchronizers out of
the reset path, so that the flops see the reset pins directly. The register port
crossing's flops take the reset from a flop of their own domain, which is in a
scan chain. ``scan_en`` selects the scan path of every scan flop. In functional
use both must be held at 0, and in shift and capture both resets must be held
high. A capture cycle must pulse ``clk`` or ``reg_clk``, never both, because paths
between the two clocks are not timed for hold in capture mode. Shift pulses both
clocks. No chain crosses between them, and every functional path between them
ends at a scan flop's D input, which ``scan_en`` deselects, so those paths are not
timed for hold in shift mode either. In every mode they are bounded for setup.

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]`` and each
within one clock domain. The core chains are cut along the clock tree, and the
narrow revision keeps the base's order, so both revisions have the chains of the
following table, as the scan shift simulation of run rel-5b traced them on the
routed netlists of runs route-8 and narrow-r4.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - Chains
     - Clock
     - Flops
     - Inversion
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12, 13
     - ``clk``
     - 662 each
     - none
   * - 2, 5, 8, 11, 14
     - ``clk``
     - 663 each
     - inverted
   * - 15
     - ``reg_clk``
     - 72
     - none

Each scan flop's output is inverted, so a chain inverts when it holds an odd
number of flops plus inverters. Shift runs both clocks at 10 ns. Outside test,
``scan_out[i]`` follows the last flop of chain i and must not be used. Six flops
with an asynchronous reset have no scan equivalent and are in no chain, and
neither are the spare flops.

Spare cells
===========

Both layouts hold clusters of tied-off spare gates for a metal-only change.
Each cluster has a tie-low cell, four inverters, two NAND2, two NOR2, one AO22
(a 2:1 multiplexer with one of the inverters on its select), one XOR2, one
flop and two buffers, 14 cells in 2.16 um by 0.81 um. The clusters were placed
after global placement, one in each tile of about 20 um where the rows are free
of macros, the keep-out and the pin channels. Their count and places are given
in the following table, from runs route-8 and narrow-r4, with the cells of each
routed block counted without fill and tap cells by the floorplan check of run
rel-5b. The layout pictures show them in magenta.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Revision
     - Clusters, cells
     - Share of the routed cells
     - Tiles
   * - ``betanzos_dmc``
     - 63 clusters, 882 cells
     - 1.34% of 65,687
     - 11 columns by 7 rows of 20.3 um by 21.1 um
   * - ``betanzos_dmc_narrow``
     - 53 clusters, 742 cells
     - 1.12% of 66,009
     - 10 columns by 7 rows of 20.6 um by 21.1 um

Every input of a cluster is tied low by its own tie cell and every output is
open, so a change cuts the tie net at the inputs that it uses. The spare gates
and tie nets are dont_touch. The flops are not, because the tree builder stops
on a dont_touch flop, and they lie on no timing path, so no repair touches them.
They join no scan chain. Their places are in ``spare_cells.txt`` beside each
layout's placement reports, and the timing, power, IR drop and utilization
figures of this document include them.

Requestor latency
=================

Every bundle returns its response a fixed number of cycles after it starts, hit or
miss in the metadata cache. The first response beat of slot s comes
55 + RDLAT − 4s cycles after the bundle starts, where RDLAT is ``TIMING.rdlat``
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
     - 79
     - 92.9
     - 95
     - 111.7
   * - 1
     - 1
     - 75
     - 88.2
     - 91
     - 107.0
   * - 2
     - 2
     - 71
     - 83.5
     - 87
     - 102.3
   * - 3
     - 3
     - 67
     - 78.8
     - 83
     - 97.6
   * - 4
     - 4
     - 63
     - 74.1
     - 79
     - 92.9
   * - 5
     - 5
     - 59
     - 69.4
     - 75
     - 88.2
   * - 6
     - 6
     - 55
     - 64.7
     - 71
     - 83.5
   * - 7
     - 7
     - 51
     - 60.0
     - 67
     - 78.8

``SLOT_TABLE`` can move a requestor to another slot, and the bound is then that of
the new slot. The wait before the bundle starts is bounded separately, by the frame
type choice of the Betanzos-DMC Memory Controller Specification, section 3.5 (Frame
type choice): a request at the head of its queue waits at most one frame for a
frame of its type, plus maintenance and commit frames. The derivation of the bound
is in section 4.4 (Read latency) of the same document.

Hand-off views
==============

``make signoff`` writes the views of both revisions from their layouts after the
ECO, the base's into ``build/views`` and the narrow revision's, with the file
stem ``betanzos_dmc_narrow``, into ``build/views_narrow``. ``make views`` and
``make views-narrow`` write them alone. Both revisions carry the cell name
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
     - timing model with the block's derates
     - SS, 0.63 V, 100 C, max RC
   * - ``betanzos_dmc_fast.lib``
     - timing model with the block's derates
     - FF, 0.77 V, 0 C, min RC
   * - ``betanzos_dmc_slow_early.lib``
     - early timing model with the block's derates, for ``read_liberty -min``
     - SS
   * - ``betanzos_dmc_fast_early.lib``
     - early timing model with the block's derates, for ``read_liberty -min``
     - FF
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

A timing model holds one delay for each clock-to-output arc, that of the latest
path from the clock port to the output, and a top level would also take it for
hold. Each corner therefore has an early model, in which every clock-to-output
arc is lowered by the spread between the latest and the earliest arrival at its
output. The two models of a corner are read together, the timing model with
``read_liberty -max`` and the early one with ``read_liberty -min``. The early
model keeps the load dependence of the late one, which is exact where both paths
leave the block through the same output buffer, as every output does here.

The timing models carry the block's own on-chip variation, which is that of the
derates in its SDC. Cell and wire delays are derated by 0.95 early and 1.05 late, and the
SRAM cells by 0.90 and 1.10. ``write_timing_model`` leaves derates out, so each
corner's session times the block twice as the model sees it, once with the
derates and once without, and ``scripts/derated_model.py`` moves every arc by
the difference. The setup and hold arcs of each input are shifted by what the
derates add to the requirement of each transition. The clock-to-output arcs
are scaled by the ratio of the derated to the underated arrival at their output,
the latest for the timing model and the earliest for the early model. The clock
tree latencies become the derated earliest and latest clock arrival. Each model
says in its library comment that it is derated. The model as
``write_timing_model`` writes it and the measured figures stay beside the views
in the build folder.

A top level therefore applies no on-chip variation of its own to the arcs of the
block. It sets cell delay and cell check derates of 1.0 on the block's instance,
early and late, and keeps its own derates on its cells and nets, the nets to and
from the block's pins included. With ``u_dmc`` for the instance, these are the
two commands::

   set_timing_derate -cell_delay -cell_check -early 1.0 [get_cells u_dmc]
   set_timing_derate -cell_delay -cell_check -late 1.0 [get_cells u_dmc]

OpenSTA lets an instance's derates override the global ones, for cell delays and
timing checks alike. A top level that let its own 5% reach the block's cell
delays and checks would count the block's derates twice, which at SS made the
timing models' check fail by up to 46 ps at the outputs and 20 ps at the inputs
(run models-1, described in the next section). The README beside the views gives
the same two commands. The timing models of release 1.0.1 were written before
the models carried the derates and hold the block's delays underated, so a top
level that reads those takes its own derates on them, as that release's check
timed them.

A derate that a top level sets on the model's arcs cannot take the place of
derated models. An input's setup and hold arcs hold its path to the register
less the register's clock latency, which the derates move in opposite
directions, so no single factor on the arc reproduces them, and OpenSTA derates
no clock tree latency of a model. On the release 1.0.1 models at SS, with 5% on
their cell delays, the best single cell check derate, of ten tried between 0.90
and 1.30, still left the
inputs up to 27 ps from the flat block for setup and 19 ps for hold, and the
latest clock latency stayed 27 ps short.

The views that a top level reads as text are committed in ``views/betanzos_dmc``
and ``views/betanzos_dmc_narrow``: the abstract, the four timing models and the
SDC. Each file begins with a note naming the recipe, the run and the layout that
it was written from, and sign-off's rebuilt check compares each with the one that
``make signoff`` has just written. The GDS, the netlist and the SPEF files stay
build products, with the sizes given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - ``betanzos_dmc``
     - ``betanzos_dmc_narrow``
   * - GDS
     - 103.4 MB
     - 105.8 MB
   * - routed netlist
     - 8.8 MB
     - 8.8 MB
   * - SPEF, each corner
     - 125.3 MB
     - 132.3 MB

The sizes are those of the views that run rel-5b wrote from the layouts of runs
route-8 and narrow-r4. The committed text views take about 12 MB for each
revision, most of it the four timing models.

Both SPEF files come from the flow's own extraction of the routed layout, one
session for each corner. ASAP7 has a single set of extraction rules, so the max
and min RC files carry the same values, as the sign-off's own extraction does. No TT views are
delivered, although sign-off also checks TT. The README that ``make views`` writes
beside the files marks the figures that rest on the SRAMs' typical-only views as
estimates.

Timing models against the layout
================================

``scripts/liberty_model_check.py`` times each revision's timing models at SS and
at FF against its routed block. The model side is a wrapper with one instance of
the model cell, read with the kit's cell libraries of the corner, the timing
model as ``-max`` and the early model as ``-min``. The instance gets exactly the
two derates of the previous section, and the SDC's global derates stay on the
wrapper's own drivers. The flat side is the routed netlist with the SPEF of the
corner, the kit's and the SRAMs' libraries. Both read the hand-off SDC with
clocks propagated. The worst setup and hold slack at every port, of the paths
from an input or to an output, is compared between the two. The wrapper cannot
take the commands that name pins or cells inside the block, so a port delay
counted from a register's clock pin (``-reference_pin``) becomes the same delay
counted from the clock port, with that pin's clock arrival on the flat block at
the corner added, late for ``-max`` and early for ``-min``. The SRAM derates,
which name lib cells inside the model, are dropped, since the model carries
them. Any other command that names an object inside the block stops the check.
On the flat side the reset ports are timed to register checks only, because
under their ``set_max_delay`` OpenSTA also ends paths at gates that the case
analysis of ``test_mode`` blocks, and a model has no such endpoint.

A difference of up to 15 ps either way is allowed, and nothing more. It covers
what a model of this block cannot hold. Its clock pin is a lumped load whose arcs
were timed from an ideal edge, about 10 ps at SS, and the same holds at each data
pin, about 2 ps. The clock-to-output tables are read between load points, about
1 ps, and 2 ps are margin. Clock latency is compared at both clock ports.
``make liberty-model-check`` runs the four cases.
``make liberty-model-check-selftest`` damages the setup arc of ``rq0_req_valid``
in the SS model (times 1.5) and the clock-to-output arc of ``rq0_rsp_valid`` in
the early SS model (times 0.7), and each must fail on its port. It also gives the SS
models' instance derates of 0.95 and 1.05 instead of 1.0, which must fail on the
setup of ``rq0_rsp_valid`` and on a requestor input, and it takes the
figures of ``rq0_req_valid`` out of the measured derates, which must stop
``scripts/derated_model.py`` on that port.

The worst difference of each port group and corner is given in the following
table. The views were written from the routed layouts of runs route-8 and
narrow-r4 and checked by ``make liberty-model-check`` in run rel-5b (Runs
models-1 and models-2: timing models with derates, section Layouts of rel-5).
Each entry is the model's slack less the flat block's, setup then hold, in ps, at
the port of the largest difference. For the clocks it is the late and the early
latency. Every run passed.

.. list-table::
   :header-rows: 1
   :widths: 14 6 20 20 20 20

   * - Group
     - Ports
     - ``betanzos_dmc`` SS
     - ``betanzos_dmc`` FF
     - narrow SS
     - narrow FF
   * - requestor
     - 2360
     - -4.4 / +6.2
     - -6.5 / +6.0
     - -6.2 / +8.3
     - -4.9 / +4.6
   * - dfi
     - 602
     - -5.2 / +5.7
     - -6.7 / +6.3
     - -6.2 / +7.8
     - -5.2 / +4.9
   * - error
     - 6
     - -3.1 / +1.7
     - -5.9 / +5.6
     - -1.7 / +0.8
     - -4.8 / +4.6
   * - register
     - 75
     - -4.6 / +3.2
     - -2.7 / +2.8
     - -7.1 / +5.6
     - -3.6 / +3.5
   * - scan
     - 32
     - -4.8 / +6.5
     - -6.5 / +6.2
     - -6.1 / +7.8
     - -5.3 / +5.0
   * - test
     - 2
     - no path / no path
     - no path / no path
     - no path / no path
     - no path / no path
   * - resets
     - 2
     - -0.7 / no path
     - -1.6 / no path
     - +4.3 / no path
     - -0.5 / no path
   * - clocks
     - 2
     - -7.4 / -6.7
     - -2.5 / -2.0
     - -9.3 / -7.7
     - -2.0 / -1.5

The largest difference is 8.3 ps at a port (the hold of ``rq7_req_data[33]`` in
the narrow revision at SS) and 9.3 ps in clock latency (``clk`` in the narrow
revision at SS). The base revision's models of rel-4 were offset from its flat
block, with every clock-to-output arc of ``clk`` 9 to 14 ps later in the model.
In rel-5b no output of the base differs by more than 6.7 ps (the setup of
``dfi1_wrdata[21]`` at FF). The cause of the change was not traced.

The models of release 1.0.1 were written without derates, and its release run
(rel-2) allowed each input and clock what the derates take from its flat slack.
There the inputs differed by up to +34.5 ps for hold and +30.8 ps for setup
(narrow SS), and the latest ``clk`` latency by -28.9 ps. Checked with the
present recipe on the same layouts (run models-1), no port of either revision
differed by more than 8.8 ps.

Four DFI inputs (``dfi*_phyupd_type``) and ten register-port inputs
(``csr_addr[1:0]``, ``csr_wdata[31:24]``) are read by no register and have no
path on either side; the other ports of those groups were compared. The test
ports are held at 0 by the SDC's case analysis, and the reset ports have no hold
check, so those have no path either. Without the early models, the same check
on views of the routed blocks before their ECO read the models up to 138 ps
optimistic for hold at the requestor outputs (``rq6_req_ready`` at SS), since
the timing model alone gives every output its latest path.

Estimates
=========

Every figure of this document comes from a run named beside it. Timing, power
and IR drop rest on the SRAMs' typical-only views, so they are estimates, and the
views' README says so for the Liberty models. The device timing and the CA
truth table that the command schedule assumes must be checked against the
device's data sheet before a device is chosen (Design Review Record, DR-20).

The command tables meet the device's timing at every temperature, the derated
core timings above 85 C included. Above 85 C the device also needs refresh twice
as often, and the block cannot see the device's temperature, since it issues no
mode register read. Software must set ``REFRESH.interval`` to 13 or less (10 or
less if PHY updates can hold the frames) before the device can pass 85 C, from a
temperature that the top level takes from the PHY, a sensor beside the device or
a thermal model, and the sustained rate then falls from 4,706 to 4,078 (or
3,810) bytes per thousand cycles (Betanzos-DMC Memory Controller Specification,
section 3.6, and Design Review Record, DR-21).
