Top, fifth pass: T17 and T18
============================

Run T16 left the top's sign-off open on the IR drop, the slews and port
buffers on the slice buses, 6 router violations and the record. T17 and
T18 take on the first three.

Port rows
---------

The 996 unbuffered ports of T16 were all fragment and pass ports. No row
lay under those buses, since the slices sat on the core's south edge, and
buffers in the band beside the slice pins had cost 41 to 58 ps of setup at
the slices' inputs (run T10). T17 moves the slices up by 2.43 um and keeps
the rows below them: five rows of 0.27 um and the slices' 1 um keep-out
(``TOP_PORT_ROWS``, ``flow/top_floorplan.tcl``). ``buffer_ports`` now
buffers every port, and the grid stage fixes each fragment and pass buffer
in the free site nearest below its pin, together with the L2 port
registers, before global placement (``flow/top_pdn.tcl``)::

    outline: 1633 band nets, band 43.74 um, port strip 2.43 um, slice 101.952 x 71.820 um,
      east column 159.00 um, die 379.836 x 195.210 um
    port cells: 595 L2 registers and 1212 fragment and pass buffers fixed next to their pins,
      at most 2.3 um away

The buffers took the three lowest rows. T17 reached global routing with
0 overflow, setup -27.79 ps and hold -9.51 ps after the stage's repair, and
was stopped in its first detailed-routing iteration so that T18 could take
the grid change below as well.

IR drop at the slices
---------------------

T16's VSS analysis (``build/signoff/t16/ir``) puts the worst drop on the
slice instances themselves, one node each, while the average drop over all
nodes is 0.83 mV::

    u_slice1,VSS,M1,53.5420,153.9270,0.020833
    u_slice0,VSS,M1,53.5210,38.8530,0.020792
    u_slice2,VSS,M1,167.2810,153.9270,0.012707
    u_slice3,VSS,M1,167.3020,38.8530,0.012631

The current file shows how the analysis feeds a slice: its current enters at
the middle of the slice, on each of the slice's M6 supply pins, and runs
along that pin to the nearest M7 strap of the rail. The drop follows the
distance from the middle to that strap:

.. list-table::
   :header-rows: 1

   * - rail, column
     - nearest M7 strap from the middle (um)
     - drop at the slice (mV)
   * - VDD, east
     - 0.04
     - 9.3
   * - VSS, east
     - 1.2
     - 12.7
   * - VSS, west
     - 4.5 (6.3 on the other side)
     - 20.8

The M7 pitch of 10.8 um cannot put a strap near both column middles, which
are 113.76 um apart. T18 sets the pitch to a tenth of that distance,
11.378 um, and the offset so that a VSS and VDD pair straddles each middle,
0.592 um to either side. Before the run, T16's ECO database was given that
grid (``pdngen -ripup`` and the new straps, in a scratch copy) and analysed
with the sign-off's own scripts for the two rails: 1.60% on VDD and 1.83%
on VSS, against 2.61% and 2.98%. That probe is not a sign-off figure; T18's
sign-off below is.

Slew estimates in the ECO
-------------------------

Of T16's 33 pins over the slew limit, most sat on nets that the ECO had
buffered: a BUFx2 driving 120 to 165 um along the band. On T16's ECO
database, placement estimates of the 2,530 pins above 200 ps read 0.75 of
their extracted slew on average (240 ps estimated against 447 ps extracted
at ``place8615/A``), and none of the 33 misses showed at the repair's 20%
margin. With twice the kit's wire resistance and 0.22 fF/um the estimates
read 1.08 of the extracted slews, and 28 of the 33 show. The ECO's
design-rule repairs now run on those wire values, and its timing repairs on
the kit's (``with_long_wire_rc`` in ``flow/top_eco_steps.tcl``).

T18
---

T18 ran the whole top from the floorplan with the port rows, the new M7
straps and the ECO's wire values, at ``c1cdd99``. The flow's own figures,
SS and FF together (ps):

.. list-table::
   :header-rows: 1

   * - stage
     - T16 setup
     - T18 setup
     - T18 hold
   * - placed
     - +57.88
     - +77.38
     - --
   * - clock tree repaired
     - +22.93
     - +14.02
     - +6.38
   * - global route (overflow 0 in each)
     - -7.90
     - -2.52
     - +1.41
   * - final
     - -56.67
     - -72.22
     - -17.21

Detailed routing ended with 4 violations, all M6 shorts at the east edges
of ``u_slice2`` and ``u_slice3``::

    violation type: Short
      srcs: obstruction: ... net:net997
      bbox = (218.1650, 73.0880) - (218.2800, 73.1200) on Layer M6

