# Gwangju-DTU

Gwangju-DTU is the sparse-resident depth unit of a GPU render backend, on ASAP7 at 1.0 GHz. Four copies of one hardened depth slice (`dtu_slice`) each test and update eight D32 depth samples per clock against a 16-tile cache held in four register-file macros. The top (`dtu_top`) translates each tile's 64 KB virtual page through a 4-way mapping cache, walks the page table in L2 on a miss, keeps a residency bit and a conservative 8-bit depth range for every page, and joins the slices to the L2 read and write channels and to a register port on its own clock. The unit has 25 SRAM macros and about 35,000 cells of its own logic at the first synthesis.

![dtu_top after placement](runs/pictures/dtu_top_placed.png)

The picture is `dtu_top` after detailed placement (run C1): the four slices in the west, the hub band between their rows, the bounds macros at the north-east and the mapping and residency macros at the east end of the band.

**The design is not signed off.** The slice is routed to GDS and has had a full `signoff` run (F1: 24 checks passed, the misses are in `signoff/pending`). The top has its scan chains and clock tree but is not routed: its global routing overflows over the south slices and needs a floorplan change.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz, setup slack >= 0 | slice routed, after the ECO, in signoff's timing check +9.8 ps; top after its clock tree +6.8 ps | E1, T4 |
| hold at FF | slack >= 0 with 8 ps uncertainty | slice +0.2 ps after the ECO (signoff); top after its clock tree +8.7 ps | E1, T4 |
| samples per clock, hit workload | 32 | 32 | signoff bench, C1 |
| translation hit, request to response at the slice | 6 cycles | assertion in `dtu_top` holds in every bench run | signoff bench, C1 |
| slice utilization | 54% | floorplan sized at 54% of the synthesised area; 55% after placement | C1 |
| channel between slice columns | at most 12 um | 11.8 um | C1 |
| SLVT share | at most 35% of cells | slice 11.7%, top 3.1% after placement | T2 |
| cells | slice at most 44,000, top at most 28,000 | slice 17,097, top 17,893 (synthesis) | C1 |
| layers | slice M1-M6, top M7, M8-M9 supply | held by `make check-floorplan` on the placed databases | C1 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice 0.68% VDD, 0.67% VSS (over its 0.6% share); top not measured | F1 |
| port budgets and constraints | locked limits | `signoff --early` passes at both levels | C1 |
| bench coverage | 90% of lines and branches | top 99.4% lines, 99.0% branches; slice 100% and 100% | signoff coverage at `1bdf347` |
| bench mutants | 26 of 30, 14 of 20 control | pass at both levels (top 28 of 30 and 18 of 20, slice 28 of 30 and 20 of 20 at `1bdf347`) | signoff mutants |
| DRC, LVS, routing | clean | slice: 0 router violations, DRC and LVS checks pass (ASAP7 has no antenna rules); top not routed | F1 |
| scan shift through every chain | every chain | slice 4 chains of 990 and 991 pass; top only on its placed database | `make scan-shift` |
| flat timing across both levels | every target | not run (no routed top) | -- |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its commit. C1 and C2 are the CI sequence run in a clean clone at commits `3f349f9` and `c931dfa` (C2: 9 of 9 steps passed in 14 min 5 s; placed setup WNS slice +26.5 ps, top +1.8 ps).

## What is open

- The top's routing: a global-route trial overflowed by 167,169 (M5 and M6 over the south slices, where the slice abstract leaves the top only M7); then its GDS, the hand-off views, `make signoff` and the project's own checks for flat timing, total IR drop, clock slew, channels, SLVT share and pin order on the final layout (`scripts/signoff.sh` fails each by name until it exists).
- The slice's IR drop (0.68% against its 0.6% share), which needs straps over the tile-cache macros, and the slice views for the top, still written before the ECO.
- Mutant survivors: the victim pointer bits and the order of the bounds sweep (both free by the specification), a bit of the reduction key for negative depths (every negative depth reads as code 0), and the slice's translation-done flag outside the wait state (no response can arrive there), and the count terms of the residency queue's full condition (the queue never holds more than two of its four entries). [runs/mutants.rst](runs/mutants.rst) lists them.
- The slice's `mem_wr_ready` input reaches the tile-cache read address without a register inside the slice; it passes against its 500 ps budget but is at risk once the top's wire replaces the budget.
- Both levels rely on the macros holding their read data between reads, as our models do (see the plan, Memories).
- The protocol model checks data across two slices only with one depth value, because the full model did not finish in five minutes (see the document "Protocol models").

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow. `make model` also needs Debian's `rumur`, which it does not install; CI does not run it. `scripts/install.sh` installs the Debian packages that CI uses and fails when a tool is missing.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs, in order: `signoff lock`; `signoff run` with `--only lock,design,bench,mutants` on both levels; the four-state reset run; the slice flow through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; placement of both levels and the slice views; `make check-floorplan`; and `signoff run --early` on both placed databases. It ends with a line `N passed, N failed`.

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

`build/` may be a link to a cache folder; every result is rebuilt from the committed files, and a stage reruns when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, resets and the derivation of the sizes.
- `doc/interface.rst`: ports, registers and ordering rules, written to verify from.
- `doc/budgets.rst`: the slice's port budgets.
- `doc/models.rst`: the Murphi models.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
