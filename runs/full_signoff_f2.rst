Full sign-off from a clean checkout: F2
=======================================

Run F2 is ``make signoff`` in a fresh clone of ``0d0bfd5``, with an empty
build folder and 8 flow threads, beside the CI runs C18 and C19 and, from
its top ECO on, probe sessions of 6 to 8 threads. It rebuilt both levels
from synthesis to GDS, the ECOs included, ran ``signoff`` on both levels and
then the project's own checks. It took 147 min 35 s (real): the slice's
stages 27 min, the top's 98 min (41 of them in the ECO's reroute, which
started three times on pins without an access point), the top's sign-off
22 min.

Verdicts
--------

The slice signed off, the outline goal included (7,322.2 um2 against
7,323)::

    SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top did not::

    FAIL  electrical   fail slew/func/SS: 1 pins over; worst place8141/A 0.3214 ns (at most 0.32)
    FAIL  slack        fail hold/shift/FF: -0.013092 ns (at least 0), u_regs.core_rdata[0]$_SDFFCE_PN0P_/QN to
                       u_regs.reg_rdata[0]$_SDFFCE_PP1P_/D; 1 of 16658 endpoints miss
    FAIL  routing      fail rules/Short/M6: 6 in .../routing/violations.txt: inst:u_slice2 and net14505 at
                       217.628 125.072 um, inst:u_slice2 and net7764 at 217.660 123.024 um, inst:u_slice3 and
                       net16302 at 217.406 69.008 um and 3 more
    FAIL  record       fail cell_area_um2: 3910, recorded as 3781.3 (within 75.6)
    SIGNOFF FAIL dtu_top (not signed off): 27 passed; failed: routing, slack, electrical, record; not applicable:
      frozen, antenna, rebuilt

Everything else at the top passed: bench (16 of 16), coverage, mutants,
gate-level runs (24 of 24), equivalence, LVS, DRC (0 judged markers on 152
of 760 windows; 128,274 markers in 17 rules that stock blocks also break),
IR, crossings, clocks, the outline goal (74,148 um2) and the faults check.
Sign-off's gate-level run of the workload on the final netlist, the slices
flattened in, printed ``FIGURE samples_per_clock 32.000``
(``gatesim/final/run.test=workload.seed1.log``).

The project's checks::

    --- fourstate passed          FOURSTATE PASS (96 packets, checked until 4573000 ns)
    --- floorplan-slice passed    check_floorplan dtu_slice: PASS
    --- floorplan-top passed      check_floorplan dtu_top: PASS
    --- scan-shift passed         SCAN PASS
    --- total-ir passed           VDD 1.54 + 0.37 = 1.91 %, VSS 1.85 + 0.33 = 2.18 % against 3.00
    --- flat-timing FAILED        flat timing (top): shift_SS func_FF shift_FF
    sign-off: top flat-timing

Timing, per level, mode and corner (ps)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS, F2
     - setup SS, T20
     - hold SS, F2
     - hold FF, F2
     - hold FF, T20
   * - slice, func
     - +10.48
     - +10.48
     - +26.71
     - +7.62
     - +7.62
   * - slice, shift
     - +4,360
     - +4,360
     - +21.55
     - +7.62
     - +7.62
   * - top, func
     - +21.61
     - +8.3
     - +30.96
     - +8.52
     - +7.8
   * - top, shift
     - +448.5
     - +373.7
     - -10.25
     - -13.09
     - +5.6
   * - flat, func
     - +14.16
     - +7.57
     - +26.71
     - -0.75
     - +7.82
   * - flat, shift
     - +441.67
     - +364.46
     - -10.25
     - -13.09
     - +5.58

