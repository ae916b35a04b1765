Top ECO: cell area and the fragment inputs of u_slice3
=======================================================

Run F18 missed two targets at the top: its cell area (3,658.9 um2 against
3,650 um2) and flat timing (-35.61 ps in ``func`` at SS). Both were traced
on F18's final database, which run A11 had built identically in the working
build folder. The fix is a change of the top's ECO (``flow/top_eco.tcl``,
``flow/eco_vt.tcl``), so every stage up to ``final.odb`` keeps F18's
results.

The flat miss
-------------

Flat timing reported one path across ``u_slice3``::

   input921/Y (BUFx2_ASAP7_75t_L)             40.0   940.4
   wire13640/Y (BUFx12f_ASAP7_75t_R)          48.1   988.4
   wire13639/Y (BUFx12f_ASAP7_75t_R)          71.9  1060.3
   wire13638/Y (BUFx12f_ASAP7_75t_SL)         44.5  1104.9
   u_slice3/hold2785/Y (HB4xp67_ASAP7_75t_R) 194.9  1299.8
   ...
   -35.6   slack (VIOLATED)

The port of ``frag3_depth[129]`` is at x 189.2 um on the south edge, and the
slice pin that it feeds at x 190.7 um, y 76.8 um, straight above it over
``u_slice3``. The three repeaters stood at (153.1, 2.2), (113.7, 39.2) and
(136.4, 95.6) um: in the port row, in the channel between the slice
columns and in the hub band.

The top's own sign-off passed the same bit by +37.0 ps (a session of our
own on F18's sign-off parasitics, through the slice's SS view). The view
gives each pin one scalar setup value, 27.99 ps on the falling edge of
``frag_depth[162]``, whatever the slew at the pin. Through the same cells,
flat timing needs about 100 ps from that pin: the hold cell at the pin
takes 157 ps with the 114 ps slew that the long wire brings, the path from
the pin is derated late and the slice's clock early. Of the 72.6 ps between
the two readings, 18.4 ps come from the two references of the input budget
(479.1 ps at the top, 497.5 ps flat).

First attempt: removing the detoured repeaters
----------------------------------------------

