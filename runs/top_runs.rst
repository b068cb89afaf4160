Top layout runs
===============

These are the runs that took the top level ``bpu`` from its placed trial to a
routed layout merged with the bank's GDS. Each stage is a make target
(``floorplan-top`` to ``gds-top``), and its reports are in
``build/bpu/reports``. Slack is in ps, setup at the slow corner (SS) and hold
at the fast corner (FF) of the functional mode, timed by the flow on estimated
wires up to global route and on extracted wires after detailed route. TNS is
that of setup and hold together. Overflow is that of global route against the
real track capacity, and DRC counts the router's markers. Area is the standard
cell area without fillers, and utilization counts cells, taps and macros over
the core. Runs 1 and 2 used the bank's placed views; all later runs used the
routed bank of 127.494 x 110.430 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - 1, placed bank views
     - clock tree
     - 9.4
     - -55
     - -23.3
     -
     -
     - 3169
     - 62.9%
   * - 2, bank stand-in with a clocked pin
     - final
     - 5.9
     - 0
     - 9.8
     - 0
     - 0
     - not kept
     - not kept
   * - 3, routed bank, pin strips open on M1 to M6
     - final
     - 9.6
     - 0
     - 9.6
     - 0
     - 0
     - 3680
     - 67.9%
   * - 4, M6 blocked over the banks
     - detailed route
     - 17.4 (global route)
     - 0
     - 10.0
     - 0
     - 217
     - not kept
     - not kept
   * - 5, two M6 tracks open at the pins
     - final
     - 2.5
     - 0
     - 9.7
     - 0
     - 0
     - not kept
     - not kept
   * - 6, rebuilt bank
     - detailed route
     - 2.5 (global route)
     - 0
     - 10.1
     - 0
     - 2
     - not kept
     - not kept
   * - 7, three M6 tracks, a second router call
     - detailed route
     - not kept
     - 0
     - not kept
     - 0
     - 2
     - not kept
     - not kept
   * - 8, M7 straps stopped short of the pins
     - final
     - 9.9
     - 0
     - 8.2
     - 0
     - 0
     - not kept
     - not kept
   * - 9, rebuilt bank
     - GDS, sign-off timing
     - 0.3 (34.4)
     - 0
     - 8.9 (8.2)
     - 0
     - 0
     - not kept
     - not kept
   * - 10, buffers on the inputs
     - GDS
     - 19.5
     - 0
     - 8.9
     - 0
     - 0
     - 3644
     - 67.9%
   * - 11, trunk in the center channel
     - GDS, whole sign-off
     - 28.5 (53.9)
     - 0
     - 9.1 (8.7)
     - 0
     - 0 (28)
     - 3668
     - 67.9%
   * - 12, bank's tap cell, via-only pins
     - GDS, whole sign-off
     - 7.4 (37.3)
     - 0
     - 9.9 (8.5)
     - 0
     - 0 (0)
     - 3662
     - 67.9%
   * - 13, M7 straps at half the pitch
     - GDS, whole sign-off
     - 27.5 (55.4)
     - 0
     - 9.7 (9.3)
     - 0
     - 0 (0)
     - 3707
     - 68.0%
   * - 14, mesh of eight 2 um straps a bump, M7 at 2.7 um
     - GDS, whole sign-off
     - 18.8 (52.8)
     - 0
     - 9.7 (9.1)
     - 0
     - 0 (0)
     - 3729
     - 68.0%

   * - 16, bank R7, sensor supply bars of 264 nm
     - GDS, whole sign-off
     - -0.8 (52.6)
     - -0.8
     - 9.6 (8.7)
     - 0
     - 0 (0)
     - 3652
     - 67.9%

The figures in parentheses are the sign-off's. Under DRC they count the
markers of the sign-off's routing check. The deck's M4.W.3 markers of runs 11
to 14 (10,418 and 10,298) are given in the sections of those runs. Run 16 is
the layout in ``build/bpu``: 588.384 x 294.030 um, 29,752 cells and 1.13
million fillers. The sign-off counts 24,954 placed cells, since it leaves out
the 4,798 tap cells.

Run 1: the bank's placed views
------------------------------