Setup gained 13 ps at the top. The L2 write-data select no longer reached
the worst paths at any stage. The ECO added 2,505 new or resized cells,
where T18's added 855; it started from setup -9.74 ps and hold -24.72 ps on
mixed parasitics. Its Vt swaps took 27 cells, and the super-low Vt share is
2.7% of 29,684 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - F2
     - T20
   * - IR drop, top, VDD and VSS
     - 1.54%, 1.85%
     - 1.54%, 1.85%
   * - IR drop, both levels, VDD and VSS
     - 1.91%, 2.18%
     - 1.91%, 2.18%
   * - router violations, top route stage
     - 4 (M6, at the slices' east edges)
     - 4 (T18)
   * - router violations, top after the ECO
     - 3
     - 0
   * - DRC markers judged
     - 0
     - 0
   * - slew over 320 ps
     - 1 pin (321.4 ps)
     - 0
   * - top cell area (um2)
     - 3,910
     - 3,781.3

The misses
----------

*M6 shorts.* The macro stage now obstructs M6 only across the slice's own M6
(its M5 obstruction's width), which the ECO did in T19 and T20. The route
stage still ended with 4 shorts on M6 and the ECO's reroute with 3, all at
the east edges of ``u_slice2`` and ``u_slice3``, at the new edge of the
obstruction instead of the outline. One of them (``net16302``) reads in the
DEF::

    NEW M7 ( 218064 59984 ) ( * 69008 )
    NEW M6 ( 217424 69008 ) ( 218064 * )
    NEW M7 ( 217424 69008 ) ( * 77776 )

The net climbs on the last M7 track east of the slice's M6 and jogs on M6 to
a track 8 nm outside the obstruction, where its via's M6 enclosure lies
inside it. The corridor between the slices' east edges and the east column
is full on M7, so the router jogs. In T19 and T20 the ECO cut the
obstruction back only before its reroute, and the freed strip of 0.6 um took
the nets with violations; with the cut from the start the router fills the
strip as well. Three probes on F2's databases, none of them a fix:

.. list-table::
   :header-rows: 1

   * - probe (F2's route database, 6 to 8 threads)
     - router violations after
   * - wires of the 4 nets removed and routed again
     - 2 shorts on M6
   * - obstruction edges moved out to the middle between two M7 tracks,
       wires of the 3 nets of the ECO removed
     - 6 (4 spacing and 2 end-of-line on M6)
   * - V6 obstructed 0.1 um either side of each edge, wires of the 4 nets
       removed
     - 7 (2 shorts and 2 cut spacing on V6, 2 shorts and 1 spacing on M6)

The router places vias in an obstructed cut layer too, so the edge cannot
be moved or guarded into a clean route. What is left is the demand on that
corridor, which the next pass must lower.

*Hold in shift.* The ECO repairs hold in shift on mixed parasitics before
its reroute. The reroute of 4,627 nets (T20: 1,313) left the path
``u_regs.core_rdata[0]`` to ``u_regs.reg_rdata[0]`` at -13.09 ps, and
nothing repairs hold after the reroute.

*Slew.* ``place8141/A`` is 1.4 ps over the limit after the reroute; the
design-rule repair ran before it.

*Record.* The top's cell area grew 3.4% over T20's recorded row, which the
record check allows to move 2%. ``scripts/signoff.sh`` now runs both levels
with ``--record``, so a signing run writes its own row.

*Flat timing in func at FF.* ``u_l2_rd.fill_valid[0]`` from
``l2_rd_rsp_id[2]`` reads -0.75 ps flat and passes in the top's sign-off.
Flat timing picks the port budget's reference register from the mean clock
arrival over every register, the slices' included, and took
``u_slice0/u_frag_in.port_packet[78]`` at 224.0 ps at FF. The capture
register's leaf buffer (``clkbuf_leaf_157_core_clk_regs``) runs late, to
298.4 ps, so with the minimum input delay of 0 the path is 0.75 ps short.
The ECO's hold repair, which already put ``hold15703`` on it, reads the
top's own reference, where the slices appear only through their views.

T21: hold and slew after the reroute, on F2's database
-------------------------------------------------------

Run T21 adds a stage between the ECO's reroute and its Vt swaps
(``flow/top_eco_hold.tcl``, stage ``eco_hold``), and ran it and the Vt-swap
stage on a copy of F2's top at ``8cfc060`` plus the new scripts, 8 threads.
It reads the reroute's extraction with the shift constraints, which gave
sign-off's figures exactly (hold -13.09 ps at FF, ``place8141/A`` at
321.45 ps), repairs design rules and then hold with a setup margin of 30 ps,
legalizes the 6 new cells and routes the 12 changed nets again::

    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    last hold and slew: 12 changed nets, 6 wires removed
    worst slack min 5.41

The Vt swaps then took the same 27 cells (setup +22.42 ps). Sign-off on it
(``--only slack,electrical,routing --out build/signoff/t21``)::

    FAIL  electrical   fail pending/*: nothing fails under the pending row dtu_top:electrical: remove the row
    FAIL  slack        fail pending/*: nothing fails under the pending row dtu_top:slack: remove the row
    ...   routing      rules/Short/M6: 2, inst:u_slice3 and net16302 at 217.406 68.240 um

So the stage clears the hold and slew misses, and the M6 shorts stay, since
it routes only the nets that it changes. With that, the top's ECO returns to
the T20 sequence for M6: the macro stage obstructs the whole slice again, and
the ECO cuts the obstruction back before its reroute. A clean run of the flow
at that commit has not been made.

T22: the ECO at ``b223703`` on T18's final database
---------------------------------------------------

Run T22 ran the top's four ECO sessions of ``b223703`` (the T20 sequence for
M6, the shared reroute procs and the new ``eco_hold`` stage) on a copy of
T18's final database, the one that T19 and T20 started from, with the
slice's views of E9, 8 threads:

* The reroute cut the four M6 obstructions back, removed the wires of the 4
  nets with router violations, and ended with 0 violations, with no restart
  on a pin without access (1,384 nets rerouted).
* ``eco_hold`` found no hold or slew miss and changed nothing.
* The Vt swaps took 419 cells (super-low Vt 5.1% of 27,323) and ended at
  setup +8.30 ps and hold +7.82 ps, T20's figures.

Sign-off on it (``--only slack,electrical,routing --out build/signoff/t22``)
found nothing under the rows of routing, slack and electrical::

    FAIL  electrical   fail pending/*: nothing fails under the pending row dtu_top:electrical: remove the row
    FAIL  slack        fail pending/*: nothing fails under the pending row dtu_top:slack: remove the row
    FAIL  routing      fail pending/*: nothing fails under the pending row dtu_top:routing: remove the row

T22 checks the ECO scripts, not the design of F2: T18's database has the
single L2 write-data select and the tree without the rehung gates.

P4: port budgets against the flat reference
-------------------------------------------

F2's flat miss at ``u_l2_rd.fill_valid[0]`` comes from the reference that
each timing run takes for the port budgets. The top's sign-off takes
``u_walker.pending_vpage[15]``, whose early arrival is 233.3 ps at FF, and
flat timing takes ``u_slice0/u_frag_in.port_packet[78]`` at 224.0 ps, since
its mean counts the slices' 15,844 registers with the top's 4,177. An input
path therefore has 9.3 ps less hold flat than at the top.

The ECO's hold repairs now compute the flat mean in the top's session: the
top's own mean, and the arrival at the four slice clock pins plus the
slice's latency file, weighted by register count (the latency file now
carries the slice's count). While each hold repair runs, the minimum input
delays of the clock's ports are moved to the earlier of the two references
and the minimum output delays to the later one, then set back. The last
hold session after the reroute now runs twice, in ``func`` and then in
``shift`` (stages ``eco_hold_func`` and ``eco_hold``).

Run P4 ran the two new sessions, the Vt swaps and flat timing on a copy of
F2's rerouted top at ``629144f`` plus these changes, with F2's slice, 8
threads (flat timing 4)::

    core_clk at SS: top reference 402.0 ps, flat mean 398.5 ps (top 402.6 ps over 4177 registers, slices 397.4 ps over 15844)
    core_clk at FF: top reference 250.5 ps, flat mean 236.4 ps (top 249.5 ps over 4177 registers, slices 232.9 ps over 15844)
    core_clk: minimum input delay -14.2 ps, output delay 0.0 ps on 1454 inputs and 436 outputs
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.

The session's offset (14.1 ps at FF, from midpoints of early and late
arrival) is wider than the 9.3 ps that the two early arrivals differ by, so
it errs on the safe side. ``fill_valid[0]`` was one of the six endpoints.
The ``shift`` session then repaired ``u_regs.core_rdata[0]`` as T21 did.

.. list-table:: Flat timing (ps) on F2's top and on P4's
   :header-rows: 1

   * - mode, corner
     - F2 setup
     - F2 hold
     - P4 setup
     - P4 hold
   * - ``func`` SS
     - +14.16
     - +26.71
     - +8.68
     - +26.71
   * - ``func`` FF
     - +237.97
     - -0.75
     - +232.94
     - +3.19
   * - ``shift`` SS
     - +448.5
     - -10.25
     - +441.67
     - +5.95
   * - ``shift`` FF
     - +665.52
     - -13.09
     - +665.49
     - +3.19

All four pass in P4. The top after the Vt swaps reads setup +14.98 ps and
hold +8.85 ps at its own reference (F2: +21.61 and +8.52), 48,059 um2 of
design area. The reroute in P4 still ends with F2's 2 router violations,
because F2's database carries F2's M6 sequence.

P4 also showed that ``odb::dbBox_destroy`` leaves an obstruction of a
master in place. The ``eco_hold`` stage of T21 meant to take the slices'
M6 obstruction off for its reroute and put it back after. The removal did
nothing, and a second session found the box twice. The stage now leaves the
obstruction as the reroute restored it. T21's few rerouted nets were
therefore routed with the obstruction in place too.

What was not done
-----------------

No second signing run: a rebuild from a clean checkout takes about 2.5
hours, which did not fit after F2 in this session. The closure items'
status is in the README.
