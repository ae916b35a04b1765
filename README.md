# Gwangju-DTU

Gwangju-DTU is the sparse-resident depth unit of a GPU render backend, on ASAP7 at 1.0 GHz. Four copies of one hardened depth slice (`dtu_slice`) each test and update eight D32 depth samples per clock against a 16-tile cache held in four register-file macros. The top (`dtu_top`) translates each tile's 64 KB virtual page through a 4-way mapping cache, walks the page table in L2 on a miss, keeps a residency bit and a conservative 8-bit depth range for every page, and joins the slices to the L2 read and write channels and to a register port on its own clock. The unit has 25 SRAM macros and about 35,000 cells of its own logic at the first synthesis.

![dtu_top after its ECO, run F8](runs/pictures/dtu_top_eco.png)

The picture is the routed `dtu_top` after its ECO (run F8): the four slices in the west above the port rows along the south edge, the hub band between their rows running on into the east column, the bounds macros at the north-east and the mapping and residency macros below the east end of the band.

**Release 1.0, signed off.** Release 1.0 is the design at `aa78811`. Run F8, `make signoff` from a clean checkout at that commit with an empty build folder and 8 threads, gave `SIGNOFF PASS dtu_slice: 28 passed` and `SIGNOFF PASS dtu_top: 30 passed`, the outline goals included, and every project check passed: the four-state run, the floorplan checks of both levels, scan shift, total IR drop and flat timing ([runs/full_signoff_f8.rst](runs/full_signoff_f8.rst)). On F8's build `signoff run --release` passed on both levels with nothing open (`SIGNOFF PASS dtu_slice: 29 passed`, `SIGNOFF PASS dtu_top: 31 passed`), and `make handoff RUN_NAME=F8` wrote the views, found the committed pin order equal to the layout's, and passed flat timing ([runs/flat_timing_f8.rst](runs/flat_timing_f8.rst)). Run F9 then repeated `make signoff` and `make handoff` from a fresh clone at the release commit `7684db5`. Both levels signed off again and passed `signoff run --release` again, every figure in the table below read the same, and every database, netlist and view equals F8's byte for byte, the GDS and SPEF files apart from their date stamps ([runs/release_repeat_f9.rst](runs/release_repeat_f9.rst)). F8 closed the misses of the clean runs before it. F3 missed on the clock slew at 22 `reg_clk` pins, which the tree stage's leaf-buffer move cleared. On F5's build the port skew of the 512 L2 data port registers missed (62.0 ps at SS against 50 ps in run P6c, 63.2 ps in P10), because global routing had taken one clock net 192.5 um round for pins 93.5 um apart; the route stage now routes such a net again alone, and F8 reads 30.0 ps ([runs/top_clock_detour.rst](runs/top_clock_detour.rst)). The RTL was frozen at `1bdf347`; the bounds merge and the L2 write-data select changed after freeze, with the reports that called for them (see the plan, RTL freeze).

**Release 1.1, not signed off yet.** Release 1.1 recovers area under the goals that the limits now hold: at most 20,500 placed cells and 3,100 um2 of cells in the slice and 26,000 and 3,650 um2 at the top, so at most 108,000 cells in the flat design (4 x 20,500 + 26,000), against the 102,000 that the requirements estimate. The flow now orders the scan chains by the built clock tree, repairs hold with the kit's delay cells at margins measured on release 1.0's databases, clocks the tile-cache write ports ahead of the tree, drops 600 placement buffers behind the top's fragment ports and maps the top through ABC's area script ([runs/area_recovery.rst](runs/area_recovery.rst), and the plan's Hold repair). Run F11, `make signoff` from a fresh clone with an empty build folder, placed 18,904 cells in the slice and 25,276 at the top, 100,892 in the flat design, and met every area and power goal. It did not sign off. The slice failed setup (-29.14 ps into the fill clock gate's enable) and slew at FF (11 pins at 327 ps on one net), both left by its ECO, and the top passed everything but `levels`, which reads the slice's verdict. Every project check passed. The slice's ECO has been changed since, and runs A9 and A10 passed sign-off's slack, electrical and clock checks on the same routed slice. Run F14, `make signoff` from a fresh clone at `b5ef619`, passed both in the slice's sign-off, which then failed on the two pending rows themselves, since sign-off fails a pending row that nothing fails under. F14 was stopped there and both rows were taken out of `signoff/pending`. F11 was started at `bb9f054`, and before the top's synthesis its clone moved to `4db388e`, which changed only the top's synthesis settings and a record, so every slice stage ran on the same inputs as at `4db388e`. Run F13, `make signoff` from a fresh clone at `d58861e`, had not finished when this was written. Release 1.0 remains the signed-off release and builds from `7684db5`.