The first tree was built against the views of the placed bank, which has no
clock tree of its own, so its clock pin carries the whole clock net of the
bank::

    pin("clk") { ... capacitance : 518.2012; ... max_transition : 320.00000;

    [INFO CTS-0901]  Latency 681.6 - 781.2 ps, skew 99.7 ps, largest slew at a register 665.5 ps
    u_bank2/clk                           320.00  455.17 -135.17 (VIOLATED)

The tree grew to 23 levels and the inputs missed hold by up to 106 ps, because
the 5% derates act on the whole 750 ps clock path of a port's register and not
on its reference pin. The tree needs the bank's real clock pin, so the flow
ran meanwhile from a stand-in with a 4 fF clock pin and 200 ps of insertion
delay (run 2), which routed clean and showed the rest of the flow.

Run 3 and 4: the banks' free M6 tracks
--------------------------------------

With the routed bank the floorplan came to 588.384 x 294.030 um (2.001:1)
with a west strip of 25.056 um. The first blockage over the banks left 1.08 um
open on every layer at the pin edge, and the router ran its M6 wires there,
inside the banks' lowest free band::

    FAIL  free M6 tracks: 543 M6 wires over banks, the first at 23.292 167.248 um

Run 4 blocked M6 over the whole bank, and the router left 217 markers at the
bank pins::

    Violations left: 94 Short on M6, 89 Metal Spacing on M4, 8 Short on M4, 8 Short on M5, ...

The bank's abstract draws an M5 obstruction over its own pins (``RECT 45.696
0 75.864 0.373`` on M5, with the pins at y 0 to 0.084) and M4 obstructions
from 0.048 um, so most pins can be entered only by a via from M6. Run 5 opened
two M6 tracks (0.128 um) at each pin edge and routed clean.

Run 6 to 8: pins under the M7 straps
------------------------------------

With the rebuilt bank two shorts stayed at x = 499.64 um after 18 minutes of
routing, at the pins ``up_data[7]`` and ``up_data[54]`` to ``up_data[56]`` of
banks 3 and 7::

    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.
    violation type: Short  srcs: net:net2767 net:net2815  bbox = (499.6370, 126.8480) - (499.7150, 126.8800) on Layer M6

These pins lie under an M7 strap of the top, so their vias had to run sideways
in the M6 strip. A third M6 track and a second router call did not help (run
7). Run 8 stops the M7 straps 1.08 um short of each pin edge while the grid is
built, and routed clean in one call of a few seconds. The straps over the
banks still reach the mesh through their M7 to M8 vias.

Run 9 and 10: port buffers
--------------------------

The sign-off's timing checks on run 9 passed slack, but not the electrical
check::

    fail port_buffers: 32 ports meet logic with no buffer or pad between: axi_araddr[0], ...

These inputs (``axi_araddr``, ``axi_awaddr``, ``axi_wdata[3:0]``,
``axi_wstrb[0]`` and three valid bits) reach logic gates directly. The
placement now puts a buffer on every input, which also took the tightest path,
``axi_rst_n`` to its port register, from 0.3 to 19.5 ps in the flow.

Run 11: the clock trunk and the first whole sign-off
----------------------------------------------------

The tree builder had put its root buffer 18 um west of the clock pin and run
the trunk over bank 5. The clock tree stage now moves the root buffer to the
foot of the center channel and the next buffer to its head in the spine. On
extracted wires the mean register arrival stayed at 386 ps (SS).

The whole sign-off of run 11 failed in nine checks. Three lay outside the
top's layout (``mutants`` of the testbench, ``levels`` and ``record``). Two
were the top's own configuration: 31 unread AXI inputs needed an
``[[allow]]`` entry, and the bank's ``scan_in`` pins, which the chains now
reach through the top's flops, needed holding in ``[[inserted]]`` for
``equiv`` and ``rtl``. The others were ``drc`` (see run 12) and::

    fail wells: 2600 n-wells reach no tap (fill every row): 506.115,211.68 um, ...
    fail rules/Lef58EolKeepOut/M5: 28 in routing/violations.txt: clknet_leaf_0_clk and inst:u_bank4 at 61.824 126.816 um, ...

The well check counts as taps only the tap cells that the top places itself,
and the top used ``TAPCELL_ASAP7_75t_R`` where the bank uses the L flavor, so
every n-well inside the banks looked untied (the same count with both flavors
counted was 0). The end-of-line markers sit at the ``clk`` and ``scan_en``
pins of the banks, which the abstract repeats as M5 obstructions of the same
size, so a wire that ends in the pin or runs past it breaks the rule against
the obstruction. Bank 3, whose pins the router had entered by a via from M6,
had none.

