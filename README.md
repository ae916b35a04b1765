# Gwangju-DTU

Gwangju-DTU is the sparse-resident depth unit of a GPU render backend, on ASAP7 at 1.0 GHz. Four copies of one hardened depth slice (`dtu_slice`) each test and update eight D32 depth samples per clock against a 16-tile cache held in four register-file macros. The top (`dtu_top`) translates each tile's 64 KB virtual page through a 4-way mapping cache, walks the page table in L2 on a miss, keeps a residency bit and a conservative 8-bit depth range for every page, and joins the slices to the L2 read and write channels and to a register port on its own clock. The unit has 25 SRAM macros and about 35,000 cells of its own logic at the first synthesis.

![dtu_top after its ECO, run F3](runs/pictures/dtu_top_eco.png)

The picture is the routed `dtu_top` after its ECO (run F3, not signed off): the four slices in the west above the port rows along the south edge, the hub band between their rows running on into the east column, the bounds macros at the north-east and the mapping and residency macros below the east end of the band.

**The design is not signed off.** The last complete run from a clean checkout is F3 (`make signoff` at `4d85c72`, [runs/full_signoff_f3.rst](runs/full_signoff_f3.rst)). It signed off the slice, `SIGNOFF PASS dtu_slice: 28 passed`, and every project check passed, flat timing included. The top missed on one check, the clock slew at 22 of its 4,265 clock pins (75.5 ps at TT against 60 ps), behind `reg_clk` leaf buffers that the tree builder had left far from their registers. The next clean run, F5 at `0972882`, moved those leaf buffers and signed off the slice again, but the top's ECO stopped in its reroute on overflow in the port rows ([runs/full_signoff_f5.rst](runs/full_signoff_f5.rst)). With the reroute fixed, the ECO and sign-off of the top on F5's build passed every check but the port skew of the 512 L2 data port registers: 62.0 ps at SS against 50 ps with buffers at their clock gates (run P6c), and 63.2 ps without them (run P10). The cause was one clock net, `clknet_1_1_0_core_clk`, which F5's global routing took 192.5 um round for pins 93.5 um apart (F3: 99 um). The top's route stage now routes such a clock net again alone, once every other net holds its tracks. On a copy of F5's build (run P12) it took that net 95.4 um, and the top then passed every sign-off check except the record of figures, which fails in a run that does not record: port skew 30.0 ps, clock-pin slew 42.2 ps, setup +35.85 ps ([runs/top_clock_detour.rst](runs/top_clock_detour.rst)). The signing run, `make signoff` from a clean checkout at that commit, has not finished yet. The RTL was frozen at `1bdf347`; the bounds merge and the L2 write-data select changed after freeze, with the reports that called for them (see the plan, RTL freeze).

## Targets and results

Figures are from run F3 at `4d85c72` unless the last column says otherwise. WNS in ps.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz, setup slack >= 0 | sign-off: slice +10.48, top +9.30; flat timing +0.85 | F3 |
| hold at FF | slack >= 0 with 8 ps uncertainty | slice +7.62; top func +8.62, shift +7.99; flat timing func +7.09, shift +7.09 | F3 |
| samples per clock, hit workload | 32 | 32 in the RTL bench and in sign-off's gate-level run of the final netlist with the slices | F3 |
| translation hit, request to response at the slice | 6 cycles | assertion in `dtu_top` holds in every RTL bench run | F3 (bench) |
| slice utilization | 54% | floorplan sized at 54% of the synthesised area; 63% routed after the ECO | F3 |
| outline | slice at most 7,323 um2, top at most 74,148 um2 | 7,322.2 and 74,148 um2 | F3 |
| channel between slice columns | at most 12 um | 11.8 um | F3 (own check) |
| SLVT share | at most 35% of cells | slice 8.8%, top 2.7% after the Vt swaps | F3 |
| cells | slice at most 44,000, top at most 28,000 | slice 17,093, top 19,962 (synthesis) | F3 |
| layers | slice M1-M6, top M7, M8-M9 supply | held by `scripts/check_floorplan.tcl` on both final databases, and by sign-off's routing check | F3 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice 0.37% VDD, 0.33% VSS; top 1.54% and 1.85% fed at the bumps; total 1.91% and 2.18% | F3 |
| port budgets | one set holds in all four placements | every slice pin group positive in all four placements, both modes, SS and FF ([doc/budgets.rst](doc/budgets.rst)) | F3 (flat timing) |
| clock tree | port skew 5% of the period, clock-pin slew 60 ps at TT | slice passes; top port skew passes, clock-pin slew **75.5 ps, 22 of 4,265 pins over**; on the current flow (P12, not a clean run) the port skew reads 30.0 ps at SS and the slew 42.2 ps | F3, P12 |
| slews and port buffers | 320 ps; a buffer at every port | 0 pins over at both levels, every port buffered | F3 |
| gate-level simulation | every test at every start state | slice 24 of 24, top 24 of 24 on the ECO netlists; equivalence passes | F3 |
| bench coverage | 90% of lines and branches | top 99.6% of lines and 99.4% of branches, slice 100% and 100% | F3 |
| bench mutants | 85% caught, 70% of control | top 28 of 30 and 19 of 20, slice 28 of 30 and 20 of 20 | F3 |
| DRC, LVS, routing | clean | both levels: 0 router violations, 0 shorts, DRC and LVS pass (top: 0 judged markers on 152 of 760 windows; ASAP7 has no antenna rules) | F3 |
| scan shift through every chain | every chain | slice 4 chains, top 19 chains, pass on the ECO netlists | F3 |
| flat timing across both levels | every target | passes in both modes at SS and FF | F3 |

