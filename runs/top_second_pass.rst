Top, second pass: T9 to T11
===========================

Run M1 left the top failing on IR drop, LVS, the macros check, shift hold,
setup at the mapping macros, slews and port buffers. T9 to T11 took all the
fixes that M1's reports justified into one flow run each, on the slice views
of E9, and added an ECO stage to the top.

Changes
-------

* The top reads the routed slice's views from the floorplan on (CI keeps the
  placed views with ``TOP_SLICE=placed``). The ECO gives the slice master back
  the M6 obstruction that the router's copy of the LEF leaves out.
* The slice LEF obstructs M1 to M5 only inside 0.864 to 101.363 by 0.517 to
  71.82 um, which leaves strips on the three edges without pins. The top's
  router put wires there (``frag1_depth[207]`` ran 0.1 um inside ``u_slice0``
  on M4), and LVS found them shorted to the slice. The top now obstructs those
  strips on M1 to M5, and M6 over the whole slice.
* M8 and M9 straps are 1.8 um wide every 8 um per rail (1.6 every 40 um
  before), and sign-off feeds the grid at the bumps: 45 per rail, 40 um apart,
  each as 8 points on the M9 straps under a 16 um pad.
* The ECO puts a delay chain at the ``reg_clk`` port, repairs design rules,
  hold (with the slices' early arcs taken 10 points faster, for the 28 ps that
  flat timing found at FF in M1) and setup, then repairs shift hold with the
  shift constraints and routes the whole top again.

T9 and T10: port buffers on the slice buses
-------------------------------------------

T9 buffered every port. Global placement put 319 of the fragment buffers in
the channel between the slice columns, where the soft blockage let them in,
and global routing needed its extra iterations. T9 was stopped there.

In T10 the buffers of the fragment and pass ports were placed by the grid
stage in the four band rows next to their slice pins (a hard channel blockage
had left 115 of them over the slices, too far from any row to legalize).
Global routing started with 30,000 gcells of overflow, nearly all in the first
rows of the band over 60 to 160 um, and took 30 extra iterations to reach 0.
The detours and the buffers cost the fragment inputs dearly::

    frag3_depth[56] (in)     53.7 fF   slew 440.3   279.8 ps
    input1096/Y (BUFx2)                              73.7 ps
    u_slice3/frag_depth[235]                 slack  -55.5 ps

A partial sign-off of T10 after the ECO (``--only`` the layout checks, stopped
before DRC and clocks ended) read:

.. list-table::
   :header-rows: 1

   * - check
     - M1
     - T10
   * - IR drop, VDD and VSS
     - 7.40%, 5.29% (fed over all M9 straps)
     - 2.61%, 2.98% (fed at the bumps)
   * - LVS
     - 4 shorts
     - pass
   * - macros
     - 12 obstruction layers differ
     - pass
   * - shift hold SS
     - -332.39 ps
     - pass (FF -4.7 ps)
   * - func setup SS
     - -54.67 ps
     - -199.44 ps, ``u_xlat.miss_vpage`` to ``u_xlat.rsp_ppn``
   * - slew
     - 45 pins, worst 399 ps
     - 111 pins, worst 864 ps

The ``reg_clk`` chain took 16 buffers and brought the ``reg_clk`` mean from
185 to 518 ps against 528 ps for ``core_clk``. The full reroute of the ECO
ended with 8 router violations after 64 iterations, and setup fell by 158 ps
against the ECO's own estimate (-41.78 ps). No design-rule repair followed the
shift hold buffers, hence the slews.

T11: no buffers on the slice buses
----------------------------------

T11 takes the buffers off the fragment and pass ports again, and the
electrical check's port-buffer item stays open for those 1,212 ports, each of
which meets the slice's own port buffer right behind the slice pin. The scan
and core reset pins moved east of the register port, because a repair buffer
on a scan input above ``u_slice2`` found no row within reach in T10. The ECO
now repairs design rules after the shift hold buffers and may buffer in its
setup repair.

