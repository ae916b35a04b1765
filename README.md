# Gwangju-DTU

Gwangju-DTU is the sparse-resident depth unit of a GPU render backend, on ASAP7 at 1.0 GHz. Four copies of one hardened depth slice (`dtu_slice`) each test and update eight D32 depth samples per clock against a 16-tile cache held in four register-file macros. The top (`dtu_top`) translates each tile's 64 KB virtual page through a 4-way mapping cache, walks the page table in L2 on a miss, keeps a residency bit and a conservative 8-bit depth range for every page, and joins the slices to the L2 read and write channels and to a register port on its own clock. The unit has 25 SRAM macros and about 35,000 cells of its own logic at the first synthesis.

![dtu_top after its ECO, run F2](runs/pictures/dtu_top_eco.png)

The picture is the routed `dtu_top` after its ECO (run F2, not signed off): the four slices in the west above the port rows along the south edge, the hub band between their rows running on into the east column, the bounds macros at the north-east and the mapping and residency macros below the east end of the band.

**The design is not signed off.** Run F2 is `make signoff` from a clean checkout at `0d0bfd5` ([runs/full_signoff_f2.rst](runs/full_signoff_f2.rst)). It signed off the slice, `SIGNOFF PASS dtu_slice: 29 passed`, and not the top, `SIGNOFF FAIL dtu_top (not signed off): 27 passed; failed: routing, slack, electrical, record`. The top misses on six M6 shorts at the east edges of two slices, one hold path in shift (-13.09 ps), one pin 1.4 ps over the slew limit, and a cell area 3.4% over its recorded row; flat timing fails on the same hold path and on one input path at FF (-0.75 ps). Each miss stands in `signoff/pending` with its figure. The top passed its sign-off once before, on the build of run T20 (`--out build/signoff/t20_final`), which no clean run has reproduced. The RTL was frozen at `1bdf347`; the bounds merge and the L2 write-data select changed after freeze, with the reports that called for them (see the plan, RTL freeze).

## Targets and results

Figures are from run F2 at `0d0bfd5` unless the last column says otherwise. WNS in ps.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz, setup slack >= 0 | sign-off: slice +10.48, top +21.61; flat timing +14.16 | F2 |
| hold at FF | slack >= 0 with 8 ps uncertainty | slice +7.62; top func +8.52, shift **-13.09** (one path, also -10.25 at SS); flat timing func **-0.75**, shift **-13.09** | F2 |
| samples per clock, hit workload | 32 | 32 in the RTL bench and in sign-off's gate-level run of the final netlist with the slices | F2 |
| translation hit, request to response at the slice | 6 cycles | assertion in `dtu_top` holds in every RTL bench run | F2 (bench) |
| slice utilization | 54% | floorplan sized at 54% of the synthesised area; 63% routed after the ECO | F2 |
| outline | slice at most 7,323 um2, top at most 74,148 um2 | 7,322.2 and 74,148 um2 | F2 |
| channel between slice columns | at most 12 um | 11.8 um | F2 (own check) |
| SLVT share | at most 35% of cells | slice 8.8%, top 2.7% after the Vt swaps | F2 |
| cells | slice at most 44,000, top at most 28,000 | slice 17,093, top 19,962 (synthesis) | F2 |
| layers | slice M1-M6, top M7, M8-M9 supply | held by `scripts/check_floorplan.tcl` on both final databases, and by sign-off's routing check | F2 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice 0.37% VDD, 0.33% VSS; top 1.54% and 1.85% fed at the bumps; total 1.91% and 2.18% | F2 |
| port budgets | one set holds in all four placements | every slice pin group positive in all four placements, both modes, SS and FF ([doc/budgets.rst](doc/budgets.rst)) | F2 (flat timing) |
| clock tree | port skew 5% of the period, clock-pin slew 60 ps at TT | both levels pass sign-off's clocks check | F2 |
| slews and port buffers | 320 ps; a buffer at every port | slice 0 over; top **1 pin over** (321.4 ps), every port buffered | F2 |
| gate-level simulation | every test at every start state | slice 24 of 24, top 24 of 24 on the ECO netlists; equivalence passes | F2 |
| bench coverage | 90% of lines and branches | both levels pass sign-off's coverage check | F2 |
| bench mutants | 26 of 30, 14 of 20 control | pass at both levels | F2 |
| DRC, LVS, routing | clean | slice: 0 router violations, DRC and LVS pass; top: DRC 0 judged markers on 152 of 760 windows, LVS passes, **6 M6 shorts** in sign-off's routing check (ASAP7 has no antenna rules) | F2 |
| scan shift through every chain | every chain | slice 4 chains, top 19 chains, pass on the ECO netlists | F2 |
| flat timing across both levels | every target | func at SS passes; **fails** on hold in shift and at FF in func | F2 |

