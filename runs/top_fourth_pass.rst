Top, fourth pass: T15 and T16
=============================

Run T14 left the top with hold misses at the ``u_l2_wr`` join registers and
flat timing that failed in both directions across the slice boundary. We
read T14's flat paths (``scripts/flat_timing.sh``) and measured the clock
arrival at every register of the flat design, grouped by unit (a probe
script in ``sta`` on T14's netlists and SPEF, not kept). Three causes came
out of it.

Clock arrival, max rise at SS with the late derate, mean of each group (ps):

.. list-table::
   :header-rows: 1

   * - registers
     - T13 final
     - T14 after the ECO
   * - top units (means of the groups)
     - 600 to 622
     - 638 to 670
   * - ``u_slice0`` to ``u_slice2``, all
     - 501 to 506
     - 520 to 532
   * - ``u_slice3``, all
     - 556
     - 675

* The top's registers were clocked about 100 ps after the slices' at SS and
  60 ps after them at FF. The tree builder balances them to the slice's
  insertion delay as the slice's views give it, (295 + 327) / 2 ps at SS,
  which is the slice's latest register rather than its mean (222 ps on the
  slice's own measure), and its delay chains overshot by about 50 ps more.
  That is the hold miss from the slices into ``u_l2_wr`` (-62 ps flat at FF
  from ``u_slice0``).
* ``u_slice3`` hung from a leaf buffer 60 um south of its pin, clustered
  with the L2 clock gates, and the ECO's full reroute made that branch
  longer still. The fragment inputs of ``u_slice3`` then missed hold flat
  (-84.9 ps at FF).
* The slice's views give its input pins no slew limit and take setup and
  hold there as fixed values, so the top had left edges of up to 930 ps at
  the slice pins (660 pins over 320 ps at SS, most on the broadcast fill
  bus ``mem_rd_data``). The flat setup miss of -115 ps, from the core reset
  synchroniser to ``u_slice0``'s ``frag_ready``, was one of them: the
  ``cmd_hold`` net drove four slices through a BUFx3, and the first cell in
  the slice saw 667 ps::

    place7873/Y (BUFx3)          62.7 fF  slew 193.6              1042.9
    u_slice0/hold3472/Y (BUFx2)            339.8 ps              1382.7
    ...
    u_slice0/u_frag_in.frag_ready$_SDFF_PP0_/D                     1555.9
    slack (VIOLATED)                                               -115.0

Changes
-------

* ``constraints/dtu_top.common.sdc`` sets the cells' slew limit of 320 ps on
  the whole design, which holds the slice pins to it too.
* The slice's mean clock arrival at its registers is written beside its
  routed views, one session a corner (``flow/slice_latency.tcl``): 222.47 ps
  at SS and 131.66 ps at FF.
* The top's tree stage (``flow/top_cts.tcl`` and ``flow/top_clock.tcl``)
  re-hangs slice clock pins and shortens the top's delay chains to that
  target, see the plan, Clocks.
* The top's global-route stage (``flow/top_global_route.tcl``) repairs no
  hold. With the tree of T15 it needed 16 extra iterations to clear its
  overflow, and every hold buffer then started an incremental global route
  that ran FastRoute's maze stage (gdb showed
  ``RepairHold::makeHoldDelay`` in ``updateDirtyRoutes``): 15 buffers in 25
  minutes, against 445 endpoints. The run was stopped.
* The ECO keeps the wires of every net that it does not change. Its second
  repair pass reads extracted parasitics for unchanged nets and placement
  estimates for the rest (``flow/spef_merge.py``), and only the changed nets
  lose their wires before the reroute.

P3: the ECO that keeps wires, on T13's final database
-----------------------------------------------------

``global_route -start_incremental`` and ``-end_incremental`` around the
ECO's changes ran the maze stage for over 25 minutes without an end and
were stopped. With a full global route for new guides instead, the
detailed router kept the wires that it found and routed the rest:

