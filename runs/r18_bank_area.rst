Bank cell area by unit and kind
===============================

A faster drain walk has to fit in a bank that the utilization check already
puts at 53.7% of its core, against the 54% that the target allows. Before any
redesign we measured where the cell area of the release 1.0 bank goes. The new
goal ``make bank-area`` (``scripts/bank_area.tcl``) reads a bank DEF, or a
synthesized netlist with the outline and rows of a DEF, sizes every cell from
its LEF and sorts the cells by kind and by unit. We ran it on the final and
placed DEF and on the synthesized netlist of the release 1.0 build (commit
af98234, the layouts of r16, equal to r13), on one CPU::

   make bank-area AREA_DEF=<release build>/bank/stq_bank_final.def
   make bank-area AREA_DEF=<release build>/bank/stq_bank_placed.def
   make bank-area AREA_DEF=<release build>/bank/stq_bank_placed.def \
     AREA_NETLIST=<release build>/bank/synth/synth.v

All three print ``bank area: PASS``. Kinds follow the kit's cell names and the
names that the clock tree and the repair give the cells they add. Synthesis
flattens the bank, so only registers, clock gates, ties, macros and the
feedthrough repeaters carry their unit in the name. Every other cell is given
the unit of the nearest named cells that it drives, or failing that of the
cells that drive it. That share of each unit is an estimate, because a gate
that feeds registers of two units counts to one of them.

Where the area goes
-------------------

Final layout, 1870 x 640 um outline (1,196,800 um2), core 1869.60 x 635.04 um
(1,187,271 um2), five SRAMs of 313,528 um2 (26.41% of the core):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - um2
     - % of outline
     - % of core
   * - scan flip-flops
     - 3,040
     - 193,201
     - 16.14
     - 16.27
   * - other flip-flops
     - 0
     - 0
     - 0
     - 0
   * - clock gates
     - 28
     - 864
     - 0.07
     - 0.07
   * - clock tree buffers and inverters
     - 843
     - 12,111
     - 1.01
     - 1.02
   * - hold buffers
     - 395
     - 4,707
     - 0.39
     - 0.40
   * - other repair buffers
     - 2,666
     - 22,479
     - 1.88
     - 1.89
   * - tie cells
     - 960
     - 6,967
     - 0.58
     - 0.59
   * - antenna diodes
     - 402
     - 2,188
     - 0.18
     - 0.18
   * - logic
     - 7,897
     - 83,288
     - 6.96
     - 7.02
   * - fill (no tap or decap cells)
     - 39,551
     - 456,109
     - 38.11
     - 38.42
   * - standard cells
     - 55,782
     - 781,914
     - 65.33
     - 65.86

Without fill the standard cells take 325,805 um2, and scan flip-flops are 59%
of that. The repair names found in the layout are ``rebuffer`` (1,058 cells,
8,858 um2), ``load_slew`` (786, 7,357), ``fanout`` (454, 3,549), ``output``
(226, 1,640), ``input`` (87, 666) and ``max_cap`` (51, 372). The four
``scan_out_buffer`` cells of the scan stitch count with them. The 454
``remap`` gates (4,672 um2) are logic that the repair rebuilt, and count as
logic.

.. list-table:: Final layout by unit (um2 except the counts)
   :header-rows: 1

   * - Unit
     - Cells (named)
     - Area
     - % of core
     - Scan flip-flops (_1 + _2)
     - Clock gates
     - Flip-flop area
     - Logic
     - Repair and hold
     - Ties
   * - ``u_drain``
     - 5,143 (951)
     - 94,957
     - 8.00
     - 874 + 26
     - 10
     - 57,201
     - 27,069
     - 10,081
     - 298
   * - ``u_index``
     - 4,724 (1,329)
     - 92,944
     - 7.83
     - 875 + 12
     - 6
     - 56,350
     - 26,434
     - 6,811
     - 3,164
   * - ``u_in``
     - 1,957 (1,041)
     - 67,784
     - 5.71
     - 872 + 43
     - 10
     - 58,184
     - 3,930
     - 4,519
     - 842
   * - ``u_line``
     - 2,535 (704)
     - 41,018
     - 3.45
     - 335 + 1
     - 2
     - 21,339
     - 11,211
     - 5,750
     - 2,656
   * - ``u_ft``
     - 620 (620)
     - 14,624
     - 1.23
     - 0
     - 0
     - 0
     - 14,624
     - 0
     - 0
   * - ``u_reset_sync``
     - 7 (4)
     - 178
     - 0.01
     - 2 + 0
     - 0
     - 127
     - 20
     - 24
     - 7
   * - bank level
     - 40,796 (0)
     - 470,409
     - 39.62
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Flip-flop cells are ``sg13g2_sdfrbpq_1`` and ``_2``, with no plain flip-flop
left after the scan swap. The bank level holds the fill, the clock tree (12,111
um2) and the diodes at the input pins (2,188 um2).

