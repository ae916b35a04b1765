# Gwangju-DTU

Gwangju-DTU is the sparse-resident depth unit of a GPU render backend, on ASAP7 at 1.0 GHz. Four copies of one hardened depth slice (`dtu_slice`) each test and update eight D32 depth samples per clock against a 16-tile cache held in four register-file macros. The top (`dtu_top`) translates each tile's 64 KB virtual page through a 4-way mapping cache, walks the page table in L2 on a miss, keeps a residency bit and a conservative 8-bit depth range for every page, and joins the slices to the L2 read and write channels and to a register port on its own clock. The unit has 25 SRAM macros and about 35,000 cells of its own logic at the first synthesis.

![dtu_top after its ECO, run F20](runs/pictures/dtu_top_eco_f20.png)

The picture is the routed `dtu_top` of release 1.2 after its ECO (run F20): the four slices in the west above the port rows along the south edge, the hub band between their rows running on into the east column, the bounds macros at the north-east and the mapping and residency macros below the east end of the band.

**Release 1.2, signed off.** Release 1.2 is the design at `fb73e80`. Run F21, `make signoff` from a fresh clone of that commit with an empty build folder and 8 threads, gave `SIGNOFF PASS dtu_slice: 28 passed` and `SIGNOFF PASS dtu_top: 30 passed`, and every project check passed (`sign-off: nothing failed`, 170 min 57 s, [runs/power_on_assertions.rst](runs/power_on_assertions.rst)). Its figures and the `runs/signoff.csv` that it wrote equal those of run F20 on `e4060e0` ([runs/top_eco_area_flat.rst](runs/top_eco_area_flat.rst)). Between the two commits the RTL changed only in simulation-only assertion code, so both levels' `synth.v` are byte-equal, and the bench gained the power-on runs from random starts. Commits after `fb73e80` change only records and documents. F18, on `3ab260d`, had missed the top's cell area goal (3,658.9 um2 against 3,650 um2) and flat timing (-35.61 ps); the top's ECO now sizes large repeaters down and repairs the fragment inputs inside their budget. `signoff run --release` on F21's build gave `SIGNOFF PASS dtu_slice: 29 passed` and `SIGNOFF PASS dtu_top: 31 passed` (run V1), and `make handoff RUN_NAME=F21` wrote every view, read each SDC on its own and passed its flat timing (run H4).

Release 1.2 mends four faults of 1.1 at their causes ([runs/ports_and_commands.rst](runs/ports_and_commands.rst)):

- Each reset now closes the handshake ports of its domain without a clock edge, through a synchroniser whose two flip-flops the low reset clears. From a random power-on state no L2 request or write beat, fragment ready, pass mask or register acknowledge is presented at any edge while its reset is low. A request or beat pending when `core_rst_n` falls is now withdrawn, and the drain lasts its full 256 cycles.
- FLUSH, INVAL_PAGE, INVAL_ALL and CLEAR_RES end when the write-back and the reduction that the top held at each slice's answer have reached the L2 and the bounds. FLUSH is now acknowledged while packets go on under a slow L2, and no beat reaches an invalidated page's old frame after the acknowledge.
- `make handoff` writes SDCs that read on their own, with the common constraints inline and the port budgets against a named register clock pin.

Interface (Registers and Resets), the plan and the integration notes state the new behaviour. The bench gained a port monitor in every run and directed cases of the first three faults in `test=commands`, each of which fails on the design at `319af48`.

**Release 1.1** is the design at `2d5cbb9`, signed off by run F17 ([runs/release_f17.rst](runs/release_f17.rst)). It recovered area under the goals that the limits hold: at most 20,500 placed cells and 3,100 um2 of cells in the slice and 26,000 and 3,650 um2 at the top, so at most 108,000 cells in the flat design, against the 102,000 that the requirements estimate ([runs/area_recovery.rst](runs/area_recovery.rst)). **Release 1.0** is the design at `aa78811`, signed off by run F8 and repeated by run F9 ([runs/full_signoff_f8.rst](runs/full_signoff_f8.rst), [runs/release_repeat_f9.rst](runs/release_repeat_f9.rst)). Both still build from their release commits, `2d5cbb9` and `7684db5`.

