Mutant check: bounds word rebuilt by a variable part-select
===========================================================

The first mutant check at the top (``signoff run signoff/dtu_top.toml --only
mutants``) stopped before drawing any mutant, because its unmutated run of
the workload failed on the RTL as Yosys reads it::

   error run: with no mutant on, run test=workload of dtu_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL (3 errors), after: ERROR cycle 5543:
   page 0009 bounds 00000000: min code 0 outside 10..10 or max code 0 outside
   228..228

The same bench passed on the RTL in Verilator from zero, one and random
starts, so the difference lay in how the RTL was read. Swapping one module
at a time for its Yosys version put the fault in ``top_bounds``. There the
write data of a bounds word was built by assigning the merged 16-bit slot
into a variable part-select of the 256-bit word. Yosys turns that into a
shift of a wide mask and a part-select of the 16-bit slot at a negative
offset, and Verilator reads that partly out-of-range select as all zeros, so
every merge wrote an empty slot back.

The slot is now chosen by a compare in a loop over the 16 slots, which reads
the same in every tool and costs the same multiplexers. The next mutant check
passed (2 of 2 items, 254 s) with three survivors, which are listed with the
bench's answer to them in the `mutant survivors <mutants.rst>`_.