.. list-table::
   :header-rows: 1

   * - step
     - P3
   * - changed nets, wires removed
     - 3,007 and 1,472 (first session), 195 and 46 (second)
   * - setup, hold on the mixed estimate, after the second pass (ps)
     - +18.0, +10.0
   * - router violations after iterations 0, 1, 2
     - 17,549, 720, 425
   * - router violations at the end, time (4 threads)
     - 2, 39 min
   * - shift hold after the reroute (ps)
     - +3.4

T15: the first tree change
--------------------------

In T15 the tree stage hung a slice from a buffer of its own only where its
pin's driver stood more than 40 um away (``u_slice0`` and ``u_slice2``),
matched it to the other slices, and shortened the top's chains. At the
tree stage the slices agreed within 10 ps. After routing they did not:
``u_slice0``'s new buffer was fed over 115 um from ``clkbuf_0_core_clk``
(94 ps), and ``u_slice3``, left on its leaf, again came through a long wire
(102.8 ps). Flat arrival at the fragment port registers at SS: ``u_slice2``
550 ps, ``u_slice0`` and ``u_slice1`` 581 to 583 ps, ``u_slice3`` 632 ps. The
ECO's first hold repair then stopped on its buffer limit::

    [INFO RSZ-0046] Found 1507 endpoints with hold violations.
            0 | ... | -82.855 | -28586.383 | u_slice3/frag_depth[4]
        final | ... | -48.501 | -10394.543 | u_slice3/frag_depth[29]
    [ERROR RSZ-0060] Max buffer count reached.

T16 therefore hangs all four slice pins on a tree of their own, with four
branches of equal length, before the top's chains are shortened.

T16: a tree of their own for the slices
---------------------------------------

T16 restarts at the tree stage from T15's placement, with the scripts of
``73f0230``. The tree stage took the four slice pins
off the built tree and hung them on one buffer in the band between the pins
and one for each slice column. The slices' registers then stood at
429.4 ps at SS on placement estimates, and the top's four delay chains lost
8 buffers each to meet them (top mean 435.3 ps, against 612.0 ps with the
builder's chains). No delay was needed ahead of the slices.

The flow's own figures, SS and FF together, estimated before routing and
extracted after (ps):

.. list-table::
   :header-rows: 1

   * - stage
     - T13 setup
     - T15 setup
     - T16 setup
     - T16 hold
   * - placed
     - +57.05
     - +57.88
     - +57.88
     - --
   * - clock tree repaired
     - +4.39
     - +16.26
     - +22.93
     - +6.19
   * - global route (overflow 0 in each)
     - -39.26
     - -17.19
     - -7.90
     - -10.43
   * - final
     - -101.51
     - -86.78
     - -56.67
     - -19.37

After routing, the flat arrival at SS (max rise with the late derate, mean
of each group, ps) was:

.. list-table::
   :header-rows: 1

   * - registers
     - T14
     - T16 final
   * - top units (means of the groups)
     - 638 to 670
     - 450 to 472
   * - ``u_slice0``, ``u_slice1`` port registers
     - 532
     - 478 and 479
   * - ``u_slice2``, ``u_slice3`` port registers
     - 533 and 688
     - 495 and 494

At FF the top's groups read 278 to 296 ps and the slices' port registers
291 to 306 ps. The east column of slices arrives 16 ps after the west one,
where the two branches of equal length were routed differently.

The ECO's first session (``flow/top_eco.tcl``) found the top within half a
buffer of the slices and changed no chain. It added 156 buffers for 171
slew misses, 429 hold buffers for 350 endpoints and the setup repair, 624
cells in all, then 862 after the second pass on mixed parasitics, where
setup read +18.8 ps before and +20.8 ps after, and hold -6.9 ps and
+10.0 ps. 1,683 nets changed, and 847 of them lost their wires.

The reroute stopped once with DRT-1231, the trap that the sign-off notes
describe, on a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin u_xlat.op_mask\[2\]$_DFFE_PP_/SE does not have access point

The ECO's route now catches that stop, removes the wire of that pin's net
and starts the router again, up to ten times.

The second reroute session started with that net's wire removed (listed in
``eco_route_nets.txt``) and ran through: 11,360 violations after iteration
0, 461 after iteration 1, 6 at the end, all M6 shorts at the east edge of
``u_slice3`` as before, in 32 min on 8 threads. The Vt swaps took 57 cells
(SLVT 4.7% of 25,083). This session, its Vt swaps, the GDS and the picture
were run by hand with the committed scripts and the commands of
``flow/flow.mk``, because the restart was written while the first session
was stopping; their stage stamps were removed, so ``make`` runs them again.

