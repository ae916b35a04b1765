Top clock tree and a first global route
=======================================

``make cts-top`` builds the top's tree on the placed top, with the routed
slice's views (``build/dtu_slice/routed``), and repairs setup and hold at SS
and FF. The tree builder balances the slices' clock pins against their
insertion delay in those views, so the top's registers are clocked about
565 ps after the clock pin at SS (337 ps at FF).

Shift hold and the chain order
------------------------------

The first repair after the tree (T3) found 2,729 hold misses at FF, most of
them on SI pins of chains 16 and 17, and stopped when it reached its buffer
limit::

   [INFO RSZ-0032] Inserted 5474 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The top has ten clock gates with a subtree each, 100 ps apart at most, and a
chain ordered by location alone changed subtree at nearly every register.
The stitch now keeps the registers behind one gate together at the top
(T4). The same repair then ended clean with 2,599 hold buffers.

.. list-table::
   :header-rows: 1

   * - run
     - chains
     - hold misses at FF before repair
     - hold buffers
     - setup WNS at SS
     - hold WNS at FF
   * - T3
     - by location
     - 2,729
     - 5,474, stopped
     - --
     - -24.3 ps
   * - T4
     - by location and clock gate
     - 1,057
     - 2,599
     - +6.8 ps
     - +8.7 ps

T4 is the current ``build/dtu_top/cts_repair.odb``. Three of the top's SRAM
macros are clocked 290 to 470 ps after the registers' mean at SS,
because their clock buffers hang on trunk nets that run far to them. Timing
passes with it at placement parasitics, but the tree needs another look
before the top is routed.

Global routing
--------------

A trial of the global-route stage on an earlier T4 database, outside
``flow/flow.mk``, ran all 30 extra iterations (about 45 minutes) and ended
with congestion::

   M5    918492   407220   44.34%    1 / 16 /  73981
   M6    725367   297085   40.96%   29 /  0 /  79167
   M7    734017    95329   12.99%    0 /  6 /   6603
   Total 5024629 1641669  32.67%   39 / 30 / 167169

The overflow lies over the south slices, S0 and S3, where the slices' LEF
leaves the top only M7 and the fragment buses of all four slices run north.
The global-route, routing and final stages of the top are not in the flow
until the floorplan gives these buses their room.
