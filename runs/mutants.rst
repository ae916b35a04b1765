Mutant survivors
================

signoff's mutant check draws 30 mutants over all modules and 20 more in
control logic, and passes at 26 and 14 caught. Every survivor is answered
with a better test where the specification makes its effect visible at the
ports of ``dtu_top``; the others are listed here with the reason.

Checks at commit ``1bdf347`` with the bench of the following commit
(``--out build/signoff/bench2_top`` and ``bench2_slice``):

.. list-table::
   :header-rows: 1

   * - level
     - first draw
     - control draw
     - time
   * - top
     - 28 of 30
     - 18 of 20
     - 351 s
   * - slice
     - 28 of 30 (1 set aside)
     - 20 of 20 (1 equivalent)
     - 125 s

Caught after a new test
-----------------------

* ``dtu_slice.sv:140``, the pass term of ``pipe_write`` stuck at 1: a packet
  that passes no sample marked its tile written. ``test=commands`` now sends
  such packets to cached and new tiles and requires that no write-back beat
  follows, at eviction or at FLUSH.
* ``dtu_sram_256x64.sv:11``, bit 12 of a mapping entry (physical page bit 4)
  stuck at 1 in way 2. ``test=xlat`` now fills all four ways of four sets
  with physical pages whose bits take both values in every way.

Survivors that no port shows
----------------------------

* ``slice_miss_ctrl.sv:165-168``, victim pointer bits stuck: only the choice
  of victim changes, which the specification leaves free.
* ``top_bounds.sv:163``, a sweep address bit inverted: the sweep visits the
  same 256 words in another order and ends in the same state, and no access
  is served before it ends.
* ``slice_tile_reduce.sv:20``, a bit of the reduction key for negative
  depths: only the negative value reported as the tile's least depth
  changes, and every negative depth gives min code 0.
* ``slice_miss_ctrl.sv:165``, the translation-done flag outside the wait
  state: it would only drop a response that arrives with no request
  outstanding, which the port contract rules out.

* ``top_residency.sv:71``, the count terms of the residency queue's full
  condition stuck at 0. The queue is four deep but never holds more than two
  entries: it drains one entry every two cycles, and each slice has at most
  one translation request outstanding and needs at least 19 cycles between
  two of them. ``test=xlat`` now sends waves of misses on 32 fresh pages from
  every slice with register reads in the middle, and reads back all 16,384
  residency bits; the highest queue count seen in all 12 runs, with and
  without the mutant, was 2 (measured on a copy of the RTL with a probe).
  The same check after this test (``--out build/signoff/bench3_top``) caught
  46 and left the same 4 survivors.

This last survivor shows logic that the design never uses: two of the four
entries of the residency queue are never filled. It stands as a finding; the
queue keeps its depth, since the design is not changed to kill a mutant.

In run F2 (``make signoff`` at ``0d0bfd5``, with the bench of the design
review's cases) both levels passed the check, and every survivor was one of
those above: the victim pointer bits (top draws 2 and 107), the residency
queue's full condition (8), the translation-done flag (slice draw 27) and a
bit of the reduction key (28).

Run F3 (``make signoff`` at ``4d85c72``) left the same survivors at both
levels: 28 of 30 caught and 19 of 20 in the control draw at the top, 28 of
30 and 20 of 20 in the slice.
