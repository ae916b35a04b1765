Lane count from the first synthesis
===================================

The plan sets ``LANES`` to whichever of 8 and 4 brings the slice nearest
22,000 cells at its first synthesis. We synthesised the slice both ways with
the project's ORFS configuration (``make synth-slice``, ASAP7 SS libraries,
LVT, RVT and SLVT allowed), changing only ``LANES`` in the package.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells (``synth_stat.txt``)
     - distance from 22,000
   * - 8
     - 17,097
     - 4,903
   * - 4
     - 16,438
     - 5,562

The count at 4 lanes was taken in a scratch clone at commit ``80ee288`` with
only the package edited; it is not kept. ``LANES`` stays at 8, which is also
the setting that gives the 32 samples per clock of the throughput goal. The
first synthesis of the slice, on the RTL of commit ``8ebf438``, gave 17,160
cells with 3,961 flip-flops and 29 clock gates (18.2% SLVT), and the top
17,415 cells of its own with 3,824 flip-flops and 10 clock gates (8.7% SLVT).
Both stay well inside the ceilings of 44,000 and 28,000 cells.
