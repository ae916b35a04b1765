# Gwangju-DTU

Gwangju-DTU is the sparse-resident depth unit of a GPU render backend, on ASAP7 at 1.0 GHz. Four copies of one hardened depth slice (`dtu_slice`) each test and update eight D32 depth samples per clock against a 16-tile cache held in four register-file macros. The top (`dtu_top`) translates each tile's 64 KB virtual page through a 4-way mapping cache, walks the page table in L2 on a miss, keeps a residency bit and a conservative 8-bit depth range for every page, and joins the slices to the L2 read and write channels and to a register port on its own clock. The unit has 25 SRAM macros and about 35,000 cells of its own logic at the first synthesis.

![dtu_top after its ECO](runs/pictures/dtu_top_eco.png)

The picture is the routed `dtu_top` after its ECO (run T11): the four slices in the west, the hub band between their rows running on into the east column, the bounds macros at the north-east and the mapping and residency macros below the east end of the band.

**The design is not signed off.** The slice is signed off: `signoff` gives SIGNOFF PASS on `dtu_slice` (run E9, [runs/slice_ir.rst](runs/slice_ir.rst)). The top is routed to GDS with its ECO (run T11, [runs/top_second_pass.rst](runs/top_second_pass.rst)) and still misses setup, IR drop, port skew, slews, port buffers on the slice buses and 5 router violations; flat timing and the total IR drop miss too. Every miss stands in `signoff/pending` with its figure and cause. The top's figures below come from a sign-off run of the layout and timing checks only (`--only`, see the record); the top's gate-level tests and equivalence pass on T11, and its bench, coverage and mutant checks were last run in full in M1 and run in CI. `make signoff` has not yet run from end to end in one piece. The RTL was frozen at `1bdf347`; the bounds merge changed after freeze, with the report that called for it (see the plan, RTL freeze).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz, setup slack >= 0 | sign-off: slice +10.48 ps; top -108.5 ps (L2 read response id into `u_l2_rd`), output -165.9 ps at `l2_wr_addr[37]`; flat timing -227.5 ps | E9, T11 |
| hold at FF | slack >= 0 with 8 ps uncertainty | sign-off: slice +7.62 ps, top func -1.7 ps, top shift -14.5 ps at SS (M1: -332 ps); flat timing func -2.6 ps, shift -65.7 ps at SS | E9, T11 |
| samples per clock, hit workload | 32 | 32 | signoff bench, E9 and M1 |
| translation hit, request to response at the slice | 6 cycles | assertion in `dtu_top` holds in every RTL bench run | signoff bench, M1 |
| slice utilization | 54% | floorplan sized at 54% of the synthesised area; 63% routed after the ECO | R12, E9 |
| channel between slice columns | at most 12 um | 11.8 um | M1 (own check) |
| SLVT share | at most 35% of cells | slice 8.8% after the Vt swaps; top 3.7% in M1 | E9, M1 |
| cells | slice at most 44,000, top at most 28,000 | slice 17,093, top 19,596 (synthesis) | E9, M1 |
| layers | slice M1-M6, top M7, M8-M9 supply | held by `scripts/check_floorplan.tcl` on both final databases | M1 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice 0.37% VDD, 0.33% VSS; top 2.61% and 2.98% fed at the bumps; total 2.98% and 3.31% | E9, T11 |
| port budgets | one set holds in all four placements | not yet: flat timing misses setup from the scan inputs into `u_slice1` (-99 ps) and hold into the bounds unit at FF (-2.6 ps) | T11 (flat timing) |
| gate-level simulation | every test at every start state | slice 24 of 24; top 24 of 24 on the ECO netlist, and equivalence passes | E9, T11 |
| bench coverage | 90% of lines and branches | top 99.4% lines, 99.0% branches; slice 100% and 100% | E9, M1 |
| bench mutants | 26 of 30, 14 of 20 control | pass at both levels (top 28 of 30 and 18 of 20) | E9, M1 |
| DRC, LVS, routing | clean | slice: 0 router violations, DRC and LVS pass (ASAP7 has no antenna rules); top: DRC and LVS pass (the deck ran on 152 of 760 windows, as sign-off samples them), 5 router violations | E9, T11 |
| scan shift through every chain | every chain | slice 4 chains, top 19 chains, pass on the ECO netlists | T11 |
| flat timing across both levels | every target | fails in both modes, figures in `signoff/pending` | T11 |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit. C10 is the CI sequence run in a clean clone with an empty home folder at `76cfc92`: 9 of 9 steps passed in 13 min 37 s.

## What is open

- Top setup: the L2 port buffers added in T11 and the ECO's full reroute cost the L2 input and output paths up to 166 ps; the mapping macros' address path of M1 now passes.
- Top IR drop 2.61% and 2.98% against its 2.4% share: the M8 and M9 mesh now spreads the bump current, and the rest is in the M7 straps every 10.8 um over the slices.
- Top port skew 63.2 ps against 50 ps at the L2 channel registers, and 6 clock pins at 79.6 ps of slew at TT against 60 ps.
- 74 pins over the 320 ps slew limit after the ECO's reroute; the 1,201 fragment and pass ports have no buffer at the top, since no row lies under those buses, and buffers in the band cost 41 to 58 ps (run T10).
- 5 router violations after the ECO's reroute, at the slice-edge obstructions that the top added for LVS.
- Flat timing: the scan inputs, moved east of the register port in T11, reach `u_slice1` 99 ps late in func; shift hold -65.7 ps.
- Every round of either level's ECO reroutes the whole block, which moves the worst endpoints; the slice now ends its ECO with Vt swaps that need no routing.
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
