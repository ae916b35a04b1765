Slice IR drop and the straps over the tile cache
================================================

Run F1's sign-off read 0.68% of drop on VDD and 0.67% on VSS, against the
slice's 0.6% share of the 3% budget. The worst nodes were the four tile-cache
macros themselves::

   u_store.gen_bank\[0\].u_sram.u_macro,VDD,M1,5.0440,17.5200,0.695251
   u_store.gen_bank\[2\].u_sram.u_macro,VDD,M1,96.8980,17.5200,0.695274

Each macro draws 3 mW through its 45 M4 supply stripes a rail. The core grid
crossed a macro with only two M5 straps a rail (pitch 5.4 um over a macro
8.36 um wide), which gave 88 vias from M4 to M5 a rail and 14 from M5 to M6.

Run R10: straps of the macro grid on M5 and M6
----------------------------------------------

The first change gave the macro grid its own M5 straps every 1.08 um and M6
straps every 2.7 um, with a 1 um halo. The flow ran to the ECO (setup
+0.87 ps at SS, hold +6.05 ps at FF, 66 hold buffers), but sign-off's grid
check failed::

   FAIL  grid         5 of 7 items passed, 13 s
         fail connected/VDD: 260 pins and shapes are cut off: u_store.gen_bank[0].u_sram.u_macro/VDD, ...
         fail connected/VSS: 2000 pins and shapes are cut off: PHY_EDGE_ROW_253_Left_515/VSS, ...

The macro grid's M6 straps stood at the macro's own offset, so they never
met the core's M6 straps, which now stopped at the macro. The macro's straps
were an island. The halo also took the core's M2 to M5 vias of the rows next
to the macros (PDN-0195, seven vias at each of four places), which cut off
row ends. ``check_power_grid`` showed the same (PSM-0038 on the macro's M4
stripes), where the old grid reported every shape connected.

Run R11: M5 straps only, no halo
--------------------------------

The macro grid now has M5 straps only, every 1.08 um, without a halo. The
core's M6 straps cross the macro as before and the macro grid joins M4 to M5
and M5 to M6. ``check_power_grid`` reports every shape of both rails
connected, with 352 vias from M4 to M5 and 56 from M5 to M6 a rail over each
macro, four times the old count.

Sign-off's ir check alone (``signoff run signoff/dtu_slice.toml --only ir``)
on R11's final database, before its ECO::

   OPEN  ir           0 of 2 items passed, 186 s
         fail drop/VDD: 0.60457 % (at most 0.6), 4.23 mV at clkbuf_macro_2_core_clk (91.152, 32.67)
         fail drop/VSS: 0.622 % (at most 0.6), 4.35 mV at clkbuf_macro_3_core_clk (91.152, 65.88)

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst node
   * - F1
     - 0.68%
     - 0.67%
     - the tile-cache macros
   * - R11
     - 0.605%
     - 0.622%
     - the macros' clock buffers, beside the east macros

The macros are no longer the worst nodes. What remains sits in the cells
next to the east macros, which reach the M6 straps only through the core's M5
straps every 5.4 um. Denser core M5 straps beside the macros, or the macro
clock buffers placed away from the macro edge, is the next step; neither has
run. The ECO adds a few buffers and was not measured separately.

Run E2: the ECO of R11
----------------------

The ECO put hold buffers where FF hold was under its new 6 ps margin. Its
detailed route stopped in the first round on a pin that no new cell touched::

   [ERROR DRT-1231] Pin u_tags.gen_slot\[5\].ppn\[0\]$_DFF_P_/SE does not have access point

Rerouting the nets of every cell within 1.5 um of a new cell (2,502 nets) and
a free site beside each new cell did not avoid it. The stage now reads the
named pins from its log, removes their nets' wires and routes again; the
second round ran through. The flow then read setup -7.37 ps at SS and hold
+2.67 ps at FF, but the router's DRC report written at the end lists 1,950
violations (873 shorts, 771 end-of-line keep-outs), and the stage's own log
check failed the stage on the recovered DRT-1231 line, so the database has no
stamp. That log check now leaves DRT-1231 out. A rerun of the stage was stopped
unfinished, and it overwrote the stage's log of E2. E2 is not a usable database,
and the slice's sign-off still reads E1's figures.

