# Betanzos-DMC

Betanzos-DMC is a two-channel LPDDR5X-6800 memory controller with fixed-latency
inline SEC-DED ECC for an automotive safety SoC. It serves eight requestors on one
x32 device run as two x16 channels. Each channel runs a frame of eight 12-cycle
bundles, one per requestor, and every read returns a fixed number of cycles after
its bundle starts, hit or miss in the on-chip metadata cache that holds the check
bytes. The block is hardened flat in ASAP7 at 850 MHz as `betanzos_dmc`.

![Routed betanzos_dmc: SRAMs red, cells grey-blue, hold buffers orange, clock buffers dark blue, keep-out hatched, pins green](runs/betanzos_dmc_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports,
registers and ordering rules in [doc/interface.rst](doc/interface.rst), and the
review findings with the test of each in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL is frozen at `QUEUE_DEPTH` 2 in an
outline of 228 um x 152 um. The flow runs from synthesis through placement,
clock trees, routing and an ECO on the routed block to GDS, and `make views`
writes the hand-off views. The last whole `signoff run` (runs/eco_2.rst,
runs/signoff.csv) passed 27 checks and failed slack alone: setup misses at SS
on 74 endpoints by up to 121 ps. The miss stands in `signoff/pending`.

The targets against the measured figures are given in the following table.
Timing rests on the SRAMs' typical-only views with a 10% derate, so every slack
is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps uncertainty | not met: -121.2 ps on 74 endpoints (TNS -1.61 ns) after the ECO, in the address compare of the channel select | runs/eco_2.rst |
| Hold | met at SS and FF, 10 ps uncertainty | met: +2.5 ps worst over every mode and corner | runs/eco_2.rst |
| Port skew, clock slew | port registers within the limit of the mean arrival | passed in every mode and corner | runs/route_2.rst, runs/eco_2.rst |
| Cells | about 50,000 | 58,059 synthesized at `QUEUE_DEPTH` 2, 53,397 without buffers and ties (6.8% above) | runs/syn_mem.rst, runs/eco_2.rst |
| SLVT share | at most 25% of cells | 8.1% of 72,166 routed cells | runs/route_2.rst |
| Utilization | 50% at RTL freeze | 50.9% placed (55.2% routed) | runs/route_2.rst |
| Throughput | 64 bytes every 12 cycles (5333 bytes a kilocycle) | 5333, every bundle of 33 frames busy on each channel | runs/route_2.rst, `test=workload` |
| Read return | at most 4 cycles from the last DFI read beat | 4 in every run | runs/route_2.rst |
| Port budgets | DFI 470 ps, requestor 645 ps, errors 590 ps, register 5 ns | constrained from the mean clock arrival; sdc and constrained checks passed | runs/route_2.rst |
| Pins, keep-out, macros | sides, 0.82 W line, south-west keep-out empty | floorplan check passed on the placed and the routed block | runs/route_2.rst |
| Signal layers | M1 to M7 | routed on M2 to M7, routing check passed | runs/route_2.rst |
| Static IR drop | within 3% per rail | VDD 2.46%, VSS 2.44% (M8 pins at 10.8 um) | runs/eco_2.rst |
| Power | none given | 81.2 mW in the workload at TT | runs/eco_2.rst |
| DRC, LVS | no class of error beyond a stock block's | passed (LVS by connectivity trace, no deck for the kit) | runs/route_2.rst |
| Equivalence | netlist equal to the RTL | equiv and rtl passed; 397 of 33,181 points rest on random cycles | runs/route_2.rst |
| Coverage, mutants | 90% of lines and branches; mutants caught | coverage passed; one survivor (16-bit counter saturation) | runs/route_2.rst |
| Scan | 16 chains, one domain each | 16 chains of 9,935 flops shift correctly on the routed netlist | `make final-checks` |

Throughput holds whenever every requestor has a read and a write waiting, because
frames carry one direction (design review DR-14); a requestor that only reads
while others mix gets every second bundle.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, KLayout's Python
module for the layout picture and, outside CI, rumur for the Murphi models.

## Hand-off views

`make views` runs the flow to the ECO and writes into `build/views` the GDS, the
LEF abstract, a Liberty timing model and a SPEF for SS and for FF (each corner
extracted and modelled in a session of its own), the routed netlist and the
functional SDC, which must read without any file of the flow or the sign-off.
The integration notes are in [doc/integration.rst](doc/integration.rst).
`make views-narrow` writes the same views of the narrow revision into
`build/views_narrow`.

## Narrow revision

`betanzos_dmc_narrow` is the same netlist in an outline of 210.762 um x 152 um,
which gives a strip of 17.238 um along the east edge to the neighbouring block and raises
utilization from 50% to 55%. It is an ECO of the frozen design. `make narrow`
places and routes the base's synthesized netlist again in `build/narrow`, with
the base's north, south and west pins in place, its east pins in order on the
new edge and its scan chain order. Its sign-off configuration is
`signoff/betanzos_dmc_narrow.toml`. So far it has been run through the clock
tree only (runs/narrow_p1.rst), and it is not signed off.

## Test command

```
make ci
```

This runs the frame schedule check, the floorplan check's self-test, the
four-state simulation and the kept-pin comparison's self-test, then the testbench
and mutants through `signoff run --only lock,design,bench,coverage,mutants` beside
the flow through placement with the floorplan check and `signoff run --early`. Once
the base is globally placed, the narrow revision is placed beside the rest of the
base's flow and gets the floorplan check and its own `signoff run --early`. `.ci/run` calls it on a clean
checkout; on a clean clone it took 13 min 14 s on 15 cores before the narrow revision joined it, and it has not been timed since. `make model` runs the Murphi models
outside CI. The layout picture is drawn by `scripts/layout_picture.py` from the dump that
`make final-checks` writes. `make signoff` rebuilds both revisions to their ECO, runs the own checks on the
routed databases, the kept-pin comparison among them, and then the whole sign-off of each with `--record`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the SRAM models |
| tb/, model/ | testbench and reference model |
| murphi/ | models of the metadata cache protocol |
| constraints/ | SDC by mode (func, shift, capture) |
| flow/ | ORFS settings and hooks (floorplan, pins, macros, grid, scan, clock tree, routing, ECO, views); flow/narrow/ those of the narrow revision |
| scripts/ | own checks (schedule, floorplan, scan shift, four-state, kept pins) and the layout picture |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | run records, report excerpts and the layout picture |