| figure | 1.1 (F17) | 1.2 (F20, F21) |
|---|---|---|
| placed cells, slice / top / flat | 18,929 / 25,282 / 100,998 | 18,929 / 25,548 / 101,264 |
| cell area, slice / top (um2) | 2,951.7 / 3,620.8 | 2,951.7 / 3,614.9 |
| power, slice / top with slices (mW) | 38.12 / 214.52 | 38.12 / 214.61 |
| setup WNS at SS, slice / top / flat (ps) | +6.62 / +29.38 / +14.70 | +6.62 / +23.34 / +4.53 |
| hold WNS at FF, slice / top / flat (ps) | +1.83 / +6.34 / +6.34 | +1.83 / +4.60 / +4.60 |
| static IR drop, top plus slice, VDD / VSS | 1.78% / 2.08% | 1.78% / 2.08% |
| `make signoff` run time | 174 min 59 s | 214 min 12 s in F20 (beside A13 and CI for part of it), 170 min 57 s in F21 |

The slice is the same as in 1.1: its RTL is unchanged, and every figure of its sign-off equals F17's. Counted by kind with `make cell-count` on the top's ECO databases:

| kind | top 1.1 | top 1.2 |
|---|---|---|
| logic from synthesis | 17,272 | 17,484 |
| hold cells | 1,363 | 1,348 |
| port buffers | 1,955 | 1,922 |
| clock tree | 524 | 519 |
| design-rule repair | 4,163 | 4,259 |
| setup repair | 5 | 16 |
| total | 25,282 | 25,548 |

## Targets and results of release 1.2

Every figure is from run F21 (`make signoff` at `fb73e80`, [runs/power_on_assertions.rst](runs/power_on_assertions.rst)), whose figures equal those of F20, unless the last column says otherwise. WNS in ps.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz, setup slack >= 0 | sign-off: slice +6.62, top +23.34; flat timing +4.53 | F21 |
| hold at FF | slack >= 0 with 8 ps uncertainty | slice +2.78 in `func`, +1.83 in `shift`; top func +4.60, shift +6.71; flat timing func +4.60, shift +6.72 | F21 |
| samples per clock, hit workload | 32 | 32 in the RTL bench and in sign-off's gate-level run of the final top netlist with the slices (`FIGURE samples_per_clock 32.000`) | F21 |
| translation hit, request to response at the slice | 6 cycles | assertion in `dtu_top` holds in every RTL bench run and in 128 power-on runs from random starts at `LANES` 8 and 4 | F21 (bench), U7 |
| no port takes or presents a transfer in reset | from a random start state | port monitor in every bench run, on the RTL and in sign-off's gate-level runs from three random starts and all ones; four-state run | F21, U3 to U5, U7 |
| slice utilization | 54% | floorplan sized at 54% of the synthesised area; 57.9% routed after the ECO | F21 |
| outline | slice at most 7,323 um2, top at most 74,148 um2 | 7,322.2 and 74,147.8 um2 | F21 |
| channel between slice columns | at most 12 um | 11.8 um, held by the floorplan check | F21 (own check) |
| SLVT share | at most 35% of cells | slice 10.6%, top 4.2% of the cells that the floorplan check counts | F21 (own check) |
| cells at synthesis | slice at most 44,000, top at most 28,000 | slice 17,093, top 18,714 | F21 |
| placed cells (goals of 1.1) | slice at most 20,500, top at most 26,000, flat at most 108,000 | 18,929, 25,548 and 101,264 | F21 (sign-off, `make cell-count`) |
| cell area and power (goals of 1.1) | slice 3,100 um2 and 38.3 mW, top 3,650 um2 and 215.2 mW | slice 2,951.7 um2 and 38.12 mW, top 3,614.9 um2 and 214.61 mW | F21 |
| layers | slice M1-M6, top M7, M8-M9 supply | held by `scripts/check_floorplan.tcl` on both final databases, and by sign-off's routing check | F21 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice 0.24% VDD, 0.24% VSS; top 1.54% and 1.84% fed at the bumps; total 1.78% / 2.08% | F21 |
| port budgets | one set holds in all four placements | every slice pin group positive in all four placements, both modes, SS and FF; thinnest setup +4.5 ps, thinnest hold +15.9 ps ([doc/budgets.rst](doc/budgets.rst)) | F21 (flat timing) |
| clock tree | port skew 5% of the period, clock-pin slew 60 ps at TT | port skew at SS: slice 45.0 ps, top 35.2 ps; clock-pin slew: slice 27.2 ps, top 41.4 ps | F21 |
| slews and port buffers | 320 ps; a buffer at every port | 0 pins over at both levels, every port buffered | F21 |
| gate-level simulation | every test at every start state | slice 24 of 24, top 24 of 24 on the ECO netlists; equivalence passes | F21 |
| bench coverage | 90% of lines and branches | top 99.8% of lines and 99.6% of branches, slice 100% and 100% | F21 |
| bench mutants | 85% caught, 70% of control | top 26 of 30 and 19 of 20, slice 28 of 30 and 20 of 20 | F21 |
| DRC, LVS, routing | clean | both levels: 0 violations and 0 shorts in sign-off's routing check, DRC and LVS pass (ASAP7 has no antenna rules) | F21 |
| scan shift through every chain | every chain | slice 4 chains, top 19 chains, pass on the ECO netlists | F21 |
| flat timing across both levels | every target | passes in both modes at SS and FF (setup +4.53 ps, hold +4.60 ps) | F21 |

