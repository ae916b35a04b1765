# Gwangju-DTU

Gwangju-DTU is the sparse-resident depth unit of a GPU render backend, on ASAP7 at 1.0 GHz. Four copies of one hardened depth slice (`dtu_slice`) each test and update eight D32 depth samples per clock against a 16-tile cache held in four register-file macros. The top (`dtu_top`) translates each tile's 64 KB virtual page through a 4-way mapping cache, walks the page table in L2 on a miss, keeps a residency bit and a conservative 8-bit depth range for every page, and joins the slices to the L2 read and write channels and to a register port on its own clock. The unit has 25 SRAM macros and about 35,000 cells of its own logic at the first synthesis.

![dtu_top after routing](runs/pictures/dtu_top_final.png)

The picture is the routed `dtu_top` (run T8): the four slices in the west, the hub band between their rows running on into the east column, the bounds macros at the north-east and the mapping and residency macros below the east end of the band.

**The design is not signed off.** Both levels are routed to GDS and have had full `signoff` runs (run M1, [runs/signoff_run.rst](runs/signoff_run.rst)). The slice is OPEN on setup alone (-7.2 ps). The top FAILS on timing, IR drop, LVS shorts, DRC and several smaller checks, and flat timing and the total IR drop miss too. Every miss stands in `signoff/pending` with its figure and cause. The RTL was frozen at `1bdf347`; the bounds merge changed after freeze, with the report that called for it (see the plan, RTL freeze).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz, setup slack >= 0 | sign-off: slice -7.18 ps (6 endpoints, `cmd_valid` to `drop_page`), top -54.67 ps (mapping macro address); flat timing -76.01 ps | M1 |
| hold at FF | slack >= 0 with 8 ps uncertainty | sign-off: slice +7.62 ps, top func -3.76 ps, top shift -230 ps (-332 ps at SS, between the `reg_clk` and `core_clk` trees); flat timing func -28.06 ps at the slices' reduction outputs | M1 |
| samples per clock, hit workload | 32 | 32 | signoff bench, M1 |
| translation hit, request to response at the slice | 6 cycles | assertion in `dtu_top` holds in every RTL bench run | signoff bench, M1 |
| slice utilization | 54% | floorplan sized at 54% of the synthesised area; 63% routed after the ECO | R12, E8 |
| channel between slice columns | at most 12 um | 11.8 um | M1 (own check) |
| SLVT share | at most 35% of cells | top 3.7% on the final database; slice passes the same check | M1 (own check) |
| cells | slice at most 44,000, top at most 28,000 | slice 17,093, top 19,596 (synthesis) | M1 |
| layers | slice M1-M6, top M7, M8-M9 supply | held by `scripts/check_floorplan.tcl` on both final databases | M1 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice 0.366% VDD, 0.333% VSS; top 7.40% and 5.29%; total 7.77% and 5.62% | M1 |
| port budgets | one set holds in all four placements | not yet: flat hold misses from every slice into the bounds unit, and setup into `u_slice2` by 35 ps | M1 (flat timing) |
| gate-level simulation | every test at every start state | top failed in M1 from seed 2 on a slice assertion that fired before the first reset; passes after the assertions were armed by reset | M1, gatesim alone after it |
| bench coverage | 90% of lines and branches | top 99.4% lines, 99.0% branches; slice 100% and 100% | M1 |
| bench mutants | 26 of 30, 14 of 20 control | pass at both levels (top 28 of 30 and 18 of 20) | M1 |
| DRC, LVS, routing | clean | slice: 0 router violations, DRC and LVS pass (ASAP7 has no antenna rules); top: 0 router violations, 3 DRC markers, 4 LVS shorts | M1 |
| scan shift through every chain | every chain | slice 4 chains, top 19 chains (2,138 shifts), pass on the routed netlists | M1 |
| flat timing across both levels | every target | fails in both modes, table in the record of M1 | M1 |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit. C8 is the CI sequence run in a clean clone with an empty home folder at `5d7ac1e`: 9 of 9 steps passed in 14 min 23 s.

## What is open

- Top timing: the mapping macros' address path (-54.7 ps), the shift-mode hold between the two clock trees (the `reg_clk` tree is not balanced to `core_clk`, which one clock drives in shift), hold on `u_regs.core_rdata` scan inputs (-3.8 ps), port skew at the L2 channel registers (57 ps against 50), 45 pins over the slew limit and 1,228 ports without a buffer.
- Top IR drop 7.4% against its 2.4% share: the top's grid above M6 and its bump model are not yet sized for the slices' current.
- Top LVS: 4 shorts, three of them between top wires and the inside of a slice. The top's own M6 obstruction over each slice (our workaround for the global router, see the record of the top's global routing) does not cover the slice's M6 shapes everywhere. 3 DRC markers at (217.5, 119.7).
- The top's database was made with the placed slice's LEF; sign-off finds 12 obstruction layers that differ from the routed view.
- Flat timing: hold from the slices' reduction outputs into `u_bounds` misses by up to 28 ps at FF, which the top's sign-off with the slice's Liberty views does not show, so the slice budgets need a hold margin there.
- Slice setup -7.18 ps: every round of the ECO reroutes the whole slice, which moves the worst endpoint by 5 to 15 ps (runs E4 to E8). The best round by sign-off was E5 (-2.47 ps).
- `make signoff` stopped at the top's GDS in its first run (M1); the GDS rule is fixed, and the rest was run by hand. It has not yet run from end to end in one piece.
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

This is what `.ci/run` calls. It runs, in order: `signoff lock`; `signoff run` with `--only lock,design,bench,coverage,mutants` on both levels; the four-state reset run; the slice flow through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; placement of both levels and the slice views; `make check-floorplan`; and `signoff run --early` on both placed databases. It ends with a line `N passed, N failed`.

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