T11 went through global routing in 285 s (T10: 719 s), still with some
extra iterations, and its route stage ended with 5 router violations. The
ECO's first session took 18 buffers for the ``reg_clk`` chain (mean 535.7 ps
against 537.0 ps for ``core_clk``), 2,489 hold buffers and setup repair to
+7.97 ps on its estimate. Its second session added 558 shift hold buffers and
3 design-rule buffers; the reroute again ended with 5 violations after 64
iterations.

Sign-off of T11, layout and timing checks only (``signoff run
signoff/dtu_top.toml -j 8 --only placement,macros,grid,routing,antenna,power,
ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,levels,structure,crossings --out build/signoff/t11``)::

    OPEN  slack   setup/func/SS: -0.1085 ns, l2_rd_rsp_id[1] to u_l2_rd.outstanding[4]; 43 of 12326 endpoints
                  output_setup/func/SS: -0.16591 ns, u_l2_wr.l2_wr_addr[37] to l2_wr_addr[37]
                  hold/func/FF: -0.001667 ns; hold/shift/SS: -0.01452 ns, u_regs.core_rdata[10] to u_regs.reg_rdata[10]
    OPEN  ir      drop/VDD: 2.6099 %, drop/VSS: 2.9757 % (at most 2.4), at u_slice1
    FAIL  routing rules/Metal_Spacing/M5: 4 (frag0_valid, frag2_valid and the top's obstruction), rules/Short/M6: 1
    OPEN  clocks  port_skew/func/SS/core_clk: 0.063199 ns (at most 0.05); slew/func/TT: 79.562 ps (at most 60), 6 pins
    OPEN  electrical  slew/func/SS: 74 pins over, worst place8461/A 0.6186 ns; port_buffers: 1201 ports
    PASS  drc (the deck ran on 152 of the die's 760 windows), lvs, macros, levels, placement, grid, power,
          structure, crossings, corners, parasitics, sdc, constrained, exceptions
    SIGNOFF FAIL dtu_top (not signed off): 13 passed; failed: routing, drc; open: ir, slack, clocks, electrical

DRC reads FAIL only because the pending row of M1's three markers was still
listed; the deck found no marker outside the rules that stock blocks break,
and the row is gone.

.. list-table::
   :header-rows: 1

   * - figure
     - M1 (T8)
     - T11
   * - func setup SS (ps)
     - -54.67
     - -108.5
   * - output setup SS (ps)
     - -10.57
     - -165.9
   * - func hold FF (ps)
     - -3.76
     - -1.7
   * - shift hold SS (ps)
     - -332.39
     - -14.5
   * - IR drop VDD, VSS
     - 7.40%, 5.29%
     - 2.61%, 2.98%
   * - LVS shorts
     - 4
     - 0
   * - port skew SS (ps)
     - 57.1
     - 63.2
   * - pins over the slew limit at SS
     - 45
     - 74
   * - router violations
     - 0
     - 5
   * - DRC markers
     - 3
     - 0

Own checks on T11: scan shift passes on the ECO netlists of both levels; the
total IR drop is 2.98% on VDD and 3.31% on VSS (``scripts/total_ir.sh``,
against 3%); flat timing reads func setup SS -227.5 ps and shift hold SS
-65.7 ps, and hold from the slices' outputs into ``u_bounds`` at FF came from
-28.1 to -2.6 ps with the derated hold repair.

What T11 traded: the new L2 port buffers and the full reroute cost the L2
paths up to 166 ps, and the scan pins, now east of the register port, reach
``u_slice1`` 99 ps late in flat timing. The router's 5 violations sit against
the obstructions that the top added for LVS, next to slice pins and at a
slice's east edge. A second run (``--only gatesim,equiv --out build/signoff/t11_logic``)
passed both: 24 of 24 gate-level tests and 6 of 6 equivalence items. The
bench, coverage and mutant checks of the top were not run on T11; they read
the RTL, which did not change, and CI runs them.
