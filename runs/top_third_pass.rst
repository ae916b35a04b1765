Top, third pass: T12 to T14
===========================

Run T11 left the top with setup misses on the L2 paths, port skew at the L2
write data registers, slow clock edges at six pins, 5 router violations and
an IR drop over the top's share. Reading its paths showed two causes that
the ECO could not repair: global placement had put L2 port registers up to
200 um from their pins, and the ECO's repairs saw no wire on the nets that
they made, so setup fell from +8 ps on the ECO's estimate to -108.5 ps after
the reroute.

T11's worst output path, from the register to its pin::

    u_l2_wr.l2_wr_addr[37]$_DFFE_PP_/CLK (148.0, 90.2 um)         0.5999
    u_l2_wr.l2_wr_addr[37]$_DFFE_PP_/QN                            0.6690
    place8462/Y (BUFx5)                47.1 fF                      0.7381
    place8461/Y (BUFx5)   slew 0.6186 at its input                 1.0647
    wire2449/Y (BUFx16f)                                            1.1533
    l2_wr_addr[37] (out, 304.2, 0 um)              slack           -0.1659

T12: denser M7 straps
---------------------

T12 put the M7 straps every 5.4 um instead of 10.8 um, for the IR drop at
the slice centres, and fixed the L2 port registers next to their pins.
Global routing failed after its 30 extra iterations::

    M5              903177        235730           26.10%             1 /  6 / 4525
    M6              717148        150253           20.95%            17 /  0 / 14440
    M7             1068357        194401           18.20%             0 /  2 / 1101
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put the overflow over the east end of ``u_slice3``,
where the fragment bus of slice 3 runs up on M7 and found too few tracks
between the straps (capacity 6, demand 7 per gcell), so the router tried to
jog sideways where the slice leaves the top no horizontal layer. The M7
straps went back to 10.8 um, and the IR drop stays open.

T12 also put every scan pin over the channel between the slice columns.
There the ends of the top's own chains 16 and 17, in the east column, were
250 um away, and ``scan_out[17]`` missed by 66 ps after the clock tree
stage. T13 splits the scan pins.

T13: flow changes
-----------------

* The 595 registers within two gates of an L2 pin are placed in the rows
  nearest their pins and fixed before global placement (``flow/top_pdn.tcl``),
  at most 2.0 um from the pin.
* The scan pins of chains 0 to 15, which run through the slices, flank
  ``core_clk`` over the channel; the core reset and chains 16 to 18 stay
  east of the register port.
* On M5 the top's obstructions of the slice edge strips stop 0.3 um short of
  the pin edge, since the first pin of the edge, ``frag_valid``, lay 0.048 um
  from them.

.. list-table::
   :header-rows: 1

   * - stage
     - T11 setup (ps)
     - T13 setup (ps)
   * - placed
     - +9.28
     - +57.05
   * - clock tree repaired
     - --
     - +4.39
   * - global route (overflow 0 in both)
     - -61.26
     - -39.26
   * - final, extracted
     - -49.57
     - -101.51

The worst endpoint after global routing is now ``u_slice1/frag_valid``,
which has no top buffer. The route stage ended with 6 M6 shorts, no longer
at the fragment pins but at the east edges of ``u_slice2`` and
``u_slice3``, where routes on the last M7 tracks inside the slice stepped
down to M6 and out of it::

    Short  net10256          (218.229, 54.016) - (218.280, 54.048) on M6
    Short  frag3_depth[45]   (218.101, 63.808) - (218.280, 63.840) on M6

The final setup miss comes from the write data mux select of ``u_l2_wr``,
whose fanout of 1,024 now has to reach the port registers at the south edge:
``u_l2_wr.burst_slice[1]`` to ``u_l2_wr.l2_wr_data[199]``, -101.5 ps.

T13: ECO changes
----------------

* Behind each clock gate whose port registers arrive more than 20 ps early,
  buffers of the tree's cell go in at the gate output. On T13 neither gate
  needed one (the L2 write data registers were 17.8 ps early on the ECO's
  measure).
* A register with more than 45 ps of clock slew at SS moves to the nearest
  leaf buffer of its gate (1 register on T13).
* After the first repairs and legalization, setup, hold and design rules are
  repaired a second time on placement estimates. On T13 the first pass
  ended at -3.43 ps of setup and -40.3 ps of hold on those estimates, the
  second at -3.43 ps and +10.0 ps.
* For the reroute, an M7 obstruction covered the outer 0.3 um of every
  vertical slice edge.
