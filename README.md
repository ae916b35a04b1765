# Gwangju-DTU

Gwangju-DTU is the sparse-resident depth unit of a GPU render backend, on ASAP7 at 1.0 GHz. Four copies of one hardened depth slice (`dtu_slice`) each test and update eight D32 depth samples per clock against a 16-tile cache held in four register-file macros. The top (`dtu_top`) translates each tile's 64 KB virtual page through a 4-way mapping cache, walks the page table in L2 on a miss, keeps a residency bit and a conservative 8-bit depth range for every page, and joins the slices to the L2 read and write channels and to a register port on its own clock. The unit has 25 SRAM macros and about 35,000 cells of its own logic at the first synthesis.

![dtu_top after its ECO](runs/pictures/dtu_top_eco.png)

The picture is the routed `dtu_top` after its ECO (run T20): the four slices in the west above the port rows along the south edge, the hub band between their rows running on into the east column, the bounds macros at the north-east and the mapping and residency macros below the east end of the band.

**The design is not yet signed off as a whole.** The slice is signed off: `signoff` gives SIGNOFF PASS on `dtu_slice` (run E9, [runs/slice_ir.rst](runs/slice_ir.rst)), and again when `make signoff` rebuilt it from a clean checkout (run F1, [runs/full_signoff.rst](runs/full_signoff.rst)). The top is routed to GDS with its ECO (run T20, [runs/top_fifth_pass.rst](runs/top_fifth_pass.rst)), and `signoff` gives SIGNOFF PASS on `dtu_top` for that build (`--out build/signoff/t20_final`); flat timing across both levels, the total IR drop and the scan shift pass on it too. `signoff/pending` is empty. What is missing is the one `make signoff` run from a clean checkout that the sign-off asks for: the last one (F1, at `b3d1b32`) predates the top's changes of runs T13 to T20, and the top has not been rebuilt that way since. The RTL was frozen at `1bdf347`; the bounds merge changed after freeze, with the report that called for it (see the plan, RTL freeze).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz, setup slack >= 0 | sign-off: slice +10.48 ps; top +8.3 ps; flat timing +7.57 ps | E9, T20 |
| hold at FF | slack >= 0 with 8 ps uncertainty | sign-off: slice +7.62 ps; top +7.8 ps at FF, and +5.6 to +11.0 ps in shift; flat timing +7.82 ps func, +5.58 ps shift | E9, T20 |
| samples per clock, hit workload | 32 | 32 | signoff bench, E9, F1 and T20 |
| translation hit, request to response at the slice | 6 cycles | assertion in `dtu_top` holds in every RTL bench run | signoff bench, T20 |
| slice utilization | 54% | floorplan sized at 54% of the synthesised area; 63% routed after the ECO | R12, E9 |
| channel between slice columns | at most 12 um | 11.8 um | F1 (own check) |
| SLVT share | at most 35% of cells | slice 8.8% after the Vt swaps; top 5.1% after its Vt swaps | E9, T20 |
| cells | slice at most 44,000, top at most 28,000 | slice 17,093, top 19,596 (synthesis) | E9, T20 |
| layers | slice M1-M6, top M7, M8-M9 supply | held by `scripts/check_floorplan.tcl` on both placed databases, and by sign-off's routing check | T18, T20 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice 0.37% VDD, 0.33% VSS; top 1.54% and 1.85% fed at the bumps; total 1.91% and 2.18% | E9, T20 |
| port budgets | one set holds in all four placements | flat timing passes across every slice boundary in both modes at SS and FF | T20 (flat timing) |
| clock tree | port skew 5% of the period, clock-pin slew 60 ps at TT | top passes at every corner (skew 42.5 ps, clock slew 56.9 ps) | T20 |
| slews and port buffers | 320 ps; a buffer at every port | top: 0 pins over (worst 291 ps at SS), every port buffered | T20 |
| gate-level simulation | every test at every start state | slice 24 of 24; top 24 of 24 on the ECO netlist, and equivalence passes | E9, T20 |
| bench coverage | 90% of lines and branches | top 99.4% lines, 99.0% branches; slice 100% and 100% | E9, M1 |
| bench mutants | 26 of 30, 14 of 20 control | pass at both levels | E9, T20 |
| DRC, LVS, routing | clean | slice: 0 router violations, DRC and LVS pass (ASAP7 has no antenna rules); top: 0 router violations, DRC with 0 judged markers on the 152 of 760 windows that the deck samples, LVS passes | E9, T20 |
| scan shift through every chain | every chain | slice 4 chains, top 19 chains, pass on the ECO netlists | T20 |
| flat timing across both levels | every target | passes in both modes at SS and FF | T20 |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit. C17 is the CI sequence run in a clean clone with an empty home folder at `6314afc`: 9 of 9 steps passed in 12 min 47 s.