``net997`` runs from the port buffer of ``frag3_depth[93]`` up to
``u_slice3``; near the slice's north-east corner it comes down from an M7
track over the slice to M6, and the via's landing reaches 0.03 to 0.115 um
into the M6 obstruction that the macro stage puts over the whole slice.
T16 had 6 of the same kind. The slice's own M6 shapes lie inside its M5
obstruction, 0.864 to 101.363 um across the 101.952 um slice (its routed
DEF), so the ECO's reroute session now cuts each slice's M6 obstruction
back to that width and removes the wires of the nets with router
violations before it routes (``flow/top_eco_route.tcl``). The first ECO
session had run before that change and was started again from its
database; the reroute then ended with 0 violations::

    slice edges: 4 M6 obstructions cut back, 4 wires removed of 4 nets with router violations
    [INFO DRT-0199]   Number of violations = 0.

The ECO added 482 cells in its first session and 855 after its second
pass, where setup read -4.2 ps and hold +10.0 ps on mixed parasitics.
After the reroute setup read -150.75 ps at ``u_l2_wr.l2_wr_data[199]``, and
the Vt swaps (395 cells, SLVT 4.9% of 27,489) brought it to +5.62 ps, with
hold +8.52 ps and one pin over the slew limit, ``scan_out[16]``.