* After the reroute, the slice's Vt swaps run on the top with the func
  constraints (321 swaps, super-low Vt 4.6% of the top's cells).

The reroute ended with no violation. Sign-off of T13 (``signoff run
signoff/dtu_top.toml -j 8 --out build/signoff/t13``), against T11:

.. list-table::
   :header-rows: 1

   * - check
     - T11
     - T13
   * - func setup SS (ps)
     - -108.5 (43 endpoints)
     - -115.1 (7 endpoints)
   * - output setup SS (ps)
     - -165.9
     - pass
   * - func hold FF (ps)
     - -1.7
     - -96.6 (760 endpoints)
   * - router violations
     - 5
     - 0 (routing FAIL only on its stale pending row)
   * - port skew SS, TT, FF (ps)
     - 63.2, pass, pass
     - pass, 52.5, 52.6
   * - clock-pin slew at TT
     - 79.6 ps at 6 pins
     - pass
   * - pins over the slew limit at SS
     - 74
     - 76 (worst place7323/A, 845 ps)
   * - IR drop VDD, VSS
     - 2.61%, 2.98%
     - 2.61%, 2.98%

The hold miss came from the reroute. The tree's branch to ``u_slice3``
passes through buffers that legalization had taken from over the slice to
the first site of the east column at (219.4, 30 um). In the flow's own
route that branch ran up the last M7 tracks inside the slice's east edge;
with those tracks obstructed the reroute took the net
``clknet_1_1_0_core_clk`` from 19.5 to 44.7 fF, and the capture clock of the
``u_l2_wr`` join registers arrived 163 ps after the launch clock::

    clkbuf_1_1_0_core_clk/Y (BUFx12)   47.5 fF                 96.0
    clkbuf_leaf_2_core_clk/Y (BUFx12)   4.4 fF    129.5 ps    225.5
    ...
    u_l2_wr.g_join[0].u_join.half_tile[22]$_DFF_P_/CLK                 485.2
    slack (VIOLATED)                                                    -96.6

Two ECO sessions then moved the clock buffers that stand more than 30 um
from the middle of their pins to that middle, or into the band (27 buffers).
The moves shortened the branch to ``u_slice3`` and left its fragment inputs
135 ps late on placement estimates; with delay buffers at the slice pin to
restore its arrival, the hold repair reached its buffer limit (RSZ-0060).
Both were stopped in the ECO's first session and the moves were dropped.

T14: the reroute without the M7 obstruction
-------------------------------------------

T14 repeats T13's ECO without the M7 obstruction, on the same final
database. The reroute ended with 6 M6 violations at the east edge of
``u_slice3`` after 10 iterations, and the Vt swaps took 345 cells. The
branch to ``u_slice3`` again grew, to 41.2 fF, so the reroute, not the
obstruction, is what lengthens it. Sign-off (``signoff run
signoff/dtu_top.toml -j 8 --out build/signoff/t14``)::

    OPEN  slack        setup/func/SS: -0.008559 ns, frag2_valid to u_slice2/frag_valid; 2 of 12326 endpoints
                       hold/func/FF: -0.070882 ns, u_l2_wr.g_join[3].u_join.half_tile[12] to
                       u_l2_wr.g_join[0].u_join.half_tile[22] SI; 769 of 12320 endpoints
                       hold/func/SS and hold/shift/SS: -0.013024 ns, same path
    OPEN  routing      rules/Short/M6: 4, rules/Metal_Spacing/M6: 1, rules/Lef58SpacingEndOfLine/M6: 1 (frag3_depth nets)
    OPEN  electrical   slew/func/SS: 54 pins over, worst frag3_depth[39] 0.4019 ns; port_buffers: 1184 ports
    OPEN  ir           drop/VSS: 2.9763 %, drop/VDD: 2.6101 % (at most 2.4)
    FAIL  clocks       nothing fails under the pending row dtu_top:clocks: remove the row

The clock checks pass on T14 (port skew at every corner, clock-pin slew at
TT), and their pending row is gone. LVS passes with the 6 M6 violations,
which touch no slice shape.

.. list-table::
   :header-rows: 1

   * - check
     - T11
     - T13
     - T14
   * - func setup SS (ps)
     - -108.5
     - -115.1
     - -8.6 (2 endpoints)
   * - output setup SS (ps)
     - -165.9
     - pass
     - pass
   * - func hold FF (ps)
     - -1.7
     - -96.6
     - -70.9
   * - func hold SS (ps)
     - pass
     - -43.4
     - -13.0
   * - shift hold SS (ps)
     - -14.5
     - pass
     - -13.0
   * - router violations
     - 5
     - 0
     - 6
   * - clocks
     - port skew 63.2 ps at SS, slew 79.6 ps at TT
     - port skew 52.5 ps at TT
     - pass
   * - pins over the slew limit at SS
     - 74
     - 76
     - 54
   * - IR drop VDD, VSS
     - 2.61%, 2.98%
     - 2.61%, 2.98%
     - 2.61%, 2.98%

Own checks on T14: the total IR drop is still 2.98% on VDD and 3.31% on VSS.
Flat timing reads func setup SS -115.0 ps, from the top's core reset
synchroniser into ``u_slice0``'s ``frag_ready`` register, a path that the
top's sign-off passes on the slice's views, and hold -41.5 ps at SS from
``frag3_depth[185]`` into ``u_slice3``'s port register and -84.9 ps at FF.

What is left for the next pass: the clock tree stage must keep the buffers
of the slices' branches in the band, so that no reroute has to take those
nets along the slice edges, and the reroute after the ECO should keep the
clock nets' wires. Denser M7 over the slices needs the fragment buses'
tracks counted first.

A probe on T14's routed database (a scratch session, not part of the flow)
removed the wires of 20 signal nets and ran one iteration of the detailed
router: it read the saved guides of every net, kept the other nets' wires,
and ended the iteration with 92 violations in 7 min, where a full reroute
starts from about 12,000. An ECO that removes only the wires of the nets it
changed therefore looks possible; it was not tried beyond this one
iteration.
