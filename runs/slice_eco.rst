Slice ECO on the routed database
================================

After routing and extraction (run R9) the slice missed setup by 0.07 ps at SS
on the enable of a clock gate and hold by up to 4.6 ps at FF on five
tile-cache input pins::

   u_miss.u_tile_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1038.45 1038.52   -0.07 (VIOLATED)
   u_store.gen_bank[2].u_sram.u_macro/raddr_in[0] (fakeregfile_128x64)  263.90  259.26   -4.64 (VIOLATED)

The macro pins read 5 to 7 ps worse after extraction than at global route in
every run, and a larger hold margin for the whole repair had added about
4,000 buffers and made global routing overflow. So the last misses are fixed
on the routed database by ``make eco-slice`` (``flow/eco.tcl``, 4 threads,
6.5 minutes): a BUFx2 at the failing pins of each hold-violating net, one
driver upsized for setup, legalization of those cells alone (at most 1.2 um
of movement), and incremental routing of the ten touched nets.

.. list-table::
   :header-rows: 1

   * - figure
     - R9 (final.odb)
     - E1 (eco.odb)
   * - setup WNS at SS, flow's report
     - -0.07 ps
     - +5.70 ps
   * - hold WNS at FF, flow's report
     - -4.64 ps
     - +0.20 ps
   * - setup and hold slack, ``signoff`` timing group
     - -- 
     - +9.8 ps and +0.2 ps, slack check passes
   * - cells added, router violations
     - --
     - 4, 0

``signoff run signoff/dtu_slice.toml --only timing,electrical,ir,routing`` on
a copy of the ECO database and GDS passed parasitics, electrical, slack,
corners, routing, exceptions, clocks, constrained and sdc; the IR drop stays
at 0.68% against 0.6% and remains open. The hold margin left is 0.2 ps on
``wdata_in[63]``, which the ECO did not touch. The slice's views for the top
are still written from ``final.odb``, four buffers short of the ECO database.