A scan of F18's final database found 28 chains between a port and a pin
of ``u_slice0`` or ``u_slice3`` that run 1.5 to 3.7 times the straight
distance through 2 to 4 buffers. Commit ``ffbde66`` removed their 62
repeaters in the ECO, so that the port cell would drive the straight wire
over the slice. Run A12 (the working build from F18's final database)
showed that the routes, not only the repeaters, go round the slice: the
reroute took five of the nets along the band on M2 to M4 (``net14363``:
37 fF, 6.6 kohm), and sign-off failed ``electrical``::

   u_slice3/frag_depth[232]   0.320000   0.434832   -0.114832 (VIOLATED)

Flat timing fell to -69.46 ps on ``frag3_depth[58]``. M7 over ``u_slice3``
carries the fragment buses of ``u_slice2`` and ``u_slice3``, and these nets
find no track there. Commit ``e754632`` takes the removal out again.

The fix: fragment inputs repaired inside their budget
-----------------------------------------------------

The setup repairs of ``eco_func`` and the Vt swaps of ``eco_vt`` now count
the fragment inputs 70 ps later than their 400 ps budget
(``fragment_margin`` in ``flow/top_eco_steps.tcl``), so that the top's
view-based repair leaves room for what flat timing adds at those pins. In
A13's ``eco_func`` the first setup pass found 55 fragment endpoints under
the margin and took the worst from -59.6 ps to -8.6 ps against it, with 61
cells resized (20 up, 41 to a faster Vt) and 2 buffers. A port cell that
the repair sizes up is legalized with the other changed cells and fixed
again, since ``input1094`` to BUFx6f overlapped its neighbour (DPL-0033)
in the first A13 session.

Area
----

The ECO itself added most of the top's area. On F18's databases the cell
area was 3,563.9 um2 at ``final.odb`` and 3,648.5 um2 after ``eco_func``,
counted over core cells without the tap cells (sign-off's figure is about
8 um2 higher). Its two design-rule passes inserted 164 and 365 buffers.

``repair_timing -recover_power 100 -setup_margin 30`` was tried at the end
of ``eco_func`` (run E11) and stopped at once::

   Signal 11 received
    2# std::_Rb_tree_increment(std::_Rb_tree_node_base const*)
    3# rsz::RecoverPower::recoverPower(float, bool)

The ECO therefore sizes large repeaters down itself. A BUFx12f or BUFx16f
that drives no clock net, whose nets keep their extracted wires and whose
output has at least 70 ps of setup slack is swapped for BUFx6f of the same
Vt. The swap stays only where the slack through the cell keeps the 30 ps
margin and no load sees more than 80% of the 320 ps slew limit (sign-off's
worst slew on F18's top was 271.8 ps). In A12 this also took the repeaters
of the broadcast fill bus down, and flat timing read the hub inputs of
``u_slice3`` at +0.24 ps (F18: +19.12 ps), since the top sees those pins
through the view as well. Repeaters whose buffer tree reaches a slice pin
now keep their size.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit, build
     - what ran
     - result
   * - E11
     - working tree before ``ffbde66``, scratch build from F18's
       ``final.odb``
     - ``eco_func`` with the repeater removal and
       ``repair_timing -recover_power``
     - stopped with signal 11 in ``RecoverPower``
   * - E12
     - ``ffbde66``, same scratch build
     - ``eco_func``
     - 495 of 495 repeaters sized down, -63.6 um2; design area 47,725 um2
       (F18's ``eco_func``: 47,804 um2)
   * - A12
     - ``ffbde66``, working build (A11's stages to ``final.odb``)
     - top ECO, top sign-off, project checks
     - ``SIGNOFF FAIL dtu_top: 29 passed; failed: electrical``, cell area
       3,583.8 um2, setup +22.08 ps, hold +4.93 ps; flat timing -69.46 ps
   * - F19
     - ``ffbde66``, fresh clone
     - ``make signoff``
     - stopped during the top's routing once A12 had failed
   * - A13
     - ``e754632``, working build
     - top ECO, top sign-off, project checks
     - ``SIGNOFF FAIL dtu_top: 29 passed; failed: clocks``, cell area
       3,615.2 um2, setup +20.91 ps, hold +4.51 ps; flat timing passed
       (+2.02 ps in ``func`` at SS); every other project check passed
   * - E13
     - ``e4060e0``, scratch build from F18's ``final.odb``
     - ``eco_func``
     - 38 registers moved to nearer clock leaves; 373 repeaters sized down,
       -46.8 um2
   * - F20
     - fresh clone of ``e754632``, moved to ``e4060e0`` during the top's
       routing
     - ``make signoff``
     - see the release record

A13
---

With the fragment margin and the repeaters into the slices kept, flat
timing passed in every mode and corner::

   top func SS
     setup WNS +2.02 ps  TNS +0.00 ps
       u_slice3  setup +2.02 ps  frag3_depth[124] -> u_slice3/u_frag_in.port_packet[124]$_DFF_P_/D

The fragment inputs of ``u_slice3`` rose from -35.61 ps (F18) to +2.02 ps,
its hub inputs read +32.46 ps and those of ``u_slice1`` +14.01 ps. The top's
cell area fell to 3,615.2 um2 (F18: 3,658.9 um2), with 25,550 cells. Hold
reads +4.51 ps in ``func`` and +6.23 ps in ``shift`` at FF, in the top's
sign-off and in flat timing alike.

Sign-off failed one item of ``clocks``::

   slew/func/TT  75.326 ps (at most 60), u_l2_wr.g_join[0].u_join.row_data[40]$_DFF_P_/CLK; 2 of 4250 pins over

The ECO's far-sink step had moved ten registers off
``clkbuf_leaf_17_u_l2_wr.g_join[0].u_join.row_clk`` for their slew, and left
``row_data[40]`` and ``row_data[41]`` 36 um from it. F18 made the same
moves, and its reroute of the net stayed within the limit; A13's, with more
nets to route again, did not. The step now also moves a register that
stands more than 20 um from its own leaf when a leaf of the same gating is
less than half as far, and removes a leaf buffer that is left without
loads. On F18's final database it then moves 38 registers (run E13), each
to a leaf 1.6 to 16.3 um away.

F20 was started as ``make signoff`` in a fresh clone of ``e754632`` while
A13 ran. When A13 failed, F20 was still routing the top, and its checkout
was moved to ``e4060e0``, whose only change is this step of
``flow/top_eco.tcl``. No stage before the top's ECO reads that file, so
those stages are what a fresh clone of ``e4060e0`` would build.

F20
---

F20 is ``make signoff`` with an empty build folder and 8 threads, from a
fresh clone of ``e754632`` whose checkout was moved to ``e4060e0`` before
the top's ECO (see above). It took 214 min 12 s, beside A13 and the CI run
C37 for part of that time. Its top ``final.odb`` has the same MD5 sum as
the working build's, which F18 built from ``3ab260d``::

   SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   FOURSTATE PASS (96 packets, checked until 4573000 ns)
   SCAN PASS
   TOTAL IR PASS
   CELL COUNT PASS: flat 101264 cells, limit 108000
   sign-off: nothing failed

.. list-table::
   :header-rows: 1

   * - figure
     - F18
     - F20
   * - top cell area (um2)
     - 3,658.9
     - 3,614.9
   * - top setup at SS, sign-off (ps)
     - +20.42
     - +23.34
   * - top hold at FF, ``func`` and ``shift`` (ps)
     - +4.57, +6.53
     - +4.60, +6.71
   * - flat setup at SS, ``func`` (ps)
     - -35.61
     - +4.53
   * - fragment inputs of ``u_slice3``, flat setup (ps)
     - -35.61
     - +30.91
   * - top clock-pin slew at TT (ps)
     - 53.2
     - 41.4
   * - top cells, design-rule repair
     - 4,243
     - 4,259

The thinnest flat setup is now the hub inputs of ``u_slice3`` (+4.53 ps,
the broadcast fill data), which the fragment margin does not cover. The
slice is unchanged. ``signoff run --release`` and ``make handoff`` were not
run on F20's build.