Cells after the ECO (run F3), fill, decap and tap cells left out: 23,897 in the slice and 29,381 in the top besides the four slices, so 124,969 in the flat design of four slices and the top, against the 102,000 that the requirements estimate (22,000 a slice and 14,000 at the top). The first synthesis gave 17,160 a slice and 17,415 at the top ([runs/lanes.rst](runs/lanes.rst)); `LANES` stays at 8, the count nearest 22,000 and the one that gives 32 samples per clock. Placement, the clock tree, hold repair and the ECOs add about 40% to the slice and 70% to the top, mostly buffers from hold repair, design-rule repair and the ports.

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit. C26 is the CI sequence run in a clean clone with an empty home folder at `888c45f`, whose flow is that of the head: 9 of 9 steps passed in 12 min 59 s.

## What is open

- The top is not signed off in a clean run. F3 missed only on the clock slew at 22 `reg_clk` clock pins. The tree stage now moves a leaf buffer whose farthest register is more than 45 um away to the middle of its registers (`place_leaf_buffers` in `flow/top_clock.tcl`), and the repair at global routing may resize a port cell, which the legalization after it takes along (run P5). F5 ran both from a clean checkout, and its ECO's reroute stopped on overflow in the port rows; the reroute now lowers the router's layer reserve while overflow is left (run P6c). The port skew that P6c and P10 then missed came from a clock net on a detour in global routing, which the route stage now routes again (run P12). The ECO's clock steps still read a net that they changed as no wire until the reroute; in F5 the chain step took two repeaters out of the detoured branch on that reading, and they gained 13.9 ps on the extracted layout. The gate step leaves a gate alone when the same session changed its branch.
- The misses of F2 are closed in F3: the M6 shorts at the slices' east edges (0 in sign-off; the route stage alone still ends with 1 router violation there in F3 and 6 in F5, which the ECO's reroute clears), the hold path in shift after the reroute (now repaired by the two last hold sessions), the slew pin, the recorded figures, and flat timing at FF in func, where the ECO's hold repairs now also meet the port reference of the flat design (run P4).
- Setup at the top fell from +21.61 ps (F2) to +9.30 ps, on an L2 input path that flat timing reads at +0.85 ps, because the flat design's port reference stands later at SS. The top's Vt swaps now take every path under 20 ps (5 ps before).
- The top's global routing stage ends with its worst setup path at -51.07 ps in F5 (F3: +9.30 ps at the final stage). Run P7 showed that the legalization after the setup repair costs nothing (+1.16 ps before and after it), and that the loss comes when the incremental router routes the repaired nets again at the end of the stage, where `u_xlat.rsp_ppn[79]` sees a launch clock 51 ps after its capture clock. The ECO wins it back (+22.27 ps at sign-off in P6c), but the stage itself is not fixed.
- Hold in the slices' hub outputs at FF is thin in flat timing: +7.09 ps (`u_slice0`) and +8.38 ps (`u_slice1`), the reduction into the bounds registers.
- The slice's ECO still reroutes the whole slice. The top's ECO keeps the wires of the nets that it does not change.
- Mutant survivors: the victim pointer bits and the order of the bounds sweep (both free by the specification), a bit of the reduction key for negative depths (every negative depth reads as code 0), the slice's translation-done flag outside the wait state (no response can arrive there), and the count terms of the residency queue's full condition (the queue never holds more than two of its four entries). [runs/mutants.rst](runs/mutants.rst) lists them.
- Both levels rely on the macros holding their read data between reads, as our models do (see the plan, Memories). Every figure that depends on the macros rests on their typical-only timing views and is an estimate.
- The protocol model checks data across two slices only with one depth value, because the full model did not finish in five minutes (see the document "Protocol models").
- `make handoff` writes the views of both levels (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC, the pin order and flat timing) into `build/handoff`. On F3's build it wrote every view, found the committed pin order equal to the layout's, and flat timing passed ([runs/flat_timing_f3.rst](runs/flat_timing_f3.rst)); those views are preliminary, and release 1.0 waits for a signing run.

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