Run 12: the bank's tap cell and via-only pins
---------------------------------------------

The top now places ``TAPCELL_ASAP7_75t_L``, and M5 is blocked 0.48 um in
front of the ``clk`` and ``scan_en`` pins and from their inner end to the end
of the pin strip, so the router enters all sixteen by a via. The whole
sign-off passed 27 checks and failed three: ``drc``, ``levels`` (no run of the
bank had judged its GDS yet) and ``record``.

The DRC markers are 10,418 of M4.W.3, all inside the eight banks. They are in
the bank's own GDS, for example the M4 shape from (3.492, 4.416) to (3.700,
4.512) um inside the bank, 0.096 um (four minimum widths) tall. The bank's own
run checked 36 of its 156 windows and missed them, and the top's run, with 354
of 1770 windows, falls on them in every bank.

Run 13 and 14: the drop with the banks' power
---------------------------------------------

The sign-off counts a bank's power only from a bank run that has passed, so
runs 11 and 12 dropped 0.50% with the top's logic and the sensor alone. A
trial configuration with 19 mW for each bank, the specification's 13.8 mW of
SRAMs and about 5 mW of logic, showed how little margin the grid had::

    drop/VDD 1.9907 % (at most 2), 13.9 mV at u_bank4 (88.803, 72.324)
    drop/VSS 1.835 % (at most 2), 12.8 mV at u_bank1 (227.907, 223.146)

Run 13 halved the M7 pitch to 5.4 um a rail, which brought that trial to
1.61% and 1.49%. The bank's own run then passed with 32.6 mW, and the whole
sign-off of run 13, now with ``levels`` passed, counted that for every bank::

    fail drop/VDD: 2.7683 % (at most 2), 19.4 mV at u_bank7 (506.115, 72.324)
    fail drop/VSS: 2.5519 % (at most 2), 17.9 mV at u_bank0 (88.803, 223.146)

