# Betanzos-DMC

Betanzos-DMC is a two-channel LPDDR5X-6800 memory controller with fixed-latency
inline SEC-DED ECC for an automotive safety SoC. It serves eight requestors on one
x32 device run as two x16 channels. Each channel runs a frame of eight 12-cycle
bundles, one per requestor, and every read returns a fixed number of cycles after
its bundle starts, hit or miss in the on-chip metadata cache that holds the check
bytes. The block is hardened flat in ASAP7 at 850 MHz as `betanzos_dmc`.

![Placed betanzos_dmc, trial outline](runs/placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports,
registers and ordering rules in [doc/interface.rst](doc/interface.rst), and the
review findings with the test of each in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL, the testbench and the flow through global
placement exist for the trial outline; clock tree, routing, GDS and the full
sign-off run have not been made. Open items stand in `signoff/pending`.

The targets against the measured figures are given in the following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, OCV, 35 ps uncertainty | FILL | FILL |
| Hold | met at FF | not judged before the clock tree | none |
| Cells | about 50,000 | FILL | runs/synth_queue_depth.rst |
| SLVT share | at most 25% | FILL | FILL |
| Utilization | 50% at RTL freeze | FILL (trial outline) | FILL |
| Throughput | 64 bytes every 12 cycles (at least 5333 bytes a kilocycle) | FILL | bench `test=workload` |
| Read return | at most 4 cycles from the last DFI read beat | FILL | every bench run |
| Port budgets | DFI 470 ps, requestor 645 ps, errors 590 ps, register 5 ns | in the SDC; judged by `signoff run --early` | FILL |
| Pins and keep-out | north, south, east sides; west of 0.82 W; south-west keep-out | FILL | floorplan check |
| Signal layers | M1 to M7 | MAX_ROUTING_LAYER M7 | floorplan check |
| Static IR drop | within 3% per rail | not run | none |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3 and, outside CI,
rumur for the Murphi models.

## Test command

```
make ci
```

This runs the frame schedule check, the floorplan check's self-test, the
testbench and mutants through `signoff run --only lock,design,bench,mutants`, and
the flow through placement with the floorplan check and `signoff run --early`
(`.ci/run` calls it on a clean checkout). `make model` runs the Murphi models, and
`make signoff` the whole sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the SRAM models |
| tb/, model/ | testbench and reference model |
| murphi/ | models of the metadata cache protocol |
| constraints/ | SDC by mode (func, shift, capture) |
| flow/ | ORFS settings and hooks (floorplan, pins, macros, grid, scan) |
| scripts/ | own checks (schedule, floorplan, scan shift, four-state) |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | run records, report excerpts and the layout picture |
