Top floorplan, clock and power grid
===================================

The top level ``bpu`` holds eight copies of the bank partition in two rows of
four, the droop sensor at the center of the spine between the rows, and the
top's own logic in the spine and in a strip along the west edge. This guide
derives the outline, the clock tree and the power grid, and tells you how to
build and check the layout. The figures are those of the bank of 127.494 x
110.430 um described in the partition budgets.

.. image:: images/bpu.png
   :width: 100%

Outline
-------

The floorplan script reads the bank's size from its LEF and derives the
outline each time, so the top follows the bank. For a bank of ``w`` by ``h``,
a west strip ``s``, four columns with channels ``c``, a spine ``p`` and an
edge margin ``m`` on the north, south and east sides, the top is
``s + 4w + 3c + m`` wide and ``2h + p + 2m`` tall. The margin that gives 2:1
is

``m = (s + 4w + 3c - 2 (2h + p)) / 3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target (um)
     - Placed (um)
   * - West strip ``s``
     - 25
     - 25.056
   * - Channel ``c``
     - 12
     - 11.610
   * - Spine ``p``
     - 40
     - 40.230
   * - Edge margin ``m``
     - 16.419
     - 16.470 (south), 16.470 (north), 18.522 (east)
   * - Die
     - 2:1
     - 588.384 x 294.030 (2.001:1)
   * - Core, two rows inside the die
     -
     - 587.304 x 292.950

Each bank is placed on a grid of 0.432 um, the least common multiple of the
0.054 um site and the 0.048 um M5 pitch, so that the mirrored copies keep
their M5 pins on the top's tracks. The column pitch is therefore 139.104 um
(the bank and 12 um, rounded down to the grid), and the rows are snapped to the
0.27 um row height.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_bank0`` to ``u_bank3``
     - R0
     - x = 25.056 + 139.104 n, y = 167.130
   * - ``u_bank4`` to ``u_bank7``
     - MX
     - x = 25.056 + 139.104 (n - 4), y = 16.470
   * - ``u_sensor``
     - R0
     - 285.120, 135.000

The north row is placed R0 and the south row MX, so that every bank's pins
face the spine. Rows narrower than 14 um are dropped, so the channels hold no
cells, and taps stand every 25 um in the rows that remain. The top uses the
bank's own tap cell (``TAPCELL_ASAP7_75t_L``), because the sign-off's well
check of the merged layout counts only the tap cells that the top itself
places, and would otherwise find every n-well inside the banks untied.

Placement regions
~~~~~~~~~~~~~~~~~

The registers of the fetch, prediction and update ports are kept in the west
strip. The registers that launch ``axi_phase`` and ``sensor_alarm`` are kept in
a box of 8.64 x 2.16 um over their pins on the south edge, with any buffer
between the register and the pin.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``rst_n``, ``fetch_*``, ``pred_*``, ``upd_*``
     - west
     - M4
   * - ``clk``
     - south, the M5 track nearest the center of the spine (x = 297.468 um)
     - M5
   * - ``axi_phase``, ``sensor_alarm``
     - south, eight tracks west and east of ``clk``
     - M5
   * - ``axi_*``, ``scan_*``
     - south, by the placement of their registers
     - M5

Blockages
~~~~~~~~~

The sensor has a placement halo of 4 um and a routing blockage on M1 to M4
over its outline, where its supply bars lie.

Over each bank the top blocks M1 to M6, so the top routes across the banks on
M7 alone and the banks' free M6 bands stay clear for the core's
fetch-to-decode bus. A strip along each bank's pin edge stays open so that the
router reaches the pins: 1.08 um on M1 to M5, and 0.192 um (three tracks) on
M6. The M6 strip is needed because the bank's abstract blocks M5 and M4 around
its pins, so the vias into most pins land on M6 and leave through M7. These
three tracks lie in the lowest free band of each bank, so the free share of
the bank's height drops from 33.9% to (37.44 - 0.19) / 110.43 = 33.7%. The
M7 straps of the top stop 1.08 um short of each pin edge for the same reason,
and the router takes the tracks above the pins.

The abstract also repeats the ``clk`` and ``scan_en`` pins as M5
obstructions of the same size, and a wire that ends in such a pin, or runs on
past it, breaks the end-of-line rule against the obstruction. M5 is therefore
blocked 0.48 um in front of these two pins and from their inner end to the
end of the pin strip, one track wide on either side, so the router enters
them by a via from M6 or M4 inside the pin.

