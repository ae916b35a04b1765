Runs
====

One row for each run that decided something. Stages are those of
``flow/flow.mk``, and every run used 8 threads. Runs up to C1 used the SS
corner and placement parasitics with ideal clocks. From K1 on, clocks are
propagated, setup is read at SS and hold at FF, and routed runs are read
from extracted parasitics. Hold, global-route overflow and DRC are not
measured before routing, so those columns are empty until then; DRC here
counts the router's violations.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - ``8ebf438``
     - slice, top
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - --
     - `Lane count <lanes.rst>`_
   * - S2
     - ``80ee288``, ``LANES`` 4
     - slice
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - --
     - `Lane count <lanes.rst>`_
   * - P1
     - before ``8ebf438``
     - slice
     - detailed placement
     - -164.6
     - --
     - --
     - --
     - --
     - --
     - `Slice placement <slice_place_frag_ready.rst>`_
   * - P2
     - ``8ebf438``
     - slice
     - detailed placement
     - +34.1
     - 0
     - --
     - --
     - --
     - 3,886
     - `Slice placement <slice_place_frag_ready.rst>`_
   * - T1
     - before ``8ebf438``
     - top
     - detailed placement
     - -56.6
     - --
     - --
     - --
     - --
     - --
     - `Top placement <top_place_repair.rst>`_
   * - T2
     - ``8ebf438`` without the drain hold
     - top
     - detailed placement
     - +10.4
     - 0
     - --
     - --
     - --
     - 47,116
     - `Top placement <top_place_repair.rst>`_
   * - C1
     - ``3f349f9``
     - slice
     - detailed placement (CI)
     - +34.1
     - 0
     - --
     - --
     - --
     - 3,886
     - this table
   * - C1
     - ``3f349f9``
     - top
     - detailed placement (CI)
     - +3.4
     - 0
     - --
     - --
     - --
     - 47,230
     - this table
   * - K3
     - after ``9cb9d48``
     - slice
     - clock tree and repair
     - +3.5
     - 0
     - +3.0
     - --
     - --
     - 4,293
     - `Slice clock tree and routing <slice_clock_route.rst>`_
   * - R2
     - after ``9cb9d48``
     - slice
     - GDS
     - +8.8
     - 0
     - +7.0
     - 0
     - 0
     - 4,517
     - `Slice clock tree and routing <slice_clock_route.rst>`_
   * - R9
     - after ``9cb9d48``, port buffers
     - slice
     - GDS
     - -0.1
     - -0.1
     - -4.6
     - 0
     - 0
     - 4,401
     - `Slice clock tree and routing <slice_clock_route.rst>`_
   * - T4
     - after ``9cb9d48``
     - top
     - clock tree and repair
     - +6.8
     - 0
     - +8.7
     - 167,169 (trial)
     - --
     - 47,583
     - `Top clock tree <top_clock_tree.rst>`_

   * - C2
     - ``c931dfa``
     - slice, top
     - detailed placement (CI)
     - slice +26.5, top +1.8
     - 0
     - --
     - --
     - --
     - 3,879 and 47,272
     - this table

   * - E1
     - ``68a8d60``
     - slice
     - ECO on the routed database
     - +5.7 (signoff +9.8)
     - 0
     - +0.2
     - 0
     - 0
     - 4,402
     - `Slice ECO <slice_eco.rst>`_
   * - G1
     - ``4afa7e8``, T4's database
     - top
     - global route trial
     - --
     - --
     - --
     - 167,169
     - --
     - --
     - `Top global routing <top_global_route.rst>`_
   * - G2
     - scratch, T4's database
     - top
     - global route trial, M6 obstruction of the top
     - --
     - --
     - --
     - 11,112
     - --
     - --
     - `Top global routing <top_global_route.rst>`_
   * - G3
     - ``1b952fa``, earlier slice views
     - top
     - global route trial on the placed top
     - --
     - --
     - --
     - 0
     - --
     - --
     - `Top global routing <top_global_route.rst>`_
   * - R10
     - before ``1b952fa``
     - slice
     - ECO; sign-off grid check failed
     - +0.87
     - 0
     - +6.05
     - 0
     - 0
     - 4,414
     - `Slice IR drop <slice_ir.rst>`_
   * - R11
     - ``1b952fa``
     - slice
     - final, before the ECO; IR 0.605% VDD, 0.622% VSS
     - -16.28
     - -23.28
     - -13.96
     - 0
     - --
     - --
     - `Slice IR drop <slice_ir.rst>`_
   * - E2
     - ``b8cce87``
     - slice
     - ECO of R11, second routing round after DRT-1231
     - -7.37
     - -7.37
     - +2.67
     - 0
     - 1,950 in the router's report
     - --
     - `Slice IR drop <slice_ir.rst>`_
   * - E3
     - ``a6b1dc3``
     - slice
     - ECO of R11 with the whole block routed again (trial)
     - +0.63
     - 0
     - +1.54
     - 0
     - 0
     - --
     - `Slice IR drop <slice_ir.rst>`_
   * - R12
     - ``58135d8``
     - slice
     - final, before the ECO; IR 0.365% VDD, 0.333% VSS
     - +5.19
     - 0
     - -2.88
     - 0
     - 0
     - --
     - `Slice IR drop <slice_ir.rst>`_
   * - E4
     - ``a6b1dc3``
     - slice
     - ECO of R12, margins 6 and 8 ps
     - -2.37
     - -2.37
     - -3.21
     - 0
     - 0
     - --
     - `Slice IR drop <slice_ir.rst>`_
   * - E5
     - ``a6b1dc3`` and margins 12 and 15 ps
     - slice
     - ECO of R12; sign-off's slack check -2.47 setup, +6.87 hold
     - -5.61
     - -5.61
     - +6.81
     - 0
     - 0
     - --
     - `Slice IR drop <slice_ir.rst>`_
   * - E6
     - ``a1792c4`` and drive-2 step
     - slice
     - ECO of R12
     - -7.41
     - -7.41
     - +7.68
     - 0
     - 0
     - --
     - `Slice IR drop <slice_ir.rst>`_
   * - E7
     - E6 and load moves
     - slice
     - ECO of R12
     - -9.83
     - -49.84
     - +9.52
     - 0
     - 0
     - --
     - `Slice IR drop <slice_ir.rst>`_
   * - E8
     - ``a923908``
     - slice
     - ECO of R12, the slice's database for the sign-off run
     - -10.14
     - -43.07
     - +8.06
     - 0
     - 0
     - --
     - `Slice IR drop <slice_ir.rst>`_
   * - E9
     - ``06c0add``
     - slice
     - Vt swaps on the routed slice, signed off
     - +10.48
     - 0
     - +7.62
     - 0
     - 0
     - --
     - `Slice IR drop <slice_ir.rst>`_
   * - T6
     - ``7f5bd68``
     - top
     - global route (trial, E4 views)
     - -23.81
     - -497.83
     - +1.88
     - 0
     - --
     - --
     - `Top global routing <top_global_route.rst>`_
   * - T7
     - ``171b5e3``
     - top
     - placement
     - +42.88
     - 0
     - --
     - --
     - --
     - 47,355
     - `Top global routing <top_global_route.rst>`_
   * - T8
     - ``a923908``
     - top
     - global route (flow stage), views of E8
     - -15.42
     - -24.53
     - +6.24
     - 0
     - --
     - 47,716
     - `First make signoff run <signoff_run.rst>`_
   * - T8
     - ``a923908``
     - top
     - final, extracted
     - -54.67
     - -589.13
     - -3.76
     - 0
     - 0
     - 47,716
     - `First make signoff run <signoff_run.rst>`_
   * - M1
     - ``a923908``
     - slice, top
     - sign-off of both levels (slice OPEN, top FAIL) and own checks
     - -7.18 slice, -54.67 top
     - --
     - +7.62 slice, -332.39 top (shift)
     - 0
     - 0 slice, 3 top
     - --
     - `First make signoff run <signoff_run.rst>`_
   * - T9
     - before ``a97784a``
     - top
     - global route (stopped): port buffers in the channel
     - --
     - --
     - --
     - extra iterations
     - --
     - --
     - `Top, second pass <top_second_pass.rst>`_
   * - T10
     - before ``a97784a``
     - top
     - global route, port buffers in the band
     - -58.66
     - -459.58
     - -1.01
     - 0 (after 30 extra iterations)
     - --
     - 47,841
     - `Top, second pass <top_second_pass.rst>`_
   * - T10
     - before ``a97784a``
     - top
     - ECO, partial sign-off
     - -199.44
     - --
     - -9.09 (func FF), shift SS passes
     - 0
     - 8
     - 47,963
     - `Top, second pass <top_second_pass.rst>`_
   * - T11
     - ``a97784a``
     - top
     - global route, no buffers on the slice buses
     - -61.26
     - -635.23
     - -35.40
     - 0 (after extra iterations)
     - --
     - --
     - `Top, second pass <top_second_pass.rst>`_
   * - T11
     - ``a97784a``
     - top
     - final, extracted
     - -49.57
     - -1,323.62
     - -32.51
     - 0
     - 5
     - 47,666
     - `Top, second pass <top_second_pass.rst>`_
   * - T11
     - ``76cfc92``
     - top
     - ECO, sign-off of the layout and timing checks
     - -108.5 (output -165.9)
     - --
     - -1.7 func FF, -14.5 shift SS
     - 0
     - 5
     - --
     - `Top, second pass <top_second_pass.rst>`_
   * - F1
     - ``b3d1b32``, clean clone
     - slice, top
     - ``make signoff``: both levels to GDS, sign-off and own checks
     - slice +10.48, top -72.6 (output -73.5), flat -139.6
     - --
     - slice +7.62, top -5.1 FF, flat -41.3 shift SS
     - 0
     - slice 0, top 12
     - --
     - `Full sign-off from a clean checkout <full_signoff.rst>`_
   * - T12
     - scratch, after ``b3d1b32``
     - top
     - global route, M7 straps every 5.4 um
     - --
     - --
     - --
     - 20,071 (failed)
     - --
     - --
     - `Top, third pass <top_third_pass.rst>`_
   * - T13
     - ``a44a624``
     - top
     - global route
     - -39.26
     - -343.14
     - -15.53
     - 0
     - --
     - 47,750
     - `Top, third pass <top_third_pass.rst>`_
   * - T13
     - ``a44a624``
     - top
     - final, extracted
     - -101.51
     - -4,616.58
     - -32.87
     - 0
     - 6
     - 47,750
     - `Top, third pass <top_third_pass.rst>`_
   * - T13
     - ``a44a624``
     - top
     - ECO, full sign-off
     - -115.1
     - --
     - -96.6 func FF
     - 0
     - 0
     - --
     - `Top, third pass <top_third_pass.rst>`_
   * - T14
     - ``eb77724``
     - top
     - ECO on T13's final database, full sign-off
     - -8.6
     - --
     - -70.9 func FF, -13.0 SS
     - 0
     - 6
     - --
     - `Top, third pass <top_third_pass.rst>`_
   * - T15
     - ``73f0230``, first tree change
     - top
     - final, extracted; ECO stopped (RSZ-0060)
     - -86.78
     - -767.40
     - -29.29
     - 0
     - 5
     - 47,671
     - `Top, fourth pass <top_fourth_pass.rst>`_
   * - P3
     - ``73f0230``
     - top
     - ECO that keeps wires, on T13's final database, through the reroute
     - +300.3 shift
     - --
     - +3.4 shift
     - 0
     - 2
     - 47,900
     - `Top, fourth pass <top_fourth_pass.rst>`_
   * - T16
     - ``73f0230``
     - top
     - final, extracted
     - -56.67
     - -576.14
     - -19.37
     - 0
     - 5
     - 47,637
     - `Top, fourth pass <top_fourth_pass.rst>`_
   * - T16
     - ``a0d6470``
     - top
     - ECO on T16's final database, full sign-off and flat timing
     - +15.8
     - 0
     - +2.6 func FF, +1.0 shift TT
     - 0
     - 6
     - 47,736
     - `Top, fourth pass <top_fourth_pass.rst>`_
   * - T17
     - port rows of ``c1cdd99``, not its M7 straps
     - top
     - global route (stopped in detailed routing)
     - -27.79
     - -98.17
     - -9.51
     - 0
     - --
     - 47,836
     - `Top, fifth pass <top_fifth_pass.rst>`_
   * - T18
     - ``c1cdd99``
     - top
     - final, extracted
     - -72.22
     - -1,373.55
     - -17.21
     - 0
     - 4
     - 47,836
     - `Top, fifth pass <top_fifth_pass.rst>`_
   * - T18
     - ``c1cdd99`` and the slice-edge cut of ``3019393``
     - top
     - ECO on T18's final database, full sign-off and flat timing
     - -7.7
     - -7.7
     - +0.2 shift FF
     - 0
     - 0
     - 47,938
     - `Top, fifth pass <top_fifth_pass.rst>`_
   * - T19
     - ``3019393``
     - top
     - ECO on T18's final database, full sign-off and flat timing
     - +2.5 (flat -2.1)
     - 0 (flat -2.1)
     - +2.8 shift FF
     - 0
     - 0
     - 47,929
     - `Top, fifth pass <top_fifth_pass.rst>`_
   * - T20
     - ``da389bf``
     - top
     - ECO on T18's final database, full sign-off and flat timing
     - +8.3
     - 0
     - +5.6 shift FF
     - 0
     - 0
     - 47,929
     - `Top, fifth pass <top_fifth_pass.rst>`_
   * - G4
     - ``1cb0f3b``, E9's slice views
     - top
     - global route, scratch build
     - +8.27
     - 0
     - -118.96 FF
     - 0
     - --
     - 47,792
     - `Top clock gates <top_clock_gates.rst>`_
   * - G5
     - ``0d0bfd5``, E9's slice views
     - top
     - global route, scratch build
     - -22.75
     - -96.27
     - -17.03 FF
     - 0
     - --
     - 47,837
     - `Top clock gates <top_clock_gates.rst>`_
   * - E10
     - ``0d0bfd5``
     - slice
     - ECO (Vt swaps) on E9's routed slice
     - +10.48
     - 0
     - +8.27 FF
     - 0
     - 0
     - --
     - `Top clock gates <top_clock_gates.rst>`_
   * - F2
     - ``0d0bfd5``
     - slice
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +10.48
     - 0
     - +7.62 FF
     - 0
     - 0
     - 4,439
     - `Full sign-off F2 <full_signoff_f2.rst>`_
   * - F2
     - ``0d0bfd5``
     - top
     - ``make signoff`` from a clean checkout, SIGNOFF FAIL (routing, slack, electrical, record)
     - +21.61
     - 0
     - -13.09 shift FF
     - 0
     - 3
     - 48,058
     - `Full sign-off F2 <full_signoff_f2.rst>`_
   * - T21
     - ``8cfc060`` and the ``eco_hold`` stage
     - top
     - last hold and slew repair and Vt swaps on F2's rerouted database; sign-off slack, electrical, routing
     - +22.42
     - 0
     - +5.41 shift
     - 0
     - 2
     - 48,058
     - `Full sign-off F2 <full_signoff_f2.rst>`_
   * - T22
     - ``b223703`` on T18's final database
     - top
     - the four ECO sessions; sign-off slack, electrical and routing pass
     - +8.30
     - 0
     - +7.82 FF
     - 0
     - 0
     - --
     - `Full sign-off F2 <full_signoff_f2.rst>`_
   * - P4
     - ``629144f`` and the flat port reference
     - top
     - last hold sessions in ``func`` and ``shift``, Vt swaps and flat timing on F2's rerouted database; flat timing passes
     - +14.98
     - 0
     - +8.85 FF
     - 0
     - 2
     - 48,059
     - `Full sign-off F2 <full_signoff_f2.rst>`_
   * - F3
     - ``4d85c72``
     - slice
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +10.48
     - 0
     - +7.62 FF
     - 0
     - 0
     - 4,439
     - `Full sign-off F3 <full_signoff_f3.rst>`_
   * - F3
     - ``4d85c72``
     - top
     - ``make signoff`` from a clean checkout, SIGNOFF FAIL (clock-pin slew at TT on 22 pins; the other failed checks only asked for pending rows to go); every project check passes
     - +9.30
     - 0
     - +7.99 shift FF
     - 0
     - 0
     - 48,039
     - `Full sign-off F3 <full_signoff_f3.rst>`_
   * - F4
     - ``4d85c72``
     - slice, top
     - the same as F3 in a second clone: the same verdicts and figures, the same top DEF
     - +10.48, +9.30
     - 0
     - +7.62, +7.99
     - 0
     - 0
     - --
     - `Full sign-off F3 <full_signoff_f3.rst>`_
   * - H1
     - ``d1a23a1`` on F3's build
     - slice, top
     - ``make handoff``: every view written, pin order equal, flat timing passes
     - +0.85 flat
     - 0
     - +7.09 flat FF
     - --
     - --
     - --
     - `Flat timing F3 <flat_timing_f3.rst>`_
   * - P5
     - ``bd2a8f0`` on F3's placement
     - top
     - tree stage with the leaf-buffer move, to the fill stage, which stopped on a port buffer that repair sized up
     - -51.07 GRT
     - -303.8
     - -23.73 GRT
     - 0
     - 7
     - --
     - `Full sign-off F3 <full_signoff_f3.rst>`_
   * - P5b
     - the port cells kept, on P5's tree
     - top
     - global routing again, then route, fill and final
     - -15.81 GRT
     - -95.0
     - -24.54 GRT
     - 0
     - --
     - --
     - `Full sign-off F3 <full_signoff_f3.rst>`_
   * - P5c
     - the port cells legalized with the rest, on P5's tree
     - top
     - global routing again: ``input587`` keeps BUFx16f, ``input503`` moves one row up, the placement check passes
     - -51.07 GRT
     - -303.8
     - -23.73 GRT
     - 0
     - --
     - --
     - `Full sign-off F3 <full_signoff_f3.rst>`_
   * - F5
     - ``0972882``
     - slice, top
     - ``make signoff`` from a clean checkout: the slice SIGNOFF PASS; the top stopped in the ECO's reroute with overflow in the port rows (GRT-0116)
     - +10.48, -29.95 final
     - 0, -97.2
     - +7.62, --
     - 145 gcells
     - 0, 6 route
     - 4,439, --
     - `Sign-off attempt F5 <full_signoff_f5.rst>`_
   * - P6
     - the reroute's lowered layer reserve, on F5's build
     - top
     - ECO reroute: no overflow at 5%, 0 router violations after three sessions; the stage failed on the two logged GRT-0116 errors
     - +13.58 ECO
     - --
     - -1.31 shift FF
     - 0
     - 0
     - --
     - `Sign-off attempt F5 <full_signoff_f5.rst>`_
   * - P6b
     - tries with ``-allow_congestion``, judged by the congestion report
     - top
     - ECO reroute stopped at 5%: a congestion report with 8 gcells, where the router reported no overflow
     - --
     - --
     - --
     - --
     - --
     - --
     - `Sign-off attempt F5 <full_signoff_f5.rst>`_
   * - P6c
     - ``b758de7``'s ECO on F5's build
     - top
     - ECO and sign-off: SIGNOFF FAIL, open only on the port skew of the L2 data port registers (62.0 ps at SS against 50, 512 of 604 over); clock-pin slew 42.3 ps; record failed on the cell area, since it did not record
     - +22.27
     - 0
     - +7.24 shift FF
     - 0
     - 0
     - 48,128
     - `Sign-off attempt F5 <full_signoff_f5.rst>`_
   * - P7
     - ``0972882`` on F5's tree, 4 threads
     - top
     - global routing with the slack read after each step: +1.16 ps after the repair and after the legalization, -51.07 ps after the incremental reroute
     - -51.07 GRT
     - --
     - --
     - 0
     - --
     - --
     - `Sign-off attempt F5 <full_signoff_f5.rst>`_
   * - P8
     - ``ff1aa15``'s ECO on F5's build
     - top
     - ECO's first session: the clock steps on placement estimates took three buffers from the chain to the L2 gates (read +141 ps late) and none at the gates, then stopped with EST-0104 at design-rule repair; reverted
     - --
     - --
     - --
     - --
     - --
     - --
     - `Sign-off attempt F5 <full_signoff_f5.rst>`_
   * - P9
     - P6c's ECO database, 4 threads
     - top
     - delay of the five buffers that the ECO put at the L2 gates, flow extraction at SS: 54.4 ps (fill gate) and 75.8 ps (data gate), more than the 62.0 ps by which the port skew missed
     - --
     - --
     - --
     - --
     - --
     - --
     - `Sign-off attempt F5 <full_signoff_f5.rst>`_
   * - P10
     - the gate step off changed branches (``bd7bfd8``), on F5's build
     - top
     - ECO and sign-off: both L2 gates left without buffers; SIGNOFF FAIL, open only on the port skew (63.2 ps at SS against 50, 256 of 604 over; 512 at TT and FF); record failed, since it did not record
     - +19.83
     - 0
     - +5.80 shift FF
     - 0
     - 0
     - 48,150
     - `Port skew and a clock detour <top_clock_detour.rst>`_
   * - F6
     - ``7a671a1``
     - slice, top
     - ``make signoff`` from a clean checkout, stopped at the top's route stage when P10 missed the port skew
     - --
     - --
     - --
     - --
     - --
     - --
     - `Port skew and a clock detour <top_clock_detour.rst>`_
   * - F7
     - ``7a671a1``, nice 10
     - slice, top
     - repeat of F6, stopped with it
     - --
     - --
     - --
     - --
     - --
     - --
     - `Port skew and a clock detour <top_clock_detour.rst>`_
   * - P11
     - the detour step alone on F5's routed database
     - top
     - route stage's new step: ``clknet_1_1_0_core_clk`` routed again, 95.4 um (192.5 um before); the route stage's 6 violations left, 18 min
     - --
     - --
     - --
     - --
     - 6
     - --
     - `Port skew and a clock detour <top_clock_detour.rst>`_
   * - P12
     - ``aa78811`` from the top's route stage, on a copy of F5's build
     - top
     - route stage with the detour step, ECO and sign-off: SIGNOFF FAIL on record only (setup 26.6 ps over F3's recorded figure, not recorded); port skew 30.0 ps, 0 of 604 over
     - +35.85
     - 0
     - +8.01 shift FF
     - 0
     - 0, 6 route
     - 48,004
     - `Port skew and a clock detour <top_clock_detour.rst>`_
   * - F8
     - ``aa78811``
     - slice
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +10.48
     - 0
     - +7.62 FF
     - 0
     - 0
     - 4,439
     - `Signing run F8 <full_signoff_f8.rst>`_
   * - F8
     - ``aa78811``
     - top
     - ``make signoff`` from a clean checkout, SIGNOFF PASS; every project check passes; 180 min 59 s
     - +35.85
     - 0
     - +8.01 shift FF
     - 0
     - 0, 6 route
     - 48,004
     - `Signing run F8 <full_signoff_f8.rst>`_
   * - F9
     - ``7684db5``, the release commit
     - slice
     - ``make signoff`` from a fresh clone, SIGNOFF PASS; every database the same as F8's
     - +10.48
     - 0
     - +7.62 FF
     - 0
     - 0
     - 4,439
     - `Release repeat F9 <release_repeat_f9.rst>`_
   * - F9
     - ``7684db5``, the release commit
     - top
     - ``make signoff`` and ``make handoff`` from a fresh clone, SIGNOFF PASS; every project check passes; 172 min 59 s and 7 min 23 s; every database and view the same as F8's
     - +35.85
     - 0
     - +8.01 shift FF
     - 0
     - 0, 6 route
     - 48,004
     - `Release repeat F9 <release_repeat_f9.rst>`_

   * - A4
     - before ``57bf6a9``
     - slice
     - scratch build through the ECO: chains by leaf, delay cells, margins 9, 6 and 8 ps; 18,915 cells
     - +21.48
     - 0
     - +5.37 FF
     - 0
     - 0
     - 2,952.9
     - `Area recovery <area_recovery.rst>`_
   * - A7
     - before ``4db388e``
     - top
     - scratch build on F9's slice views through the ECO's first session; 26,545 cells
     - -12.53 (global routing)
     - -40.90
     - -5.97 (global routing)
     - 0
     - --
     - 3,710.3
     - `Area recovery <area_recovery.rst>`_
   * - A8
     - ``4db388e``
     - top
     - A7 with the top mapped by ABC's area script, global routing; 24,420 cells after the tree repair
     - -55.09
     - -60.17
     - +3.02
     - 0
     - --
     - 3,484.8 (tree repair)
     - `Area recovery <area_recovery.rst>`_
   * - F10
     - ``57bf6a9``
     - slice
     - ``make signoff`` from a fresh clone, SIGNOFF FAIL on port skew (52.8 ps); stopped in the top's routing
     - +19.28
     - 0
     - +6.19 FF
     - 0
     - 0
     - 2,949.1
     - `Area recovery <area_recovery.rst>`_

   * - A9
     - before ``d58861e``
     - slice
     - F11's routed slice through the ECO that moves gates first and repairs slew; sign-off's slack, electrical and clock checks pass
     - +9.08
     - 0
     - +0.13 FF
     - --
     - --
     - --
     - `Area recovery <area_recovery.rst>`_
   * - F11
     - ``bb9f054``, then ``4db388e`` before the top's synthesis
     - slice
     - ``make signoff`` from a fresh clone, SIGNOFF FAIL on setup (-29.14 ps) and slew at FF (327 ps); 18,904 cells, every goal met
     - -29.14
     - -29.14
     - +1.25 FF
     - 0
     - 0
     - 2,950.4
     - `Area recovery <area_recovery.rst>`_
   * - F11
     - ``bb9f054``, then ``4db388e``
     - top
     - every check passes but ``levels`` (the slice's verdict); every project check passes; 25,276 cells, every goal met; 182 min
     - +26.84
     - 0
     - +6.30 FF
     - 0
     - 0, 0 route
     - 3,622.1
     - `Area recovery <area_recovery.rst>`_
   * - F12
     - ``0172d6d``
     - slice
     - ``make signoff`` from a fresh clone, stopped in the slice's sign-off; its ECO read hold at -0.53 ps
     - +6.63 (ECO report)
     - 0
     - -0.53 FF (ECO report)
     - 0
     - --
     - --
     - `Area recovery <area_recovery.rst>`_
   * - A10
     - ``d58861e``
     - slice
     - F12's routed slice through the ECO that sizes hold cells to the miss; sign-off's slack, electrical and clock checks pass
     - +6.62
     - 0
     - +1.83 FF
     - --
     - --
     - --
     - `Area recovery <area_recovery.rst>`_
   * - F13
     - ``d58861e``
     - slice
     - ``make signoff`` from a fresh clone, ended by the stop of the session during the slice's sign-off; its ECO read setup +6.62 ps, hold +2.22 ps
     - +6.62 (ECO report)
     - 0
     - +2.22 FF (ECO report)
     - 0
     - --
     - --
     - `Area recovery <area_recovery.rst>`_
   * - F14
     - ``b5ef619``
     - slice
     - ``make signoff`` from a fresh clone; the slice's sign-off passed slack and electrical and failed both on their stale pending rows; stopped there
     - +6.6
     - 0
     - +2.8 FF
     - 0
     - --
     - --
     - `Area recovery <area_recovery.rst>`_
   * - F15
     - ``b2ec306``
     - slice
     - ``make signoff`` from a fresh clone, ended with the machine during the slice's sign-off; its slice ECO database equals F14's
     - --
     - --
     - --
     - --
     - --
     - --
     - `Area recovery <area_recovery.rst>`_
   * - F16
     - ``a1f4017``
     - slice
     - ``make signoff`` from a fresh clone; the slice failed sign-off's routing check alone (a router patch of ``frag_tile[20]`` 18 nm from a VDD via on M4); 18,929 cells, 2,951.7 um2
     - +6.62
     - 0
     - +1.83 FF
     - 0
     - 2 (sign-off)
     - 2,951.7
     - `Area recovery <area_recovery.rst>`_
   * - F16
     - ``a1f4017``
     - top
     - sign-off passed every item but ``levels``, which reads the slice's verdict; every project check passed, flat total 101,027 cells; ``make signoff`` took 2 h 41 min
     - +23.19
     - 0
     - +6.56 FF
     - 0
     - 0
     - 3,630.2
     - `Area recovery <area_recovery.rst>`_
   * - F17
     - ``2d5cbb9``
     - slice
     - ``make signoff`` from a fresh clone: ``SIGNOFF PASS dtu_slice: 28 passed``; 18,929 cells
     - +6.62
     - 0
     - +1.83 FF
     - 0
     - 0
     - 2,951.7
     - `Release 1.1 <release_f17.rst>`_
   * - F17
     - ``2d5cbb9``
     - top
     - ``SIGNOFF PASS dtu_top: 30 passed``; every project check passed, flat total 100,998 cells; 174 min 59 s; release runs and hand-off on its build
     - +29.38
     - 0
     - +6.34 FF
     - 0
     - 0
     - 3,620.8
     - `Release 1.1 <release_f17.rst>`_
   * - A11
     - ``3ab260d``
     - slice, top
     - the working build of 1.2, stage by stage, and sign-off of both levels: slice ``SIGNOFF PASS``, top failed ``goals`` (cell area) and ``record``; netlists equal F18's
     - +20.42
     - 0
     - +4.57 FF
     - 0
     - 0
     - 3,658.9
     - `Release 1.2 <release_f18.rst>`_
   * - F18
     - ``3ab260d``
     - slice
     - ``make signoff`` from a fresh clone: ``SIGNOFF PASS dtu_slice: 28 passed``; 18,929 cells
     - +6.62
     - 0
     - +1.83 FF
     - 0
     - 0
     - 2,951.7
     - `Release 1.2 <release_f18.rst>`_
   * - F18
     - ``3ab260d``
     - top
     - ``SIGNOFF FAIL dtu_top: 29 passed; failed: goals`` (cell area 3,658.9 um2), flat timing -35.61 ps on ``frag3_depth[129]``, every other project check passed, flat total 101,249 cells; 196 min 24 s
     - +20.42
     - 0
     - +4.57 FF
     - 0
     - 0
     - 3,658.9
     - `Release 1.2 <release_f18.rst>`_
   * - E11
     - working tree before ``ffbde66``
     - top
     - ``eco_func`` on F18's final database, scratch build: stopped with signal 11 in ``repair_timing -recover_power``
     - --
     - --
     - --
     - --
     - --
     - --
     - `Top ECO: cell area and the fragment inputs of u_slice3 <top_eco_area_flat.rst>`_
   * - E12
     - ``ffbde66``
     - top
     - ``eco_func`` on F18's final database, scratch build: 495 repeaters sized down, 28 detoured chains without repeaters
     - --
     - --
     - --
     - --
     - --
     - --
     - `Top ECO: cell area and the fragment inputs of u_slice3 <top_eco_area_flat.rst>`_
   * - A12
     - ``ffbde66``
     - top
     - top ECO and sign-off in the working build: ``SIGNOFF FAIL dtu_top: 29 passed; failed: electrical`` (5 slice pins at up to 435 ps), flat timing -69.46 ps
     - +22.08
     - 0
     - +4.93 FF
     - 0
     - 0
     - 3,583.8
     - `Top ECO: cell area and the fragment inputs of u_slice3 <top_eco_area_flat.rst>`_
   * - F19
     - ``ffbde66``
     - slice, top
     - ``make signoff`` from a fresh clone, stopped in the top's routing once A12 had failed
     - --
     - --
     - --
     - --
     - --
     - --
     - `Top ECO: cell area and the fragment inputs of u_slice3 <top_eco_area_flat.rst>`_
   * - A13
     - ``e754632``
     - top
     - top ECO and sign-off in the working build: ``SIGNOFF FAIL dtu_top: 29 passed; failed: clocks`` (2 clock pins at 75.3 ps at TT), flat timing passed (+2.02 ps), every other project check passed
     - +20.91
     - 0
     - +4.51 FF
     - 0
     - 0
     - 3,615.2
     - `Top ECO: cell area and the fragment inputs of u_slice3 <top_eco_area_flat.rst>`_
   * - E13
     - ``e4060e0``
     - top
     - ``eco_func`` on F18's final database, scratch build: 38 registers moved to nearer clock leaves
     - --
     - --
     - --
     - --
     - --
     - --
     - `Top ECO: cell area and the fragment inputs of u_slice3 <top_eco_area_flat.rst>`_
   * - F20
     - ``e754632``, then ``e4060e0`` from the top's ECO on
     - slice
     - ``make signoff`` from a fresh clone: ``SIGNOFF PASS dtu_slice: 28 passed``; 18,929 cells
     - +6.62
     - 0
     - +1.83 FF
     - 0
     - 0
     - 2,951.7
     - `Top ECO: cell area and the fragment inputs of u_slice3 <top_eco_area_flat.rst>`_
   * - F20
     - ``e754632``, then ``e4060e0`` from the top's ECO on
     - top
     - ``SIGNOFF PASS dtu_top: 30 passed``, every project check passed, flat timing +4.53 ps setup and +4.60 ps hold, flat total 101,264 cells; 214 min 12 s
     - +23.34
     - 0
     - +4.60 FF
     - 0
     - 0
     - 3,614.9
     - `Top ECO: cell area and the fragment inputs of u_slice3 <top_eco_area_flat.rst>`_
   * - U7
     - ``20e9f5b``, ``fb73e80``
     - top
     - ``scripts/power_on.sh``, 64 random starts at ``LANES`` 8 and 4: 16 of 128 fail on the release 1.2 RTL, 128 of 128 pass on the mended RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - `Assertions at a random power-on <power_on_assertions.rst>`_
   * - U8
     - ``fb73e80``, scratch copy
     - top
     - power-on runs with the four assertions made false: every one fires after the reset
     - --
     - --
     - --
     - --
     - --
     - --
     - `Assertions at a random power-on <power_on_assertions.rst>`_
   * - S3
     - ``20e9f5b``, ``fb73e80``
     - slice, top
     - synthesis: both ``synth.v`` byte-equal
     - --
     - --
     - --
     - --
     - --
     - --
     - `Assertions at a random power-on <power_on_assertions.rst>`_
   * - F21
     - ``fb73e80``
     - slice
     - ``make signoff`` from a fresh clone: ``SIGNOFF PASS dtu_slice: 28 passed``; 18,929 cells
     - +6.62
     - 0
     - +1.83 FF
     - 0
     - 0
     - 2,951.7
     - `Assertions at a random power-on <power_on_assertions.rst>`_
   * - F21
     - ``fb73e80``
     - top
     - ``SIGNOFF PASS dtu_top: 30 passed``, every project check passed, flat timing +4.53 ps setup and +4.60 ps hold, flat total 101,264 cells; 170 min 57 s
     - +23.34
     - 0
     - +4.60 FF
     - 0
     - 0
     - 3,614.9
     - `Assertions at a random power-on <power_on_assertions.rst>`_
   * - V1
     - ``fb73e80``
     - slice, top
     - ``signoff run --release`` on F21's build: ``SIGNOFF PASS dtu_slice: 29 passed`` and ``SIGNOFF PASS dtu_top: 31 passed``
     - --
     - --
     - --
     - --
     - --
     - --
     - `Assertions at a random power-on <power_on_assertions.rst>`_
   * - H4
     - ``fb73e80``
     - slice, top
     - ``make handoff RUN_NAME=F21``: every view written, the four SDCs read on their own, flat timing passed; 11 min 27 s
     - --
     - --
     - --
     - --
     - --
     - --
     - `Assertions at a random power-on <power_on_assertions.rst>`_

Run F10 is ``make signoff`` in a fresh clone of ``57bf6a9``. The slice
signed off on everything but port skew, 52.8 ps against 50 ps, because the
write clock buffers loaded the ungated tree's delay chain. The run was
stopped in the top's routing, and the write clocks now come from the clock
port's net (see the area recovery record).

Run F11 is ``make signoff`` in a fresh clone started at ``bb9f054``.
Before the top's synthesis began, the clone moved to ``4db388e``, which
changed only ``flow/dtu_top.mk`` and a record, so every slice stage ran on
the same inputs as at ``4db388e``. The slice failed setup and slew after its
ECO, and the top passed every check but ``levels``. Every project check
passed, the flat total at 100,892 cells. Run F12 at ``0172d6d`` wrote the
same slice database as F11 up to the ECO and was stopped in the slice's
sign-off. Run F13 at ``d58861e`` was started after A10 and ended with the
session that ran it, during the slice's sign-off. Run F14 at ``b5ef619``,
whose flow equals ``d58861e``'s, reached the same point. Its slice passed
``slack`` (setup +6.6 ps, hold +2.8 ps at FF) and ``electrical``, and both
items then failed on their pending rows, because sign-off fails a pending row
that nothing fails under. The rows were taken out at ``b2ec306`` and F14 was
stopped in the top's clock tree.
Run F15, ``make signoff`` from a fresh clone of ``b2ec306``, wrote a slice
ECO database equal to F14's (same MD5 sum) and ended during the slice's
sign-off when its machine was replaced. Its build folder went with the
machine.

Run F18, ``make signoff`` from a fresh clone of ``3ab260d``, is release
1.2. Its slice signed off, and its top missed its cell area goal and flat
timing on one path (see its record). Run A11 is the working build of the
same content, and run H3 is ``make handoff RUN_NAME=A11`` on it.

Run C35 repeats the CI sequence at ``de96804``, the flow, design and
constraints of ``3ab260d`` with later documents: 9 steps passed, 0 failed,
in 17 min 39 s, beside F18.

Run P13 is sign-off of the top again on F18's build at ``c05a1b2``, with
the two pending rows: ``SIGNOFF OPEN dtu_top: 30 passed; open: goals``.

Run C36 repeats the CI sequence at ``c05a1b2``, with F18's records and the
two pending rows: 9 steps passed, 0 failed, in 17 min 36 s.

Runs E11 to E13, A12, A13 and F19 changed the top's ECO after F18 (see
their record). Run C37 repeats the CI sequence at ``e4060e0``, the flow of
that last change with an empty ``signoff/pending``: 9 steps passed, 0
failed, in 20 min 11 s, beside F20.

Run C38 repeats the CI sequence at ``fb73e80``, with the power-on runs as a
new step: 10 steps passed, 0 failed, in 18 min 6 s, beside F21.


Run F17, ``make signoff`` from a fresh clone of ``2d5cbb9``, signed off
both levels and is release 1.1 (see its record).

Run C34 repeats the CI sequence at ``0ff5740``, the release commit's flow,
design and constraints with F17's records: 9 steps passed, 0 failed, in
18 min 2 s.

Run C33 repeats the CI sequence at ``2a7af2d``, whose flow, design and
constraints equal ``2d5cbb9``'s: 9 steps passed, 0 failed, in 15 min 58 s,
beside F17.

Run C32 repeats the CI sequence at ``2fe89d5``, with F11's records: 9 steps
passed, 0 failed, in 19 min 24 s, beside F13.

Run C31 repeats the CI sequence at ``d58861e``: 9 steps passed, 0 failed,
in 20 min 22 s, beside F11 and F13.

Run C30 repeats the CI sequence at ``57bf6a9``: 9 steps passed, 0 failed,
in 16 min 52 s, beside F10.

Run F9 is ``make signoff`` and then ``make handoff RUN_NAME=F9`` in a
fresh clone of the release commit ``7684db5``. Every database, netlist and
view equals F8's, the GDS and SPEF files apart from their date stamps, and
``signoff run --release`` passed again on its build
(``SIGNOFF PASS dtu_slice: 29 passed``, ``SIGNOFF PASS dtu_top: 31 passed``).

Run H2 is ``make handoff RUN_NAME=F8`` on F8's build at ``aa78811``: every
view written, the committed pin order equal to the layout's, flat timing
passed, 7 min 55 s. On the same build ``signoff run --release`` passed on
both levels with nothing open (``SIGNOFF PASS dtu_slice: 29 passed``,
``SIGNOFF PASS dtu_top: 31 passed``).

Run C29 repeats the CI sequence at ``e3f69fc``, the release commit's flow and design with
F9's records: 9 steps passed, 0 failed, in 13 min 55 s.

Run C28 repeats the CI sequence at ``7684db5``, the release commit with
F8's records: 9 steps passed, 0 failed, in 12 min 33 s.

Run C27 repeats the CI sequence at ``2b4ca34``, with the route stage's
detour step and the records of P10 to P12: 9 steps passed, 0 failed, in
14 min 59 s, beside F8.

Run C26 repeats it at ``888c45f``, with the ECO's clock change reverted
and F5's records: 9 steps passed, 0 failed, in 12 min 59 s.

Run C25 repeats it at ``ff1aa15``, with the ECO reroute's lowered layer
reserve and F5's records; its flow through placement is that of the head:
9 steps passed, 0 failed, in 12 min 54 s.

Run C24 repeats it at ``6c43890``, with the port cells legalized with the
other cells at global routing: 9 steps passed, 0 failed, in 13 min 11 s.

Run C23 at ``3302e60``, with the port cells marked ``dont_touch`` in every
stage, failed 3 of 9 steps: the top's timing-driven global placement stopped
with RSZ-3006, since it may not buffer the pins of a ``dont_touch`` port
cell, and the floorplan check and the early sign-off of the top then had no
placed database. The change went back out (see the F3 record).

Run C22 repeats it at ``fbbff01``, with the leaf-buffer move of the tree
stage, the top's Vt-swap margin and F3's records: 9 steps passed, 0 failed,
in 14 min 19 s.

Run C21 repeats it at ``4d85c72``, with the flat port reference in the
top's ECO, beside F3 and F4: 9 steps passed, 0 failed, in 14 min 13 s.

Run C20 repeats it at ``b223703``, with the ``eco_hold`` stage and the M6
obstruction back to T20's sequence: 9 steps passed, 0 failed, in 12 min 35 s.

Run C19 repeats it at ``4e639c9``, with the pin-order check and the
hand-off scripts: 9 steps passed, 0 failed, in 12 min 43 s.

Run C18 repeats the CI sequence in a clean clone at ``0d0bfd5``, with the
closure changes of the flow, the select copies and the review's bench cases:
9 steps passed, 0 failed, in 12 min 34 s.

Run C17 repeats the CI sequence in a clean clone at ``6314afc``, with the
records of T17 to T20 and an empty ``signoff/pending``: 9 steps passed, 0
failed, in 12 min 47 s.

Run C16 repeats the CI sequence in a clean clone at ``e81e857``, with the
records of T16 and the pending rows without ``dtu_top:slack`` and
``flat_timing``: 9 steps passed, 0 failed, in 14 min 52 s.

Run C14 repeats the CI sequence in a clean clone at ``73f0230``, with the
top's new tree stage and slew limit: 9 steps passed, 0 failed, in 18 min
21 s, while T16's flow ran on the same machine. Run C15 repeats it at
``a0d6470``, with the reroute's restart on DRT-1231: 9 passed, 0 failed, in
16 min 46 s, again beside the top's ECO.

Run C13 repeats it at ``17a90ed``, with the records of T14: 9 steps passed,
0 failed, in 12 min 47 s.

Run C12 repeats the CI sequence in a clean clone at ``a44a624``, with the
top's port registers and scan pins of T13: 9 steps passed, 0 failed, in
12 min 17 s. The ECO runs of T13 that moved clock buffers out of the slices
stopped in the ECO's first session (setup -135 ps on placement estimates,
then the hold repair's buffer limit) and have no row; the record gives
them.

Run C10 repeats the CI sequence in a clean clone at ``76cfc92``, after the
top's second pass and the slice's Vt swaps: 9 steps passed, 0 failed, in
13 min 37 s.
Run C11 repeats it at ``4ff8297``, with the records of T11: 9 steps passed,
0 failed, in 11 min 45 s.

Run C4 repeats the CI sequence in a clean clone at ``1b952fa``, after the
top's floorplan change and the slice's new straps: 9 steps passed, 0 failed,
in 14 min 2 s, with placed setup WNS +26.5 ps in the slice and +2.1 ps at the
top.

Run C8 repeats it at ``5d7ac1e``, after the slice assertions were armed by
reset: 9 steps passed, 0 failed, in 14 min 23 s. Run C7 at ``aca1ca1`` was
stopped unfinished, because C8 replaced it.

Run C6 repeats it at ``11f5e32``, after the bounds merge change, the new slice
straps and the ECO changes: 9 steps passed, 0 failed, in 17 min 54 s, beside
the sign-off run.

Run C5 repeats it at ``7eed6a7``, after the ECO and stage-script changes:
9 steps passed, 0 failed, in 12 min 21 s.

Run C2 repeats the CI sequence in a clean clone after scan stitching and port
buffering entered the flow: 9 steps passed, 0 failed, in 14 min 5 s.
The same sequence at ``744dca3``, after the ECO stage and the sign-off
configuration changes, passed 9 of 9 steps in 15 min 55 s.
Run C1 is the whole CI sequence (``bash .ci/run``) in a clean clone with an
empty home folder: 9 steps passed, 0 failed, in 12 min 50 s. Its top netlist
has 17,893 cells of its own, 478 more than at S1, mostly the 256 flip-flops of
the drain timer described in the `four-state record <fourstate.rst>`_.

Other records: `Mutant check <mutants_bounds_select.rst>`_,
`Four-state reset run <fourstate.rst>`_, `Reset ports and command ends,
runs U1 to U6 <ports_and_commands.rst>`_.
