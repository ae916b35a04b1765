First make signoff run (M1)
===========================

``make signoff`` was started once at ``a923908``, on the build folder that
the runs before it had filled, so the stages whose inputs were unchanged were
not redone. It built the slice's GDS, ran the slice's sign-off beside the
top's flow from the clock tree on (views of ECO run E8), and stopped when the
top's GDS failed::

   ERROR: RuntimeError: Duplicate MACRO name: dtu_slice (inside MACRO) (line=8, cell=, file=dtu_slice_top.lef) in Layout.read
   build/dtu_top/final.gds: failed, see build/dtu_top/logs/gds.log

KLayout reads every LEF in the DEF's folder as well as those that the
technology file names, and the top keeps its edited copy of the slice LEF
there. The GDS rule now streams the DEF from a folder of its own. The top's
GDS was then built with ``make final-top`` and the rest of the sequence was
run by hand as ``bash scripts/signoff.sh top``, the step that ``make
signoff`` runs last. Two of the project's own checks failed on faults of
their own and were fixed and run again by hand, as told below. ``make
signoff`` has therefore not run from end to end in one piece.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open or failed
   * - ``dtu_slice``
     - OPEN, 26 passed
     - slack, record
   * - ``dtu_top``
     - FAIL, 20 passed
     - gatesim and structure (both since fixed), macros, ir, drc, lvs, slack, clocks, electrical,
       record; levels open

Slack by mode and corner, from sign-off (ps):

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``dtu_slice``
     - func
     - -7.18
     - +26.71
     - +186.79
     - +7.62
   * - ``dtu_slice``
     - shift
     - +4,360
     - +21.55
     - +4,696
     - +7.62
   * - ``dtu_top``
     - func
     - -54.67
     - +23.48
     - +154.05
     - -3.76
   * - ``dtu_top``
     - shift
     - +244.15
     - -332.39
     - +545.23
     - -230.00

The top's worst setup path is the mapping macros' address, from
``u_xlat.held[3]`` to ``u_xlat.g_way[3].u_ram.u_macro/addr_in[7]``, which
the trial T6 had already shown. The shift-mode hold misses are paths between
the ``reg_clk`` and ``core_clk`` trees, which one clock drives in shift: the
``core_clk`` tree is balanced to the slices' insertion delay (mean arrival
529 ps at SS) and the ``reg_clk`` tree is not (188 ps).

Other figures of the top: IR drop 7.40% VDD and 5.29% VSS (limit 2.4%), worst
at ``u_slice1``; 3 DRC markers and 4 LVS shorts, three of them between top
wires and the inside of a slice; port skew 57.1 ps (limit 50 ps); 45 pins over
the slew limit; 0 router violations; 67.4% utilization. The slice: IR 0.366%
VDD and 0.333% VSS, DRC and LVS pass, 0 router violations. ASAP7 has no
antenna rules, so antennas are N/A at both levels.

The structure check failed on the L2 address bits 4:0, tied low because the
addresses are 32-byte aligned, and on the ignored ``reg_addr[1:0]``. Both are
now listed under ``[[allow]]`` with that reason, and the check alone passes
when run again after M1.

The gate-level run of the top's synthesised netlist stops in every test from
seed 2, at 1 ns::

   [1000] %Error: slice_frag_in.sv:157: Assertion failed in dtu_tb.dut.u_u_slice3.u_frag_in: 'assert' failed.

This is the skid-overflow assertion of the slice's fragment input. Seed 2
starts every register at a random value, and the top's registered reset tree
needs several clocks before its asserted reset reaches the slices, so the
slice runs on a random state at 1 ns. The slice's assertions are now armed by
the first reset they see (simulation-only code, so the netlists are
unchanged, see below). Sign-off's gatesim check alone, run again after M1 on the same
netlists, passes every test at every start state (24 of 24 items). Both levels
synthesised again after the change give netlists identical byte for byte to
the ones signed off, and the bench, coverage and mutant checks pass at both
levels with the same survivors.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset run
     - pass
   * - floorplan, slice (ECO database)
     - pass, 61,609 checks
   * - floorplan, top (final database)
     - failed on filler cells in the channel between the slice columns; the
       channel test now leaves filler and decap cells out as it left
       buffers, and passes when run again by hand (130,703 checks, 67.4%,
       SLVT 3.7%)
   * - scan shift, both levels
     - pass (top: 19 chains, 2,138 shifts)
   * - total IR
     - fail: 7.77% VDD and 5.62% VSS against 3%
   * - flat timing
     - fail, see below

Flat timing first failed on 130 drivers without parasitics. Each was an
unused macro output or the unread ``reg_addr[1:0]``, whose nets have no load
and no wire. The script now lists such drivers apart and counts only those
with a load. A first version of that change stopped on ports (``unsupported
object type Port``); the second ran. Flat timing, both netlists, the top's
SPEF and each slice copy's SPEF (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - -76.01 (TNS -1,540.92)
     - -17.57
     - +117.39
     - -28.06 (TNS -1,137.33)
   * - shift
     - +303.53
     - -332.39
     - +578.12
     - -230.00

Across the slice boundary, the fast corner misses hold from every slice's
reduction outputs into ``u_bounds.held_min`` and ``held_max`` (-12.8 to
-28.1 ps), which the top's sign-off with the slice's views did not show, and
slow-corner setup from the top's reset branch into ``u_slice2``'s
``drop_page`` registers misses by 35.0 ps. So the one set of slice budgets
does not yet hold flat in all four placements.
