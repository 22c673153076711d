# Betanzos-DMC

Betanzos-DMC is a two-channel LPDDR5X-6800 memory controller with fixed-latency
inline SEC-DED ECC for an automotive safety SoC. It serves eight requestors on one
x32 device run as two x16 channels. Each channel runs a frame of eight 12-cycle
bundles, one per requestor, and every read returns a fixed number of cycles after
its bundle starts, hit or miss in the on-chip metadata cache that holds the check
bytes. The block is hardened flat in ASAP7 at 850 MHz as `betanzos_dmc`.

![Placed betanzos_dmc in the trial outline](runs/betanzos_dmc_placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports,
registers and ordering rules in [doc/interface.rst](doc/interface.rst), and the
review findings with the test of each in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL, the testbench and the flow through the
clock tree and global routing exist for the trial outline of 228 um x 152 um.
Detailed routing, GDS and the whole sign-off run are the next stage, and RTL
freeze has not been declared. Open items stand in `signoff/pending`.

The targets against the measured figures are given in the following table. Slack
before the clock tree rests on ideal clocks, placement parasitics and the SRAMs'
typical-only views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps uncertainty | setup WNS +45.4 ps, TNS 0 after placement | runs/rtl_ci_5.rst |
| Hold | met at SS and FF | +13.9 ps at FF after the clock tree, hold repair and global route | runs/grt_2.rst |
| Setup after global route | met at SS | -5.1 ps on one endpoint, with the clock tree | runs/grt_2.rst |
| Port skew | port registers within 30 ps of the mean clock arrival | up to 43.5 ps (south), clk skew 107 ps after global route | runs/grt_2.rst |
| Cells | about 50,000 | 56,963 synthesized at `QUEUE_DEPTH` 2, 13.9% above | runs/synth_queue_depth.rst, runs/rtl_ci_5.rst |
| SLVT share | at most 25% of cells | 16.0% synthesized, 9.9% placed | runs/rtl_ci_5.rst |
| Utilization | 50% at RTL freeze | 50.5% in the trial outline | runs/rtl_ci_5.rst |
| Throughput | 64 bytes every 12 cycles (5333 bytes a kilocycle) | 5333, every bundle of 33 frames busy on each channel | runs/function_fn4.rst, `test=workload` |
| Read return | at most 4 cycles from the last DFI read beat | 4 in every run | runs/function_fn4.rst |
| Port budgets, drivers, loads | DFI 470 ps, requestor 645 ps, errors 590 ps, register 5 ns | SDC checked by `signoff run --early`: PARTIAL, all checks passed | runs/rtl_early_1.rst |
| Pins, keep-out, macros | sides, 0.82 W line, south-west keep-out empty | floorplan check passed (23 lines) | runs/rtl_ci_5.rst |
| Signal layers | M1 to M7 | MAX_ROUTING_LAYER M7; no route yet | floorplan check |
| Routability | no overflow | global route after the clock tree: 0 overflow | runs/grt_2.rst |
| Static IR drop | within 3% per rail | not run | none |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | runs/function_fn4.rst (run cov1) |
| Scan | 16 chains, one domain each | 16 chains of 9,941 flops shift correctly | runs/own_checks.rst |

Throughput holds whenever every requestor has a read and a write waiting, because
frames carry one direction (design review DR-14); a requestor that only reads
while others mix gets every second bundle.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3 and, outside CI,
rumur for the Murphi models.

## Test command

```
make ci
```

This runs the frame schedule check, the floorplan check's self-test and the
four-state simulation, then the testbench and mutants through
`signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement
with the floorplan check and `signoff run --early`. `.ci/run` calls it on a clean
checkout; on a clean clone it took 14 min 56 s on 15 cores. `make model` runs the Murphi models, and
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
