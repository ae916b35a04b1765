Area recovery
=============

Release 1.0 (run F9) placed 23,893 cells in the slice and 28,964 at the
top, 124,536 in the flat design, against 17,093 and 19,962 from synthesis.
The counts by kind come from ``scripts/cell_count.tcl`` and stand in
`Own checks on bad inputs <own_checks.rst>`_. The slice's growth was mostly
hold buffers (5,574 from the flow stages and 399 from the ECO, all BUFx2),
the top's hold buffers (3,950) and repair buffers (4,531). These runs found
the causes on copies of F9's databases and on scratch builds, each judged at
the clock-tree repair or global routing against F9 at the same stage. Every
run used the flow's scripts of the working tree at the time, 8 threads for
the slice and 4 or 6 for the top.

Scan chains
-----------

On F9's tree (``cts.odb``, placement parasitics, FF, ``scan_en`` free), the
QN-to-SI hops between registers of one leaf net held with 14.8 ps at worst
(10th percentile 16.4 ps, the 8 ps uncertainty included). Hops between two
leaf nets saw their skew, down to -41.7 ps, with a median of 7.3 ps. Of the
slice's 3,957 register-to-register hops, 3,168 crossed leaf nets, because
the chains were ordered by place before the tree existed.

``flow/chains.tcl`` now orders each chain by leaf net after the tree, with
its first and last register kept. Its log on the slice::

   chain 0: 990 registers on 133 leaf nets, 133 hops between them (787 before), wire 3530 um (2085 before)
   chain 1: 990 registers on 172 leaf nets, 173 hops between them (806 before), wire 4376 um (2186 before)
   chain 2: 990 registers on 145 leaf nets, 146 hops between them (871 before), wire 4495 um (2211 before)
   chain 3: 991 registers on 125 leaf nets, 124 hops between them (704 before), wire 3191 um (2078 before)

and on the top (run A6)::

   chain 16: 2088 registers on 187 leaf nets, 187 hops between them (943 before), wire 7306 um (6368 before)
   chain 17: 2089 registers on 170 leaf nets, 170 hops between them (1279 before), wire 6425 um (4865 before)
   chain 18: 88 registers on 8 leaf nets, 8 hops between them (28 before), wire 552 um (402 before)
   chains: 24 unloaded buffers removed

The first version also moved the chain ends. Chain 2 then began on
``u_miss.fill_ppn[2]``, behind the fill clock gate, whose SI from
``scan_in[2]`` missed hold by 102.8 ps before repair (run A3). The ends now
stay.

Delay cells
-----------

``DONT_USE`` bars every fractional-drive cell, the kit's delay cells
HB1xp67 to HB4xp67 among them, so F9 repaired hold with BUFx2 alone. Run A1
repaired F9's tree again with the delay cells freed for hold repair: 3,173
HB4xp67 and 3 BUFx2 instead of 5,469 BUFx2, and a design area of 4,326 um2
against 4,401 um2. With the chains ordered by leaf as well (A2), 2,980
endpoints under the margin fell to 1,254 and the hold cells to 1,734.

In A3 the second repair pass put HB4xp67 ``hold3112`` on ``frag_valid``,
which feeds the port clock gate and late registers::

     2    4.2   89.7  144.0 1083.1 v hold3112/Y (HB4xp67_ASAP7_75t_R)
                            -140.6   slack (VIOLATED)

The repair had reckoned the cell far faster at SS. ``repair_hold`` in
``flow/load.tcl`` now swaps every delay cell that it put within the setup
margin for BUFx2 and repairs hold again with buffers alone. In A4 that
swapped 4 and then 1 cell, and the path ended at -17.3 ps after the tree
and met after the ECO.

Write clocks
------------