The drain unit's registers, in groups of 16 or more:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - um2
   * - ``g_map[].sets[]``, the set map of each of the eight intervals
     - 512
     - 32,516
   * - ``drn_data``, ``drn_mask``, ``drn_tag``, the drain bus register
     - 164
     - 10,427
   * - ``walk_tags``
     - 80
     - 5,080
   * - ``walk_map``
     - 64
     - 4,064
   * - smaller groups
     - 80
     - 5,114

The set maps are a third of the drain unit and the largest group in the bank
after the store slots of ``u_in`` (720 flip-flops, 45,723 um2). The marker
table of ``u_index`` (``marker_intv`` and ``marker_valid``, 256 flip-flops,
16,257 um2) comes next.

From synthesis to the final layout
----------------------------------

.. list-table:: Standard cells without fill (um2)
   :header-rows: 1

   * - Kind
     - Synthesis
     - Placed
     - Final
   * - flip-flops
     - 148,931 (plain)
     - 193,101 (scan)
     - 193,201 (scan)
   * - clock gates
     - 864
     - 864
     - 864
   * - logic
     - 82,865
     - 82,459
     - 83,288
   * - clock tree
     - 0
     - 0
     - 12,111
   * - hold buffers
     - 0
     - 210
     - 4,707
   * - other repair buffers
     - 0
     - 20,350
     - 22,479
   * - tie cells
     - 44
     - 6,967
     - 6,967
   * - antenna diodes
     - 0
     - 0
     - 2,188
   * - total
     - 232,704
     - 303,952
     - 325,805
   * - with the SRAMs, % of core
     - 46.01
     - 52.01
     - 53.66

The scan swap costs about 44,000 um2, since ``sg13g2_sdfrbpq_1`` is 63.50 um2
against 48.99 for ``sg13g2_dfrbpq_1``. Logic hardly changes after synthesis.
The tie cells grow from 6 to 2,816 at the floorplan, one for each tied pin, and
the resizing step after global placement shares the ties of flip-flop reset
pins, mostly eight pins to a tie. In the final layout 318 ties hold the reset
pins of the 2,169 flip-flops that have no reset, while 642 ties (4,659 um2)
still hold one SRAM pin each: the BIST inputs, ``A_DLY`` and 32 unused data
inputs of the index SRAMs.

Room below 54%
--------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Cells and SRAMs (um2)
     - Percent
     - Room (um2)
     - ``sg13g2_sdfrbpq_1``
   * - core, fill and diodes left out (the utilization check)
     - 637,144
     - 53.66
     - 3,982
     - 62
   * - core, diodes counted (the sign-off command's figure)
     - 639,332
     - 53.85
     - 1,794
     - 28
   * - outline, fill and diodes left out
     - 637,144
     - 53.24
     - 9,128
     - 143

The utilization check holds the target, so the room is 3,982 um2, or 62 bare
scan flip-flops. A register brings its logic, buffers and ties with it, and the
bank spends 107 um2 of cells on each of its 3,040 flip-flops, so the room is
nearer 37 flip-flops with their share.

The sign-off command's 53.8% is over the core, not the outline as r16 states.
Its report gives ``core_area_um2`` 1,187,270.784, ``cell_area_um2``
325,804.55 (diodes included) and ``macro_area_um2`` 313,527.95, which give its
``utilisation_pct`` 53.849. Over the outline the bank is at 53.2% without
the diodes and 53.4% with them.

The report's last lines for the final layout::

   cells and macros over                         um2  percent     room um2 sg13g2_sdfrbpq_1
   core, without fill and diodes              637144    53.66         3982         62
   core, diodes counted                       639332    53.85         1794         28
   outline, without fill and diodes           637144    53.24         9128        143
   room below 54%, also as sg13g2_sdfrbpq_1 (63.50 um2 each)
   bank area: PASS

The largest saving in sight outside the drain unit is the SRAM ties. With
each tie serving eight pins of one SRAM, about 82 cells would do the work of
642 and free about 4,000 um2, as much as the whole room. This was not tried,
and its effect on routing at the SRAM pin rows is unknown.

Checks and what was not run
---------------------------

The report fails, with a line that starts ``FAIL``, on a missing file, on a
cell that it cannot size and on tables that do not add up to the standard
cells it sized. ``tests/cases/bank_area_unknown_cell.def`` holds a cell that
no LEF defines, and ``make bank-area
AREA_DEF=tests/cases/bank_area_unknown_cell.def`` fails with
``FAIL tests/cases/bank_area_unknown_cell.def could not be read: ODB-0421``.
The default run on a checkout with no layout fails with ``FAIL file
build/bank/stq_bank_final.def is missing``. The sum check was seen to fail
once on a scratch copy of the script that left one cell type without a kind.

No layout or RTL was changed. The top was not measured. Unit shares of gates
and layout cells rest on connectivity, as above, and were not compared with a
synthesis that keeps the hierarchy. Cell areas come from the LEF, so the
synthesized total (546,232 um2 with the SRAMs) differs slightly from the 546,173
of the synthesis log, which takes the Liberty areas.
