# Betanzos-DMC

Betanzos-DMC is a two-channel LPDDR5X-6800 memory controller with fixed-latency
inline SEC-DED ECC for an automotive safety SoC. It serves eight requestors on one
x32 device run as two x16 channels. Each channel runs a frame of eight 12-cycle
bundles, one per requestor, and every read returns a fixed number of cycles after
its bundle starts, hit or miss in the on-chip metadata cache that holds the check
bytes. The block is hardened flat in ASAP7 at 850 MHz as `betanzos_dmc`, and the
same netlist again in a narrower outline as `betanzos_dmc_narrow`.

![Routed betanzos_dmc of release 1.1: SRAMs red, cells grey-blue, hold buffers orange, clock buffers dark blue, spare cells magenta, keep-out hatched, pins green](runs/betanzos_dmc_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports,
registers and ordering rules in [doc/interface.rst](doc/interface.rst), and the
review findings with the test of each in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.1 is built but not declared. Both revisions were rebuilt from an
empty build folder at the RTL of commit 0775f3b, frozen again at `QUEUE_DEPTH`
2, whose register port crossing clears its `reg_clk` side from the first
`reg_clk` edge of a reset, so that register accesses around a short reset are
lost or performed as the Interface Specification states (runs/function_fn7.rst).
`make signoff` at that commit (run rel-5) built both layouts (route-8 and
narrow-r4), but the base's first ECO round stopped on a router error
(DRT-1231). The ECO now routes again after that error (commit 5a16b48), and the
base's ECO was finished with it. `make signoff` on the tree of 5a16b48 (run rel-5b) kept
every stage by its input hashes, wrote the views, passed every own check and
gave SIGNOFF PASS for both levels (runs/rel_5.rst). The figures are in runs/signoff.csv,
written by that run. One own check misses: the base's placed utilization is
51.1% against 50% +-1, because the die area locked at the first RTL freeze does
not follow the later freezes, and it stands in `signoff/pending`. The release
run, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, has not been
run for 1.1. Release 1.0.1, declared below, stays the release of record until then.

The targets against the measured figures of both revisions in run rel-5b are
given in the following table. Timing rests on the SRAMs' typical-only views with
a 10% derate, so every slack is an estimate.

| Target | Specification | `betanzos_dmc` | `betanzos_dmc_narrow` | Run |
|---|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps uncertainty | met, setup +7.1 ps at SS (+205.9 TT, +265.3 FF) | met, setup +7.3 ps at SS (+212.9 TT, +268.7 FF) | rel-5b, sign-off |
| Hold | met at SS and FF, 10 ps uncertainty | met, +1.3 ps worst | met, +2.3 ps worst | rel-5b, sign-off |
| Scan modes | shift and capture at 100 MHz | setup +4,498 ps, hold met; between the clocks hold is not checked in capture, where a capture cycle pulses one clock (integration notes, section Test), nor in shift, where every such path ends at a deselected D input | setup +4,591 ps, hold met, the same exceptions | rel-5b, sign-off |
| Clock at the ports | port registers within 5% of the period of the mean arrival; clock slew at most 60 ps | port skew 17.7 ps, clock slew 20.1 ps | port skew 23.6 ps, clock slew 22.3 ps | rel-5b, sign-off |
| Clock latency, skew (registers, SS) | given to the top level | 362.7 ps, 40.3 ps | 365.7 ps, 71.9 ps | rel-5b, sign-off |
| Cells | about 50,000 | 57,666 synthesized, 53,148 without buffers and ties (6.3% above), 65,687 placed with 882 spare cells | same netlist, 66,009 placed with 742 spare cells | rel-5, rel-5b, sign-off |
| SLVT share | at most 25% of cells | 7.1% of the routed cells | 7.1% | rel-5b, floorplan check |
| Outline and utilization | 228 um x 152 um at 50%; narrow at 55% | 34,656 um², 51.1% placed: missed, pending | 210.762 um x 152 um, 32,035.8 um², 55.6% placed | rel-5b, floorplan check, sign-off goals |
| Throughput | 64 bytes every 12 cycles (5333 bytes a kilocycle) | 5333 | 5333 | rel-5b, sign-off bench |
| Read return | at most 4 cycles from the last DFI read beat | 4 | 4 | rel-5b, sign-off bench |
| Port budgets | DFI 470 ps, requestor 645 ps, errors 590 ps, register 5 ns | constrained from the mean clock arrival; sdc and constrained passed | same | rel-5b, sign-off |
| Pins, keep-out, macros | sides, 0.82 W line, south-west keep-out empty | floorplan check passed, placed and routed | north and south pins at the base's coordinates, east order kept (`pin_compare.py` passed); floorplan check passed | rel-5b, floorplan check, pin comparison |
| Signal layers | M1 to M7 | routing passed, 0 markers | routing passed, 0 markers | rel-5b, sign-off |
| Static IR drop | within 3% per rail | 2.46% (17.2 mV) worst rail | 2.43% (17.0 mV) | rel-5b, sign-off |
| Power | none given | 81.1 mW in the workload at TT | 81.2 mW | rel-5b, sign-off |
| DRC, LVS | no class of error beyond a stock block's | passed (LVS by connectivity trace, no deck for the kit) | passed | rel-5b, sign-off |
| Equivalence | netlist equal to the RTL | equiv and rtl passed | equiv and rtl passed; frozen (ports, logic, pin order) passed | rel-5b, sign-off |
| Coverage, mutants | 90% of lines and branches; mutants caught | 100% lines, 99.7% branches; 30 of 30 and 20 of 20 mutants caught | same | rel-5b, sign-off |
| Scan | 16 chains, one domain each, none ending on a synchronizer's first stage | 16 chains of 10,007 flops shift correctly on the routed netlist | same | rel-5b, own checks |
| Timing models | match the routed block within 15 ps | within it at every port group, SS and FF, up to 6.7 ps at a port and 7.4 ps in clock latency | within it, up to 8.3 ps at a port and 9.3 ps in clock latency | rel-5b, `make liberty-model-check` |

Timing, power and IR drop rest on the SRAMs' typical-only views and are
estimates. Throughput holds whenever every requestor has a read and a write
waiting, because frames carry one direction (design review DR-14); a requestor
that only reads while others mix gets every second bundle.

### Release 1.1

Release 1.1 removes the limit of release 1.0.1 that the device be held at or
below 85 C. Changes since release 1.0.1:

- New command tables that meet the device's derated core timings above 85 C
  (design review DR-21): each ACT-2 on a 6-cycle grid with its ACT-1 two cycles
  before, read columns at 49 + 8s and 51 + 8s, MWR and WR at 12s + 29 and
  12s + 35, CAS-WS_OFF and REF at 83 and 84 of the maintenance period. `make
  schedule` passes the normal and the derated values and expects no miss;
  the tables of release 1.0.1 are kept as a case that must fail the derated
  values. Throughput is unchanged, and the read latency is 55 + RDLAT − 4s
  cycles after the bundle starts (70 + RDLAT − 8s in release 1.0.1).
- `REFRESH.interval` is taken in every frame, so that software can lower it to
  13 (10 with PHY updates) above 85 C; the specification gives the sustained
  rates, the interval around a change and where the device's temperature must
  come from (section 3.6).
- Commit rounds in the register file (DR-22): both channels take a
  `SLOT_TABLE` or `TIMING` write in the same frame.
- Testbench: a hot setting of the device model with the derated timings and
  tREFI/2, the runs `test=hot` and `test=hot_change`, a split-commit phase with
  the assertion `settings_agree`, early write data beats and a write latency
  sweep, and tests for the mutants that survived; lines 100%, branches 99.7%,
  mutants 30 of 30 and 20 of 20 (runs/function_fn5.rst). The design review
  record adds DR-22 to DR-32.
- Spare cells in both layouts: 63 clusters of 14 tied-off gates (882 cells) in
  the base and 53 (742 cells) in the narrow revision (integration notes,
  section Spare cells).
- The timing models carry the block's derates, so a top level sets derates of
  1.0 on the block's instance and no other (integration notes, section
  Hand-off views).