The worst hold path of F9's slice after the tree ran into a tile-cache
write-data pin::

   131.4 ^ u_miss.store_wr_data[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   187.1 v u_store.gen_bank[2].u_sram.u_macro/wdata_in[23] (fakeregfile_128x64)
   202.2 ^ clkbuf_macro_2_core_clk/Y (BUFx12_ASAP7_75t_L)
   206.0 ^ u_store.gen_bank[2].u_sram.u_macro/wclk (fakeregfile_128x64)
    50.0 264.0   library hold time
   -76.9   slack (VIOLATED)

The macro's buffer hung on the input net of the ungated leaf buffers, behind
the tree's six delay buffers, and clocked the macro 75 ps after the
registers that launch its write data, against a hold time of 50 ps. The
write clock pin now has a buffer of its own, and the read clock stays,
since the read address from ``mem_wr_ready`` needs it.

The first version fed the write buffer one delay buffer further up the
ungated tree at a time until the write pins held by 10 ps at FF. In A3 the
write buffers sat at the macros and their wires loaded the delay chain,
which moved the ungated registers 25 ps later at SS (``u_tags.slot_valid[4]``
351.4 ps against 326.3 ps in F9) and took the tile clock gate's enable from
-9.3 to -34.4 ps after the tree. Beside the driver of their feed, they still
cost 4.8 ps there (331.2 ps), and the slice's sign-off in run F10 failed on
it::

   FAIL  clocks       9 of 10 items passed, 463 s
         fail port_skew/func/SS/core_clk: 0.052826 ns (at most 0.05), u_tags.slot_unmapped[10]$_SDFFE_PN0P_/CLK at 0.3104, mean 0.2575; 17 of 968 port registers over

F9 had read 47.5 ps. The write buffers are now fed from the clock port's
net, ahead of the tree and common to every register, beside the tree's
first buffer. On F9's placement the latest register clock then stands
40.2 ps over the mean at SS, against 42.9 ps in F9 and 47.6 ps in F10, and
the write pins hold by 64.0 to 77.9 ps at FF with 122 to 165 ps of setup at
SS before repair::

   clock: wclk of u_store.gen_bank\[0\].u_sram.u_macro from core_clk, write pins at 77.9 ps hold and 125.4 ps setup
   clock: wclk of u_store.gen_bank\[2\].u_sram.u_macro from core_clk, write pins at 65.0 ps hold and 122.1 ps setup

The extra load on the port's net moves every register about 24 ps later at
SS (mean 310.2 ps against 286.2 ps), which the top's tree takes up, since it
balances to the slice's measured latency.

Hold margins
------------

The margins are derived in the plan (Sizes and margins, Hold repair) from
two measurements on F9's databases, D1 (the loss from each repairing stage
to the extracted layout, and flat timing against the slice alone) and D2
(the top with the slices' views against flat timing). D2 found that the
slices' FF view has one clock-to-output arc an output, close to the latest
path, so flat timing reads the top's registers fed from ``zr_min``,
``zr_max`` and ``zr_valid`` up to 60.98 ps lower, and 33.55 ps lower even
with the ECO's early derate of 0.85 on the slices. The derate stays, and
flat timing remains the check of those paths (+27.08 ps in F9).

The top's repair buffers
------------------------

Of the top's 4,543 design-rule and setup repair buffers in F9, about 3,300
are repeaters on nets whose pins lie more than 100 um apart (887 on
``mem_rd_data``, a 256-bit bus from the east column into all four slices)
and 460 are the ``scan_en`` tree. The SDC forces no splitting: it sets no
fanout limit, and its transition limit equals the library's. With every
repair buffer taken off F9's placement, the flow's repair put back 4,806.
Timing-driven placement keeps the buffers of its last virtual repair
(``-keep_resize_below_overflow`` defaults to 1 in this build). Set to 0
(run A5), the repair stage inserted 3,809 buffers and placement ended at
+4.20 ps against +64.48 ps, so the default stays. 600 of the kept buffers
sat right behind the fragment input port buffers in the port rows, where
the repair on the final placement put back 40 at +63.07 ps. The top's
global placement stage now removes them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level, start
     - change
     - stage
     - cells (F9 at the stage)
     - hold cells (F9)
     - setup / hold WNS (ps)
   * - A1
     - slice, F9's tree
     - delay cells for hold
     - tree repair
     - --
     - 3,176 (5,471)
     - --
   * - A2
     - slice, F9's tree
     - A1 and chains by leaf
     - tree repair
     - --
     - 1,734 (5,471)
     - --
   * - A3
     - slice, synthesis
     - A2, write clocks at the macros, margins 10 and 10
     - tree repair
     - --
     - 955 (5,471)
     - -140.57 / +7.59
   * - A4
     - slice, synthesis
     - A3, swap guard, fixed chain ends, margins 9 and 6
     - global routing
     - 18,870 (23,494)
     - 944 (5,574)
     - -10.33 / -1.99
   * - A4
     - slice
     - ECO margin 8 with HB1xp67
     - ECO
     - 18,915 (23,893)
     - 944 and 45 ECO (5,574 and 399)
     - +21.48 / +5.37
   * - A5
     - top, F9's grid
     - placement keeps no repair buffers
     - detailed placement
     - 25,909 (24,040)
     - --
     - +4.20 / --
   * - A6
     - top, F9's placement
     - tree, chains and delay cells, margin 10
     - global routing
     - 25,816 (27,065)
     - 1,134 (2,415)
     - -32.46 / -15.15 (-51.07 / -23.73)
   * - A7
     - top, F9's grid
     - every change above, margin 15, port-row buffers removed
     - tree repair
     - 25,270 (26,957)
     - 1,246 (2,415)
     - +15.34 / +13.99
   * - A7
     - top
     - 
     - global routing
     - 25,438 (27,065)
     - 1,246 (2,415)
     - -12.53 / -5.97 (-51.07 / -23.73)
   * - A7
     - top
     - 
     - ECO, first session
     - 26,545 (28,819)
     - 1,854 (3,808)
     - --
   * - A8
     - top, synthesis
     - A7 with the top mapped by ABC's area script
     - tree repair
     - 24,420 (26,957)
     - 1,143 (2,415)
     - +27.33 / +13.96
   * - A8
     - top
     - 
     - global routing
     - --
     - --
     - -55.09 / +3.02 (-51.07 / -23.73)

A4's slice after its ECO reads, by kind (F9 in brackets): clock tree 531
(527), hold 944 (5,574), ECO 45 (399), port 933 (933), design-rule repair
536 (537), setup repair 7 (4), logic 15,919 (15,919), 2,952.9 um2 against
3,288.5 um2. The router left no violation. A4 ran the write clock buffers
at the macros, as A3 did, so its setup path into the tile clock gate read
-6.88 ps on the extracted layout before the ECO's sizing.

A7's first ECO session added 608 hold cells and 500 repair buffers, mostly
repeaters on wires that read slower once extracted, which left the top at
26,545 cells and 3,710.3 um2, over its goals of 26,000 and 3,650 um2 before
its last sessions. Its logic from synthesis (18,015 cells, 2,815.7 um2) was
the largest share left. Mapped by ABC's area script (A8), synthesis gives
18,552 cells against 19,962, of which 1,433 buffers against 2,100, which
timing-driven placement replaces anyway, and after the tree repair the top
held 850 fewer cells, 59 um2 less area and 12 ps more setup slack than A7.
Its worst path at global routing, into ``u_xlat.rsp_valid[0]``, is of the
kind that F9 also had there (-51.07 ps) and that the ECO won back. A7 was
stopped during the ECO's reroute session.

The slice's ECO
---------------

Run F11 (``make signoff`` from a fresh clone) met every area and power goal
at both levels: 18,904 cells and 2,950.4 um2 in the slice, 25,276 cells and
3,622.1 um2 at the top, 100,892 in the flat design. Its top after the ECO:

.. image:: pictures/dtu_top_eco_f11.png

F11's slice failed sign-off on two items::

   fail setup/func/SS: -0.02914 ns (at least 0), mem_rd_valid to u_miss.u_fill_gate.u_icg/ENA; 1 of 8527 endpoints miss, by 0.02914 ns in all
   fail slew/func/FF: 11 pins over; worst _18758_/C 0.3271 ns (at most 0.32), _18601_/A 0.3271 ns (at most 0.32)

The fill clock gate's enable read +1.9 ps on the extracted layout before
the ECO. The ECO's setup repair then sized the ``mem_rd_valid`` buffer tree
up (``place2067`` BUFx5 to BUFx16f, ``place2065`` BUFx12f to BUFx24), which
lifted the path out of the 30 ps window of the step that moves a gate to the
root of its buffer tree, and the reroute took it to -29.1 ps. The 11 slews
belong to a 64-load net of ``place1912``, which already read 322 ps after
routing, and the ECO repaired no slew. The ECO now moves gates before it
sizes and repairs slew with a margin of 5%. Run A9 took F11's routed slice
through that ECO and through sign-off's slack, electrical and clock checks,
which passed: setup +9.08 ps, hold +0.13 ps at FF, port skew 45.0 ps,
clock-pin slew 27.4 ps. The thinnest hold ends were port registers that the
ECO had buffered, ``u_miss.cmd_ready`` from ``frag_valid`` at +0.13 ps and
``u_frag_in.port_packet[126]`` at +1.9 ps, so the ECO's margin is now 9 ps.

Run F12, ``make signoff`` from a fresh clone at ``0172d6d`` with that ECO,
wrote the same slice database as F11 up to the ECO, byte for byte. Its ECO
reported hold at -0.53 ps: ``u_miss.cmd_ready`` read -8.76 ps before the
ECO, and the one HB1xp67 that the ECO gives a net added 12.6 ps in place.
F12 was stopped during the slice's sign-off. The ECO now picks, for each
net, the smallest delay cell that covers the net's worst miss and that its
setup slack can carry. Run A10 took F12's routed slice through it, which
gave ``u_miss.cmd_ready`` an HB2xp67 (17.8 ps short, 85.5 ps of setup), and
sign-off's slack, electrical and clock checks passed: setup +6.62 ps, hold
+1.83 ps at FF.

Not checked here: the top's ECO on A8, and every sign-off check, which the
full run that follows covers.

Signal wires against supply shapes
----------------------------------

Run F16, ``make signoff`` from a fresh clone at ``a1f4017`` (the flow of
``b2ec306``), wrote the same slice ECO database as F14 and F15 (same MD5
sum). Its slice passed every sign-off item but ``routing``
(``SIGNOFF FAIL dtu_slice (not signed off): 27 passed; failed: routing``),
with setup +6.62 ps, hold +1.83 ps at FF, 18,929 cells and 2,951.7 um2::

   FAIL  routing      5 of 7 items passed, 410 s
        fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and frag_tile[20] at 47.308 71.031 um
        fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and frag_tile[20] at 47.308 71.031 um

The ECO's reroute had ended at ``Number of violations = 0``. Sign-off reads
the layout back and runs the router's check over the whole block, which on
the ECO database gives 124 markers. The one between a signal and a supply
net is a patch of ``frag_tile[20]`` on M4 (``RECT ( -78 -12 -53 12 )`` at
the via to M3), which the router adds after its last iteration, 18 nm below
the M4 landing of the VDD via at the top end of an M5 stripe. The others lie
between signal nets and are of the kinds that sign-off passed in F11.

A new stage after the ECO's reroute, ``flow/eco_drc.tcl``, runs the same
router check, takes the wire off each signal net that a marker names next to
a supply net, and routes the block again in detail, which keeps every other
wire. On F16's routed slice it found ``frag_tile[20]`` alone, routed it on
M3, M4 and M5 away from the via, and the second check found no marker
against a supply shape (122 markers, 124 before). Only that net's wire
changed in the DEF. The Vt-swap stage after it gave the same nine swaps,
setup +6.62 ps and hold +2.22 ps as before. The stage takes 8 minutes on
four threads. The top has no such stage, since its routing check passed in
F11.
