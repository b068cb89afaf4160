Partition budgets
=================

The bank partition ``bpu_bank`` is timed on its own and then placed eight
times in the top. This page gives the share of each wire cycle that the bank
and the top may use at each speed grade, and the outline of the bank. At
850 MHz the bank's constraints are ``constraints/bpu_bank_func.sdc`` and
``constraints/bpu_bank_shift.sdc``, and its port limits stand in
``signoff/bpu_bank.toml``. At 900 MHz the functional constraints are
``constraints/bpu_bank_func_900.sdc`` and the limits stand in
``signoff/bpu_bank_900.toml``. The shift constraints serve both grades.

Wire cycles
-----------

Every bank input is registered at the bank's port (B1), and every bank output
comes from a register at the port (B4). A lookup crosses the top in two wire
cycles of the pipeline (see the specification, section "Pipeline"):

* cycle 2 carries the request from the hash registers F2 to B1, and
* cycle 6 carries the result from B4 to the prediction port registers F3 at
  the west edge, through the merge of the eight banks.

The top's part of a wire cycle is the launch at F2 or B4, the buffered wire of
up to about 500 um to or from the farthest bank, the merge and the capture at
F3. The bank's part is only a port buffer and the short wire between its pin
and its port register. The top therefore takes 700 ps of each wire cycle at
either grade, and the bank the rest. The faster grade's 65 ps come out of the
bank's share.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 900 MHz
   * - Core clock period
     - 1176 ps
     - 1111 ps
   * - Setup uncertainty
     - 35 ps
     - 35 ps
   * - Top's share, written as input and output delay at every bank port
     - 700 ps
     - 700 ps
   * - Bank's share, for the port buffer, the wire and the setup or
       clock-to-output of the port register
     - 1176 - 700 - 35 = 441 ps
     - 1111 - 700 - 35 = 376 ps
   * - Hold: minimum input delay, minimum output delay
     - 20 ps, 0 ps
     - 20 ps, 0 ps

Every other bank port (updates, prefetches, reset, credits and pulses) is
registered at both ends in the same way and takes the same budget, so one
entry covers all ports. The delays count from the mean clock arrival at the
bank's registers, as the sign-off does, so clock insertion delay inside the
bank is not part of either share. A difference in clock arrival between the
top's register and the bank's registers falls in the top's share.

In the first routed bank, ahead of release 1.0, timed on extracted wires at
the slow corner at 850 MHz, the longest input path reaches its port register
70 ps after the pin (316 ps of slack), and the longest output path takes
222 ps from the register's clock pin to the pin (201 ps of slack). Both paths
run through buffers that the repairs added, for hold at the inputs and for
the 80 ps output slew. At 900 MHz each such slack is 65 ps smaller on the
same layout.

The top's share was checked again at 1.111 ns in the flat timing of release
1.4 (bank run B4 in top run T5, ``make verify-900``), which times each wire
cycle whole across both levels. The worst path from the top into a bank keeps
+150.6 ps at SS and the worst from a bank to the top +158.0 ps, against +215.6
and +223.0 ps at 850 MHz. Both wire cycles fit at 900 MHz with the same 700 ps
for the top, so the budgets change only by the period.

In scan shift mode the clock is 10 ns at either grade, and every bank port has
4.0 ns, as at the top.

Outline
-------

The bank is sized from its synthesized netlist so that its cells and macros
fill 52% of its core. Its height is the lowest that holds a wall column, and
its width follows from the area. The floorplan script measures the netlist
each time and derives both, so the outline follows the RTL.

The wall column stands at the west and east edges of the core. A tagged table
sits a macro halo above the pin edge, and the second-level store stands over it
with one row between the two, because pins of abutting macros break M4
spacing at the shared edge.

.. list-table::
   :header-rows: 1

   * - Part of the wall column
     - Height (um)
   * - Halo at the pin edge
     - 2.16
   * - Tagged table (``fakeram7_128x64``)
     - 21.60
   * - Row between the macros
     - 0.27
   * - Second-level store (``fakeram_256x128``)
     - 84.00
   * - Column, rounded up to 401 rows of 0.27 um
     - 108.27

The rows under the column, 2.16 um tall, are too short for taps and are
dropped, so the port registers sit between the wall columns along the pin
edge. Note that a reader that takes the core from the rows (the sign-off's
core figures among them) sees only the 87.5 um between the columns.

Every flop is counted at the area of its scan twin, because the flops are
swapped to scan flops after the floorplan. Room is kept for five hold buffers
(BUFx2) on each of the 642 macro inputs, which the fast corner needs.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Cells at ``FILL_DEPTH`` 6, flops at their scan twin's area
     - 1864
   * - Hold buffers on the macro inputs
     - 234
   * - Seven SRAMs
     - 4956
   * - Core at 52%
     - 13566

The core is therefore 13566 / 108.27 = 125.33 um wide (rounded up to the
0.054 um site), and the die adds a margin of 1.08 um on each side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Core (um)
     - Die (um)
   * - Width
     - 125.334
     - 127.494
   * - Height
     - 108.270
     - 110.430

The die is 17.06 um wider than tall, which is what the top needs for its
2:1 outline. With a west strip of 25 um, four bank columns 12 um apart, a
spine of 40 um and an edge margin ``m`` on the north, south and east sides,
the top is ``25 + 4w + 36 + m`` wide and ``2h + 40 + 2m`` tall for a bank of
``w`` by ``h``. At 2:1 this gives

``m = (4 (w - h) - 19) / 3``.

The top's least edge margin is 6.7 um (two rows, the registers beside the
south pins and a 4 um halo), so the top reaches 2:1 with its 25 um strip only
when the bank is at least (19 + 3 x 6.7) / 4 = 9.8 um wider than tall. A
narrower bank would leave the top wider than 2:1 or its west strip wider than
25 um. At 17.06 um the edge margin is (4 x 17.06 - 19) / 3 = 16.4 um, and the
top comes to about 587 x 294 um. The top's floorplan script reads the bank's
size from its LEF and derives the same margin.

Free M6 tracks
--------------

The bank leaves a third of its M6 tracks to the core's fetch-to-decode bus.
M6 is divided into periods of 8.64 um (135 tracks of 64 nm) from the die's
lower edge, and the lowest 2.88 um (45 tracks) of each period carry a routing
blockage over the whole width. The power straps on M6 sit in the other
5.76 um. With the die 110.43 um tall, 13 bands leave 33.9% of the height free.
The LEF abstract is written without the blockages, so the bands are open to
the top, and the routed bank has no wire in them.
