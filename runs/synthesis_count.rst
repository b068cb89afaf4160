Synthesis cell counts
=====================

The bank was synthesized at the slow corner (LVT cells, SS, 1176 ps) with
registers kept as written, once for each buffer depth that the architecture
allows, and once more at the RTL's default. ``FILL_DEPTH`` was passed to
synthesis for the three depth counts only. The default is now 6, and the
netlist of ``make synth-bank`` is the one that the layout is built from. You
can repeat the depth counts with ``make synth-count``. Logic cells leave out buffers and tie cells, as the sign-off's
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
   * - ``bpu_bank``, the default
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

The default netlist equals the depth-6 count cell for cell. The counts are of
the synthesized netlist. Scan flops, tap cells, the input buffers, the scan
enable tree and the repair buffers of placement come on top: the placed bank
at the default depth holds 14,428 cells, of which 1,822 are taps and end caps,
and the routed bank 17,085, of which 2,466 are hold buffers. The top was
counted at a depth of 4, and its count does not depend on the bank's depth.

The placed and routed counts above are those of the bank laid out at commit
2e97584, during release 1.0's development, with the synthesis and layout tool
versions that ``tools/README.rst`` lists, which every later release kept. No
release was built from that commit. Release 1.1's commit 2e4bfb6, built with
the same tools, gives 2,647 hold buffers, release 1.2's b2d3736 gives 2,625
and release 1.3's 718 (``runs/hold_buffers_1_3.rst``).
