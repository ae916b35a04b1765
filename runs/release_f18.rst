Release 1.2, run F18
====================

Run F18 is ``make signoff`` in a fresh clone of ``3ab260d`` with an empty
build folder and 8 flow threads. It took 196 min 24 s, beside run A11's top
sign-off and the CI run C35 for part of that time. The slice signed off,
and the top failed one goal::

    SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dtu_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, record
    FOURSTATE PASS (96 packets, checked until 4573000 ns)
    check_floorplan dtu_slice: PASS
    check_floorplan dtu_top: PASS
    SCAN PASS
    TOTAL IR PASS
    flat timing (top): func_SS
    CELL COUNT PASS: flat 101249 cells, limit 108000
    sign-off: top flat-timing

The top's one failed item::

    fail cell_area_um2: 3658.9 (at most 3650)

Run A11 built the same commit's content stage by stage in the working
build folder while the bench and the documents were finished, and ran
sign-off on both levels with 4 and 5 jobs. Its slice and top ECO netlists
equal F18's (same MD5 sums), and so do its figures. A11's top sign-off,
without ``--record``, also failed ``record`` on the number of excepted
endpoints (470 against 454 in F17), which F18's ``--record`` renews.

The slice
---------

The slice's RTL is unchanged. Its stages ran afresh and wrote the same
figures as F17: setup +6.62 ps, hold +1.83 ps at FF, 18,929 cells and
2,951.7 um2. The scan stage's script changed, but its database came out
equal, so no later stage ran again in A11.

The top
-------

The top's route stage ended with 3 router violations (M4 spacing and an M6
short), which the ECO's reroute cleared (``Number of violations = 0``), and
sign-off's routing check passed. Before the ECO the routed top read
-74.34 ps of setup::

    u_l2_rd.l2_rd_req_addr[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1396.62 1470.96  -74.34 (VIOLATED)

The path runs from ``u_walker.walk_state[0]`` through the request
arbitration to the select of the request address, whose logic sits in the
hub band over the slices (x 145 to 237 um) while the address registers
stand at the L2 pins (x 215 um, y 3 um). Its repeaters run down the channel
between the slice columns at x 116 um. The ECO's first pass took the top to
+30.47 ps on its estimate, and sign-off read +20.42 ps.

Cells by kind, ``make cell-count`` on the ECO databases (F17 in brackets):
logic 17,484 (17,272), hold 1,348 (1,363), port 1,922 (1,955), clock tree
520 (524), design-rule repair 4,243 (4,163), setup repair 16 (5), total
25,533 (25,282) and 3,658.9 um2 (3,620.8). The port buffers fell by 33,
because ``l2_wr_strb`` is now tied and ``l2_rd_rsp_last`` is not read. The
flat design holds 101,249 cells against its goal of 108,000.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (F17)
     - 1.2 (F18)
   * - top setup at SS, sign-off (ps)
     - +29.38
     - +20.42
   * - top hold at FF, ``func`` and ``shift`` (ps)
     - +6.34, +6.81
     - +4.57, +6.53
   * - flat setup at SS, ``func`` (ps)
     - +14.70
     - -35.61
   * - thinnest hold across a slice boundary (ps)
     - +23.43
     - +16.16
   * - top cell area (um2)
     - 3,620.8
     - 3,658.9
   * - top power with the slices (mW)
     - 214.52
     - 214.62
   * - static IR drop, total, VDD and VSS
     - 1.78%, 2.08%
     - 1.78%, 2.08%

What failed
-----------

The top's cell area is 8.9 um2 over its goal of 3,650 um2. Synthesis costs
about 5 um2 more than at ``319af48`` (run U6 in the record of the reset
ports and command ends), so most of the growth arises in placement and
repair. One trial of ``repair_timing -recover_power`` on a copy of the ECO
database crashed in the global router's callback (signal 11) before it
changed a cell.

Flat timing failed in ``func`` at SS::

    top func SS
      setup WNS -35.61 ps  TNS -37.91 ps
        u_slice3  setup -35.61 ps  frag3_depth[129] -> u_slice3/u_frag_in.port_packet[129]$_DFF_P_/D

At the top the bit runs through ``input921`` and three wire repeaters
(``wire13638`` to ``wire13640``, 164 ps) to the slice's pin, where the
slice's hold cell ``hold2785`` adds 195 ps. Flat timing counts the 400 ps
input budget from the mean arrival over the registers of both levels
(497.5 ps), and the port register of ``u_slice3`` is clocked at 448.5 ps.
In F17 the fragment inputs of ``u_slice3`` read +39.1 ps. The top's own
sign-off reads this boundary through the slice's timing view and passes.
Both misses stand in ``signoff/pending``.

Hand-off, run H3
----------------

``make handoff RUN_NAME=A11`` on A11's build wrote every view, read each of
the four SDCs on its own, found the committed pin order equal to the
layout's, and stopped at its flat timing step::

    handoff: dtu_slice.func.sdc reads on its own, 942 ports with their delays
    handoff: dtu_slice.shift.sdc reads on its own, 942 ports with their delays
    handoff: dtu_top.func.sdc reads on its own, 1973 ports with their delays
    handoff: dtu_top.shift.sdc reads on its own, 1973 ports with their delays
    handoff: flat timing failed, see build/handoff/logs/flat_timing.log

The top's SDC counts ``core_clk`` budgets from
``u_xlat.rsp_ppn[13]$_DFFE_PP_/CLK`` (447.2 ps at SS against a mean of
448.1 ps, 276.7 ps at FF against 275.8 ps) and ``reg_clk`` budgets from
``u_reset.u_reg_sync.stage1$_DFF_P_/CLK``.

Run P13 ran ``signoff run signoff/dtu_top.toml`` again on F18's build at
``c05a1b2``, with the two rows in ``signoff/pending`` and F18's
``runs/signoff.csv``::

    SIGNOFF OPEN dtu_top (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, rebuilt

Not run: ``signoff run --release``, which cannot pass with the two misses,
and a repeat of F18 from a second clone.