The rerun's log shows where the 1,950 came from. The first round's router
stopped with DRT-1231 from a worker in the middle of its 0th iteration, with
1,950 violations open, and the second round in the same session began at
8,602 and stayed at exactly 1,950 for all 64 iterations::

   [INFO DRT-0199]   Number of violations = 8602.
   [INFO DRT-0199]   Number of violations = 2873.
   [INFO DRT-0199]   Number of violations = 1950.
   ... (60 more iterations at 1950)

A router call that ends on an error leaves its work in the database, so a
second call in the same session repairs nothing. Of the 1,306 nets in the
report, 462 were among the rerouted ones.

Run E3: the ECO routes the whole block again
--------------------------------------------

The ECO stage no longer reroutes selected nets. After the hold buffers and
the setup repair it runs the incremental global route, removes the wires of
every signal net (24,324 nets) and routes the whole block in detail on the
updated guides, once. The retry loop and the log check's exception for
DRT-1231 are gone, so a DRT-1231 now fails the stage. The setup repair is now
``repair_timing`` with sizing and Vt swaps only, so every net keeps its
extracted parasitics. On R11's final database (scratch run at four threads)::

   [INFO RSZ-0051] Resized 10 instances: 9 up, 0 up match, 0 down, 1 VT
   resized _27353_ AO21x1_ASAP7_75t_SL to AO21x2_ASAP7_75t_SL
   resized place2065 BUFx12f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL
   [INFO DRT-0199]   Number of violations = 6673.
   ...
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - router violations
     - time
   * - R11 final
     - -16.28
     - -13.96
     - 0
     - --
   * - E2
     - -7.37
     - +2.67
     - 1,950
     - --
   * - E3
     - +0.63
     - +1.54
     - 0
     - 14 min 3 s

The hold buffers go in at a 6 ps margin, and the full route takes 4 ps of it
back. E3 was a trial on R11 and is not the slice's database.

Run R12: core M5 straps every 2.7 um
------------------------------------

R11's worst nodes were the cells next to the east macros, which reach the M6
straps through the core's M5 straps every 5.4 um. R12 halves the core M5
pitch to 2.7 um. Global routing still ends with 0 overflow (M5 at 19.8% of its
resources), and the final stage reads setup +5.19 ps at SS and hold -2.88 ps
at FF before the ECO. Sign-off's ir check alone, on R12's final database::

   pass drop/VDD: 0.36529 % (at most 0.6), 2.56 mV at clkbuf_macro_0_core_clk (10.8, 32.67)
   pass drop/VSS: 0.33257 % (at most 0.6), 2.33 mV at clkbuf_macro_0_core_clk (10.8, 32.4)

.. list-table::
   :header-rows: 1

   * - run
     - core M5 pitch
     - VDD
     - VSS
   * - R11
     - 5.4 um
     - 0.605%
     - 0.622%
   * - R12
     - 2.7 um
     - 0.365%
     - 0.333%

Runs E4 to E7: the ECO of R12
-----------------------------

Routing the whole block again moves every endpoint by a few picoseconds, so
each ECO round was judged on the extracted result after its route, and the
next round's rule was written from the path that it left.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - setup SS (ps)
     - hold FF (ps)
   * - R12 final
     - --
     - --
     - +5.19
     - -2.88
   * - E4
     - hold margin 6 ps, setup repair margin 8 ps
     - 30
     - -2.37
     - -3.21
   * - E5
     - hold margin 12 ps, setup repair margin 15 ps
     - 399
     - -5.61
     - +6.81
   * - E6
     - and every drive-1 gate on a path within 30 ps takes drive 2
     - 399
     - -7.41
     - +7.68

