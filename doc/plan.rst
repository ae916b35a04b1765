Plan
====

The depth unit tests and updates 32 depth samples per clock against four
slice-local tile caches and translates the virtual page of every tile at the
top level. It is built from four copies of one hardened slice, ``dtu_slice``
(instances ``u_slice0`` to ``u_slice3``), placed in the top level
``dtu_top``. The top holds page translation, residency feedback, the page
depth bounds, the L2 read and write channels and the register port. The kit
is ASAP7 and the core clock ``core_clk`` runs at 1.0 GHz at SS, 0.63 V and
100 C.

What is seen at the ports and registers is given in the document Interface,
and this plan does not repeat its tables. Where the two differ, Interface
holds.

.. list-table::
   :header-rows: 1

   * - level
     - name
     - planned cells
     - macros
   * - top
     - ``dtu_top``
     - 14,000 of its own logic, about 18,000 with hold and port buffers
     - 9
   * - partition
     - ``dtu_slice``
     - 22,000
     - 4 per instance

Slice
-----

A packet is one 256-bit row of an 8 x 8 tile. It carries eight D32 depths,
an 8-bit coverage, a 3-bit compare function, the 22-bit tile address and the
3-bit row. Every slice holds 16 tiles in its tile cache and owns the tiles
that the crossbar sends to it (Interface, section Addresses). No tile is
ever cached in two slices.

Pipeline
~~~~~~~~

The slice takes one packet per clock while every packet hits. Every stage
ends in a register. Edges are counted from the edge that accepts the packet.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - IN
     - 0
     - ``cfg_reverse`` mux, port registers and the skid buffer behind
       ``frag_ready``
   * - TAG
     - 1
     - 16-entry fully associative match on ``frag_tile``, giving a 4-bit slot
   * - RD
     - 2
     - the four macros capture the read address ``{slot, row}``
   * - DATA
     - 3
     - macro data registered
   * - TEST
     - 4
     - ``LANES`` float comparators, pass mask, new row and write mask
   * - WR
     - 5
     - masked write into the macros, ``pass_valid`` and ``pass_mask`` out

``pass_valid`` is therefore sampled high on the sixth edge after acceptance,
as Interface requires. The read in RD and the write in WR go to different
ports of the 1R1W macros, and a hit never stalls.

Forwarding
~~~~~~~~~~

A packet reads the macro at its edge 2, while the three packets ahead of it
write at its edges 4, 3 and 2. The macro data can therefore be stale, and
TEST takes its old row from the youngest of these sources that holds the
same slot and row:

* the WR-stage register, which holds the packet one ahead until its write,
* the write captured at the previous edge (two ahead),
* the write captured on the same edge as this packet's read (three ahead).

Only when none matches is the DATA register used. We do not rely on the
macro's behaviour for a read and a write of the same row on one edge, which
is why the third source exists.

The forwarded row is the row as it will stand in the macro after the masked
write, not the packet's depth. Every slot has an unmapped bit, and for a slot
of an unmapped page the write mask is cleared. The forwarded row is then the
old row and a second packet on that row is tested against the clear depth.
The same bit keeps the slot from ever being written back or reduced.

Tile cache
~~~~~~~~~~

The tile cache is four ``fakeregfile_128x64`` macros, each holding a quarter
of every row. Each has 128 words of 64 bits, one read port, one write port and
a write mask per bit. Together they hold 128 rows of 256 bits, that is 16
tiles of 8 rows. The word address is ``{slot[3:0], row[2:0]}``, and macro
``k`` holds samples ``2k`` and ``2k+1`` of the row.

The tag store is held in flip-flops. Every entry has the tile address, the
physical page, and valid, written and unmapped bits. A reset clears the valid
bits, and the random contents of the macros are never read.

Lanes and throughput
~~~~~~~~~~~~~~~~~~~~

``LANES`` (in ``dtu_pkg``) sets the number of comparators in TEST. A packet
of eight samples takes one pass through TEST at 8 lanes and two at 4 to 7
lanes. Only 8 and 4 are therefore useful settings.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cycles per packet
     - samples per clock, unit
   * - 8
     - 1
     - 32
   * - 4 to 7
     - 2
     - 16

At 8 lanes the unit tests 32 samples per clock on hits, one tile every two
cycles. The throughput goal of the specification is set for 8 lanes. Cells
are counted at the first synthesis and ``LANES`` is then set to whichever of
8 and 4 comes nearer to 22,000 cells per slice.

Miss
~~~~

A packet whose tile has no slot is held at TAG. The miss is handled in this
order:

#. New packets stay behind the held one, and every older packet completes
   its write in WR. Only then is the victim chosen, because a victim chosen
   earlier could still receive the writes of older packets.
#. The victim is an invalid slot if there is one, and otherwise the slot
   given by a rotating pointer.
#. A valid, mapped and written victim is read row by row through the read
   port, sent as 16 half-row beats on ``mem_wr_*`` and reduced to one
   ``zr`` transfer. The read port is free because the pipeline is held.
#. One translation request for the missing page goes out on ``xlat_req_*``
   as soon as the miss is found, in parallel with the write-back.
#. When the page is mapped and every victim row has been read out, one fill
   request goes out on ``mem_rd_req_*``. The eight fill beats are written
   with a full mask as they arrive. For an unmapped page the slot is written
   with ``cfg_clear_depth`` instead and its unmapped bit is set.
#. The held packet then proceeds as a hit. Its read comes at least one edge
   after the last fill row is written.

A slice has at most one translation request and one fill outstanding.

Commands
~~~~~~~~

The top orders a slice over ``cmd_*`` (Interface, section Commands). A packet
taken on the edge where ``cmd_valid`` is first sampled high is processed, and
from the next edge no packet is accepted. The slice raises ``cmd_ready``
once every accepted packet has given its pass mask and no miss is in
progress, so a fill under way completes before the command acts on its tile.
FLUSH walks the 16 slots and writes back every valid, mapped and written tile
with its reduction. The invalidates clear valid bits without write-back.
FLUSH_INVAL does both in one command, to avoid a packet slipping in between.
``cmd_hold`` keeps intake closed after ``cmd_done`` for as long as the top
holds it high.

