Synthesis cell counts
=====================

The bank was synthesized at the slow corner (LVT cells, SS, 1176 ps) with
registers kept as written, once for each buffer depth that the architecture
allows. ``FILL_DEPTH`` was passed to synthesis for these counts only, and the
design keeps its default of 4. You can repeat the counts with ``make
synth-count``. Logic cells leave out buffers and tie cells, as the sign-off's
size check does. The seven SRAMs are not counted.

.. list-table::
   :header-rows: 1

   * - Design
     - ``FILL_DEPTH``
     - All cells
     - Logic cells
     - Flops
     - Cell area (um2)
   * - ``bpu_bank``
     - 2
     - 9,126
     - 9,123
     - 1,899
     - 1,292
   * - ``bpu_bank``
     - 4
     - 11,136
     - 11,133
     - 2,283
     - 1,556
   * - ``bpu_bank``
     - 6
     - 12,060
     - 12,057
     - 2,511
     - 1,681
   * - ``bpu``, banks and sensor as black boxes
     - 4
     - 14,558
     - 14,557
     - 4,224
     - 2,250

The specification estimates 24,000 cells for a bank and 14,000 for the top.
The top is 4% over its estimate. The bank is about half of its estimate at
every depth, and depth 6 comes nearest with 12,060 cells. Going from depth 2
to 4 adds 2,010 cells, because the second fill lane starts at depth 4 (see the
specification, section "Fill"), and going from 4 to 6 adds 924. No depth
reaches 24,000.

The counts are of the synthesized netlist. Scan flops, tap cells, the scan
enable tree and the repair buffers of placement come on top: the placed bank
at depth 4 holds 13,328 cells, of which 1,912 are taps and end caps. The RTL
was still changing while these counts were taken, so they hold for the RTL of
this run only.
