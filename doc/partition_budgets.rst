Partition budgets
=================

The bank partition ``bpu_bank`` is timed on its own and then placed eight
times in the top. This page gives the share of each wire cycle that the bank
and the top may use, and the outline of the bank. The bank's constraints are
``constraints/bpu_bank_func.sdc`` and ``constraints/bpu_bank_shift.sdc``, and
its port limits stand in ``signoff/bpu_bank.toml``.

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
and its port register. The top therefore takes 700 ps of each wire cycle, and
the bank the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core clock period
     - 1176 ps
   * - Setup uncertainty
     - 35 ps
   * - Top's share, written as input and output delay at every bank port
     - 700 ps
   * - Bank's share, for the port buffer, the wire and the setup or
       clock-to-output of the port register
     - 1176 - 700 - 35 = 441 ps
   * - Hold: minimum input delay, minimum output delay
     - 20 ps, 0 ps

Every other bank port (updates, prefetches, reset, credits and pulses) is
registered at both ends in the same way and takes the same budget, so one
entry covers all ports. The delays count from the mean clock arrival at the
bank's registers, as the sign-off does, so clock insertion delay inside the
bank is not part of either share. A difference in clock arrival between the
top's register and the bank's registers falls in the top's share.

At placement, with an ideal clock and estimated wires, the longest input path
of the bank reaches its port register 34 ps after the pin (378 ps of slack),
and the longest output path takes 190 ps from the clock to the pin (251 ps of
slack). These figures will change after clock tree synthesis and routing.

In scan shift mode the clock is 10 ns, and every bank port has 4.0 ns, as at
the top.

Bank outline
------------

The bank is sized from its synthesized netlist so that its cells and macros
fill 52% of its core. The floorplan script measures the netlist each time and
derives the width from a fixed height:

* The core height is 122.04 um (452 rows). A wall column of a second-level
  store and a tagged table is 84.0 + 21.6 = 105.6 um tall, and the remaining
  16.4 um along the pin edge hold the port registers.
* Every flop is counted at the area of its scan twin, because the flops are
  swapped to scan flops after the floorplan.
* Room is kept for five hold buffers (BUFx2) on each of the 642 macro inputs,
  which the fast corner will need.
* The die adds a margin of 1.08 um around the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Cells, flops at their scan twin's area
     - 1722
   * - Hold buffers on the macro inputs
     - 234
   * - Seven SRAMs
     - 4956
   * - Core at 52%
     - 13299

With the present RTL this gives a core of 108.97 x 122.04 um and a die of
111.13 x 124.20 um. The bank synthesizes to about 11,100 cells at
``FILL_DEPTH`` 4, fewer than the 24,000 that the specification estimates, so
the bank is narrower than the 135 um that was planned.

Free M6 tracks
--------------

The bank leaves a third of its M6 tracks to the core's fetch-to-decode bus.
M6 is divided into periods of 8.64 um (135 tracks of 64 nm) from the die's
lower edge, and the lowest 2.88 um (45 tracks) of each period carry a routing
blockage over the whole width. The power straps on M6 sit in the other
5.76 um. With the die 124.2 um tall, 15 bands leave 34.8% of the height free.
The LEF abstract is written without the blockages, so the bands are open to
the top.