Top
---

The top contains these units:

* ``top_xlat``, the mapping cache, its round-robin arbiter and the responses,
* ``top_walker``, the page-table walks,
* ``top_l2_rd`` and ``top_l2_wr``, the L2 channels,
* ``top_residency`` and ``top_bounds``, the two feedback memories,
* ``top_regs``, the register port and the commands.

Translation
~~~~~~~~~~~

The mapping cache has four ways of 256 sets, one ``fakeram_256x64`` macro a
way, indexed by ``vpage[7:0]``. An entry holds the tag ``vpage[13:8]``, a
valid bit, a mapped bit and the physical page. Unmapped results are cached
too. Requests of the four slices are taken round robin. The four ways are
read in parallel and compared, and the answer goes back to the slice.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - work in the cycle before the edge
   * - 0
     - slice out register
     - miss found at TAG, ``xlat_req_valid`` rises at the slice port
   * - 1
     - top in register
     - repeated run along the band to the mapping row
   * - 2
     - mapping macro address
     - round-robin pick, set index into the four macros
   * - 3
     - compare register
     - macro data, 218 ps plus 10% derate (240 ps), and four tag compares
   * - 4
     - top out register
     - way select, answer steered to the requesting slice
   * - 5
     - slice in register
     - repeated run back along the band

The answer reaches the slice port after edge 4 and is in the slice in
register at edge 5, inside the bound of six cycles in Interface, section
Translation. The bound is held by an assertion in ``dtu_top``. The two band
runs are the reason why the mapping macros stand at the east end of the band.
The longest run, from the west end of the band to the mapping row, is about
260 um (estimate).

Each request also queues a set of its residency bit. Requests wait while a
sweep of the mapping ways runs or while the residency queue is full.

Walker
~~~~~~

A mapping miss starts a walk. The walker reads the one 32-byte beat that
holds the entry of the page, at byte address ``(PT_BASE << 8) + 4 * vpage``
aligned down to 32 bytes, with ``len`` 0 and id 4. The entry is word
``vpage[2:0]`` of the beat. Only one walk is in flight, since id 4 may have
only one read outstanding. While it runs, hits of every slice go on and only
the requesting slice waits.

* A request for the page being walked waits for that walk and takes its
  answer. Several slices missing on one page cause one walk.
* A walk fill first reads the set. If the page is already there no way is
  allocated. Otherwise an invalid way is used, or else the way given by a
  rotating counter.
* An invalidate of the page, or of all pages, while the walk is in flight
  marks it stale. Its result is dropped and the walk restarts, and each
  restart counts in ``WALK_COUNT``.

L2 channels
~~~~~~~~~~~

``top_l2_rd`` takes the fill requests of the four slices (ids 0 to 3) and the
walker's reads (id 4) onto ``l2_rd_req_*``. Fill requests name a physical
tile, sent as the byte address ``{ppn, tile} << 8`` with ``len`` 7. Response
beats are steered by id. Fill data goes out on one 256-bit bus along the band
to all four slices, with a ``mem_rd_valid`` for each slice, and walk data
goes to the walker. ``l2_rd_rsp_ready`` is high whenever the core is out of
reset, which is possible because the slices take fill beats without
back-pressure.

``top_l2_wr`` takes one write-back at a time from the four slices, round
robin at tile boundaries, and bursts never interleave. It pairs the slice's
half-row beats ``2r`` and ``2r+1`` into L2 beat ``r`` at byte address
``({ppn, tile} << 8) + 32r``, all strobes set, ``last`` on beat 7.

Because the L2 orders a read only after write beats that it has accepted,
a fill read of a tile is held in ``top_l2_rd`` while ``top_l2_wr`` still has
unaccepted beats of a write-back of the same tile.

Residency and page bounds
~~~~~~~~~~~~~~~~~~~~~~~~~

Residency is one ``fakeram_256x64``. Page ``v`` is bit ``v[5:0]`` of word
``v[13:6]``. Every translation request sets its bit by a read-modify-write.
The sets are queued and written in request order, and a register read of
``RES_DATA`` is served after every set queued before it.

The page bounds are four ``fakeram7_256x256`` macros. Page ``v`` lies in
macro ``v[13:12]``, word ``v[11:4]``, field ``v[3:0]``, where field ``f``
holds the min code in bits ``[16f+7:16f]`` and the max code in bits
``[16f+15:16f+8]``. ``top_bounds`` takes the ``zr`` transfers of the four
slices round robin, quantizes them as Interface (section Residency and page
bounds) gives, and updates the page by a read-modify-write of its word.
Updates of one word are applied in turn, and neither of two updates to one
word is lost. A ``zr`` transfer that arrives during a bounds sweep waits for
the end of the sweep.

Commands at the top
~~~~~~~~~~~~~~~~~~~

A write to ``COMMAND`` starts one of the sequences below in ``top_regs``. The
top keeps serving translations, fills and write-backs while it waits for
``cmd_ready``, because a slice finishes a miss in progress before it takes a
command.

.. list-table::
   :header-rows: 1

   * - command
     - sequence
     - ends when
   * - FLUSH
     - FLUSH to every slice
     - every slice has given ``cmd_done``, and the write-backs and
       reductions due at those answers have reached the L2 and the bounds
   * - INVAL_PAGE
     - mark a walk of the page stale as its mapping entry is removed, then
       INVAL_PAGE to every slice
     - as for FLUSH
   * - INVAL_ALL
     - mark any walk stale as the sweep of the mapping ways starts, then
       INVAL_ALL to every slice
     - as for FLUSH
   * - CLEAR_RES
     - raise ``cmd_hold`` on every slice, FLUSH_INVAL to every slice, wait
       as for FLUSH, sweep the residency words, lower ``cmd_hold``
     - the residency sweep has ended
   * - CLEAR_BND
     - sweep the bounds words to empty (min 255, max 0)
     - the bounds sweep has ended

