Integration notes
=================

``dtu_top`` is a hard block of 379.836 x 195.210 um on ASAP7. It contains
four instances of the slice ``dtu_slice`` and 25 SRAM macros. The block uses every routing layer
over its area, M1 to M7 for signals and M8 and M9 for its supply, so the
chip routes nothing across it. It is placed with its south edge against the
raster crossbar and its L2 channels.

These notes describe release 1.2, the design at ``fb73e80``, built by run
F21, a ``make signoff`` from a fresh clone. Both levels give SIGNOFF PASS,
also with ``signoff run --release`` (run V1), and total IR drop, scan
shift, flat timing and the cell count pass. The views listed at the end
come from ``make handoff`` on F21's build (run H4), which read each SDC on
its own and passed its flat timing. F21's figures equal those of run F20
on ``e4060e0``, which differs only in simulation-only RTL code, and the
figures below are quoted from F20.

Pins and edges
--------------

Every pin is on M7. The full port list is in Interface, section Ports of
``dtu_top``.

.. list-table::
   :header-rows: 1

   * - edge
     - groups, west to east
     - pins
   * - south
     - fragments and pass mask of slice 0, then slices 1, 2 and 3, each
       least significant bit first
     - 4 x 303
   * - south
     - L2 read channel
     - 310
   * - south
     - L2 write channel
     - 331
   * - north
     - ``scan_in`` and ``scan_out`` 0 to 7, ``core_clk``, ``scan_in`` and
       ``scan_out`` 8 to 15, then the register port with ``reg_clk`` and
       ``reg_rst_n``, then ``core_rst_n``, ``scan_en`` and chains 16 to 18
     - 122
   * - east, west
     - none
     - 0

Each fragment group lies under the column of its slice and runs straight up
to it. The order on the south edge is the crossbar's and is fixed.
``core_clk`` enters on the north edge about 111.25 um from the west corner
(estimate), above the channel between the slice columns. The scan pins of
the chains that run through the slices (0 to 15) flank it over the same
channel.

Crossbar
--------

Port group ``frag<s>`` feeds slice ``s``. Each tile belongs to exactly one
slice, and the crossbar must send every packet of tile ``t`` (the low 8 bits
of ``frag<s>_tile``) to slice ``t[1:0] ^ t[5:4]``. A packet that breaks this
rule is outside the contract, because two slices would then cache one tile
and their write-backs would undo each other's rows. The testbench asserts the
rule on every packet.

The top adds no register on the fragment and pass paths, so the hit latency
of Interface, section Packets and results, holds at the ports.

Timing at the ports
-------------------

The hand-off SDC holds these budgets as input and output delays. Every input
is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay in ``func``
   * - ``frag*`` in and out
     - ``core_clk``
     - 400 ps
   * - ``pass*`` out
     - ``core_clk``
     - 450 ps
   * - ``l2_*`` in and out
     - ``core_clk``
     - 550 ps
   * - ``reg_*``
     - ``reg_clk``
     - 4 ns
   * - ``scan_*``
     - ``core_clk``
     - 500 ps

In ``shift`` every port has 4 ns.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz

Both resets are asynchronous and active low, and the block synchronises each
in its own domain. The registers have a synchronous reset, so the clock of a
domain must run for the whole time its reset is low. The resets may be
asserted and released in any order. Each reset also closes the handshake
ports of its domain without a clock edge, through a synchroniser of two
flip-flops that the low reset clears directly (the only registers with an
asynchronous reset, and the only ones outside the scan chains). From the first clock edge of a power-on, whatever the start state,
``l2_rd_req_valid``, ``l2_wr_valid``, ``frag<s>_ready`` and ``pass<s>_valid``
are low while ``core_rst_n`` is low, and ``reg_ack`` while ``reg_rst_n`` is
low. They stay low until the second or third clock edge after the rise.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``core_rst_n``
     - 300 ``core_clk`` cycles
     - everything in the ``core_clk`` domain
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - the ``reg_clk`` side of the register handshake

A core reset withdraws a pending L2 request or write beat at once, then
takes and discards every read response for 256 cycles, and then resets the
core. Packets accepted before it are
dropped without their pass masks, and dirty tiles are lost. A chip that must keep the depth data issues FLUSH through the register
port before a core reset. After the rise the block clears its mapping,
residency and bounds memories. ``STATUS`` bit 0 reads 1 within 300 cycles of
the rise, and translation waits until then. The fragment ports may accept
packets earlier.

L2 contract
-----------

The block assumes these rules of the L2. Interface, section L2 channels,
gives the full protocol.

* Every read request is answered with ``len + 1`` beats of its id, in
  address order, with ``last`` on the final beat. Beats of different ids may
  interleave.
* A read is ordered after every write beat that the L2 has accepted before
  the read request. The block relies on this and issues a fill of a tile only
  after every beat of an earlier write-back of that tile was accepted.
* When ``core_rst_n`` falls, ``l2_rd_req_valid`` and ``l2_wr_valid`` fall
  with it, without a transfer. A write burst that was open gets no more
  beats, and the L2 must end or drop it. Each beat that it took carries its
  own address and may be kept.
* The L2 answers every read that it had accepted before the fall within 256
  ``core_clk`` cycles of the fall. No response of an old request may arrive
  after that, because the block reuses the same ids after the reset and
  would take an old response for a new request (Interface, section Resets).