- The ECO routes a net again where the router left a marker against an
  obstruction, with a guard band along the obstruction's edge for that round,
  and runs the router again after a pin without an access point (DRT-1231)
  with that pin's net unrouted (flow README, section ECO).
- After every core reset `dfiN_init_start` is raised again and falls only once
  `dfiN_init_complete` has been low since the release and is high again, so a
  PHY that stays initialized through `rst_n` initializes the device again
  before any command (Interface Specification, section Start-up). Release
  1.0.1 and the first layouts of 1.1 sent traffic to a device that
  `dfiN_reset_n` had reset. `test=reset_core` now runs with such a PHY
  (runs/function_fn6.rst).
- The register port crossing's write strobe and core-side flops take a copy of
  the crossing reset that changes only at `clk` edges, so `reg_rst_n` in the
  cycle of a register write lets the write be performed whole or not at all.
  The `reg_clk` side clears its handshake from the first `reg_clk` edge after a
  pin falls, and counts `csr_req` from that edge, so an access open when a short
  reset begins is lost and one raised in the first cycle of a reset or after
  its release is performed once (Interface Specification, section Where
  requests meet; `test=reset_reg`). `make reset-reach-check` checks that no
  net that falls with a reset pin reaches a flop that the reset does not
  clear.
- Between `clk` and `reg_clk`, hold is not checked in capture mode, because a
  capture cycle pulses one clock only, nor in shift mode, where every such path
  ends at the D input of a scan flop that `scan_en` deselects; the held-data
  reason stands for the functional mode alone.