Cells after the ECO (run F2), fill, decap and tap cells left out: 23,897 in the slice and 29,680 in the top besides the four slices, so 125,268 in the flat design of four slices and the top, against the 102,000 that the requirements estimate (22,000 a slice and 14,000 at the top). The first synthesis gave 17,160 a slice and 17,415 at the top ([runs/lanes.rst](runs/lanes.rst)); `LANES` stays at 8, the count nearest 22,000 and the one that gives 32 samples per clock. Placement, the clock tree, hold repair and the ECOs add about 40% to the slice and 70% to the top, mostly buffers from hold repair, design-rule repair and the ports.

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit. C20 is the CI sequence run in a clean clone with an empty home folder at `b223703`: 9 of 9 steps passed in 12 min 35 s.

## What is open

- The top is not signed off in a clean run (F2). The misses, their causes and what the flow does about them now:
  - M6 shorts at the east edges of `u_slice2` and `u_slice3`, where routes on the last M7 tracks east of the slice's M6 jog down to M6 and the via's enclosure reaches the slice's M6. F2 obstructed only the slice's own M6 from the macro stage on, and the route stage (4) and the ECO's reroute (3) both ended with shorts at the new edge; moving that edge between tracks and guarding V6 along it did not clear them on F2's database. The flow is back to T20's sequence, a whole-slice obstruction for routing that the ECO cuts back before its reroute, which ended with 0 in T19, T20 and T22 (the ECO at `b223703` on T18's database, where sign-off's routing, slack and electrical checks pass), so the route stage alone still ends with these shorts. The cause is the demand on the M7 corridor east of the slice column, which no pass has lowered.
  - One hold path in shift, `u_regs.core_rdata[0]` to `u_regs.reg_rdata[0]`, -13.09 ps at FF, and `place8141/A` 1.4 ps over the slew limit, both left by the ECO's reroute. A new stage after the reroute (`flow/top_eco_hold.tcl`) repairs hold and design rules on the extracted layout and routes only the changed nets; on F2's database (run T21) sign-off's slack and electrical checks then pass, with hold +5.41 ps in shift.
  - The top's recorded figures (`runs/signoff.csv`) are T20's; `make signoff` now records both levels.
  - Flat timing at FF in func: `u_l2_rd.fill_valid[0]` from `l2_rd_rsp_id[2]`, -0.75 ps, which the top's sign-off passes. Flat timing takes the port budgets' reference register from the mean clock arrival over every register, and picks one in `u_slice0` at 224.0 ps at FF, while the capture register's leaf buffer runs late (298.4 ps); the ECO's hold repair reads the top's own reference.
  - These changes have not had a clean `make signoff` yet; that run is the next step.
- Setup at the top gained 13 ps over T20 (+21.61 ps). The L2 write-data select, now 16 registers, no longer reaches the worst paths. The top's clock gates are hung on the root where the tree builder had reached them over a detour (runs G4 and G5).
- Hold in the slices' hub outputs at FF is thin in flat timing: +3.22 ps (`u_slice0`) and +3.84 ps (`u_slice1`), the reduction into the bounds registers.
- The slice's ECO still reroutes the whole slice. The top's ECO keeps the wires of the nets that it does not change.
- Mutant survivors: the victim pointer bits and the order of the bounds sweep (both free by the specification), a bit of the reduction key for negative depths (every negative depth reads as code 0), the slice's translation-done flag outside the wait state (no response can arrive there), and the count terms of the residency queue's full condition (the queue never holds more than two of its four entries). [runs/mutants.rst](runs/mutants.rst) lists them.
- Both levels rely on the macros holding their read data between reads, as our models do (see the plan, Memories). Every figure that depends on the macros rests on their typical-only timing views and is an estimate.
- The protocol model checks data across two slices only with one depth value, because the full model did not finish in five minutes (see the document "Protocol models").
- `make handoff` writes the views of both levels (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC, the pin order and flat timing) into `build/handoff`. On F2's build it wrote every view, found the committed pin order equal to the layout's, and stopped at flat timing, which fails there.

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
| `make handoff RUN_NAME=...` | the hand-off views of both levels, the pin order and flat timing into `build/handoff` (`scripts/handoff.sh`) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files, and a stage reruns when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, resets and the derivation of the sizes.
- `doc/interface.rst`: ports, registers and ordering rules, written to verify from.
- `doc/budgets.rst`: the slice's port budgets, and their slack in each of the four placements.
- `doc/models.rst`: the Murphi models.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
