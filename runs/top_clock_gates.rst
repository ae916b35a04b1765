Top clock gates and the L2 write-data select: G4 and G5
=======================================================

Runs G4 and G5 are scratch builds of the top through global routing, on the
slice of run E9, made to judge the closure changes before the full run F2.
Both ran at 8 threads.

G4: select copies
-----------------

G4 is the top at ``1cb0f3b``'s RTL, with the L2 write-data select held in 16
copies, and the M6 obstruction of the macro stage cut back to the slice's own
M6. The select paths were no longer near the worst at global route::

   u_l2_wr.u_data_gate.u_icg/ENA                 1266.49 1142.88  123.61 (MET)
   u_l2_wr.data_select[2]$_DFFE_PP_/D            1378.61 1233.85  144.76 (MET)

Setup read +8.27 ps, but hold at FF read -118.96 ps with a TNS of
-32,508 ps, where T18's global route had read +1.41 ps. The misses were in
two groups, the half-row registers of ``u_l2_wr.g_join[0]`` (163 endpoints,
down to -119.0 ps) and the fill data of ``u_l2_rd`` (257, down to -81.4 ps).
Both capture clocks ran through one leaf buffer::

   clkbuf_1_1_0_core_clk/Y  (171.1, 78.0)    103.01
   clkbuf_leaf_2_core_clk/Y (219.4, 32.4)    242.45   139.44 ps for 4.6 fF
   delaybuf_1_core_clk/Y    (193.2, 78.3)    302.01
   ...u_half_gate.u_icg/GCLK (128.0, 85.6)   344.88

The tree builder had clustered the clock gates of the top, as sinks of the
register tree, by their insertion delay more than by their place, so one leaf
buffer at the south edge fed gates up to 290 um apart, and the gate of
``g_join[0]`` at the band was reached over about 240 um of trunk. The
placement estimate gave that path 271 ps to the register, global routing
410 ps. Part of the difference was the layer: the first global route put
``clknet_1_1_0_core_clk`` on M4 to M7, and the incremental route after the
repair put it on M2 and M3. Routing everything again from scratch took the
capture back to 372 ps, still -87 ps of hold, so the layer was not the main
cause. Holding the clock drivers in place during the repair changed little
(-80 ps).

G5: top clock gates hung on the root
------------------------------------

``hang_gates`` in ``flow/top_clock.tcl`` takes every top clock gate whose
feed from the root runs more than 40 um out of its way off the tree, and
feeds it from the root net by repeaters every 60 um and a chain of 16 delay
buffers at the gate, which ``balance_top_registers`` then shortens to the
slices' target. It hung the eight gates of the write-back join buffers::

   clock gates: u_l2_wr.g_join\[0\].u_join.u_half_gate.u_icg fed from the root, its feed ran 382.6 um against 57.6 um direct
   ...
   top tree: chain to clkdelay_gate_6_4, 160 registers, 11 buffers removed, now -6.2 ps (SS) and +0.7 ps (FF)

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - T18
     - -2.52
     - -4.25
     - +1.41
     - 0
   * - G4
     - +8.27
     - 0
     - -118.96
     - -32,508
   * - G5
     - -22.75
     - -96.27
     - -17.03
     - -314.5

The setup miss of G5 is at ``u_xlat.rsp_ppn[15]``, the mapping read that was
also T18's worst endpoint at global route (-2.52 ps at ``rsp_ppn[2]``); the
top's ECO has closed that path in every run since T16. The gates of
``u_l2_rd`` (fill) and ``u_l2_wr`` (output data) stayed on the built tree,
since their feeds ran less than 40 um out of their way. Neither build was
routed in detail; the full run F2 carries both changes.

E10: the slice with the port budgets read after the parasitics
--------------------------------------------------------------

Run E10 is the slice rebuilt at ``0d0bfd5``'s flow in the working build,
from E9's stages. The stage stamps follow content, so the changed scripts
ran again (global placement and global routing, for a comment and the
merged top script) and gave the same databases, and the following stages
were left as they were. Only the Vt-swap stage changed, since it now reads
the port budgets again after the parasitics: it swapped 15 cells where E9
swapped 14, and ended at the same setup slack::

   vt swap: 15 cells, super-low Vt 8.8% of 23897
   worst slack max 10.48