- The pins were placed again by the flow. Every pin keeps its edge and group,
  but 2,765 of the 3,081 signal pins moved against release 1.0.1, by up to
  57.4 um (`dfi0_reset_n`), and 2,560 against the layouts of rel-4, by up to
  54.8 um (`dfi0_phyupd_req`), so a top level built on an earlier abstract must
  take the new one. The narrow revision
  keeps the base's pins.

Release 1.0.1 is rebuilt from its own commit: a clean checkout of 84ed67a with
`make signoff SIGNOFF_FLAGS=--release`, as in run rel-2, builds both of its
layouts and compares them with the views and the record committed there.

### Open items

- The base's placed utilization is 51.1% against 50% +-1 (`signoff/pending`).
  The requirements set the outline at RTL freeze for 50%, and the die area
  locked at the first freeze does not follow the freezes of release 1.1. The
  release is not declared while this stands.
- The bank-group values, the WCK timing, the CA truth table and the derated
  timing above 85 C were entered without the standard's text or a data sheet at
  hand (design review DR-20), and no check covers what the standard allows
  between the two parts of an activation (DR-32). At the derated values tRRD,
  tRCD and tRAS before a hit's precharge have no margin.
- The block cannot see the device's temperature, since it issues no mode
  register read. Software must lower `REFRESH.interval` to 13 (10 with PHY
  updates) before the device passes 85 C, from a temperature that the top level
  provides, and write it again after a reset of the core clock domain
  (specification, section 3.6; DR-29). At or below 85 C a PHY update hold
  stretches one refresh interval past tREFI, which the device takes as a
  postponed refresh; a PHY that holds every period needs 27 or less (DR-30).
- Two `SLOT_TABLE` or `TIMING` writes that land in one commit round are not
  tested; the bench commits each write before the next.
- The timing models differ from the flat blocks by at most 6.7 ps at a port
  and 7.4 ps in clock latency for the base, and 8.3 ps and 9.3 ps for the
  narrow revision (run rel-5b, runs/models.rst), within the 15 ps allowed. The
  base's outputs were 11 to 14 ps off in rel-4; why that offset is gone was not
  traced.
- The worst setup paths of the routed blocks of route-6 ended at the clock
  gates of the front end's queues (routed -28.8 ps, closed by the ECO); the
  RTL's RVT clock gate with 79 ps of setup is one cause, and a faster gate was
  not tried (runs/route_6.rst). Before their ECO the routed blocks of rel-5
  missed setup by 24.2 ps (base, 9 endpoints) and 17.4 ps (narrow, 50
  endpoints) and hold by 10.3 ps (60) and 1.6 ps (17); these paths were not
  read.
- The setup margins at SS are thin in both revisions (+7.1 ps base, +7.3 ps
  narrow), and the narrow revision's register skew is 71.9 ps (42.2 ps in
  rel-4n); neither was traced (runs/rel_5.rst).
