# Betanzos-DMC

Betanzos-DMC is a two-channel LPDDR5X-6800 memory controller with fixed-latency
inline SEC-DED ECC for an automotive safety SoC. It serves eight requestors on one
x32 device run as two x16 channels. Each channel runs a frame of eight 12-cycle
bundles, one per requestor, and every read returns a fixed number of cycles after
its bundle starts, hit or miss in the on-chip metadata cache that holds the check
bytes. The block is hardened flat in ASAP7 at 850 MHz as `betanzos_dmc`, and the
same netlist again in a narrower outline as `betanzos_dmc_narrow`.

![Routed betanzos_dmc: SRAMs red, cells grey-blue, hold buffers orange, clock buffers dark blue, keep-out hatched, pins green](runs/betanzos_dmc_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports,
registers and ordering rules in [doc/interface.rst](doc/interface.rst), and the
review findings with the test of each in [doc/design_review.rst](doc/design_review.rst).

## Status

Both revisions are signed off, and release 1.0.1 is declared below. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of the release commit built both
layouts, passed every own check, the timing models' check included, and
`signoff run --release` (version 1.6d) gave SIGNOFF PASS for `betanzos_dmc` (30
checks passed, `rebuilt` and `record` among them) and for `betanzos_dmc_narrow`
(31 checks passed, with its `[frozen]` comparison with the base), run rel-2. The
figures are in runs/signoff.csv, written by the `--record` runs of run rel-1 and
matched by rel-2. `signoff/pending` is empty. The RTL is frozen at `QUEUE_DEPTH` 2.

The targets against the measured figures of both revisions are given in the
following table. Timing rests on the SRAMs' typical-only views with a 10%
derate, so every slack is an estimate.

| Target | Specification | `betanzos_dmc` | `betanzos_dmc_narrow` | Run |
|---|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps uncertainty | met, setup +5.8 ps at SS (+227.2 TT, +279.4 FF) | met, setup +2.9 ps at SS (+201.6 TT, +276.6 FF) | rel-1, sign-off |
| Hold | met at SS and FF, 10 ps uncertainty | met, +2.1 ps worst | met, +1.6 ps worst | sign-off |
| Scan modes | shift and capture at 100 MHz | setup +4,554 ps, hold met | setup +4,511 ps, hold met | sign-off |
| Clock at the ports | port registers within 5% of the period of the mean arrival; clock slew at most 60 ps | port skew 17.0 ps, clock slew 23.7 ps | port skew 27.0 ps, clock slew 28.6 ps | sign-off |
| Clock latency, skew (registers, SS) | given to the top level | 372.2 ps, 47.8 ps | 389.6 ps, 71.3 ps | sign-off |
| Cells | about 50,000 | 57,450 synthesized, 52,945 without buffers and ties (5.9% above), 64,727 placed | same netlist, 65,321 placed | sign-off |
| SLVT share | at most 25% of cells | 8.2% | 8.2% placed | floorplan check |
| Outline and utilization | 228 um x 152 um at 50%; narrow at 55% | 34,656 um², 50.7% placed | 210.762 um x 152 um, 32,035.8 um², 55.3% placed | floorplan check, sign-off goals |
| Throughput | 64 bytes every 12 cycles (5333 bytes a kilocycle) | 5333 | 5333 | sign-off bench |
| Read return | at most 4 cycles from the last DFI read beat | 4 | 4 | sign-off bench |
| Port budgets | DFI 470 ps, requestor 645 ps, errors 590 ps, register 5 ns | constrained from the mean clock arrival; sdc and constrained passed | same | sign-off |
| Pins, keep-out, macros | sides, 0.82 W line, south-west keep-out empty | floorplan check passed, placed and routed | north and south pins at the base's coordinates, east order kept (`pin_compare.py` passed); floorplan check passed | floorplan check, pin comparison |
| Signal layers | M1 to M7 | routing passed, 0 markers | routing passed, 0 markers | sign-off |
| Static IR drop | within 3% per rail | VDD 2.46% (17.2 mV), VSS 2.44% | VDD 2.43% (17.0 mV), VSS 2.21% | sign-off |
| Power | none given | 81.2 mW in the workload at TT | 81.5 mW | sign-off |
| DRC, LVS | no class of error beyond a stock block's | passed (LVS by connectivity trace, no deck for the kit) | passed | sign-off |
| Equivalence | netlist equal to the RTL | equiv and rtl passed | equiv, rtl and frozen (ports, logic, pin order) passed | sign-off |
| Coverage, mutants | 90% of lines and branches; mutants caught | 100% lines, 99.2% branches; 30 of 30 and 20 of 20 mutants caught | same | sign-off |
| Scan | 16 chains, one domain each, none ending on a synchronizer's first stage | 16 chains of 9,965 flops shift correctly on the routed netlist | same | own checks of rel-1 |
| Timing models | match the routed block | within tolerance at every port group, SS and FF | same | `make liberty-model-check`, rel-1 |

Timing, power and IR drop rest on the SRAMs' typical-only views and are
estimates. Throughput holds whenever every requestor has a read and a write
waiting, because frames carry one direction (design review DR-14); a requestor
that only reads while others mix gets every second bundle.

### Release 1.1 in progress

The RTL at the head of this repository carries new command tables that meet
the device's derated timing above 85 C (DR-21): `make schedule` passes with the
normal and the derated values and expects no miss, and `REFRESH.interval` is
taken in every frame. The read latency is now 55 + RDLAT − 4s cycles after the
bundle starts. The layouts, the committed views, runs/signoff.csv and every
layout figure above are still those of release 1.0.1 (commit 84ed67a), until
both revisions are built again from this RTL.

### Open items

- The bank-group values, the WCK timing, the CA truth table and the derated
  timing above 85 C were entered without the standard's text or a data sheet at
  hand (design review DR-20), and the write frame's slot 7 is ready exactly at
  its next activation (margin 0).
- The block cannot see the device's temperature, since it issues no mode
  register read. Software must lower `REFRESH.interval` to 13 (10 with PHY
  updates) before the device passes 85 C, from a temperature that the top level
  provides (specification, section 3.6). At or below 85 C a PHY update hold
  stretches one refresh interval past tREFI, which the device takes as a
  postponed refresh.
- The block's own IR drop takes 2.46% of the 3%, which leaves 0.54% to the top
  level's grid; the grid was not widened.
- Every slack, the clock latencies in the timing models and the power rest on
  the SRAMs' typical-only views with a 10% derate, so they are estimates.
- The capture-mode reset entry (crossing scheme other) rests on its reason; no
  test holds the resets through capture.
- The worst hold slack inside the block is +2.1 ps (+1.6 ps narrow) beyond the
  10 ps uncertainty, timed with the clock ports driven by `BUFx4_ASAP7_75t_L`.
  A top level that drives them with a slower edge, or times the block flat, can
  take that margin; flat timing inside a top level has not been run.
- Every build of the layouts ran on this machine at the same thread counts; no
  build on a second machine was compared.

## Release 1.0.1

Release 1.0.1 is declared at commit 84ed67a. Its layouts were built by `make
signoff` from a clean checkout of commit 2936b99 (run rel-1), whose flow inputs
are those of the release. The release commit adds the early timing models, the
committed text views with their `[[rebuilt]]` entries, the timing models' check
and the record of rel-1 (runs/signoff.csv, written unchanged by rel-1's
`--record` runs). On that build, `make signoff SIGNOFF_FLAGS=--release` of commit
84ed67a kept every stage by its input hashes, wrote the views again, passed every
own check, the timing models' check included, and gave SIGNOFF PASS with the
release bars for `betanzos_dmc` (30 checks, `rebuilt` and `record` among them)
and `betanzos_dmc_narrow` (31 checks, with `frozen`), in 2,368 s
(runs/signoff_release_1_0_1_base.txt, runs/signoff_release_1_0_1_narrow.txt,
runs/rel_1.rst). `make signoff SIGNOFF_FLAGS=--release` of commit 84ed67a on a
fresh clone with an empty build folder (run rel-2) then rebuilt both layouts
with the same ECO slacks, passed every part and gave SIGNOFF PASS with the
release bars on both levels, `rebuilt` 6 of 6 and `record` 17 of 17 each, in
10,227 s (runs/rel_2.rst, runs/signoff_rel_2_base.txt,
runs/signoff_rel_2_narrow.txt).

Changes since release 1.0:

- `make signoff` runs its parts side by side at pinned thread counts, writes the
  views of both revisions and runs the timing models' check; the flows and own
  checks took 2 h 24 min, the whole command about 2 h 56 min.
- The floorplan check's chain-end rule holds chains to the specification: no
  chain ends on a synchronizer's first stage, and a register that the sign-off
  configuration declares as a qualified crossing's source no longer counts. The
  narrow revision's chain 6, which ends on `parity_count[1]` behind the declared
  `access_write`, passes; the bad dump still fails on a synchronizer's first
  stage. `signoff/pending` is empty.
- Each corner's timing model has an early twin for hold, and
  `scripts/liberty_model_check.py` compares both revisions' models with their
  routed blocks at SS and FF in every port group (integration notes, section
  Timing models against the layout).
- The text views of both revisions are committed in `views/` and compared by
  sign-off's rebuilt check.
- The command tables were checked with the device's derated timing above 85 C
  (DR-21), and `.ci/run` was timed on an idle machine.

The layouts, the RTL, the netlists and every sign-off figure are those of
release 1.0.

## Release 1.0

Release 1.0 was declared at commit b24035a on layouts built stage by stage;
`signoff run --release` passed on both levels (runs/signoff_release_base.txt and
runs/signoff_release_narrow.txt). The floorplan check's chain-end rule then
failed on the narrow revision.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, KLayout's Python
module for the layout picture and, outside CI, rumur for the Murphi models.

## Hand-off views

`make signoff` writes the views of both revisions from their layouts after the
ECO: into `build/views` (`betanzos_dmc.*`) and `build/views_narrow`
(`betanzos_dmc_narrow.*`) the GDS, the LEF abstract, for SS and for FF a
Liberty timing model, its early twin for `read_liberty -min` and a SPEF (each
corner extracted and modelled in a session of its own), the routed netlist and
the functional SDC, which must read without any file of the flow or the
sign-off. `make views` and `make views-narrow` write them alone.

The views that a top level reads as text (abstract, the four timing models, SDC)
are committed in `views/betanzos_dmc` and `views/betanzos_dmc_narrow`; each
begins with a note naming the recipe, the run and the layout, and sign-off's
rebuilt check compares them with those just built. `make views-commit` copies
them from `build/` after a release run. The GDS (104 MB for the base, 106 MB for the
narrow revision), the netlist (8.5 MB) and the SPEF files (125 and 133 MB for
each corner) stay in `build/`. The
integration notes are in [doc/integration.rst](doc/integration.rst), with the
timing models' check against the layout.

## Narrow revision

`betanzos_dmc_narrow` is the same netlist in an outline of 210.762 um x 152 um,
which gives a strip of 17.238 um along the east edge to the neighbouring block and raises
utilization from 50% to 55%. It is an ECO of the frozen design. `make narrow`
places and routes the base's synthesized netlist again in `build/narrow`, with
the base's north, south and west pins in place, its east pins in order on the
new edge and its scan chain order. Its sign-off configuration is
`signoff/betanzos_dmc_narrow.toml`, with a `[frozen]` table that holds its ports,
logic and pin order to the base's final block, and
`scripts/pin_compare.py` checks the kept pins against the base's routed block
(runs/narrow_r1.rst).

## Test command

```
make ci
```

This runs the frame schedule check (with the derated check of DR-21), the
floorplan check's self-test, the four-state simulation and the kept-pin
comparison's self-test, then the testbench and mutants through `signoff run
--only lock,design,bench,coverage,mutants` beside the flow through placement with
the floorplan check and `signoff run --early`. Once the base is globally placed,
the narrow revision is placed beside the rest of the base's flow and gets the
floorplan check and its own `signoff run --early`. `.ci/run` calls it on a clean
checkout; on a clean clone of commit b43d084 with nothing else running it passed
in 1,134 s (18 min 54 s) on 15 cores, in 1,204 s for commit 315aad0 and in
1,381 s for commit 2735fdb. `make model` runs the Murphi models outside CI.
The layout picture is drawn by `scripts/layout_picture.py` from the dump that
`make final-checks` writes.

## Sign-off

```
make signoff
```

This rebuilds both revisions from a clean checkout to their ECO, writes their
views, runs every own check (those of CI, the floorplan check, scan shift and
kept pins on the routed blocks, and the timing models against the layouts) and
the whole sign-off of each level with `--record`, and fails at the end if any
part failed. The parts run side by side at pinned thread counts (base flow 8,
narrow flow 6, each sign-off 7), each with its log in `build/status`. On this
machine, with nothing else running, the whole command took 2 h 50 min with the
release bars (run rel-2). With the record committed, `make signoff
SIGNOFF_FLAGS=--release` is the release run.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the SRAM models |
| tb/, model/ | testbench and reference model |
| murphi/ | models of the metadata cache protocol |
| constraints/ | SDC by mode (func, shift, capture) |
| flow/ | ORFS settings and hooks (floorplan, pins, macros, grid, scan, clock tree, routing, ECO, views); flow/narrow/ those of the narrow revision |
| scripts/ | own checks (schedule, floorplan, scan shift, four-state, kept pins, timing models), view notes and early models, the layout picture |
| views/ | committed text views of both revisions (abstract, timing models, SDC), generated by `make signoff` |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | run records, report excerpts and the layout picture |