A slice gives ``cmd_done`` once the top has taken the last beat and the
reduction of its last write-back, and takes packets again on the next edge.
At ``cmd_done`` the top marks what it still holds of that slice: the
write-back whose last beat it has taken and the L2 has not (``tile_due`` in
``top_l2_wr``, at most one at a time, because a write-back can only end while
its own burst is open and bursts never interleave), and the reduction in the
slice's register of ``top_bounds``. The command ends when every marked burst
has had its last beat accepted, every marked reduction has been granted,
and the bounds pipeline is idle again. Write-backs of packets taken after
``cmd_done`` are not waited for. Waiting for the whole write channel to be
idle instead never ends while the slices take packets under a slow L2.

Removing the mapping entry before the slices act, and waiting for the
victim that a slice's last miss wrote back, means that after INVAL_PAGE no
access uses the old mapping and the L2 takes no more beats for the old
frame. In CLEAR_RES no packet enters
between the flush and the invalidate, nor between the invalidate and the end
of the residency sweep. No depth update is lost and every translation
after the command sets its bit.

Registers
~~~~~~~~~

The register map, access types and reset values are in Interface, section
Registers. ``top_regs`` captures the port in ``reg_clk`` and passes each
access to the ``core_clk`` domain over a four-phase level handshake, with a
request level into ``core_clk`` and an acknowledge level and a busy level
back into ``reg_clk``, each synchronised by ``dtu_sync``. The ``reg_clk``
side's synchronisers of the acknowledge and busy levels have no reset, since
those levels come from the ``core_clk`` side.
Every register except ``ID`` lives in the ``core_clk`` domain. The data
registers of the handshake have no reset. A core reset during a read
therefore leaves the captured data stable, and the read either returns the
old value or is served again after the reset, both of which Interface allows.

Memories
--------

Every macro sits behind a wrapper in ``rtl/common`` and has a behavioural
model of our own, since the model shipped for the regfile has the wrong
ports. Every macro has a registered read with a clock-to-output of 218 ps.
Only typical views exist, so the macros carry a 10% derate and every figure
that depends on them is an estimate.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - organisation
   * - tile cache
     - ``fakeregfile_128x64``
     - 4 per slice
     - 8.36 x 33.6
     - 1R1W, bit mask, 16 tiles x 8 rows of 256 bits
   * - mapping cache
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - one way each, 256 sets
   * - residency
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - 16,384 bits
   * - page bounds
     - ``fakeram7_256x256``
     - 4
     - 33.25 x 84.0
     - 16 pages of min and max code a word

The unit has 25 macros. All macro pins are on the left edge on M4. Every
macro keeps that edge vertical and faces its logic with it.

Our models give read data only on a read and hold it until the next read,
and the design relies on that in two places. The slice sends a victim row as
two write-back beats straight from the register file's output while the L2
stalls, and the bounds update rebuilds the word that it writes from the
output of its own read, issued three cycles before the write. The shipped views say nothing about
the output between reads, so a macro that does not hold its output would
need a 256-bit register in each of these places.

Floorplan
---------

The slices form a 2 x 2 array in the west part of the die, with the hub band
between the two rows. The east column holds the top's macros and most of its
logic. All dimensions below are derived in section Sizes and margins and are
estimates.

::

       north edge: clock, resets, register port, scan
   +-------------+-+-------------+---------------------------+
   | S1  R180    | | S2  MX      | bounds macros x4          |
   |             | |             | (north-east)              |
   |             |c|             +---------------------------+
   +=============+=+=============+ band ends, regs, bounds   |
   |         hub band            | logic                     |
   +=============+=+=============+---------------------------+
   |             |c|             | mapping x4, residency,    |
   | S0  R0      | | S3  MY      | xlat, walker; L2 logic    |
   +-------------+-+-------------+                           |
   |  port rows                  |                           |
   +-----------------------------+---------------------------+
      S0    S1         S2    S3        L2 read      L2 write
                  south edge pins, west to east

   slice 103.25 x 72.36 um, channel c 12 um, band 45.09 um,
   port rows 2.43 um, die about 381.5 x 196.24 um

Slices
~~~~~~

* Every signal pin of the slice abstract is on one edge, which faces the
  band in all four placements. The fragment and pass pins take one half of
  that edge and the hub ports the other. The clock pin is at the middle of
  the edge.
* S0 and S3 take their fragment buses from the south edge straight up over
  themselves on M7. The buses of S1 and S2 also run up over S0 and S3 and
  continue across the band. Five rows under the slices, the port rows, hold
  the buffers of the 1,212 fragment and pass ports, each placed below its own
  pin before global placement, so every bus leaves its buffer straight up on
  M7. Buffers in the band next to the slice pins were tried first (run T10)
  and cost 41 to 58 ps of setup at the slices' fragment inputs.
* R180 (S1) and MY (S3) reverse the bit order along the pin edge. Undoing it
  in wiring would need 303 horizontal tracks over the band, about 8 um more
  band height. Instead ``cfg_reverse`` is tied high on S1 and S3 and the
  slice reverses the fragment and pass groups ahead of its port registers,
  so one set of slice port budgets holds in every placement.
* The channel between the slice columns is a plain channel of 12 um. It
  carries the clock trunk.
* Slices route on M1 to M6 with supply pins on M6.

Top
~~~

* The band carries the fill broadcast, the write-back buses, the
  translation, reduction, command and configuration wires, and the pipeline
  registers that the 1 ns period needs along them.
* The mapping macros and the residency macro stand in one row at the east
  end of the band, in facing pairs with ``top_xlat``, ``top_walker`` and
  ``top_residency`` in the channels between them. The row ends 1 um below
  the band, so the band's buses run on into the east column between the
  mapping and bounds rows. With the row level with the band, as first
  planned, every band net had to cross the macros on M6 alone, and the
  global router overflowed there.
* The four bounds macros stand in one row at the north-east, in two facing
  pairs with ``top_bounds`` in the two channels. ``top_regs`` sits at the
  north end of the western channel, near the register pins.