Clock
-----

``clk`` enters at the south edge under the center channel, and its trunk
rises through the channel to the spine, where the tree branches to the eight
bank clock pins and to the top's registers in the spine, the west strip and
the south margin. ``axi_clk`` is the generated clock on the output of the
divider's clock gate, and its registers hang on the tree behind that gate.

The bank's timing views give its clock insertion delay as its clock tree path,
and the tree builder counts it, so a bank's pin is reached earlier than the
top's registers by about that delay. The tree is built with a skew limit of
30 ps, clock wires are estimated as M5, and the tree uses BUFx4, BUFx8 and
BUFx12f with a BUFx24 at the root. The final report of top run 16, on
extracted wires, and the timing views of bank run R7 give these arrivals at
the smallest input slew of the views:

.. list-table::
   :header-rows: 1

   * - Corner
     - Bank pins (ps)
     - Bank insertion (ps)
     - Top registers, mean (ps)
     - Port registers (ps)
   * - SS
     - 293 to 304
     - 164 to 192
     - 481
     - 471 to 500
   * - FF
     - 198 to 203
     - 95 to 115
     - 308
     - 297 to 316

The tree builder puts its root buffer where the rows have room, which was
18 um west of the pin, and ran the trunk over a bank. The clock tree stage
therefore moves the root buffer to the foot of the center channel (12 um below
the south banks) and the buffer that it drives to the channel's head in the
spine (4.5 um above them), and legalizes them there before any repair.

The sign-off holds the registers on port paths within 5% of the period or
30 ps of the mean arrival at every corner (58.8 ps for ``clk``), and the flow
reports these figures in ``build/bpu/reports/STAGE_clock.rpt``.

Port budgets count from the mean clock arrival at the registers. The flow
reads the constraints again after the tree with ``::clock_tree_built`` set,
which gives every port delay the reference pin of the register nearest the
mean, before the timing and hold repairs. Note that the 5% derates act on the
whole clock path of a port's register but not on its reference pin, so each
input with a 20 ps hold budget needs a buffer or two at the slow corner.

In the flow, ``scan_en`` is free instead of held at 0, so its paths are timed
and repaired for hold. Its tree may take two core cycles to the core-clock
registers, because the banks ask for it 340 ps ahead of their clock.

Power grid
----------

The grid runs from the M1 and M2 rails to an M8 and M9 mesh. The bumps are
modeled as 16 um pads with each rail on a 50 um pitch and the two rails 25 um
apart, a VDD pad west and a VSS pad east of the sensor's center. Each pad
feeds the M9 straps of its rail under it at points 4 um apart, and the power
grid stage writes these points to ``build/bpu/power_sources.toml``, from
which ``make sources-top`` copies them into ``signoff/bpu.toml``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of one rail (um)
     - Purpose
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - straps over the spine and strips
   * - M6
     - 0.288
     - 5.4
     - straps over the spine and strips
   * - M7
     - 0.544
     - 2.7
     - straps over the whole core, down to the banks' M6 pins
   * - M8, M9
     - 2.0
     - 6.25
     - mesh, eight straps of each rail a bump pitch

The mesh pitch is the bump pitch divided by eight, so the rail offset of
25 um is four mesh pitches and both rails of every pad fall on the same
pattern. The M9 offset puts a strap of each rail under the center of each pad
of that rail, and a 16 um pad covers three straps of its rail. M8 and
M9 are at the kit's largest width of 2.0 um. The M6 to M7 vias use a cut pitch
of 0.34 x 0.08 um and the M8 to M9 vias 0.114 um, as the kit's rules need.
The core grid stops 2.16 um short of the banks, except M7, and M5 and M6 do
not cross them.

The sensor has a local stack from its M4 supply bars (eight of each rail, on a
2.4 um pitch) to the mesh: M5 straps 0.312 um wide on a 2.88 um pitch, M6
0.288 um on 4.8 um and M7 0.544 um on 2.88 um, so about 32 via stacks feed
each rail.

The static drop limit of 2.5% per rail is shared as 2.0% at the top and 0.5%
in a bank. The sensor's 1% at its M4 pins is shared as 0.7% in the mesh and
0.3% in its local stack. The sign-off's drop check writes the drop maps
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, from which the sensor's
figure is taken.