* The L2's port logic must see ``core_rst_n``, or be reset with it, to drop
  the open burst. An L2 that only counts beats would take the first beats of
  the next burst as the end of the old one.
* Where the L2 keeps running through a core reset, ``core_rst_n`` must come
  from a register on ``core_clk``, and likewise ``reg_rst_n`` from ``reg_clk``
  where the host keeps running. The ports then change within the cycle after
  the launching edge, like any other output. A reset that falls at another
  time can change a port inside the far side's setup window.
* Write bursts have 8 beats with all strobes set (``l2_wr_strb`` is tied
  high) and are never interleaved. Each beat carries its own address.
* ``l2_rd_rsp_ready`` is high whenever the core is out of reset and during a
  core reset's drain, so the L2 never waits on the block for read data.

Register port
-------------

The port runs on ``reg_clk`` with a four-phase handshake.

#. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
#. The block raises ``reg_ack`` when the access is done, with ``reg_rdata``
   valid for a read.
#. The host lowers ``reg_req``, and the block then lowers ``reg_ack``.

The inputs must stay stable while ``reg_req`` is high, and ``reg_rdata``
holds while ``reg_ack`` is high. At the rated clocks and with the core out of
reset, every access but a write to ``COMMAND`` is acknowledged within 16
``reg_clk`` cycles, and a read of ``RES_DATA`` or ``BND_DATA`` before
``STATUS`` bit 0 reads 1 also waits for the sweep and returns the cleared
word. A write to ``COMMAND`` is acknowledged only when the command has
ended, which can take as long as a flush of every slice and the L2's
acceptance of the write-backs due at its end (Interface, section Registers).
The host must not time out on it. No access completes while the core is in reset, and an
access that meets a core reset is served again after it. A register reset
drops the access in progress and lowers ``reg_ack`` at once, and a
``reg_req`` that stays high through it is served as a new access after it. A
command that was running still completes in the core. The register map is in
Interface, section Registers.

Supply
------

The block is fed on M9 at bump sites of each rail on a 40 um pitch, and the
IR analysis models each site as the strap points under a 16 um pad. The
chip's bump map must give at least this density over the block. The static
IR limit of 3% per rail is taken from the bump sites down (2.4% in the top
grid and 0.6% in each slice), so any drop above the bumps is the chip's. For
IR analysis the macros are taken at 3 mW per 128x64, 2 mW per 256x64 and
5 mW per 256x256. The grid's feed points for the IR analysis are in
``signoff/dtu_top.toml``, 8 points under each bump, written by
``flow/bump_sources.tcl``. The top's own drop is 1.54% on VDD and 1.84% on VSS, and with the
slice's 0.24% on each rail the total is 1.78% and 2.08% (run F20).

Scan
----

The block has 19 chains (Interface, section Ports of ``dtu_top``), each on
one clock. ``scan_en`` must be held at 0 in functional mode. In shift mode
both clocks run at 10 ns, and the tester drives both clock pins from one
source. The flow stitches the chains after placement; in the RTL the scan
outputs are tied low.

Hand-off views
--------------

``make handoff RUN_NAME=<run>`` writes the views of both levels from the
databases that sign-off judged into ``build/handoff``, with a manifest that
names the run and the commit. Generated views are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout of the top with the four slices and the macros, and of the
       slice
   * - LEF
     - abstracts of ``dtu_top`` (pins on M7, obstructions on M1 to M9) and
       of ``dtu_slice``
   * - Liberty
     - timing models of both levels at SS and FF, one session a corner,
       written without a driving cell
   * - netlist
     - gate-level Verilog of both levels after the ECO
   * - SPEF
     - sign-off's extraction of each level; the kit's extraction rules have
       one corner, so the SS and FF files are the same
   * - SDC
     - clocks, modes and the port budgets above, one file for each level and
       mode, each read on its own (below)
   * - pin order
     - ``dtu_top.pins``, every pin's edge, layer and position in order
       along each edge; the same file is committed as
       ``handoff/dtu_top.pins``, and the floorplan check holds it to the
       layout and to the crossbar's order
   * - flat timing
     - both levels with their extracted parasitics, ``func`` and ``shift``
       at SS and FF, with the worst slack through each slice pin group in
       each placement

The hand-off folder holds one SDC for each level and mode
(``dtu_slice.func.sdc``, ``dtu_slice.shift.sdc``, ``dtu_top.func.sdc``,
``dtu_top.shift.sdc``), written by ``handoff/write_sdc.tcl`` from the
sign-off constraints and the final database. Each file reads on its own.
The level's common constraints are inline and nothing is sourced. The port
budgets of each clock count from one register clock pin, the one that
sign-off's mean-arrival rule picks on the signed-off layout with the SS and
FF parasitics loaded together, and a comment beside it gives the mean
latency and the latency at that pin at each corner. Read the file with the
hand-off netlist and with clocks propagated, since the pin must exist and
its arrival takes in whatever tree drives the block. ``make handoff`` reads
each file in a fresh session on the kit's Liberty, the macro views and the
netlist alone, and fails unless it gives the same constraints as the
sign-off SDC read in the repository.

The SLVT share is 10.6% of the slice's cells and 4.2% of the top's, as the
floorplan check counts them (run F20).

Every macro has only a typical timing view, used with a 10% derate. Every
timing figure that depends on the macros, in the Liberty model too, is
therefore an estimate.