Every round left the same endpoint, the fill clock gate's enable behind
``mem_rd_valid``. Sign-off's slack check alone on E5 read -2.47 ps of setup
and +6.87 ps of hold. E6 gave the AO21 ahead of the enable drive 2 and gained
nothing, because its delay is the wire of the 101-load leaf net that feeds
it::

   78   55.1  101.0   40.8  849.7 v place2067/Y (BUFx5_ASAP7_75t_SL)
  101   69.8   47.2   51.8  901.5 v place2065/Y (BUFx12f_ASAP7_75t_SL)
    1    3.9   31.6  128.3 1029.8 v _27353_/Y (AO21x2_ASAP7_75t_SL)

E7 moves a gate on a path within 30 ps from the leaf net of a buffer tree of
32 loads or more to the tree's first net, after the input buffer, at most
four gates to a net. On E6's database the move alone read +179 ps at that
enable, on estimated wires.

E7 fixed that enable but moved two gates onto the input buffer's net, whose
slower edge then took the rest of the ``mem_rd_valid`` tree to -9.83 ps
(``u_miss.store_wr_data[178]``, TNS -49.84 ps). A hold buffer of the ECO also
sat on ``u_miss.drop_page[7]``, which came to -8.0 ps. E8 moves one gate to a
net, makes its driver a BUFx4f, and puts no hold buffer on an endpoint within
30 ps of setup.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - TNS (ps)
     - hold FF (ps)
   * - E7
     - loads moved up buffer trees, four to a net
     - -9.83
     - -49.84
     - +9.52
   * - E8
     - one load to a net, its driver a BUFx4f, no hold buffer near setup
     - -10.14
     - -43.07
     - +8.06

E8 left the ``drop_page`` registers behind ``cmd_valid``, which passes the two
hold buffers of the flow and the input buffer before a 31-load net, at -10.14
ps. Its pre-ECO setup slack was over 30 ps, so the new rule did not keep the
ECO's hold buffers off it. E8 is the slice's database for this pass, and the
top is built on its views. The best of the eight rounds by sign-off is E5
(-2.47 ps); its rules are not the committed ones, so it was not kept. Every
round has moved the worst endpoint by 5 to 15 ps through the full reroute,
which is the weakness of this ECO: a round that rerouted only the touched nets
would keep the rest, but it met DRT-1231 in E2.

E9: Vt swaps after the reroute
------------------------------

Every reroute moved the worst endpoint, so E9 leaves the routing alone. The
ECO of E8 now ends in ``eco_route.odb``, and a stage of its own
(``flow/eco_vt.tcl``) reads that database with its extracted parasitics and
swaps the gates on every path under 5 ps of setup at SS from the regular to
the low Vt, or from the low to the super-low Vt while that share stays under
33%. A gate whose output has less than 15 ps of hold slack is skipped. The
cells of the three Vt flavors share footprints and pins, so no cell moves and
no wire changes, and the GDS is streamed again.

The rerun of E8's ECO at 4 threads reproduced its figures (-10.14 ps, TNS
-43.07 ps). Fourteen gates were swapped (three hold buffers among them), and
the super-low share stayed at 8.8% of 23,897 cells::

    vt swap: 14 cells, super-low Vt 8.8% of 23897
    u_depth.test_row[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1164.16 1153.68   10.48 (MET)

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - TNS (ps)
     - hold FF (ps)
     - sign-off
   * - E8
     - -10.14 (sign-off -7.18)
     - -43.07
     - +8.06 (sign-off +7.62)
     - OPEN on slack
   * - E9
     - +10.48 (sign-off +10.48)
     - 0
     - +8.06 (sign-off +7.62)
     - PASS, 27 checks

The sign-off run on E9 (``signoff run signoff/dtu_slice.toml -j 6 --record``)
gave SIGNOFF PASS and wrote the slice's figures to ``runs/signoff.csv``. The
slice views were written again from E9, so the top is rebuilt on them.
