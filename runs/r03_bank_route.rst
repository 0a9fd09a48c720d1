Bank routing
============

The first global route of the bank overflowed by about 2,800 on gcell edges.
The congestion map showed it beside the macro rows. The pins stood level with
the SRAM rows, so every port net had to reach the band through the 20 um
margins, and the placer had filled those margins with cells.

We centred the index row so that both ends of the band open to the north
edge, stacked the pins down from the north edge at 0.84 um pitch with 0.62 um
boxes on Metal3 tracks, and put hard blockages in the margins behind the macro
rows. Global route then left an overflow of 47, which detailed routing closed.

The router wires only one of each pin's two shapes (Metal3 and Metal4 at one
place), so 114 port nets carried partial parasitics at the first sign-off run.
A via from each net's own wire to its other shape fixed that. Four Metal3
spacing markers came from vias at the edge of the shape and went away with the
via at its centre.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold (ns)
     - Other
   * - placed, ideal clocks
     - -0.307 / -0.307
     - -0.377
     -
   * - after tree and repair
     - +0.429 / 0
     - +0.098
     - 353 hold buffers
   * - global route
     - +0.538 / 0
     - +0.072
     - overflow 47, 48% utilization
   * - detailed route
     -
     -
     - 0 router violations, 0 antenna violations
   * - sign-off, extracted
     - +0.036
     - +0.022
     - DRC 0, LVS clean

The SRAM clock pins hang on tree nets 0.36 to 0.51 ns ahead of the register
mean, which covers part of the SRAMs' input hold. That lead costs setup on the
worst path, from the queue's read pointer to the index SRAM's inputs, and
leaves 36 ps at sign-off. The testbench-dependent checks (bench, coverage,
mutants, gatesim, power, ir) were not judged in this run, because the bank's
bench entry was not yet filled in.
