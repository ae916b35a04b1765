Slice placement: the fragment ready output
==========================================

The first placement of ``dtu_slice`` (``make place-slice``, 8 threads, SS,
ideal clocks, placement parasitics) missed the stage goal of -50 ps by a wide
margin::

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: frag_ready (output port clocked by core_clk)
   ...
   worst slack max -164.55

Cause
-----

``frag_ready`` was the skid buffer's ready register ANDed with ``rst_n``,
``cmd_valid`` and ``cmd_hold``, so that intake stopped in the very cycle a
command was offered. That put a hub input (500 ps budget) and a pin output
(550 ps budget) on one combinational path, which cannot fit in 1 ns.

Fix
---

``frag_ready`` now leaves the slice straight from its register. A command or
a hold stops intake on the next edge; the two-entry skid buffer already keeps
room for the one packet that can still arrive, and the command waits until
that packet has left the pipeline (``slice_empty`` also counts a packet taken
on the current edge). The top raises ``cmd_hold`` to every slice as soon as
it sees a core reset, ahead of the slices' own reset at the end of the L2
drain, so no fragment port takes a packet that the reset would drop. The
interface document was changed to match.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - TNS
     - worst path
   * - first slice placement
     - -164.6 ps
     - --
     - ``rst_n`` to ``frag_ready``
   * - after the fix
     - +34.1 ps
     - 0
     - ``mem_wr_ready`` to the tile-cache read address

The new worst path starts at ``mem_wr_ready``, a hub input that is not
registered in the slice. It passes now, but it is at risk once the top's real
wire delay replaces the 500 ps budget.