* The L2 logic owns the south-east, next to the L2 pins. The 595 registers
  within two gates of an L2 pin are placed in the rows nearest their pins
  and fixed before global placement. Left to the placer in run T11, they
  stood up to 200 um from their pins, and the path from
  ``u_l2_wr.l2_wr_addr[37]`` to its pin took 555 ps of a 420 ps budget.
* Along the pin edge of every mapping, residency and bounds macro there is
  room for about five hold buffers on each input.
* The top routes signals up to M7, over the slices too, and uses M8 and M9
  for supply only.
* OpenROAD's global router treats the layer above a block's highest
  obstruction as blocked too, so with the slice's M6 obstruction it left
  the top no M7 over the slices. The top therefore reads the slice LEF
  without its M6 obstruction and places the same rectangle as an M6
  obstruction of its own over each slice. The detailed router and the
  hand-off LEF keep the full obstruction.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - reaches
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - slices and the top, and the only clock of the slice
   * - ``reg_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - the register side of ``top_regs``

The clock uncertainty is 30 ps for setup and 8 ps for hold in both modes. The
crossings between ``reg_clk`` and ``core_clk`` and the two asynchronous reset
inputs are constrained by a maximum delay of 1.0 ns rather than cut. The bound
keeps the handshake data, which crosses without a synchroniser, well inside
the two cycles that its synchronised control takes. Clock gates are used only
through ``dtu_clock_gate``. At most 35% of the cells are SLVT.

The top's constraints set the cells' own slew limit of 320 ps on the whole
design. The slice's views give its input pins no limit and take their
setup and hold as fixed values, so without it the top left edges of up to
930 ps at the slice pins (the broadcast fill bus and ``cmd_hold``, run T14),
which only flat timing saw: the core reset reached ``u_slice0``'s
``frag_ready`` register 115 ps late.

``core_clk`` enters on the north edge above the channel between the slice
columns, runs down that channel to the middle of the band and branches there
to the four slice clock pins. With the clock pin at the middle of the slice's
pin edge, all four orientations put the pins at the same distance from that
point. ``reg_clk`` enters on the north edge near ``top_regs``.

The tree builder clusters the slice clock pins with the top's own sinks,
and balances the top's registers to the slice's insertion delay as the
slice's timing views give it, which is the slice's latest register. In run
T13 the top's registers were clocked about 100 ps after the slices'
registers at SS and 60 ps after them at FF, which cost hold from the slices
into the top and setup the other way, and in run T15 the four slices arrived
up to 80 ps apart after routing. After the tree is built, the top's tree
stage therefore does four things:

* The four slice clock pins are taken off the built tree and fed from the
  root net by a tree of their own: one buffer in the band midway between
  the pins, and one for each slice column, which drives the two pins of
  that column. The four branches have the same length.
* A top clock gate whose feed from the root runs more than 40 um out of its
  way is taken off the tree and fed from the root net by repeaters every
  60 um and a chain of delay buffers at the gate. The tree builder had
  clustered the gates by their insertion delay, and fed the gates of the
  write-back join buffers over up to 240 um of trunk, which global routing
  read 100 ps slower than the placement estimate (run G4).
* The target for the top's registers is the arrival at the slice pins plus
  the mean clock arrival at the slice's registers, measured on the routed
  slice from its clock pin in one session a corner
  (``dtu_slice_SS.latency`` and ``dtu_slice_FF.latency`` beside the views).
  Chains of single-load buffers that feed no slice are shortened from the
  root down while the registers behind them are late by more than half a
  buffer at both corners.
* Delay buffers go in ahead of the slices' buffer while the slices'
  registers stay ahead of the mean of the top's registers.

The ECO repeats the last two steps on the extracted layout.

In ``shift`` one source drives both clock pins, so the two trees must reach
their registers together, or the register handshake and the scan output of
the ``reg_clk`` chain miss hold. The ECO of the top therefore puts delay
buffers of the tree's own cell at the ``reg_clk`` port until the mean arrival
at the ``reg_clk`` registers is within 12 ps of the ``core_clk`` mean at the
top's registers, and repairs what hold remains in ``shift``. Its reroute
moves some paths again, so two last sessions repair hold and the slew limit
on the extracted layout, first in ``func`` and then in ``shift``, and route
only the nets that they change (runs T21 and P4).