Sign-off of T16 (``signoff run signoff/dtu_top.toml -j 8 --out
build/signoff/t16``)::

    OPEN  electrical   slew/func/SS: 33 pins over; worst pass3_mask[0] 0.4532 ns (at most 0.32),
                       place8615/A 0.4466 ns; port_buffers: 996 ports meet logic with no buffer or pad
    FAIL  slack        pending/*: nothing fails under the pending row dtu_top:slack: remove the row
    OPEN  ir           drop/VSS: 2.9761 % (at most 2.4), drop/VDD: 2.61 %
    OPEN  routing      rules/Short/M6: 6 (frag3_cover and frag3_depth nets against the slice's obstruction)

The other 26 checks pass, DRC with 0 judged markers on 152 of the 760
windows (131,424 markers in 17 rules that stock blocks break too), LVS,
gate-level simulation (24 of 24), equivalence, the bench, coverage and
mutants among them. Every setup and hold check passes, so the
``dtu_top:slack`` row is gone; with it removed, ``--only slack`` (``--out
build/signoff/t16_slack``) passes 36 of 36 items.
Flat timing (``FLAT_THREADS=4 bash scripts/flat_timing.sh``) passes in both
modes at both corners, and its row is gone too.

.. list-table::
   :header-rows: 1

   * - WNS (ps)
     - T14
     - T16
   * - sign-off, func setup SS
     - -8.6
     - +15.8
   * - sign-off, func hold SS, FF
     - -13.0, -70.9
     - +19.0, +2.6
   * - sign-off, shift hold SS, TT, FF
     - -13.0, -52.6, -70.9
     - +1.2, +1.0, +1.3
   * - flat, func setup SS
     - -115.0
     - +7.7
   * - flat, func hold SS, FF
     - -41.5, -84.9
     - +19.0, +2.6
   * - flat, shift hold SS, FF
     - -59.9, -85.0
     - +1.2, +1.3
   * - pins over the slew limit at SS
     - 54 (660 slice pins not checked)
     - 33
   * - ports with no buffer
     - 1,184
     - 996
   * - router violations
     - 6
     - 6
   * - IR drop VDD, VSS (top; both levels)
     - 2.61%, 2.98%; 2.98%, 3.31%
     - 2.61%, 2.98%; 2.98%, 3.31%

The worst flat paths across each slice boundary, func at SS::

    u_slice0  setup +51.66 ps  scan_in[3] -> u_slice0/u_miss.store_wr_data[4]$_DFF_P_/SI
    u_slice0  hold  +55.40 ps  frag0_depth[147] -> u_slice0/u_frag_in.port_packet[147]$_DFF_P_/D
    u_slice2  setup +118.91 ps  frag2_valid -> u_slice2/u_frag_in.u_port_gate.u_icg/ENA
    u_slice3  hold  +61.11 ps  frag3_depth[191] -> u_slice3/u_frag_in.port_packet[191]$_DFF_P_/D

The scan shift (``bash scripts/scan_shift.sh dtu_top``) passes through all
19 chains of the ECO netlist. The total IR drop
(``scripts/total_ir.sh``) still reads 3.31% on VSS.

What is still open, and not tried here: the slews at the pass ports and the
port buffers, which need rows under the fragment buses or buffers in the
band; the IR drop; and the 6 M6 shorts. The hold margins in shift (+1.0 ps
at TT) are thin.
