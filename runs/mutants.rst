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

Open
----

* ``top_residency.sv:71``, a term of the residency queue's full condition
  stuck at 0. It appeared with a timing change of that module and has no
  test yet.