## What is open

- `make signoff` has not run from a clean checkout since F1, so the whole design is not signed off in one run yet. The top's figures come from its sign-off runs on the build of T20 (`--out build/signoff/t20` and `t20_final`), and flat timing and the scan shift from the project's scripts on that build.
- Setup and hold margins at the top are thin: +8.3 ps setup at SS in the flow's view before sign-off, and hold +5.6 ps in flat timing of shift at FF.
- After each ECO reroute one path, the select of the 256 L2 write-data multiplexers into `u_l2_wr.l2_wr_data[199]`, fell by 100 to 170 ps, and the Vt swaps took it back. Its buffer tree is not reworked.
- `flow/eco_vt.tcl`, which the slice shares, still reads the SDC before the parasitics, so its port budgets count from a reference register picked without wires. The top's two ECO sessions read the budgets again after the parasitics.
- The macro stage obstructs M6 over the whole of each slice, and the route stage leaves M6 shorts at the slices' east edges (4 in T18); the ECO's reroute cuts the obstruction back and clears them. `flow/global_place.tcl` still says that no buffer can stand under the fragment pins, which the port rows have changed; the comment is left so that the slice's stages do not run again.
- `flow/top_global_route.tcl` repeats most of the slice's `flow/global_route.tcl`, without its hold repair.
- The slice's ECO still reroutes the whole slice. The top's ECO keeps the wires of the nets that it does not change.
- Mutant survivors: the victim pointer bits and the order of the bounds sweep (both free by the specification), a bit of the reduction key for negative depths (every negative depth reads as code 0), the slice's translation-done flag outside the wait state (no response can arrive there), and the count terms of the residency queue's full condition (the queue never holds more than two of its four entries). [runs/mutants.rst](runs/mutants.rst) lists them.
- The slice's `mem_wr_ready` input reaches the tile-cache read address without a register inside the slice.
- Both levels rely on the macros holding their read data between reads, as our models do (see the plan, Memories). Every figure that depends on the macros rests on their typical-only timing views and is an estimate.
- The protocol model checks data across two slices only with one depth value, because the full model did not finish in five minutes (see the document "Protocol models").

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow. `make model` also needs Debian's `rumur`, which it does not install; CI does not run it. `scripts/install.sh` installs the Debian packages that CI uses and fails when a tool is missing.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs, in order: `signoff lock`; `signoff run` with `--only lock,design,bench,coverage,mutants` on both levels; the four-state reset run; the slice flow through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; placement of both levels and the slice views, the top on the placed slice's views; `make check-floorplan`; and `signoff run --early` on both placed databases. It ends with a line `N passed, N failed`.

## Other targets

| target | what it does |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make fourstate` | four-state reset run in Icarus |
| `make scan-shift` | shift through every scan chain of the routed netlists of both levels in Icarus |
| `make model` | Murphi protocol and pipeline models (outside CI) |
| `make synth-slice`, `make synth-top` | ORFS synthesis |
| `make place-slice`, `make place-top` | floorplan to detailed placement, a database after each stage |
| `make abstract-slice` | the slice's LEF and one Liberty view per corner |
| `make check-floorplan` | floorplan, pin and layer targets on the placed databases |
| `make final-slice`, `make eco-slice` | the slice to GDS, its ECO and its routed views |
| `make eco-top` | the top's ECO, its GDS and picture |
| `make bump-sources` | the top's supply feed points under the bumps, into `signoff/dtu_top.toml` |
| `make global-route-top`, `make final-top` | the top through global routing, or to GDS |
| `make signoff` | every level to GDS, the `signoff` command on both levels, and the project's own checks (`scripts/signoff.sh`) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files, and a stage reruns when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, resets and the derivation of the sizes.
- `doc/interface.rst`: ports, registers and ordering rules, written to verify from.
- `doc/budgets.rst`: the slice's port budgets.
- `doc/models.rst`: the Murphi models.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
