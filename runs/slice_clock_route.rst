Slice clock tree and routing
============================

These runs took ``dtu_slice`` from the stitched placement through the clock
tree, repair at SS and FF, global and detailed routing, fill and the GDS
(``make final-slice``, 8 threads, clock wires estimated as M5 until global
routing). Slack after routing is read from OpenRCX parasitics with the SPEF
read back into each corner.

Macro clock pins
----------------

The tree builder puts the four tile-cache macros on a macro tree of their
own, so the flow takes their clock pins off the root before the build. In
the first run (K1) each macro was then hung on the leaf net of the nearest
register. Those leaves were 31 to 40 um away, and the macros were clocked
about 80 ps after the registers::

   network latency u_store.gen_bank[2].u_sram.u_macro/rclk   373.93 (SS)
   u_store.gen_bank[2].u_sram.u_macro/wdata_in[55]  hold -51.08 (FF)

Hold repair at the macro inputs then added delay that the read-address path
from ``mem_wr_ready`` could not afford. Each macro now has a buffer of its own
at its clock pins, fed from the net that feeds the leaf buffers of the
ungated register tree (K2).

Repair after legalization
-------------------------

Hold buffers at the macro pins land over the macros and move far in
legalization, which left the read-address path 25.7 ps short in K2. The
repair after the tree now runs twice, the second time on the legal
placement (K3).

Parasitics after routing
------------------------

The first final report (R1) showed wires without capacitance: the
extraction corner of ``extract_parasitics`` is not a timing corner, so
nothing reached the SS and FF scenes. The final stage and the routed views
now write the SPEF and read it back into each corner. R1 then missed hold at
two tile-cache write-data pins by 4.04 ps and 0.14 ps. A hold margin of
15 ps in the repair after the tree (R2) closed them. With the port buffers
below, the same margin added about 4,000 hold buffers and global routing
overflowed. A margin of 10 ps after global routing (R8) added 1,264 hold
buffers there, and legalizing them cost a clock-gate enable 9 ps of setup.
The margin is now 10 ps after the tree and 5 ps after global routing (R9).

Port buffers
------------

The ``electrical`` check of ``signoff --only timing,layout`` on R2 failed
because no port had a buffer of its own::

   fail port_buffers: 436 ports meet logic with no buffer or pad between

``buffer_ports`` added after placement put the output buffers in the rows
between the north pins and the north-east macro, and global routing
overflowed there (53, all around x 92 to 95 um, y 66 to 71 um). The slice
now buffers its ports ahead of global placement.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS at SS
     - hold WNS at FF
     - overflow
     - router violations
   * - K1
     - macros on the nearest leaf net
     - -68.4 ps
     - -51.1 ps
     - --
     - --
   * - K2
     - a buffer of its own for each macro
     - -25.7 ps
     - -11.8 ps
     - --
     - --
   * - K3
     - second repair after legalization
     - +3.5 ps
     - +3.0 ps
     - --
     - --
   * - R1
     - K3 routed, hold margin 5 ps
     - +11.75 ps
     - -4.04 ps
     - 0
     - 0
   * - R2
     - hold margin 15 ps
     - +8.77 ps
     - +7.01 ps
     - 0
     - 0
   * - R8
     - port buffers before placement, margins 5 and 10 ps
     - -4.71 ps
     - -7.36 ps
     - 0
     - 0
   * - R9
     - margins 10 and 5 ps
     - -0.07 ps
     - -4.64 ps
     - 0
     - 0

R9 is the current ``build/dtu_slice/final.odb``. Its misses, from
``reports/final_summary.txt`` and ``reports/final_hold.txt``::

   u_miss.u_tile_gate.u_icg/ENA                   -0.07 (SS, setup)
   u_store.gen_bank[2].u_sram.u_macro/raddr_in[0] -4.64 (FF, hold)
   u_store.gen_bank[0].u_sram.u_macro/wdata_in[31] -3.32 (FF, hold)

Five tile-cache input pins miss hold at FF by 14.1 ps in all. At every run
these pins read 5 to 7 ps worse after extraction than at global routing, so
they need either a larger margin at those pins alone or a hold repair on the
extracted database. Neither is in the flow yet.