| figure | 1.0 (F9) | 1.1 so far (F11) |
|---|---|---|
| placed cells, slice / top / flat | 23,893 / 28,964 / 124,536 | 18,904 / 25,276 / 100,892 |
| cell area, slice / top (um2) | 3,288.5 / 3,855.9 | 2,950.4 / 3,622.1 |
| power, slice / top with slices (mW) | 38.27 / 215.13 | 38.12 / 214.45 |
| setup WNS, slice / top / flat (ps) | +10.48 / +35.85 / +13.89 | -29.14 / +26.84 / +20.24 |
| hold WNS at FF, slice / top / flat (ps) | +7.62 / +8.01 / +8.01 | +1.25 / +6.30 / +6.30 |
| static IR drop, top plus slice, VDD / VSS | 1.91% / 2.18% | 1.78% / 2.08% |
| `make signoff` run time | 172 min 59 s | 182 min (with other runs on the machine) |

The slice's setup figure of F11 is the miss named above. On F12's routed slice, which is F11's up to the ECO byte for byte, the revised ECO gave +6.62 ps of setup and +1.83 ps of hold (run A10, sign-off's slack, electrical and clock checks only). The top of F11 was built on F11's slice. Counted by kind with `make cell-count`:

| kind | slice 1.0 | slice F11 | top 1.0 | top F11 |
|---|---|---|---|---|
| logic from synthesis | 15,919 | 15,919 | 18,015 | 17,272 |
| hold cells | 5,574 | 922 | 3,950 | 1,331 |
| ECO hold cells | 399 | 60 | 0 | 0 |
| port buffers | 933 | 933 | 1,955 | 1,955 |
| clock tree | 527 | 531 | 503 | 514 |
| design-rule repair | 537 | 536 | 4,531 | 4,196 |
| setup repair | 4 | 3 | 10 | 8 |
| total | 23,893 | 18,904 | 28,964 | 25,276 |

## Targets and results of release 1.0

Every figure is from the signing run F8 (`make signoff` from a clean checkout at `aa78811`, [runs/full_signoff_f8.rst](runs/full_signoff_f8.rst)) unless the last column says otherwise, and its repeat F9 read the same. WNS in ps.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz, setup slack >= 0 | sign-off: slice +10.48, top +35.85; flat timing +13.89 | F8 |
| hold at FF | slack >= 0 with 8 ps uncertainty | slice +7.62; top func +8.17, shift +8.01; flat timing func +8.17, shift +8.01 | F8 |
| samples per clock, hit workload | 32 | 32 in the RTL bench and in sign-off's gate-level run of the final top netlist with the slices (`FIGURE samples_per_clock 32.000`) | F8 |
| translation hit, request to response at the slice | 6 cycles | assertion in `dtu_top` holds in every RTL bench run | F8 (bench) |
| slice utilization | 54% | floorplan sized at 54% of the synthesised area; 62.6% routed after the ECO | F8 |
| outline | slice at most 7,323 um2, top at most 74,148 um2 | 7,322.2 and 74,148 um2 | F8 |
| channel between slice columns | at most 12 um | 11.8 um, held by the floorplan check | F8 (own check) |
| SLVT share | at most 35% of cells | slice 8.4%, top 2.3% of the cells that the floorplan check counts | F8 (own check) |
| cells | slice at most 44,000, top at most 28,000 | slice 17,093, top 19,962 (synthesis) | F8 |
| layers | slice M1-M6, top M7, M8-M9 supply | held by `scripts/check_floorplan.tcl` on both final databases, and by sign-off's routing check | F8 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice 0.37% VDD, 0.33% VSS; top 1.54% and 1.85% fed at the bumps; total 1.91% and 2.18% | F8 |
| port budgets | one set holds in all four placements | every slice pin group positive in all four placements, both modes, SS and FF; thinnest +66.45 ps setup, +24.60 ps hold ([doc/budgets.rst](doc/budgets.rst)) | F8 (flat timing) |
| clock tree | port skew 5% of the period, clock-pin slew 60 ps at TT | port skew at SS: slice 47.5 ps, top 30.0 ps; clock-pin slew: slice 25.5 ps, top 42.2 ps | F8 |
| slews and port buffers | 320 ps; a buffer at every port | 0 pins over at both levels, every port buffered | F8 |
| gate-level simulation | every test at every start state | slice 24 of 24, top 24 of 24 on the ECO netlists; equivalence passes | F8 |
| bench coverage | 90% of lines and branches | top 99.6% of lines and 99.4% of branches, slice 100% and 100% | F8 |
| bench mutants | 85% caught, 70% of control | top 28 of 30 and 19 of 20, slice 28 of 30 and 20 of 20 | F8 |
| DRC, LVS, routing | clean | both levels: 0 router violations, 0 shorts, DRC and LVS pass (top: 0 judged markers on 152 of 760 windows; ASAP7 has no antenna rules) | F8 |
| scan shift through every chain | every chain | slice 4 chains, top 19 chains, pass on the ECO netlists | F8 |
| flat timing across both levels | every target | passes in both modes at SS and FF | F8 |