The flat design holds 101,264 standard cells after the ECOs (fill, decap and tap cells left out, the 25 macros aside), against the 102,000 that the requirements estimate (22,000 a slice and 14,000 at the top). The first synthesis gave 17,160 a slice and 17,415 at the top ([runs/lanes.rst](runs/lanes.rst)); `LANES` stays at 8, the count nearest 22,000 and the one that gives 32 samples per clock.

Sign-off's power figure, 214.61 mW for the top with its four slices (each counted at the 38.1 mW of the slice's own run), uses the activity of the gate-level workload run (`test=workload`) in `func` at TT. That run has no cell delays, so glitch power is left out, and the SRAM macros' power is the figure given for the IR analysis, so the total is an estimate.

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit. C37 is the CI sequence run in a clean clone with an empty home folder at `e4060e0`, the flow, design and constraints of release 1.2 with an empty `signoff/pending`: 9 of 9 steps passed in 20 min 11 s.

## What is open

- The slice's timing views give each pin one scalar setup and hold value, whatever the slew at the pin, so the top's own sign-off reads the slice boundary more kindly than flat timing. In F18 the top read `frag3_depth[129]` at +37.0 ps through the view and flat timing at -35.6 ps. The top's ECO therefore repairs the fragment inputs 70 ps inside their budget, a margin taken from that one path ([runs/top_eco_area_flat.rst](runs/top_eco_area_flat.rst)); the hub inputs have no such margin. Flat timing is the check of the boundary, and its thinnest setup is +4.53 ps in F20 (the hub inputs of `u_slice3`).
- The fragment buses of `u_slice2` and `u_slice3` fill M7 over `u_slice3`, so some fragment nets of `u_slice0` and `u_slice3` are routed round the slice through the channel and the band with repeaters there. Removing those repeaters made the routes worse (run A12), and the floorplan was not changed.
- `repair_timing -recover_power` stops with signal 11 on the top's ECO database (run E11). The ECO sizes large repeaters down by its own rule instead.
- The bench catches 26 of 30 mutants at the top, the least that the bar allows. Two survivors are new and cannot be seen at the ports: the slice compare of `tile_written` (only one write-back is due at a time, so clearing another slice's flag changes nothing) and a lost reset of the first stage of the register port's synchroniser (the acknowledge's own register is still held by the synchronous reset).
- `l2_rd_rsp_ready` is not closed in reset, because the drain takes responses while `core_rst_n` is low. At power-on it is undefined until the core's reset is applied, and the four-state run reads it as X for about 300 ns.
- Where the L2 or the host keeps running through a reset of the unit, the integration notes ask for the reset to come from a register on the port's clock, and for the L2's port logic to see `core_rst_n` so that it ends a burst that the fall left open (review findings W2 and W3). The bench does not model either.
- The directed cases of the three faults were run at `LANES` 4 only in a scratch copy with the parameter changed (runs U1 and U2). Sign-off runs the bench at `LANES` 8.
- In F18, F20 and F21 the top's route stage ended with 3 router violations (M4 spacing, M6 short), which the ECO's reroute cleared; in F11 to F17 it ended with none.
- Release 1.1 keeps less slack than 1.0, though every figure is positive: setup +6.62 ps in the slice against +10.48 ps and +29.38 ps at the top against +35.85 ps, hold +1.83 ps in the slice against +7.62 ps, and the thinnest setup path across a slice boundary +36.78 ps against +66.45 ps (a fragment input of `u_slice1`, on which the hold cells at the slice's port registers sit). How much of each loss comes from which change of 1.1 was not measured.
- The slice's ECO still inserts one delay cell a net, chosen from Liberty delays scaled by the one that was measured in place (HB1xp67, 12.6 ps at FF). The thinnest hold after its reroute was a buffered port register (+0.13 ps in A9, +1.83 ps in A10). In F17 the slice's thinnest hold is +2.78 ps in `func` (`frag_depth[126]` into `u_frag_in.port_packet[126]`) and +1.83 ps in `shift` (`scan_en` into `u_miss.fill_ppn[17]`).
- The slices' FF view has one clock-to-output arc an output, near the latest path, so the top reads hold from `zr_min`, `zr_max` and `zr_valid` into `u_bounds` up to 60.98 ps better than flat timing does (33.55 ps with the top ECO's early derate of 0.85 on the slices, run D2 in the area recovery record). Flat timing is the check of those paths. In F11 the thinnest hold across a slice boundary in flat timing was +20.85 ps and in F17 +23.43 ps (`u_slice0`, fragment inputs, shift at FF).
- After placement, `scan_out[16]` and `scan_out[17]` at the top read slews of 566 to 825 ps on the placement estimate, in F9 and in the area recovery's placements. Sign-off's slew check passes on the routed top, and the cause was not followed up.
- The ECO's clock steps read a net that they changed as no wire until the reroute. In F5 the chain step took two repeaters out of the detoured L2 branch on that reading, and they gained 13.9 ps on the extracted layout. The gate step leaves a gate alone when the same session changed its branch; the chain step has no such guard, and in F8 it found nothing to take out of that branch.
- In release 1.0 (F8, F9) the top's route stage ended with 6 router violations (M6 shorts at the slices' east edges), which the ECO's reroute cleared. In F11 it ended with none, routed no clock net again in the detour step, and took 21 min against 47.5 min in F9. Why the shorts went was not looked into.
- In release 1.0 the flat design's worst setup path, +13.89 ps in F8, lies inside `u_slice3` (`data_forward` to `u_depth.test_row[15]`); the slice's own sign-off reads its worst at +10.48 ps. The top's Vt swaps take every path under 20 ps.
- In release 1.0 the top's global routing stage ended with its worst setup path at -51.07 ps in F5 and F8, whose databases are the same up to that stage (F11: +2.45 ps). Run P7 showed that the legalization after the setup repair costs nothing (+1.16 ps before and after it), and that the loss comes when the incremental router routes the repaired nets again at the end of the stage, where `u_xlat.rsp_ppn[79]` sees a launch clock 51 ps after its capture clock. The ECO wins it back (+35.85 ps at sign-off in F8), but the stage itself is not fixed.
- In release 1.0 the thinnest hold across a slice boundary at FF in flat timing is +24.60 ps, at the fragment inputs of `u_slice3` (F3: +7.09 ps, the reduction into the bounds registers).
- The stage after the slice's ECO routes again only the signal nets that the router's check finds against a supply shape. The other 122 markers of that check on F17's slice lie between signal nets, and sign-off's routing check passed them. The top has no such stage; its routing check passed in F11, F16 and F17.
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

This is what `.ci/run` calls. It runs, in order: `signoff lock`; `signoff run` with `--only lock,design,bench,coverage,mutants` on both levels; the four-state reset run; the power-on runs from random start states; the slice flow through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; placement of both levels and the slice views, the top on the placed slice's views; `make check-floorplan`; and `signoff run --early` on both placed databases. It ends with a line `N passed, N failed`.

## Other targets

| target | what it does |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make fourstate` | four-state reset run in Icarus |
| `make power-on` | `test=power_on` from 64 random start states at `LANES` 8 and 4, RTL assertions on |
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
| `make handoff RUN_NAME=...` | the hand-off views of both levels, SDCs that are read back on their own, the pin order and flat timing into `build/handoff` (`scripts/handoff.sh`) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files, and a stage reruns when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, resets and the derivation of the sizes.
- `doc/interface.rst`: ports, registers and ordering rules, written to verify from.
- `doc/budgets.rst`: the slice's port budgets, and their slack in each of the four placements.
- `doc/models.rst`: the Murphi models.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