The top's sign-off counts the port budgets from the mean clock arrival at
the top's own registers, since it sees the slices only through their views.
Flat timing counts them from the mean over the slices' registers as well,
which came 9.3 ps earlier at FF in run F2, so an L2 input that met hold at
the top by 8.5 ps missed flat by 0.75 ps. Every hold repair of the top's ECO
therefore weighs the top's mean and the slices' mean (arrival at the slice
pins plus the latency file, which also gives the slice's register count) into
the flat mean, and moves the minimum port delays by the worst difference
over the corners while it runs, so that inputs count from the earlier
reference and outputs from the later one. The setup margin of 30 ps that the
ECO keeps covers the other side.

The tree builder balances a gated subtree only as far as its gate. The port
registers of the L2 write data, all behind one gate, were clocked 63 ps
ahead of the ``core_clk`` mean in run T11, where 50 ps is allowed. The ECO
puts buffers of the tree's cell at the output of each gate whose port
registers arrive more than 20 ps early, until they are within 8 ps. It also
moves a register that stands far from its leaf buffer (more than 45 ps of
clock slew at SS) to the nearest leaf of the same gate. A gate whose branch
the same ECO session changed is left alone, because the changed net reads
as no wire until the reroute.

Global routing gives a clock net no room ahead of the signals around it. In
run F5 it took the branch to the two L2 data gates 192.5 um round for pins
93.5 um apart, and the 512 port registers behind them missed the port skew
by 13 ps. The top's route stage therefore routes every clock net whose wire
is longer than 1.5 times its pins' half perimeter plus 20 um again, alone,
once the other nets hold their tracks (runs P10 to P12).

In ``func``, ``scan_en`` is held at 0 by case analysis. In ``shift`` it is
left free and timed against the 10 ns clocks, so that shift and capture
transitions are both checked.

The port budgets of the top, as SDC input and output delays on ``core_clk``
(``reg_clk`` for the register port), are:

.. list-table::
   :header-rows: 1

   * - ports
     - delay in ``func``
   * - ``frag*`` in and out
     - 400 ps
   * - ``pass*`` out
     - 450 ps
   * - ``l2_*`` in and out
     - 550 ps
   * - ``reg_*``
     - 4 ns
   * - ``scan_*``
     - 500 ps
   * - every port, in ``shift``
     - 4 ns

The top adds no register on the fragment and pass paths. Every slice port is
registered within a few microns of its pin.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous inputs at the top. Each is
synchronised with two flip-flops (``dtu_reset_sync``) in its own domain, and
from there on every register uses a synchronous reset, because the ASAP7
scan flip-flop (SDFHx1) has no asynchronous reset. The top distributes the
core reset to the slices through a registered tree of at most four levels,
and the slice port ``rst_n`` is synchronous to ``core_clk``. A synchronous
reset acts only on clock edges. Each clock must therefore run for the whole
minimum length of its reset, and clock gates are enabled while their domain
is in reset.

A synchronous reset cannot clear the state of a power-on before the first
clock edge, and the core's reset waits for the drain below. Each reset
therefore also feeds a second synchroniser (``dtu_reset_sync_async``), whose
two flip-flops (DFFASRHQNx1) are cleared directly by the low reset. Its output
closes the handshake ports of its domain without a clock edge: at the top,
``l2_rd_req_valid``, ``l2_wr_valid``, ``frag<s>_ready``, the fragment valid
into each slice and ``pass<s>_valid`` are ANDed with the core one, and
``reg_ack`` with the register one. The L2 channels count a transfer only
from the gated valid. The output rises on the second or third clock edge after the
reset rises, while the core's reset tree still holds the logic behind the
ports. These four flip-flops are the only ones outside the scan chains.

Core reset
~~~~~~~~~~

When ``core_rst_n`` falls, the ports close at once, so a request or write
beat that was valid is withdrawn and an open write burst gets no more beats.
No synchronous state can tell the random state of a power-on from a transfer
that is pending at a fall, so the ports cannot keep a pending transfer
through the reset and still be quiet at power-on.

The L2 read logic then issues nothing and accepts and discards every read
response for 256 cycles, and only then is the reset applied to the core. A
read that the L2 took on the edge of an asynchronous fall may not be known to
the top, so the drain has a fixed length rather than ending when the
outstanding reads are answered. Its timer is a shift register filled with
ones, cleared only while the synchronised reset is high, so it reaches 256
from every start state of a power-on.

The minimum low time of 300 ``core_clk`` cycles is the sum below.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - synchroniser, with one cycle for the asynchronous arrival
     - 3
   * - L2 drain
     - 256
   * - registered tree to the farthest slice
     - 4
   * - reset applied at every core register, at least
     - 37
   * - total
     - 300

The applied reset clears every pipeline, valid bit and state machine in one
cycle, including the slice pipelines and skid buffers, the miss and command
controllers, the core side of the register handshake and the counters of any
macro sweep in progress. The remaining cycles are margin. The ``core_clk``
side of the handshake keeps its synchroniser of the request level without
reset, since that level comes from the ``reg_clk`` side. No ``reg_clk``
cycle is needed, because a register access in progress is served again
after the reset.

After ``core_rst_n`` rises, the top sweeps the 256 words of every
single-port macro, since macros keep random contents through a reset. The
mapping entries become invalid, the residency bits clear and the bounds
become empty. All nine macros are swept in parallel, and the sweep takes
256 cycles. It ends within 3 + 4 + 256 plus a
few pipeline cycles of the rise, inside the 300 cycles that Interface
gives. The translation and ``zr`` ports stay not ready until it ends, and
``STATUS`` bit 0 then reads 1. The tile cache needs no sweep, since its valid
bits are in flip-flops.

Register reset
~~~~~~~~~~~~~~

``reg_rst_n`` clears only the ``reg_clk`` side of the register handshake.
Its minimum low time of 8 ``reg_clk`` cycles is 3 for the synchroniser and
one to apply the reset, with 4 cycles of margin. The ``reg_clk`` side of the
handshake clears in that one cycle, and its synchroniser of the acknowledge
level needs no reset. The 8 cycles are 80 ns, long against the 3
``core_clk`` cycles in which the core side sees the request fall.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

* A core reset alone drops packets accepted before it and loses dirty tiles.
  A register access in progress is served again after the reset (a read
  returns the value after the reset, a write is performed after it), and no
  access completes while the core is in reset.
* A register reset alone lowers ``reg_ack`` and drops the access in
  progress. The ``core_clk`` side keeps a busy level until the access it is
  serving has ended and it has seen the request low. After a register reset
  the ``reg_clk`` side raises no new request while that level is high, so the
  acknowledge of a command that was running is never taken for the next
  access.
* With both resets low, everything is cleared, and the two minimum lengths
  apply together.

Scan
----

The unit has 19 scan chains. Each is on one clock and needs no lockup
latch.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
   * - 0 to 15
     - slices, four each, slice ``s`` on ``4s`` to ``4s+3``
   * - 16 and 17
     - top, ``core_clk``
   * - 18
     - top, ``reg_clk``

The scan ports are in the RTL from the start, with the outputs tied low. The
flow swaps every flip-flop for the scan flop after the floorplan and stitches
the chains after global placement, at both levels, replacing the ties. The
registers of one clock are cut into stripes of equal count from west to
east, one stripe for each chain. A chain runs south through the west half of
its stripe and back north through the east half, so it starts and ends near
its pins on the north edge. At the top, the registers behind one clock gate
follow each other in a chain, since every gate has a subtree of its own and a
chain that changes subtree at every register gathers their skew as hold
misses in shift. No chain ends on the first stage of a synchroniser
(``dtu_sync``, ``dtu_reset_sync``).

Once the clock tree is built, each chain is put in order again at both
levels (``flow/chains.tcl``). A chain keeps its registers, its first and its
last register, and its pins. In between, the registers of one leaf net follow
each other, nearest first, and the leaf nets follow each other in the order
of their mean place along the first chain. A shift hop between two leaf
nets sees their skew, which at FF takes most of the hold slack of a QN-to-SI
path. In run F9, with chains ordered by place alone, 3,168 of the slice's
3,957 register-to-register hops crossed leaf nets, and their runs of hold
buffers ended on 2,025 SI pins. Ordered by leaf, a slice chain of 990
registers crosses between 124 and 172 times, and its wire from register to
register grows from about 2,100 um to between 3,200 and 4,500 um.

The scan flop (SDFHx1 and its larger drives) has only an inverted output, so
every register inverts the shifted stream once. A register ``k`` places from
``scan_in`` holds the shifted bit inverted ``k`` times. The cell at a
chain's ``scan_out`` is an inverter on a chain of odd length and a buffer
otherwise, so every chain gives out the stream that it took in. The report
``scan_chains.txt`` of each level lists the registers of every chain in
order.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
     - cell at ``scan_out``
   * - slice chain 0, 1, 2
     - ``core_clk``
     - 990 each
     - buffer
   * - slice chain 3
     - ``core_clk``
     - 991
     - inverter
   * - 0 to 15
     - ``core_clk``
     - those of the slice chain ``k`` mod 4
     - the slice's
   * - 16
     - ``core_clk``
     - 2,010
     - buffer
   * - 17
     - ``core_clk``
     - 2,011
     - inverter
   * - 18
     - ``reg_clk``
     - 88
     - buffer

The top's chains 0 to 15 are the slices' own chains between the top's scan
pins and the slice pins, and have no top register. The lengths follow the
netlist and change with it.

Sizes and margins
-----------------

Every figure in this section rests on cell estimates or on the typical-only
macro views and is an estimate. It will be replaced by measured figures
from synthesis and placement.

Cell area
~~~~~~~~~

We take the average cell area from the LEF of the ASAP7 7.5-track library
(rows 0.27 um high) for the mix below. The flip-flop share comes from the
slice registers, about 3,700 of its 22,000 cells (six stages of a row with
its packet fields, the skid buffer and the 16 tag entries).

.. list-table::
   :header-rows: 1

   * - share
     - cells
     - mean area (um2)
   * - 17%
     - SDFHx1
     - 0.3645
   * - 12%
     - INVx1, INVx2
     - 0.0510
   * - 10%
     - BUFx2, HB1xp67
     - 0.0656
   * - 18%
     - NAND2xp5, NOR2xp33
     - 0.0583
   * - 15%
     - NAND3xp33, AOI21xp5, OAI21xp5
     - 0.0729
   * - 16%
     - AOI22xp5, OAI22xp33, AND2x2, OR2x2, AO21x1
     - 0.0875
   * - 11%
     - XOR2xp5, XNOR2xp5, MAJIxp5, HAxp5
     - 0.1239
   * - 1%
     - ICGx1, FAx1
     - 0.2333

The weighted mean is 0.126 um2 a cell. The Liberty areas of these cells
agree with the LEF sizes.

Slice outline
~~~~~~~~~~~~~

Utilization is counted as the flow counts it, the area of cells and macros
over the core area.

* Cells: 22,000 x 0.126 = 2,772 um2.
* Macros: 4 x 8.36 x 33.6 = 1,124 um2.
* Core area at 54%: (2,772 + 1,124) / 0.54 = 7,215 um2.

The four tile-cache macros stand in two stacks of two along the east and west
edges of the core, pin edges facing inward. A stack is 67.2 um tall. We take
an aspect of 1.42 (width over height), which gives a core of
101.52 x 71.28 um on the grid of the flow (0.432 um across, row pairs of
0.54 um up). That leaves 4.08 um above the stacks, where the wiring of the
pin edge reaches the corners. With the flow's margins of 0.864 um and 0.54 um
the slice outline is 103.25 x 72.36 um.

The pin edge holds 943 signal pins. The fragment half (51.6 um) takes the 303
fragment and pass pins, one every 0.17 um. The hub half takes the other 639,
one every 0.081 um, which is 59% of the M5 tracks (0.048 um) along it.

Band height
~~~~~~~~~~~

The band is tallest where it is most crowded, at the east side of the slice
array, where the hub wires of all four slices run side by side. Fragment
buses cross the band vertically on M7 and are not counted.

.. list-table::
   :header-rows: 1

   * - wires
     - each slice
     - common
   * - translation (``xlat_*``)
     - 42
     -
   * - fill request and valid (``mem_rd_req_*``, ``mem_rd_valid``)
     - 35
     -
   * - fill data (``mem_rd_data``)
     -
     - 256
   * - write-back (``mem_wr_*``)
     - 163
     -
   * - reduction (``zr_*``)
     - 80
     -
   * - commands (``cmd_*``)
     - 20
     -
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - 9
     -
   * - ``cfg_clear_depth``, ``scan_en``
     -
     - 33
   * - total
     - 349
     - 289

This gives 4 x 349 + 289 = 1,685 horizontal tracks. From the technology LEF
the horizontal layers give:

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks per um
   * - M2
     - 0.036, 0.045 at the row edges (7 tracks per 0.27 um row)
     - 25.93
   * - M4
     - 0.048
     - 20.83
   * - M6
     - 0.064
     - 15.63
   * - total
     -
     - 62.38

At no more than 60% use this is 37.43 tracks per um, so the band is
1,685 / 37.43 = 45.0 um, rounded up to 45.09 um (167 rows). The same rate
gives the 8 um that a wired reversal of 303 fragment and pass bits would
have cost.

Die outline
~~~~~~~~~~~

The die height is two slices, the band, the port rows and a 2 um margin at
the north and south edges. The port rows are five rows of 0.27 um and the
slices' 1 um keep-out, 2.43 um on the row grid, so the height is
2 + 2.43 + 72.36 + 45.09 + 72.36 + 2 = 196.24 um.

The width of the east column is set by the row of bounds macros. Each
channel between a facing pair holds the update logic of two macros (about
1,200 cells) and room for five hold buffers on each of their 2 x 266 inputs
(2,660 cells). That is about 410 um2 of cells, or 9.1 um of width along the
84 um pin edge at a cell density of 54%. With 1 um keep-outs a channel is
11 um. The row is then
1 + 4 x 33.25 + 2 x 11 + 2 + 1 = 159 um wide, where the 2 um are the
keep-outs between the two back-to-back middle macros.

The die width is 2 + 103.25 + 12 + 103.25 + 159 + 2 = 381.5 um, and the
outline is about 381.5 x 196.24 um, 1.94 times as wide as tall.

The east column is 189.81 um tall inside the margins. The bounds row takes
86 um at the top. The mapping row, 42 um tall, ends 1 um below the band
(about 31.5 to 73.5 um above the core's lower edge), which leaves the band's
height open into the east column and about 29 um under the row, and the
east of it, for the L2 logic.

The top's cells fit with room. We plan about 18,000 top cells: 14,000 of
its own logic, about 1,900 port buffers, and about 2,100 hold buffers as the
expected share. Hold fixing at the 1,434 inputs of the top's macros (5 x 74
on the mapping and residency macros and 4 x 266 on the bounds macros) may
need up to five buffers an input, about 7,000 cells, in the worst case. The
room kept along the pin edges holds that worst case. The 18,000 cells take
about 2,270 um2, against about 14,000 um2 of free area in the east column
alone. The top is bound by macros and pins rather than by cells, and the
local density at the macro pin edges is what placement must confirm.

Pins per edge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - groups, west to east
     - pins
   * - south
     - fragments and pass masks of slices 0 to 3 (4 x 303)
     - 1,212
   * - south
     - L2 read channel
     - 310
   * - south
     - L2 write channel
     - 331
   * - north
     - clocks, resets, register port, scan
     - 122
   * - east, west
     - none
     - 0

Every top pin is on M7. The south edge holds 1,853 pins. Each slice group
lies under the fragment half of its slice column (51.6 um), and its 303 pins
run straight up at one pin every 0.17 um, or 2.7 M7 tracks a pin. Over each
slice column the two fragment buses take 606 of 1,613 M7 tracks. The 641 L2
pins lie under the east column, one every 0.25 um.

IR drop
~~~~~~~

The static IR limit is 3% per rail, 18.9 mV at 0.63 V. The drops of the two
levels add, and the limit is divided between them.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - per rail
   * - top, bumps to the slice M6 pins
     - 2.4%
     - 15.1 mV
   * - slice, M6 pins to the M1 rails
     - 0.6%
     - 3.8 mV

A slice is fed from the top grid at its M6 supply pins over its whole area,
so its own path is short and a small share suffices. The top grid is fed on
M9 at bump sites of each rail on a 40 um pitch, each modelled as the strap
points under a 16 um pad. At about 2.9 W/mm2 over the slices, 22 mW and
34 mA a slice, one bump site carries about 7.4 mA of one rail. Fed from 50 um
bumps as single points, the top was estimated to drop about 4.9%, which is
why the pitch and the pad model were chosen. For the IR analysis the macros
are taken at 3 mW per 128x64, 2 mW per 256x64 and 5 mW per 256x256.

M8 and M9 carry supply only and are filled with straps 1.8 um wide every
8 um per rail, the widest that needs no double cut, so the bump current
spreads over two nearly solid layers and an M7 strap is never more than 4 um
from an M8 strap of its rail. Sign-off feeds each rail at its 45 bumps, each
as 8 points on the M9 straps under the pad (``flow/bump_sources.tcl``).

Sign-off's IR analysis feeds a slice's current into its M6 supply pins at
the middle of the slice, so the drop at a slice grows with the distance from
that middle to the nearest M7 strap of each rail. With M7 straps every
10.8 um the nearest VSS strap stood 4.5 um from the middle of the west
column, and the top read 2.61% and 2.98% (runs T11 to T16). The M7 pitch is
now a tenth of the 113.76 um between the two column middles, 11.378 um, with
a VSS and VDD pair straddling each middle, and the top reads 1.54% and
1.85% (run T18). Denser M7 straps, every 5.4 um (run T12), had left the
fragment bus of ``u_slice3`` too few M7 tracks. The slice reads 0.37% and
0.33% (run E9), so the two levels together read 1.91% and 2.18%.

Hold repair
~~~~~~~~~~~

Sign-off needs hold slack of at least 0 at FF with the specification's hold
uncertainty of 8 ps, so the flow's own hold margins only cover the change in
slack between the stage that repairs and the extracted layout. Each margin
covers the loss up to the next repair. We measured that loss endpoint by
endpoint at FF on the databases of run F9, with ``scan_en`` free as in the
repair, over the endpoints within 30 ps of hold at the stage. The endpoints
behind buffers that a later stage added are left out, so a row shows the
wires and the extraction alone.

.. list-table::
   :header-rows: 1

   * - stage
     - read against
     - loss, 1st percentile (ps)
     - worst (ps)
     - margin (ps)
   * - slice, after the tree
     - global routes, where the slice repairs again
     - 8.81
     - 22.05
     - 9
   * - slice, global routing
     - extracted layout
     - 5.74
     - 11.26
     - 6
   * - slice, ECO
     - extracted layout after the full reroute
     - 2.67
     - 7.50
     - 9
   * - top, after the tree
     - extracted layout, where the ECO repairs
     - 14.68
     - 36.40
     - 15
   * - top, ECO sessions on estimated parasitics
     - extracted layout after the reroute
     - 2.07
     - 11.81
     - 3
   * - top, last ECO sessions
     - extracted layout after the last reroute
     - 5.27
     - 5.27
     - 6

The slice's ECO is its last repair, so its margin covers the worst loss,
and a picosecond more, because the loss of an endpoint that the ECO buffers
cannot be read before the reroute; in run A9 such a port register came out
at +0.13 ps with a margin of 8 ps. The
top's last sessions lose 5.27 ps on the 249 registers fed from
``l2_rd_rsp_data``, all alike, because the port delays take their clock
reference afresh when the constraints are read; the wires alone lose at
most 1 ps there.

Flat timing needs no extra margin at the slice's port registers. Inside the
slice, the flat reading equals the slice's own to 0.01 ps over 31,444
endpoints of the four copies, and on the slice's inputs the flat reading is
never lower (at least 0.46 ps higher), because the slice's constraints start
every input at the mean clock arrival with no delay, and in the top every
input comes from a register or a port buffer. The gap runs the other way:
the top's registers fed from a slice read up to 33.03 ps lower in flat
timing than with the slice's timing view (``u_bounds.held_min[1]``), since
the view's clock-to-output at FF is slower than the slice's fastest path.
The top's ECO therefore repairs func hold with the slices' early cell delays
at 0.85, and flat timing stays the check of those paths.

Hold is repaired with the kit's delay cells, which the platform's
``DONT_USE`` bars with the other fractional drives. Mean rise and fall delay
at 1 fF, with an input slew of 15 ps at FF and 30 ps at SS, generated by
``scripts/hold_cells.py`` (RVT; the LVT and SLVT rows rank alike):

.. list-table::
   :header-rows: 1

   * - cell
     - area (um2)
     - FF (ps)
     - SS (ps)
     - FF delay per area (ps/um2)
   * - BUFx2
     - 0.0729
     - 15.5
     - 33.4
     - 212
   * - BUFx3
     - 0.0875
     - 14.4
     - 30.9
     - 165
   * - BUFx4
     - 0.1021
     - 19.9
     - 41.9
     - 195
   * - HB1xp67
     - 0.0583
     - 17.6
     - 38.8
     - 302
   * - HB2xp67
     - 0.0729
     - 25.9
     - 56.7
     - 356
   * - HB3xp67
     - 0.0875
     - 34.8
     - 76.1
     - 398
   * - HB4xp67
     - 0.1021
     - 44.6
     - 97.2
     - 437

HB4xp67 gives twice the delay of BUFx2 per area at FF, and one cell does the
work of three. Its cost at SS is the same ratio of about 2.2, but its weak
output slows further on a loaded net: an HB4xp67 on ``frag_valid`` took
144 ps at SS and left the port clock gate's enable 140 ps short. The repair
therefore swaps every delay cell within its setup margin for a BUFx2 and
repairs hold again with buffers alone (``repair_hold`` in
``flow/load.tcl``). The slice's ECO puts one delay cell in front of the
failing loads of each net: the smallest HB*xp67 whose delay in place covers
the net's worst miss and whose delay at SS the net's setup slack can carry
(run A10), HB1xp67 where one is enough.

Verification
------------

The self-checking top testbench is written from Interface and checks every
packet against the reference model. Its runs are workload, miss, xlat,
unmapped, commands, regs, core_reset, reg_reset, both_resets, power_on and
random (seeds 1 and 2). The workload run gives the samples per clock. The
tile-cache protocol and the slice pipeline are model-checked in Murphi, as
described in Protocol models. The four-state run checks that no control
output is unknown after reset. The power-on runs start ``power_on`` from 64
random start states at each lane count, with the RTL assertions on from the
first edge. The floorplan check holds the placed
design to the pin sides, macro orientations, keep-outs and utilization of
this plan. Which case each run covers is listed in Design review, and the
results are kept with the runs.

RTL freeze
----------

The RTL is frozen at commit ``1bdf347``, the last commit that changed
``rtl/``. The bench covers 99.4% of lines and 99.0% of branches at the top
and 100% of both in the slice (sign-off's coverage check), and CI runs that
check on every landing. From here an RTL change needs a reason from a
report, a review finding or a failing test.

The measured outlines at freeze are below. The slice outline is set at 54%
of the synthesised scan netlist's cell area; repair, the clock tree and the
ECO raise the routed slice to 62%. The top's figure counts its own cells,
taps and the four slices, on its core area, after placement.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - utilization
     - run
   * - ``dtu_slice``
     - 101.952 x 71.820
     - 54% at the floorplan, 62% routed after the ECO
     - C2, E2
   * - ``dtu_top``
     - 379.836 x 195.210
     - 66.3% after placement
     - T18

These outlines are now the specification's outline limits. The sign-off
limits hold them as goals on the die area: at most 7,323 um2 for
``dtu_slice`` and at most 74,148 um2 for ``dtu_top``.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - reason
   * - ``top_bounds``
     - The merge selects its slot through 64 one-hot select registers, one
       for each macro and slot, loaded with the page register. A select cycle
       registers each macro's 16-bit slot by that macro, so an update takes
       four cycles (idle, select, merge, write) and a read three. Each macro's
       write data is its own read word with the merged slot inserted, so no
       256-bit word crosses between the macros.
     - The top's global-route timing (run G3, scratch build) missed setup by
       81.0 ps at ``u_bounds.merged_slot``, where one bit of the page register
       drove 162 loads across both bounds channels with a slew of 264 ps.
       With the select registers alone, the same path read -196.5 ps on fresh
       global routes of run T6, through two long wires between the channels.
   * - ``slice_frag_in``, ``dtu_slice``, ``top_l2_wr``, ``dtu_top``
     - The simulation-only assertions are judged once their block's reset has
       been low for 16 edges, and the translation hit bound also only while
       the core ports are open. The synthesised logic is unchanged.
     - At power-on the reset tree starts random and can give a block a few
       low edges some 250 cycles before the core's reset is applied, with
       random state after them. Random-start simulations stopped there on the
       skid assertion (run M1) and on the translation hit bound (runs U3 and
       U7).
   * - ``top_l2_wr``
     - The slice select of the L2 write data is held in 16 equal registers,
       each steering the multiplexers of 16 data bits, in place of one
       register for all 256. The copies load with the burst's slice, and an
       assertion in simulation holds them equal to it during a burst.
     - In every reroute of the top's ECO (runs T18 to T20) setup missed by
       100 to 170 ps at ``u_l2_wr.l2_wr_data[199]``, where the one select
       register drove the 256 multiplexers through a buffer tree with a
       192 ps edge, and only Vt swaps won it back.
