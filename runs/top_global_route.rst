Top global routing
==================

The first global-route trial of the top (run T4's database) overflowed over
the whole area of the south slices, S0 and S3, and along the west edge of the
east column. Three trials found two separate causes.

Run G1: the layer above the slice's obstruction
-----------------------------------------------

The slice's abstract obstructs M1 to M6 over the slice, so the top should
still have M7 there. The congestion report showed the fragment buses with no
vertical room at all over the slices, although the guides put them on M7::

   violation type: Vertical congestion
       srcs: net:frag0_depth[227] net:frag0_depth[228]
       comment: capacity:0 usage:2 overflow:2
       bbox = (40.4700, 38.7600) - (41.0400, 39.3300) on Layer -

We ran the global router on the same DEF with edited copies of the slice LEF
and read its routing resources (GRT-0053, original resources in tracks by
gcell):

.. list-table::
   :header-rows: 1

   * - slice obstruction
     - M5
     - M6
     - M7
   * - M1 to M6, as written
     - 1,259,836
     - 1,072,283
     - 1,085,116
   * - M1 to M5
     - 1,259,836
     - 1,359,810
     - 1,781,525
   * - M1 to M4
     - 1,778,934
     - 1,762,188
     - 1,781,525
   * - M1 to M5, and an M6 obstruction of the top over each slice
     - 1,259,836
     - 1,058,723
     - 1,781,525

So this OpenROAD's global router takes M7 over a block as blocked when the
block's own obstruction reaches M6, but not when the same rectangle is an
obstruction of the top. The top now reads a copy of the slice LEF without
the M6 obstruction (``slice_lef_for_top`` in ``flow/load.tcl``) and the
macro stage puts the slice's obstruction rectangle, turned with the slice,
on M6 as an obstruction of the top. The detailed router sees the same
obstruction either way, and the hand-off LEF keeps it. The top's power grid
was checked to add no M6 strap over a slice (28 M6 shapes touch S0's
outline, as before).

Run G2: the band walled in by the macros
----------------------------------------

With the obstruction fixed, 15 iterations on the same database left 11,112
overflow, 10,476 of it on M6, in a strip at the east end of the band and the
west edge of the east column (x 200 to 240 um, y 30 to 150 um). The mapping
row stood at y 61 to 103 um and the bounds row at 105 to 189 um, both
starting at x 219 um, so the band (y 74.5 to 118.3 um) met a wall of macros
with a 2 um gap. Every band net on its way to the east column, the fill
broadcast and the write-back data to the L2 registers among them, had to
cross the macros on M6 alone. Guides then ran in steps over the slice where
no horizontal layer is free, for example ``frag3_tile[5]``.

The mapping row now ends 1 um below the band (y 31.5 to 73.5 um), so the band
runs on into the east column between the two macro rows.

Run G3: both fixes
------------------

Placement of the top with both fixes (scratch build with the slice's views
of the time), then global routing with the flow's layer adjustment of 0.25
and 30 congestion iterations at four threads::

   Total          5493257       1137311           20.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 704307 um
   [INFO GRT-0303] Global routing runtime = 00:01:10

.. list-table::
   :header-rows: 1

   * - run
     - database
     - change
     - iterations
     - overflow
     - time
   * - G1
     - T4 clock tree
     - none
     - 30
     - 167,169 (M5 73,981, M6 79,167, M7 6,603)
     - about 45 min
   * - G1
     - T4 clock tree
     - none
     - 2
     - 124,151
     - 23 s
   * - G2
     - T4 clock tree
     - M6 obstruction of the top
     - 15
     - 11,112 (M6 10,476)
     - 4 min 53 s
   * - G3
     - placed, before the tree
     - and the mapping row below the band
     - 30
     - 0
     - 1 min 10 s

``scripts/check_floorplan.tcl`` passes on G3's placement (39,037 checks, 0
faults, utilization 66.7%, SLVT 2.8%). G3 has no clock tree and no hold
buffers yet. The top's routing stages are back in ``flow/flow.mk``, and the
top's flow run on the current slice views is recorded in the runs table.

Timing at global route
----------------------

The scratch build of G3 went on through the clock tree, repair and the
global-route stage of the flow, still with the slice's earlier views. After
the tree the top read +6.49 ps of setup at SS and +8.76 ps of hold at FF.
On global-route parasitics, before repair, it read -126.6 ps and -41.97 ps;
after the stage's repair -81.01 ps (TNS -662.88 ps) and -7.65 ps, with 0
overflow. The worst setup path runs in the page-bounds merge::

   u_bounds.op_vpage[12]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     644.1
   place8572/Y (BUFx24_ASAP7_75t_L), fanout 162, 123.6 fF      811.7
   _20484_/Y (OA211x2_ASAP7_75t_R), slew 264 ps                1064.7
   u_bounds.merged_slot[12]$_DFFE_PP_/D                        1581.4
   slack (VIOLATED)                                             -81.0

One bit of the page being merged is compared in every slot, so it drives 162
loads spread over both bounds channels, and the repair left a slew of 264 ps
on the way. A copy of that register in each channel, or one merge unit in one
channel, is the fix to try next; the stage's repair alone does not reach it.
The detailed route of this build was stopped, because the flow's own run on
the new slice views was to replace it.

Run T6: select registers in the bounds merge
--------------------------------------------

The bounds merge got one select register for each macro and slot in place of
the page register's fan-out, and each macro its own write word. T6 took that
netlist through the tree and the global-route stage in a scratch build, with
the slice views of ECO run E4. After the tree the top read +1.29 ps of setup
and +8.94 ps of hold. The global-route stage reported -23.81 ps of setup
(TNS -497.83 ps) and +1.88 ps of hold after repair, with 0 overflow.

A fresh global route of T6's database in a separate session, with the same
layer adjustment, read much worse on the same netlist, and its worst path
still ran from the select registers of one channel through long wires to the
other::

   u_bounds.op_select[26]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     653.7
   place5426/Y (BUFx2_ASAP7_75t_L), 40.0 fF                     981.2
   _25741_/Y (AO221x1_ASAP7_75t_R)                              1220.5
   place5364/Y (BUFx2_ASAP7_75t_L), 27.1 fF                    1270.8
   u_bounds.merged_slot[2]$_DFFE_PP_/D                         1708.5
   slack (VIOLATED)                                             -196.5

The next worst were the mapping macros' addresses (-52.9 ps at
``u_xlat.g_way[1].u_ram.u_macro/addr_in[3]``, through a 35.8 fF address net
shared by the four ways) and the fragment valid into slices 2 and 3 (-16.0
and -12.1 ps). We did not find why the stage and the separate session differ
by this much; the detailed route and extraction of the real run decide.

Run T7: a select cycle in the bounds merge
------------------------------------------

The merge now registers each macro's 16-bit slot by its macro in a cycle of
its own, so only four 16-bit words cross between the channels. An update
takes four cycles and a read of the bounds three. The top bench, coverage and
mutant runs pass as before. After placement, with ideal clocks, T7 reads
+42.88 ps of setup (T6's placement read -13.18 ps, on a scan output).
