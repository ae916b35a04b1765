Full sign-off from a clean checkout: F3
=======================================

Run F3 is ``make signoff`` in a fresh clone of ``4d85c72``, with an empty
build folder and 8 flow threads, beside the CI run C21 and the repeat F4.
It took 145 min 18 s (real): the slice's stages 31 min, the top's 84 min
(24 of them in the ECO's reroute, which started twice on a pin without an
access point, and 16 in the two last hold sessions), then sign-off of both
levels and the project's checks.

Verdicts
--------

The slice signed off, the outline goal included::

    SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top did not, on one check, the clock slew at its clock pins::

    FAIL  clocks       fail slew/func/TT: 75.515 ps (at most 60), u_regs.host_wdata[9]$_DFFE_PP_/CLK; 22 of 4265 pins over
                       fail slew/shift/TT: 75.515 ps (at most 60), u_regs.host_wdata[9]$_DFFE_PP_/CLK; 22 of 4265 pins over
    SIGNOFF FAIL dtu_top (not signed off): 26 passed; failed: routing, slack, clocks, electrical, record; not applicable:
      frozen, antenna, rebuilt

Routing, slack, electrical and record failed only because nothing fails
under their pending rows any more, which sign-off counts as a miss until the
rows are removed (``fail pending/*: nothing fails under the pending row
dtu_top:routing: remove the row``). The routing check found 0 shorts and 0
violations, every slack is positive, no pin is over the slew limit, and the
record check wrote F3's figures into ``runs/signoff.csv``. Everything else at
the top passed: bench, coverage, mutants, gate-level runs, equivalence,
LVS, DRC (0 judged markers on 152 of 760 windows; 127,426 markers in 17
rules that stock blocks also break), IR, crossings, both outline goals and
the faults check. Sign-off's gate-level run of the workload on the final
netlist, the slices flattened in, printed ``FIGURE samples_per_clock 32.000``
(``gatesim/final/run.test=workload.seed1.log``).

Every project check passed::

    --- fourstate passed          FOURSTATE PASS (96 packets, checked until 4573000 ns)
    --- floorplan-slice passed    check_floorplan dtu_slice: PASS
    --- floorplan-top passed      check_floorplan dtu_top: PASS
    --- scan-shift passed         SCAN PASS
    --- total-ir passed           VDD 1.54 + 0.37 = 1.91 %, VSS 1.85 + 0.33 = 2.18 % against 3.00
    --- flat-timing passed        flat timing (top): nothing failed

Timing, per level, mode and corner (ps)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS, F3
     - setup SS, F2
     - hold SS, F3
     - hold FF, F3
     - hold FF, F2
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
     - +9.30
     - +21.61
     - +25.17
     - +8.62
     - +8.52
   * - top, shift
     - +445.4
     - +448.5
     - +18.57
     - +7.99
     - -13.09
   * - flat, func
     - +0.85
     - +14.16
     - +25.17
     - +7.09
     - -0.75
   * - flat, shift
     - +434.89
     - +441.67
     - +18.57
     - +7.09
     - -13.09

The slice is F2's, stage for stage. At the top the two last hold sessions
repaired what the reroute left: in ``func`` nothing was under its margin,
and in ``shift`` one cell went in at ``u_regs.reg_rdata[0]`` (-3.52 ps
before, +7.99 ps after). Both hold repairs of the ECO moved the minimum
port delays by the flat reference's offset (10.1 ps at the end), and flat
timing in ``func`` at FF now reads +7.09 ps where F2 read -0.75 ps.

Setup at the top fell from +21.61 to +9.30 ps. The worst path is an L2
input, ``l2_rd_rsp_id[1]`` to ``u_l2_rd.walk_rsp_valid``, and flat timing
reads it 8.45 ps worse (+0.85 ps), because at SS the flat reference stands
later than the top's. The Vt swaps took 22 cells with a margin of 5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - F3
     - F2
   * - IR drop, top, VDD and VSS
     - 1.54%, 1.85%
     - 1.54%, 1.85%
   * - IR drop, both levels, VDD and VSS
     - 1.91%, 2.18%
     - 1.91%, 2.18%
   * - router violations, top route stage
     - 1 (M6 short at ``u_slice2``'s east edge)
     - 4
   * - router violations, top after the ECO
     - 0
     - 3
   * - M6 shorts in sign-off's routing check
     - 0
     - 6
   * - slew over 320 ps
     - 0
     - 1 pin (321.4 ps)
   * - clock-pin slew at TT, worst
     - 75.5 ps, 22 pins over 60
     - 58.1 ps
   * - top cell area (um2)
     - 3,891.3
     - 3,910
   * - super-low Vt share, top
     - 2.7% of 29,385 cells
     - 2.7% of 29,684

The miss
--------

The 22 pins are the registers of ``u_regs`` on four ``reg_clk`` leaf
buffers. The tree builder spreads the few leaf buffers of the small
``reg_clk`` tree over the grid of its H-tree, not at their registers, and at
the tree stage four of them stood 87 to 110 um from their farthest register.
``clkbuf_3_6__f_reg_clk`` stands at (253.6, 169.8) um and drives 11
registers around (228.5, 104.1) um over 99 um of wire. F2 had the same tree
and the same route on that net, and read 58.1 ps there. F3 reads 21.8 fF
on the net against F2's 19.0 fF, from wires that were routed next to it,
and 75.5 ps::

    F2:  11   19.0   18.9   32.3  314.8 ^ clkbuf_3_6__f_reg_clk/Y (BUFx12_ASAP7_75t_L)
                     58.1   18.4  333.2 ^ u_regs.host_wdata[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    F3:  11   21.8   18.2   33.6  291.6 ^ clkbuf_3_6__f_reg_clk/Y (BUFx12_ASAP7_75t_L)
                     75.5   24.3  315.9 ^ u_regs.host_wdata[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The fix is at the tree stage: ``place_leaf_buffers`` in
``flow/top_clock.tcl`` moves a leaf buffer whose farthest register is more
than 45 um away to the middle of its registers' span, before the top's
registers are balanced against the slices. On F3's placement it moved the
five ``reg_clk`` leaves above 45 um and two ``core_clk`` leaves at 46.8 and
48.6 um (run P5).

P5: the tree stage with the leaf-buffer move
--------------------------------------------

Run P5 rebuilt the top from the tree stage on a copy of F3's build, with
``place_leaf_buffers`` and the Vt-swap margin of 20 ps at the top, 8
threads. The tree stage moved seven leaf buffers::

    leaf buffers: clkbuf_3_3__f_reg_clk moved to 244.7 147.2, its farthest register was 109.2 um away
    leaf buffers: clkbuf_3_6__f_reg_clk moved to 228.8 104.6, its farthest register was 93.8 um away
    leaf buffers: 7 moved

The tree stage's and its repair's reports read as F3's (setup +14.42 ps and
hold +5.19 ps after the repair). At global routing the setup repair reached
+1.16 ps, and the legalization after it left ``u_xlat.rsp_ppn[79]`` at
-51.07 ps (F3: +9.30 ps from -100.29 before the repair). The route stage
then ended with 7 router violations (F3: 1), and the fill stage stopped::

    [WARNING DPL-0005] Overlap check failed (1).
     input587 (BUFx16f_ASAP7_75t_SL) overlaps input503 (BUFx2_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

``input587`` is a fragment input buffer that the floorplan fixes (FIRM) one
site from its neighbour next to its pin. The repair at global routing sized
it up from BUFx2, and the legalizer cannot move a FIRM cell. In F3 none of
the 1,807 port cells changed size. For P5b every stage marked the port
cells ``dont_touch`` when it opened its database.

Run P5b repeated P5's global routing with that change: no port cell changed
size, the repair again reached +1.16 ps, and after legalization the worst
path was ``u_xlat.rsp_ppn[92]`` at -15.81 ps. The legalization after the
repair at global routing costs the translation response paths 17 to 52 ps
in these runs, and F3 came through it by chance. The ECO's setup repair
and Vt swaps have to win that back. P5b's route stage then ended with 0
router violations, the first route stage of the top to do so, and its fill
and final stages passed. Its ECO and sign-off were not run.

On the final stage's database, with the flow's own extraction at TT, the
clock slew at every register clock pin of the top reads (OpenSTA, a probe
session that is not part of the project)::

    F3:   clock pins: 4278, worst 75.6 ps at u_regs.host_wdata[9]$_DFFE_PP_/CLK, 11 over 60 ps
    P5b:  clock pins: 4278, worst 44.3 ps at u_l2_wr.g_join[2].u_join.row_data[81]$_DFF_P_/CLK, 0 over 60 ps

The same probe on F3's database after its ECO, with sign-off's extraction,
gives sign-off's figure exactly (75.5 ps, 22 over), and the ECO does not
move the ``reg_clk`` leaves, so the leaf-buffer move is expected to clear
the miss. That stays to be shown by a signing run.

Marking the port cells ``dont_touch`` then failed CI (run C23): the
timing-driven global placement buffers the pins of port cells, and stops
when it may not::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_l2_wr.l2_wr_data\[5\]$_DFF_P_/D' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _06436_

P5b's database keeps those marks, so an ECO started on it at
``6c43890`` stopped in its first session with the same error, on the pin of
``output1900``, and P5 has no ECO or sign-off. The change went back out. The legalization after the repair at global
routing now takes the port cells with the other cells and fixes them again
after it (``legalize_with_port_cells`` in ``flow/load.tcl``), so a port cell
that a repair sized up moves to a free place next to its pin. Run P5c
repeated P5's global routing with it: the repair made the same choices as in
P5 (-51.07 ps), ``input587`` kept its BUFx16f, ``input503`` moved one row up
from (55.03, 2.16) to (54.92, 2.43) um, and the placement check passed.

Repeat
------

Run F4 is the same ``make signoff`` in a second fresh clone of ``4d85c72``
at 8 threads, started a minute after F3 at the lowest scheduling priority.
It gave the same verdict lines and the same figures.

What was not done
-----------------

No signing run with the tree fix: a rebuild from a clean checkout takes
about 2.5 hours, which did not fit after F3 in this session.

Hand-off
--------

``make handoff RUN_NAME=F3`` ran on F3's build at ``d1a23a1`` (the hand-off
scripts are those of ``4d85c72``, and flat timing also writes the worst
path of each group) in 7 min 26 s. It wrote every view of both levels,
found the committed pin order equal to the layout's, and flat timing passed
(`Flat timing F3 <flat_timing_f3.rst>`_). These views are preliminary,
since the top is not signed off.