To compare grids without a whole run, the power grid stage was run alone and
the sign-off's own drop script was pointed at it, with the power of run 13
(three minutes a trial; it gave the same 19.4 and 17.8 mV for run 13's grid).

.. list-table::
   :header-rows: 1

   * - M7 pitch (um)
     - Mesh straps a bump, width (um)
     - VDD (mV)
     - VSS (mV)
   * - 5.4
     - 4, 1.6
     - 19.4
     - 17.8
   * - 2.7
     - 4, 1.6
     - 17.9
     - 16.6
   * - 5.4
     - 8, 1.6
     - 13.8
     - 12.7
   * - 5.4
     - 8, 2.0
     - 12.5
     - 11.6
   * - 2.7
     - 8, 2.0
     - 10.9
     - 10.2

Most of the drop lies in the mesh: eight straps a bump gained 5.6 mV where a
denser M7 gained 1.5 mV. M8 and M9 cannot be wider than 2.0 um, and ten straps
a bump left the mesh unconnected. Run 14 takes the last row. Its denser M7
raised the tree's latency by about 38 ps at SS and cost the flow 9 ps of
setup, and it routed clean as before.

Sign-off of run 14
------------------

The whole sign-off of run 14 passed 28 checks, with ``levels`` now reading
the bank's passed run, and failed two: ``drc``, whose 10,298 markers of M4.W.3
all lie inside the banks as before, and ``record``, since ``runs/signoff.csv``
has no row for ``bpu`` yet. ``runs/top_signoff.rst`` has the excerpts.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - func, SS
     - 52.8
     - 21.4
     - 76.6
     - 79.7
   * - func, FF
     - 117.7
     - 9.1
     - 131.2
     - 38.7
   * - shift, SS
     - 5490
     - 21.4
     - 5690
     - 72.4
   * - shift, FF
     - 5706
     - 9.1
     - 5828
     - 38.1

TNS is 0 in every mode and corner. The port registers lie within 21.0 ps of
the mean arrival of ``clk`` at SS and 8.0 ps at FF (at most 58.8), the worst
clock slew at TT is 34.3 ps (at most 60), and the static drop is 1.35% on VDD
and 1.28% on VSS (at most 2.0%) with 269 mW, of which the banks draw 261 mW.
The sensor's pins drop 0.7 mV on VDD and 0.6 mV on VSS (0.1%).

A flat timing session of run 11 (both netlists, each level's extracted wires)
gave a worst setup of 25.4 ps at SS and a worst hold of 8.7 ps at FF, and at
least 188 ps of setup and 30 ps of hold on every path through a bank pin.

Run 16: the bank's new pads and the sensor's bars
--------------------------------------------------

The bank's R7 (``runs/bank_runs.rst``) removed the M4.W.3 markers that run 14
found inside the banks. A scan of the merged GDS of the next run then found
one more M4 pad of a forbidden height, in the top's own grid: the via that
joins the sensor's M4 supply bars to the local M5 straps was 288 nm tall,
since the sensor's abstract drew its bars at six M4 pitches (288 nm, twelve
minimum widths). Run 14's DRC had reported none of them. The sensor's views now draw each bar eleven minimum widths tall
(264 nm), and the grid's via follows the bar. A scan of run 16's GDS finds no
M4 shape of a forbidden height in any cell.

The new bars changed the sensor's stack and so the placement, and the tree
came out differently. The flow's final report reads -0.8 ps on the output
``axi_phase`` at SS:

.. code-block:: text

   max   slack     levels start                                              end
   max   -0.8      3      u_clock_divider.axi_phase$_DFF_P_/QN               axi_phase
   max   2.5       6      axi_rst_n                                          axi_reset_port_n$_DFF_P_/D

That report loads SS and FF in one session and derates the clock paths too.
A session with SS alone read +0.9 ps on the same path. The sign-off, one
corner at a time, reads +52.6 ps on it, with the reference register at
513 ps against the flow's 478 ps and the same delay on the clock buffers that
launch and capture share. The sign-off decides, so the layout stands, but
the flow's port paths now have little margin in its own model. The divider's
register sits 45 ps after the mean arrival of the port registers at SS. It
drives ``axi_phase`` through an inverter, so the port skew check does not
count it.

Sessions of the flow's timing with one corner each, on the final database,
give these slacks (ps) on the two tightest port paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``axi_rst_n`` to ``axi_reset_port_n``
     - 2.8
     - 60.6
     - 89.8
     - 30.6
     - 17.9
     - 13.1
   * - ``axi_phase`` register to ``axi_phase``
     - 0.9
     - 60.0
     - 97.2
     - 72.2
     - 45.6
     - 29.8

Each path carries hold buffers (six on ``axi_rst_n``, two on
``axi_phase``) that its hold at FF needs in this model, so the setup at SS
cannot be bought back by removing them on ``axi_rst_n``. On ``axi_phase``
one buffer could go, for about 30 ps of setup at SS and 14 ps less hold at
FF. That was not done, since the sign-off passes both paths by more than
50 ps and an ECO would need the whole top signed off again for a gain on one
path alone.

Sign-off of run 16
------------------

The whole run with ``--record`` (the bank's S7 read by ``levels``) passed
every check of the design. Its verdict was FAIL only because both rows of
``signoff/pending`` had nothing left under them: ``drc`` found no marker beyond
those of stock blocks, and the run wrote the top's figures to
``runs/signoff.csv``. Both rows were then removed.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - func, SS
     - 55.2
     - 14.8
     - 52.6
     - 79.0
   * - func, FF
     - 122.6
     - 8.7
     - 129.6
     - 38.5
   * - shift, SS
     - 5491
     - 14.8
     - 5671
     - 79.0
   * - shift, FF
     - 5696
     - 8.7
     - 5801
     - 34.5

TNS is 0 in every mode and corner. The port registers lie within 15.6 ps of
the mean arrival of ``clk`` at SS and 10.4 ps at FF (at most 58.8), the worst
clock slew at TT is 30.8 ps (at most 60), and the static drop is 1.35% on VDD
and 1.28% on VSS (at most 2.0%) with 269 mW.

Open items
----------

The deck runs on 354 of the die's 1,770 windows in each run, so three more
draws (``--only drc --seed 1`` to ``--seed 3``) were run on the GDS of run 16,
and all passed. Not checked: the windows that no draw reached. Flat timing of run 16, from the clean run in
``runs/clean_run.rst``, gave a worst setup of 100.9 ps at SS and a worst hold
of 8.7 ps at FF. Its notes on the port paths, which it does not judge, read
-6.8 ps on ``axi_phase`` and +3.6 ps on ``axi_rst_n`` at SS.