The sign-off counts each bank with the power of the bank's own run, 32.6 mW,
which is 261 mW of the top's 269 mW, and draws it at the bank's M6 pins. The
drop therefore peaks at the banks, and the mesh and the M7 pitch were set by
it. These trials ran the power grid stage alone and the sign-off's drop
script on it, with the power of top run 13:

.. list-table::
   :header-rows: 1

   * - M7 pitch of one rail (um)
     - Mesh straps a bump pitch, width (um)
     - VDD drop
     - VSS drop
   * - 5.4
     - 4, 1.6
     - 2.77%
     - 2.55%
   * - 2.7
     - 4, 1.6
     - 2.56%
     - 2.37%
   * - 5.4
     - 8, 1.6
     - 1.97%
     - 1.81%
   * - 5.4
     - 8, 2.0
     - 1.79%
     - 1.66%
   * - 2.7
     - 8, 2.0
     - 1.56%
     - 1.46%

The mesh carries most of the drop, so doubling its straps helped most. The
last row is the grid of the layout, and the whole sign-off of top run 16
reads 1.35% on VDD and 1.28% on VSS on it. Its M7 straps take two fifths of the M7
tracks, which leaves the top enough to cross the banks, since only its AXI
and scan nets do so.

The sensor's Liberty carries no leakage, because the sign-off adds the
specification's 1 mW to the sensor.

Building the layout
-------------------

Each stage is a make target keyed by the content of its scripts, its settings
and the stage before it, so a change reruns only the stages that it touches.
Every stage writes its database and its DEF to ``build/bpu``, its log to
``build/bpu/logs`` and its reports to ``build/bpu/reports``.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Time
   * - ``floorplan-top``
     - outline, banks, sensor, blockages, taps, pins, scan flops, spare cells
     - 1 s
   * - ``power-grid-top``
     - grid and bump feed points
     - 1 s
   * - ``place-top``
     - placement, scan stitching, input buffers, setup repair, pictures
     - 10 s and 40 s for the pictures
   * - ``clock-tree-top``
     - tree, trunk, spare flop clocks, scan chains stitched again by clock
       leaf, port budgets, setup and hold repair
     - 15 s
   * - ``global-route-top``
     - global route and repair on its wires
     - 14 s
   * - ``detail-route-top``
     - detailed route on M2 to M7, a second call if markers remain
     - 6 s (up to 15 min a call)
   * - ``final-top``
     - fill, antenna, marker and supply checks, extracted timing, pictures
     - 8 s and 1 min for the pictures
   * - ``gds-top``
     - GDS merged with the cells' and the bank's
     - 24 s
   * - ``sources-top``
     - copies the feed points into ``signoff/bpu.toml``
     - 1 s
   * - ``signoff-top``
     - the whole sign-off into ``build/signoff-top``
     - about 30 min, most of it in DRC

The top is built from the bank's views in ``build/bpu_bank/views`` and its
GDS ``build/bpu_bank/6_final.gds``. To build it from another set, for example
a copy that does not change under you while the bank is rebuilt, give
``BANK_VIEWS=FOLDER`` and ``BANK_GDS=FILE`` to make, and the same folder to
the sign-off with ``-D bank_views=FOLDER -D bank_gds=FILE``. For a trial
beside the main build, run the stage scripts in the layout tool with
``TOP_BUILD=FOLDER``, which takes the netlist from ``build/bpu/synth`` and
writes every stage into that folder.

Checks
------

``make check-floorplan-top`` checks the placed top, and with
``TOP_CHECKED_DEF=build/bpu/8_final.def`` the finished one, against these
targets.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - aspect ratio
     - 2:1 within 5%
   * - west strip
     - 25 um within 10%
   * - channels
     - at most 12 um
   * - bank views
     - slow, typical and fast Liberty beside the bank's LEF
   * - macro orientation
     - banks 0 to 3 north R0, 4 to 7 south MX, west to east
   * - sensor
     - in the spine, 4 um halo, M1 to M4 blocked
   * - bank routing blockage
     - M1 to M6 blocked over every bank but the pin strips
   * - free M6 tracks
     - no signal wire on M6 over a bank beyond its pin strip
   * - clock pin
     - on the south edge under the center channel
   * - pins and layers
     - every port on its edge, no signal wire above M7
   * - scan
     - 16 chains from ``scan_in`` to ``scan_out`` through every flop