- The base's first ECO round of rel-5 stopped with DRT-1231 at the `SE` pin of
  a flop that the repair had not touched. The router's run again in the same
  session carried the first run's 145 markers through its 64 iterations, and
  the second round's router, in a session of its own, found no marker; sign-off
  then passed routing and DRC. Where the markers came from was not traced
  (flow README, section ECO).
- The block's own IR drop takes 2.46% of the 3% (run rel-5b), which leaves 0.54% to the top
  level's grid; the grid was not widened.
- Every slack, the clock latencies in the timing models and the power rest on
  the SRAMs' typical-only views with a 10% derate, so they are estimates.
- The capture-mode reset entry (crossing scheme other) rests on its reason; no
  test holds the resets through capture. Capture mode also leaves hold between
  the clocks unchecked on the condition that a capture cycle pulses one clock;
  that rests on the test program, and no test checks it.
- A reset inside a register write is checked structurally by `make
  reset-reach-check`. The register accesses around short resets are simulated
  without delays at `QUEUE_DEPTH` 2 only; no timed simulation, in which a pin
  falls inside a flop's setup window, was run.
- The bench's register port driver raises `csr_req` at the `reg_clk` edge,
  which Verilator makes a blocking assignment, so outside the reset edge
  cases every access is taken as raised just before the edge (verification
  plan, section Not checked).
- The worst hold slack inside the block is +1.3 ps (+2.3 ps narrow, run rel-5b) beyond the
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
with OpenROAD and Yosys (with `read_slang`, also for the reset reach check), Verilator, Icarus Verilog, Python 3, KLayout's Python
module for the layout picture and, outside CI, rumur for the Murphi models.

## Hand-off views

`make signoff` writes the views of both revisions from their layouts after the
ECO: into `build/views` (`betanzos_dmc.*`) and `build/views_narrow`
(`betanzos_dmc_narrow.*`) the GDS, the LEF abstract, for SS and for FF a
Liberty timing model that carries the block's derates, its early twin for
`read_liberty -min` and a SPEF (each
corner extracted and modelled in a session of its own), the routed netlist and
the functional SDC, which must read without any file of the flow or the
sign-off. `make views` and `make views-narrow` write them alone.

The views that a top level reads as text (abstract, the four timing models, SDC)
are committed in `views/betanzos_dmc` and `views/betanzos_dmc_narrow`; each
begins with a note naming the recipe, the run and the layout, and sign-off's
rebuilt check compares them with those just built. `make views-commit` copies
them from `build/` after a release run. The GDS (105 MB for the base, 107 MB for the
narrow revision), the netlist (8.9 MB) and the SPEF files (128 and 134 MB for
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
floorplan check's self-test, the four-state simulation, the reset reach check
(no net that falls with `rst_n` or `reg_rst_n` reaches a flop that the reset does
not clear, with its self-test on the crossing of the first layouts of release
1.1), the mode exception check (each mode's hold exceptions between the clocks
carry that mode's reason) and the kept-pin comparison's self-test, then the
testbench and mutants through `signoff run
--only lock,design,bench,coverage,mutants` beside the flow through placement with
the floorplan check and `signoff run --early`. Once the base is globally placed,
the narrow revision is placed beside the rest of the base's flow and gets the
floorplan check and its own `signoff run --early`. `.ci/run` calls it on a clean
checkout; on a clean clone of commit b43d084 with nothing else running it passed
in 1,134 s (18 min 54 s) on 15 cores, in 1,204 s for commit 315aad0, in
1,381 s for commit 2735fdb, in 1,259 s for commit fe7d8f2 (the RTL and layout
flow of release 1.1 with the hot runs and spare cells), in 1,033 s for commit
afffbaf, with the reset fixes and the reset reach check, and in 1,011 s for
commit 4d75eee, with the mode exception check. `make model` runs the Murphi models outside CI.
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
release bars (run rel-2). From an empty build folder at the RTL of release 1.1
it took 6,941 s (1 h 56 min, run rel-4), with the flows and own checks in
1 h 48 min. With every stage kept, the views, own checks and both sign-offs
took 5,582 s (run rel-5b). With the record committed, `make signoff SIGNOFF_FLAGS=--release` is
the release run.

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