Cells after the ECO (run F8), fill, decap and tap cells left out and the macros counted: 23,897 in the slice and 28,973 in the top besides the four slices, so 124,561 in the flat design of four slices and the top, against the 102,000 that the requirements estimate (22,000 a slice and 14,000 at the top). The first synthesis gave 17,160 a slice and 17,415 at the top ([runs/lanes.rst](runs/lanes.rst)); `LANES` stays at 8, the count nearest 22,000 and the one that gives 32 samples per clock. Against the present synthesis (17,093 and 19,962), placement, the clock tree, hold repair and the ECOs add about 40% to the slice and 45% to the top, mostly buffers from hold repair, design-rule repair and the ports.

Sign-off's power figure, 215.1 mW for the top with its four slices (each counted at the 38.3 mW of the slice's own run), uses the activity of the gate-level workload run (`test=workload`) in `func` at TT. That run has no cell delays, so glitch power is left out, and the SRAM macros' power is the figure given for the IR analysis, so the total is an estimate.

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit. C29 is the CI sequence run in a clean clone with an empty home folder at `e3f69fc`, the release commit's flow and design with F9's records: 9 of 9 steps passed in 13 min 55 s.

## What is open

- Release 1.1 is not signed off. F11's slice missed setup and slew after its ECO. The revised ECO passed those checks on the same routed slice (A9, A10) and in F14's slice, but no full run has signed off yet. Release 1.1's hand-off, `signoff run --release` and the slack tables of `doc/budgets.rst`, which still come from release 1.0 (F9), wait for a run that signs off.
- The slice's ECO still inserts one delay cell a net, chosen from Liberty delays scaled by the one that was measured in place (HB1xp67, 12.6 ps at FF). The thinnest hold after its reroute was a buffered port register (+0.13 ps in A9, +1.83 ps in A10).
- The slices' FF view has one clock-to-output arc an output, near the latest path, so the top reads hold from `zr_min`, `zr_max` and `zr_valid` into `u_bounds` up to 60.98 ps better than flat timing does (33.55 ps with the top ECO's early derate of 0.85 on the slices, run D2 in the area recovery record). Flat timing is the check of those paths. In F11 the thinnest hold across a slice boundary in flat timing was +20.85 ps (`u_slice0`, fragment inputs, shift at FF).
- After placement, `scan_out[16]` and `scan_out[17]` at the top read slews of 566 to 825 ps on the placement estimate, in F9 and in the area recovery's placements. Sign-off's slew check passes on the routed top, and the cause was not followed up.
- The ECO's clock steps read a net that they changed as no wire until the reroute. In F5 the chain step took two repeaters out of the detoured L2 branch on that reading, and they gained 13.9 ps on the extracted layout. The gate step leaves a gate alone when the same session changed its branch; the chain step has no such guard, and in F8 it found nothing to take out of that branch.
- In release 1.0 (F8, F9) the top's route stage ended with 6 router violations (M6 shorts at the slices' east edges), which the ECO's reroute cleared. In F11 it ended with none, routed no clock net again in the detour step, and took 21 min against 47.5 min in F9. Why the shorts went was not looked into.
- The flat design's worst setup path, +13.89 ps in F8, lies inside `u_slice3` (`data_forward` to `u_depth.test_row[15]`); the slice's own sign-off reads its worst at +10.48 ps. The top's Vt swaps take every path under 20 ps.
- In release 1.0 the top's global routing stage ended with its worst setup path at -51.07 ps in F5 and F8, whose databases are the same up to that stage (F11: +2.45 ps). Run P7 showed that the legalization after the setup repair costs nothing (+1.16 ps before and after it), and that the loss comes when the incremental router routes the repaired nets again at the end of the stage, where `u_xlat.rsp_ppn[79]` sees a launch clock 51 ps after its capture clock. The ECO wins it back (+35.85 ps at sign-off in F8), but the stage itself is not fixed.
- In release 1.0 the thinnest hold across a slice boundary at FF in flat timing is +24.60 ps, at the fragment inputs of `u_slice3` (F3: +7.09 ps, the reduction into the bounds registers).
- The slice's ECO still reroutes the whole slice. The top's ECO keeps the wires of the nets that it does not change.
- Mutant survivors: the victim pointer bits and the order of the bounds sweep (both free by the specification), a bit of the reduction key for negative depths (every negative depth reads as code 0), the slice's translation-done flag outside the wait state (no response can arrive there), and the count terms of the residency queue's full condition (the queue never holds more than two of its four entries). [runs/mutants.rst](runs/mutants.rst) lists them.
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
| `make cell-count` | placed cells of both ECO databases by kind, with their area, into `build/reports/cell_count.txt`; fails when four slices and the top are over the `placed_cells` goals |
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
