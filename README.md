# Gwangju-DTU

Gwangju-DTU is the sparse-resident depth unit of a GPU render backend, on ASAP7 at 1.0 GHz. Four copies of one hardened depth slice (`dtu_slice`) each test and update eight D32 depth samples per clock against a 16-tile cache held in four register-file macros. The top (`dtu_top`) translates each tile's 64 KB virtual page through a 4-way mapping cache, walks the page table in L2 on a miss, keeps a residency bit and a conservative 8-bit depth range for every page, and joins the slices to the L2 read and write channels and to a register port on its own clock. The unit has 25 SRAM macros and about 35,000 cells of its own logic at the first synthesis.

![dtu_top after placement](runs/pictures/dtu_top_placed.png)

The picture is `dtu_top` after detailed placement (run T5): the four slices in the west, the hub band between their rows running on into the east column, the bounds macros at the north-east and the mapping and residency macros below the east end of the band.

**The design is not signed off.** The slice is routed to GDS, with its ECO, and has had full `signoff` runs; its misses are in `signoff/pending`. The top is placed and clocked, and its global routing now ends without overflow (runs G3 and T5), but its detailed routing, GDS and sign-off have not run yet. The RTL is frozen at `1bdf347` (see the plan, RTL freeze).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz, setup slack >= 0 | slice routed, after the ECO, in signoff's timing check +9.8 ps (E1); the slice with the new straps read -16.3 ps before its ECO (R11); top after its clock tree +6.8 ps (T4), and about -81 ps at global route in a trial with the earlier slice views | E1, R11, T4, G3 |
| hold at FF | slack >= 0 with 8 ps uncertainty | slice +0.2 ps after the ECO (signoff); top after its clock tree +8.7 ps | E1, T4 |
| samples per clock, hit workload | 32 | 32 | signoff bench, C1 |
| translation hit, request to response at the slice | 6 cycles | assertion in `dtu_top` holds in every bench run | signoff bench, C1 |
| slice utilization | 54% | floorplan sized at 54% of the synthesised area; 55% after placement, 62% routed | C4, R10 |
| channel between slice columns | at most 12 um | 11.8 um | C4 |
| SLVT share | at most 35% of cells | slice 11.7%, top 3.1% after placement | T2 |
| cells | slice at most 44,000, top at most 28,000 | slice 17,097, top 17,893 (synthesis) | C1 |
| layers | slice M1-M6, top M7, M8-M9 supply | held by `make check-floorplan` on the placed databases, and on the final ones in `make signoff` | C4 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice 0.605% VDD, 0.622% VSS after the straps over the tile cache, still over its 0.6% share (0.68% and 0.67% before, F1); top not measured; `scripts/total_ir.sh` fails for want of the top's run | R11 |
| port budgets and constraints | locked limits | `signoff --early` passes at both levels | C1 |
| bench coverage | 90% of lines and branches | top 99.4% lines, 99.0% branches; slice 100% and 100% | signoff coverage at `1bdf347` |
| bench mutants | 26 of 30, 14 of 20 control | pass at both levels (top 28 of 30 and 18 of 20, slice 28 of 30 and 20 of 20 at `1bdf347`) | signoff mutants |
| DRC, LVS, routing | clean | slice: 0 router violations, DRC and LVS checks pass (ASAP7 has no antenna rules); top: global routing 0 overflow, not routed in detail | F1, G3 |
| scan shift through every chain | every chain | slice 4 chains of 990 and 991 pass; top only on its placed database | `make scan-shift` |
| flat timing across both levels | every target | not run: `scripts/flat_timing.sh` needs the top's final netlist and SPEF; on the slice alone it matches the slice's sign-off within 0.4 ps | own checks record |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit. C1, C2 and C4 are the CI sequence run in a clean clone with an empty home folder (C4 at `1b952fa`: 9 of 9 steps passed in 14 min 2 s; placed setup WNS slice +26.5 ps, top +2.1 ps).

## What is open

- The top's detailed routing, GDS, hand-off views and sign-off, then flat timing (`scripts/flat_timing.sh`, which fails today on the missing top netlist and SPEF) and the total IR drop (`scripts/total_ir.sh`, which fails today on the missing top IR run). `make signoff` runs the whole sequence and has not been run to its end.
- Top timing on global-route parasitics: a trial with the slice's earlier views (scratch run after G3) read -81 ps of setup at SS after repair, on the page-bounds merge, where one bit of `u_bounds.op_vpage` drives 162 loads across both bounds channels, and -7.7 ps of hold at FF. The record of the top's global routing gives the path.
- The slice after the strap change (run R11): setup at SS -16.3 ps before the ECO, on `mem_rd_valid` to the fill clock gate's enable, and IR 0.605% and 0.622% against 0.6%. Its ECO (E2) read -7.37 ps of setup and +2.67 ps of hold, but ended with 1,950 router violations in its report, so it is not a usable database. A rerun of the ECO stage with the changed log check was stopped before it ended. The slice's sign-off figures in the table are still those of E1 and F1.
- Mutant survivors: the victim pointer bits and the order of the bounds sweep (both free by the specification), a bit of the reduction key for negative depths (every negative depth reads as code 0), and the slice's translation-done flag outside the wait state (no response can arrive there), and the count terms of the residency queue's full condition (the queue never holds more than two of its four entries). [runs/mutants.rst](runs/mutants.rst) lists them.
- The slice's `mem_wr_ready` input reaches the tile-cache read address without a register inside the slice; it passes against its 500 ps budget but is at risk once the top's wire replaces the budget.
- Both levels rely on the macros holding their read data between reads, as our models do (see the plan, Memories).
- The protocol model checks data across two slices only with one depth value, because the full model did not finish in five minutes (see the document "Protocol models").
- The top reads a copy of the slice LEF without its M6 obstruction and puts that obstruction into its own database, because OpenROAD's global router otherwise takes M7 over the slices as blocked (see the record of the top's global routing). The hand-off LEF keeps the full obstruction.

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