Sign-off of T18 (``signoff run signoff/dtu_top.toml -j 8 --out
build/signoff/t18 --record``)::

    FAIL  slack        setup/func/SS: -0.007653 ns (at least 0), l2_rd_rsp_valid to
                       u_l2_rd.outstanding[1]$_SDFFE_PN0P_/D; 1 of 12326 endpoints miss
    OPEN  electrical   slew/func/SS: 1 pins over; worst scan_out[16] 0.3647 ns (at most 0.32)
    FAIL  ir           pending/*: nothing fails under the pending row dtu_top:ir: remove the row
    FAIL  routing      pending/*: nothing fails under the pending row dtu_top:routing: remove the row

The IR drop reads 1.54% on VDD and 1.85% on VSS, at ``u_slice2`` and
``u_slice1``, and ``port_buffers`` passes. ``scripts/total_ir.sh`` reads
1.91% and 2.18% for both levels. Flat timing failed func at SS by 16.86 ps
on the same L2 input path, and the scan shift passed through all 19 chains.

The setup miss is not in the path's delay, which the flow and sign-off read
alike (378.7 ps from the port), but in its start. The SDC counts the port
budgets from the register clock pin nearest the mean clock arrival, and
picks that pin when it is read. Every stage of the flow reads the SDC before
any parasitics, so the ECO had picked a pin that arrives at 445.9 ps, where
sign-off, reading the same layout, picked one at 469.1 ps. The ECO saw the
path at +15.5 ps, sign-off at -7.7 ps, and reading the SDC again after the
SPEF in a probe session gave sign-off's figure exactly.

``scan_out[16]`` is driven by the inverter that the scan stitch places at
its chain's last register, in the band, 284 um from the pin at the north
edge. ``repair_design`` left that net alone at every stage.

T19: the ECO again
------------------

T19 is the ECO on T18's final database at ``3019393``:

* Once the parasitics are in, each ECO session removes the port delays and
  reads its SDC again, so the reference pins are picked as sign-off picks
  them (``read_port_budgets``). On T18's final database the hold misses
  then read -0.48 ps instead of -17.21 ps.
* A port's own buffer or inverter that stands more than 20 um from its pin
  moves to it, and the legalizer takes it to the nearest free site (39
  cells, the scan ports, the register port, ``core_rst_n`` and two L2 ports
  among them). The long wire becomes a net inside the top, which
  ``repair_design`` buffers.

The first session added 442 cells and 707 after its second pass (setup
+16.7 ps, hold +10.0 ps on mixed parasitics); 1,313 nets changed. The
reroute ended with 0 violations. After it setup read -168.11 ps at
``u_l2_wr.l2_wr_data[199]``, again, where the select of the 256 write-data
multiplexers runs through a BUFx2 with 28.6 fF and a 192 ps edge; 487 Vt
swaps (SLVT 5.1% of 27,325 cells) brought the flow's figure to +2.52 ps.

Sign-off of T19 (``--out build/signoff/t19 --record``)::

    FAIL  electrical   pending/*: nothing fails under the pending row dtu_top:electrical: remove the row
    SIGNOFF FAIL dtu_top (not signed off): 29 passed; failed: electrical; not applicable: frozen,
      antenna, rebuilt, record

Every other check passes: slack (36 of 36), routing (0 violations), IR,
DRC with 0 judged markers on 152 of the 760 windows (125,573 markers in 18
rules that stock blocks break too), LVS, gate-level simulation (24 of 24),
equivalence, bench, coverage and mutants. With the pending row of
``electrical`` removed nothing in this run is left open. The ``record``
check wrote the top's 14 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - WNS (ps)
     - T16
     - T18
     - T19
   * - sign-off, func setup SS
     - +15.8
     - -7.7
     - +2.5
   * - sign-off, func hold SS, FF
     - +19.0, +2.6
     - +24.3, +8.5
     - +24.4, +7.6
   * - sign-off, shift hold SS, TT, FF
     - +1.2, +1.0, +1.3
     - +3.2, +1.1, +0.2
     - +8.4, +4.9, +2.8
   * - flat, func setup SS
     - +7.7
     - -16.9
     - -2.1
   * - flat, func hold SS, FF
     - +19.0, +2.6
     - +24.3, +8.5
     - +24.4, +7.6
   * - flat, shift hold SS, FF
     - +1.2, +1.3
     - +3.2, +0.2
     - +8.4, +2.8
   * - pins over the slew limit at SS
     - 33
     - 1
     - 0
   * - ports with no buffer
     - 996
     - 0
     - 0
   * - router violations
     - 6
     - 0
     - 0
   * - IR drop VDD, VSS (top)
     - 2.61%, 2.98%
     - 1.54%, 1.85%
     - 1.54%, 1.85%
   * - IR drop VDD, VSS (both levels)
     - 2.98%, 3.31%
     - 1.91%, 2.18%
     - 1.91%, 2.18%

Flat timing of T19 (``FLAT_THREADS=4 bash scripts/flat_timing.sh``) fails
func at SS by 2.14 ps, on one endpoint::

    l2_rd_rsp_last (in)          input external delay 550.0 from u_slice3's skid register at 480.0
    ... 5 hold buffers, 4 gates
    u_l2_rd.outstanding[1]$_SDFFE_PN0P_/D                          1395.8
    slack (VIOLATED)                                                 -2.1

Flat timing counts the port budgets from the mean over the slices'
registers as well, which stands a few picoseconds after the top's own mean.
The scan shift passes through all 19 chains.

T20: setup margin 30 ps
-----------------------

T20 repeats T19's ECO on the same final database with one change: the
ECO's setup repairs, and the hold repair's guard on setup, keep a margin of
30 ps instead of 15 and 20 ps (``flow/top_eco.tcl``). The first session
added 467 cells and 730 after its second pass, where setup read +32.2 ps
and hold +10.0 ps; 1,369 nets changed. The reroute ended with 0 violations.
After it setup read -97.81 ps, again at ``u_l2_wr.l2_wr_data[199]``, and
419 Vt swaps (SLVT 5.1% of 27,323 cells) brought the flow's figure to
+8.30 ps.

Sign-off of T20 (``--out build/signoff/t20``) passed 30 checks, among them
slack (36 of 36), routing, IR, DRC, LVS, gate-level simulation and record,
and failed only on the pending row of ``electrical``, whose items all
passed: 0 pins over the slew limit (worst ``place9258/A``, 291 ps at SS) and
0 ports without a buffer. That row was read at the start of the run and had
been removed while it ran.

Flat timing passes in both modes at both corners, and the scan shift
passes through all 19 chains.

.. list-table::
   :header-rows: 1

   * - WNS (ps)
     - T19
     - T20
   * - sign-off, func setup SS, TT, FF
     - +2.5, +150.3, +220.9
     - +8.3, +153.0, +221.8
   * - sign-off, func hold SS, TT, FF
     - +24.4, +15.9, +7.6
     - +24.6, +16.4, +7.8
   * - sign-off, shift hold SS, TT, FF
     - +8.4, +4.9, +2.8
     - +11.0, +7.9, +5.6
   * - flat, func setup SS; hold SS, FF
     - -2.1; +24.4, +7.6
     - +7.6; +24.6, +7.8
   * - flat, shift hold SS, FF
     - +8.4, +2.8
     - +12.1, +5.6
   * - clock skew at the port registers, clock slew
     - 41.9, 57.0
     - 42.5, 56.9
   * - placed cells, utilization
     - 27,312, 66.8%
     - 27,310, 66.8%

With that row gone, a last full run on the same build (``--out
build/signoff/t20_final --record``) gave the verdict below and wrote the
top's figures to ``runs/signoff.csv``::

    SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

``record`` is not applicable in a run that records. The slice's own
sign-off is unchanged since E9. What is still open: ``make signoff`` has not
rebuilt both levels from a clean checkout since F1, so the design as a whole
has no single passing run yet. The margins are thin, +8.3 ps setup and
+5.6 ps hold in shift at FF. The select of the L2 write-data multiplexers
loses 100 to 170 ps in every ECO reroute and relies on the Vt swaps.
``flow/eco_vt.tcl``, which the slice shares, still picks its port
reference before reading parasitics, and ``flow/global_place.tcl`` still
says that no buffer stands under the fragment pins; neither was changed, so
that the slice's stages do not run again.
