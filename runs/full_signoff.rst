Full sign-off from a clean checkout: F1
=======================================

Run F1 is ``make signoff`` in a fresh clone of ``b3d1b32``, with an empty
build folder, 8 flow threads and the machine otherwise shared with runs T12
and T13. It rebuilt both levels from synthesis to GDS, the ECOs included,
ran ``signoff`` on both levels and then the project's own checks. It took
145 min (real). The slice's stages took 29 min to its views, the top's 81 min
(47 of them in the ECO's reroute), and the top's sign-off 23 min; the
slice's sign-off ran beside the top's flow.

What it gave
------------

The slice came out exactly as in run E9 (setup +10.476 ps, hold +7.615 ps)
and signed off::

    SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's verdict was open, every miss being on the pending list::

    OPEN  slack        setup/func/SS: -0.072575 ns, l2_rd_req_ready to u_l2_rd.outstanding[3] (47 of 12326 endpoints)
                       output_setup/func/SS: -0.073475 ns, u_l2_wr.l2_wr_addr[18] to l2_wr_addr[18]
                       hold/func/FF and hold/shift/FF: -0.005054 ns, u_l2_wr.g_join[3].u_join.row_tile[7] to u_l2_wr.burst_tile[7]
    OPEN  routing      rules/Metal_Spacing/M5: 4 (frag0_valid and frag2_valid at the top's strip obstruction)
                       rules/Short/M6: 8 (frag3_cover[7] and others at the east edge of u_slice3)
    OPEN  clocks       port_skew/func/SS/core_clk: 0.070077 ns (at most 0.05), u_l2_wr.l2_wr_data[122], 258 of 604 over
                       port_skew/func/TT/core_clk: 0.055012 ns; slew/func/TT: 90.231 ps (at most 60) at u_bounds.held_max[60]
    OPEN  electrical   slew/func/SS: 59 pins over, worst frag3_depth[49] 0.4584 ns; port buffers on the fragment and pass ports
    OPEN  ir           drop/VSS: 2.9757 %, drop/VDD: 2.6099 % (at most 2.4), at u_slice1
    OPEN  record       runs/signoff.csv has no row for dtu_top
    SIGNOFF OPEN dtu_top (not signed off): 25 passed; open: routing, ir, slack, clocks, electrical, record

The bench (16 of 16), coverage, mutants, gate-level tests (24 of 24),
equivalence, LVS, DRC (sampled windows), macros, grid, power, crossings,
structure and levels checks of the top passed.

The project's own checks that followed::

    --- fourstate passed          FOURSTATE PASS (96 packets)
    --- floorplan-slice passed    check_floorplan dtu_slice: PASS
    --- floorplan-top passed      check_floorplan dtu_top: PASS
    --- scan-shift passed         SCAN PASS
    --- total-ir FAILED           VSS 2.98 + 0.33 = 3.31 % against 3.00
    --- flat-timing FAILED
    sign-off: top total-ir flat-timing

``make signoff`` therefore ended with an error, as it must while the top is
not signed off.

Timing, per level, mode and corner (ps)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - slice, func
     - +10.48
     - +26.71
     - +186.79
     - +7.62
   * - slice, shift
     - +4,360
     - +21.55
     - +4,696
     - +7.62
   * - top, func
     - -72.58 (output -73.48)
     - +23.53
     - +128.46
     - -5.05
   * - top, shift
     - +298.43
     - +14.06
     - +573.20
     - -5.05
   * - flat, func
     - -139.64
     - +11.78
     - +60.36
     - -13.54
   * - flat, shift
     - +364.10
     - -41.27
     - +611.25
     - -23.59

Flat timing's worst hold paths cross from the slices' tile reduction into
``u_bounds.held_min`` and ``held_max`` (-13.5 ps at FF, in u_slice0, 2 and
3, and +2.9 ps in u_slice1), which the top's own sign-off, reading the
slices' views, does not see. The slice's DRC deck found nothing outside
the rules that stock blocks break; it has no antenna rules (N/A). The top's
router left 12 violations.

F1 differs from T11 at the same scripts in the top's router count (12
against 5) and in small figures, since T11 was built stage by stage across
two commits.
