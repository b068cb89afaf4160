Integration guide
=================

``bpu`` is delivered to the core as one hard block of 588.384 x 294.030 um.
It holds eight copies of the bank partition ``bpu_bank`` in two rows of four,
the power team's droop sensor ``u_sensor`` at the center of the spine between
the rows, and the top's own logic in the spine, in a strip along the west edge
and in the margins. The block routes its signals on M2 to M7 and carries its
supply on an M8 and M9 mesh. The fetch, prediction and update ports are on the
west edge, and the clock, the AXI4-Lite slave, ``axi_phase``, the sensor alarm
and the scan ports are on the south edge. The function and the port protocol
are given in the specification and in the interface guide
(``doc/interface.rst``).

The figures come from the layouts of top run 16 and bank run R7, whose sign-off
runs are recorded in ``runs/top_runs.rst`` and ``runs/bank_runs.rst`` (bank run
S7 is the sign-off of R7), unless a section names a later run. Release 1.3
laid both levels out again (bank run B3, top run T3), and the sections on the
hand-off views, scan, spare cells and power at the workload give its figures.
The README's table of targets gives release 1.3's figures for every target.
Sign-off figures are read from the sign-off's reports (``report.json`` and the
timing reports beside it). Every figure that is an estimate is listed at the
end.

.. figure:: images/bpu.png
   :width: 100%

   Top run T3 after routing: eight banks around the spine, the sensor at its
   center.

Hand-off views
--------------

``make handoff`` builds the views of the block into ``build/handoff/`` and
reads them back. Release 1.3 delivers the top and the bank as the layout flow
lays them out from synthesis (``build/bpu`` and ``build/bpu_bank``), signed
off by ``signoff/bpu.toml`` and ``signoff/bpu_bank.toml``. The parasitics of
each level, and the clock arrivals that its port delays count from, are taken
from that level's sign-off run. ``make handoff`` therefore needs a sign-off run
of each layout, in the folders named by ``HANDOFF_SIGNOFF``
(``build/signoff-top`` by default) and ``HANDOFF_BANK_SIGNOFF``
(``build/signoff-bank``). It checks that each run timed the delivered DEF and
the committed constraints, and the top's run also the delivered bank views,
and it never starts a sign-off. The hand-offs of releases 1.0 to 1.2 are built
from their own commits (999f528, 2e4bfb6 and b2d3736).

.. list-table::
   :header-rows: 1

   * - View
     - Use in the core
   * - LEF abstract
     - placement and routing: outline, pins, routing obstructions and supply
       pins
   * - Liberty at SS, TT and FF
     - static timing of the core and its clock tree
   * - Gate-level netlist
     - gate-level simulation, equivalence check and flat timing of the core
   * - SPEF
     - parasitics of the level's own wires for flat timing, the sign-off's
       own extraction with via resistance, for every corner
   * - Constraints
     - the level's constraints of modes ``func`` and ``shift``, with the port
       budgets below as figures
   * - GDS
     - the block's layout with the banks merged in, for the core's GDS merge,
       DRC and LVS
   * - Manifest
     - every file with its sha256, the stage that wrote it and the newest
       commit that changed that stage's inputs

The views of the block are in ``bpu/``. The bank's views (``bpu_bank/``) and
the sensor's (``droop_sensor/``) come with them, with the partition budgets,
for flat timing and for the merge of the banks and the sensor.

Each sign-off run extracts its layout once and gives the same parasitics at
SS, TT and FF, so each level comes with one SPEF for every corner, and the
manifest says so. ``make handoff`` stops if a run's corners differ.

The GDS holds the SRAMs and the sensor as empty cells, because the kit's
SRAMs and the sensor are black boxes. The core's GDS merge must bring their
layouts, and the block's DRC and LVS took both as their LEF pins.

Constraints
~~~~~~~~~~~

The constraints stand alone and source no other file. Each port delay is a
figure in ps, and the comment above it gives its budget and the clock arrival
that it counts from.

That arrival is the one that the sign-off counts the budget from. The committed
constraints name the register of the port's level nearest the mean clock
arrival as their reference pin, and the sign-off's timer takes that register's
clock late for a ``-max`` delay and early for a ``-min`` delay. Each figure
counts from that arrival, at SS for a ``-max`` delay and at FF for a ``-min``
delay, so an input's figure is its budget plus the arrival and an output's its
budget less it, rounded by 0.1 ps to the tighter side. The header of each file
names the register and gives its arrivals.

The arrivals of both levels are measured as the sign-off measures them, on the
final DEF with the delivered parasitics, so the constraints count from the
sign-off's own reference registers:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Reference register
     - Early, late (ps)
   * - top
     - ``clk``
     - SS
     - ``spare_28_flop``
     - 439.3, 500.1
   * - top
     - ``clk``
     - FF
     - ``u_region_tracker.handover_count[1]``
     - 270.6, 307.6
   * - top
     - ``axi_clk``
     - SS
     - ``u_axi_slave.write_ready``
     - 426.2, 491.7
   * - top
     - ``axi_clk``
     - FF
     - ``u_registers.handover_count[20]``
     - 263.4, 301.3
   * - bank
     - ``clk``
     - SS
     - ``u_fill.g_lane[1].u_lane.g_place[0].u_place.data_out[40]``
     - 191.4, 225.4
   * - bank
     - ``clk``
     - FF
     - ``u_fill.g_lane[1].u_lane.g_place[0].u_place.data_out[102]``
     - 109.5, 127.4

The top's reference at SS is a spare flop, since the sign-off's helper takes
whichever register lies nearest the mean. A metal-only change that takes that
flop leaves its clock as it is.

The AXI4-Lite ports are constrained against ``virtual_axi_clk``, a virtual
clock with the edges of ``axi_clk`` (2.352 ns, rising on core edges 1, 3 and
5). A delay on the generated clock itself would count from the output of the
divider's clock gate.

In mode ``shift`` the constraints leave ``scan_en`` free, although it is high
throughout a shift. With a constant 1 on their test enable, the kit's clock
gates lose the only arc that passes a rising edge in an OpenSTA-based timer,
so ``axi_clk`` and the registers behind the top's other 40 clock gates would
have no clock. The sign-off times this mode with its own copy of the kit's
sequential Liberty, in which that arc is always enabled. With ``scan_en`` free
the timer also times the scan flops' functional inputs in this mode, which can
only lower a port's slack.

``make handoff`` times every port with both sets of constraints and fails
where a delivered slack reads higher, or lower by more than the rounding and
the clock reconvergence credit that a figure cannot carry. It then times the
delivered constraints with the delivered views of each level in OpenSTA, setup
at SS and hold at FF in both modes, and compares every port with the sign-off.

The sign-off lists only the worst path of each endpoint, so an input whose
paths all end where another path is worse has no path of its own in that
list. ``make handoff`` therefore lists the worst path from every input and to
every output again, in OpenROAD sessions that read each run's own layout,
extraction, Liberty and constraints. It takes these figures only where they
agree with the run's list to 0.001 ps. An output must read the slack of its
own endpoint, and an input must lie between the run's worst path from it and
the run's worst path into the pin where the input's own path ends. These
sessions read the runs' files only and start no sign-off.

The check fails where a port's slack reads higher than the sign-off's, where a
port that the sign-off times is untimed, where a generated clock has no source
latency, where a reference register or its arrival differs from the one that
the sign-off picked, or where a SPEF is not the run's own. Every port that the
sign-off times is compared, apart from ``scan_en``, which it holds constant in
both modes. On release 1.3's layouts (bank run B3, top run T3) it reads:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Ports compared (inputs, outputs)
     - Closest port to the sign-off
     - Delivered less sign-off (ps)
   * - top
     - ``func``
     - setup at SS
     - 422 (176, 246)
     - ``pred_meta[105]``
     - -0.016
   * - top
     - ``func``
     - hold at FF
     - 422 (176, 246)
     - ``scan_out[2]``
     - -0.049
   * - top
     - ``shift``
     - setup at SS
     - 422 (176, 246)
     - ``pred_meta[8]``
     - -0.016
   * - top
     - ``shift``
     - hold at FF
     - 422 (176, 246)
     - ``scan_out[2]``
     - -0.049
   * - bank
     - ``func``
     - setup at SS
     - 286 (183, 103)
     - ``rs_meta[23]``
     - -0.030
   * - bank
     - ``func``
     - hold at FF
     - 286 (183, 103)
     - ``lk_bim_index[0]``
     - -0.005
   * - bank
     - ``shift``
     - setup at SS
     - 286 (183, 103)
     - ``rs_meta[64]``
     - -0.030
   * - bank
     - ``shift``
     - hold at FF
     - 286 (183, 103)
     - ``lk_bim_index[0]``
     - -0.005

Of the top's inputs, 23 to 30 per check start no path in the sign-off's list,
and only the listing sessions give their figures. Every input of the bank
starts a path in that list. The top's other 31 inputs (``axi_wdata[31:4]`` and
``axi_wstrb[3:1]``) drive no register and are timed by neither.

Note these limits of the delivered views and of the check:

* An input on ``axi_clk`` reads up to 54.5 ps lower at SS and 32.3 ps lower at
  FF than with the committed constraints. Those earn clock reconvergence
  credit on the path from ``clk`` to the divider's clock gate, which the
  reference register shares with every AXI register, and a delay on a virtual
  clock cannot carry it.
* The top's Liberty views are built from the sign-off's parasitics, and they
  are not compared with the sign-off.
* The bank's Liberty views are the ones that the top was laid out and signed
  off with. The layout flow builds them from its own extraction, without via
  resistance, and they are not compared with the bank's sign-off.
* The listing sessions take each run's Liberty files and constraints from the
  run's own timing script (``timing/<mode>/<corner>/sta.tcl`` in the run). A
  sign-off version that writes that script differently stops the listing.

Abstracts
~~~~~~~~~

Reach the block's signal pins on their own layer from outside the outline.
Its own wires run over some of the 455 on the layer above. In the abstract no
obstruction on a pin's layer lies within the spacing that the technology LEF
asks there, and inside a window of 72 nm around each pin the obstructions are
the block's metal of other nets.

The bank's abstract in ``bpu_bank/`` is the one that the top was routed
against, with its pins opened in the same way on their own layer and the one
above, because the top reaches the signal pins on M5 and from M6, and the M6
supply pins from its M7 straps. The bank's layout is unchanged. In the
abstract that the top reads (``build/bpu_bank/views/bpu_bank.lef``),
obstructions cover all of its 313 pin shapes, the 288 signal pins on M5 and
the 25 supply straps on M6.

Placing the block
-----------------

The block is delivered and signed off in R0, with its origin at the lower-left
corner of the outline. The pin edges, the bump model and the free M6 bands
below all assume R0.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Outline (die)
     - 588.384 x 294.030 um, 2.001:1
     - top run 16 sign-off
   * - Core (rows)
     - 587.304 x 292.950 um, two rows (0.54 um) inside the outline on every
       side
     - top run 16 sign-off
   * - Standard-cell area, utilization
     - 3,512 um2, 67.9% with the banks and the sensor
     - top run 16 sign-off
   * - Bank outline
     - 127.494 x 110.430 um
     - bank run S7 sign-off

The outer rows stop 0.54 um inside the outline, so the block's rails and their
vias stay inside it. The project assumes no halo around the block.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_bank0`` to ``u_bank3`` (north row)
     - R0
     - x = 25.056 + 139.104 n, y = 167.130
   * - ``u_bank4`` to ``u_bank7`` (south row)
     - MX
     - x = 25.056 + 139.104 (n - 4), y = 16.470
   * - ``u_sensor``
     - R0
     - 285.120, 135.000 (24 x 24 um)

The north row is placed R0 and the south row MX, so every bank's pins face the
spine. The channels between the columns are 11.61 um wide and hold no cells
(top run 16). The sensor has a placement halo of 4 um and a routing blockage
on M1 to M4 over its outline.

Pins
~~~~

The pins lie on the outline. Those on the west edge are on M4 and those on the
south edge on M5. The positions below are those of the final DEF of top run
16. The three pins at the center of the south edge are fixed by the floorplan,
and every other pin is placed next to its register, so it can move in a new
layout. Take the exact positions from the hand-off LEF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Position (um)
   * - ``rst_n``
     - west, M4
     - y = 115.020
   * - ``fetch_*``, ``upd_*``
     - west, M4
     - y = 138.4 to 156.6
   * - ``pred_*``
     - west, M4
     - y = 153.6 to 171.7
   * - ``clk``
     - south, M5
     - x = 297.468, under the center channel
   * - ``axi_phase``, ``sensor_alarm``
     - south, M5
     - x = 297.084 and 297.852, eight M5 tracks west and east of ``clk``
   * - ``axi_*`` that the slave reads or drives
     - south, M5
     - x = 159.6 to 176.4
   * - ``axi_wdata[31:4]``, ``axi_wstrb[3:1]``
     - south, M5
     - x = 0.8 to 3.6 and 587.4 to 587.5
   * - ``scan_en``, ``scan_in``
     - south, M5
     - x = 102.444, and 1.5 to 167.8
   * - ``scan_out``
     - south, M5
     - x = 105.0 to 522.9

``axi_wdata[31:4]`` and ``axi_wstrb[3:1]`` are not read, because every
writable field lies in bits 3:0 of byte 0. You can tie them off at the core.

Routing over the block
----------------------

The core may not place cells inside the outline, and may route over it only
in the free M6 bands over the banks and above M9. Every other layer is used
by the block.

Free M6 bands
~~~~~~~~~~~~~

Each bank leaves a third of its M6 tracks free for the core's fetch-to-decode
bus. M6 runs east to west. In each bank, M6 is divided into periods of
8.64 um from the bank's pin edge, and the 2.88 um (45 tracks of 64 nm) of each
period nearest the pin edge carry no wire. Thirteen bands fit in the bank, so
33.9% of its height is free (bank run R7). The bank's LEF is written without
these blockages, so the bands are open in its abstract.

Over the banks the top blocks M1 to M6, except a strip along each pin edge
where it reaches the pins. On M6 that strip is 0.192 um (three tracks) deep
and lies in band 0, so 42 tracks are left in band 0 and 33.7% of the bank's
height stays free (top run 16, ``make check-floorplan-top``). In block
coordinates, with k from 0 to 12:

.. list-table::
   :header-rows: 1

   * - Row
     - Band k (um)
     - Free tracks
   * - North, ``u_bank0`` to ``u_bank3``
     - y = 167.130 + 8.64 k to 170.010 + 8.64 k
     - 45 a band, 42 in band 0
   * - South, ``u_bank4`` to ``u_bank7``
     - y = 124.020 - 8.64 k to 126.900 - 8.64 k
     - 45 a band, 42 in band 0

A band spans the full width of its bank, from x = 25.056 + 139.104 c to that
plus 127.494 um for column c (0 to 3). The four banks of a row share their
band positions, so a bus track runs straight through a row. The bands are kept
free only over the banks. In the west strip, the channels, the spine and the
east margin the top runs its own M6 straps and some signal wires (the final
DEF of top run 16 holds both in the channels), and whether a bus track can
continue through them was not checked.

M7 over the banks
~~~~~~~~~~~~~~~~~

The top's M7 straps (0.544 um wide, 2.7 um pitch for each rail) cover the whole
core, the banks included, and take two fifths of the M7 tracks (top run 16).
They stop 1.08 um short of each bank's pin edge, where the router reaches the
pins from M7. The top crosses the banks on M7 alone, and only its AXI and scan
nets do so. The top uses 13,036 um of M7 in all (top run 16 sign-off). A via
from the core's bus down to a band must therefore pass between the top's M7
straps and wires.

Power
-----

The grid runs from the M1 and M2 rails to a mesh on M8 and M9. Each bank has
its own M1 and M2 rails, M5 and M6 straps, and its supply pins on M6, which
the top's M7 straps join from above.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of one rail (um)
     - Extent
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5, M6
     - 0.12, 0.288
     - 5.4
     - spine, strip, channels and margins, 2.16 um short of the banks
   * - M7
     - 0.544
     - 2.7
     - whole core, down to the banks' M6 pins
   * - M8, M9
     - 2.0
     - 6.25
     - whole core, eight straps of each rail a bump pitch

You connect to the M9 straps. They run north to south to the north and south
edges of the outline. The centers of the VDD straps lie at x = 1.807 + 6.25 k
and those of VSS at x = 4.932 + 6.25 k (from the feed points in
``signoff/bpu.toml``).

Bump model
~~~~~~~~~~

The drop figures assume 16 um pads, each rail on a 50 um pitch in both
directions and the two rails 25 um apart in x, laid out from a VDD pad west and
a VSS pad east of the sensor's center (297.12, 147.00).

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centers (um), i from 0 to 11, j from 0 to 4
     - Feed points
   * - VDD
     - x = 34.62 + 50 i, y = 47.0 + 50 j
     - 875
   * - VSS
     - x = 9.62 + 50 i, y = 47.0 + 50 j
     - 900

Each pad feeds the three M9 straps of its rail under it at five points 4 um
apart, so a pad has 15 feed points. The VDD pads of the east column overhang
the outline and reach only two straps. The counts in the table are those of
the top run 16 sign-off. The points stand in the ``[power]`` table of
``signoff/bpu.toml``, which ``make sources-top`` writes from the power grid
stage, and the drop analysis holds them at the ideal supply. The
sensor's own pads are the VDD pad at (284.62, 147.00) and the VSS pad at
(309.62, 147.00).

If the core's bumps differ from this model, the drop figures below do not
hold. The model is set in the power grid settings of
``flow/bpu/settings.tcl`` (bump pitch, rail offset, pad size and feed step),
and ``make power-grid-top sources-top signoff-top`` judges the drop again.

Static drop
~~~~~~~~~~~

The specification's limit of 2.5% a rail is shared as 0.5% in a bank and 2.0%
at the top, and the sensor is allowed 1% at its M4 pins. The sign-off judges
each level with ideal supplies at its own boundary, at the feed points for the
top and at the M6 pins for a bank.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Source
   * - top
     - 1.35%, 9.45 mV at ``u_bank3`` (506.115, 221.706)
     - 1.28%, 8.98 mV at ``u_bank4`` (88.803, 70.884)
     - 2.0%
     - top run 16 sign-off
   * - bank
     - 0.23%, 1.62 mV
     - 0.25%, 1.72 mV
     - 0.5%
     - bank run S7 sign-off
   * - sensor, at its M4 pins
     - 0.105%, 0.74 mV (mesh 0.24, stack 0.62)
     - 0.090%, 0.63 mV (mesh 0.24, stack 0.50)
     - 1% (7 mV): 0.7% mesh, 0.3% stack
     - ``make sensor-check``, own analysis

The drop from a bump to a bank's rails is about 1.6% on VDD and 1.5% on VSS,
an estimate made by adding the two levels' figures.

Clock
-----

``clk`` enters at the south pin under the center channel. The root buffer
(BUFx24) stands at the foot of that channel 12 um below the south banks, the
trunk rises through the channel to the spine, and the tree branches there to
the eight bank clock pins and to the top's registers. The bank's timing views
give its own insertion delay as a clock tree path, and the tree reaches each
bank's pin earlier by that delay, so the banks' registers and the top's are
clocked together.

The figures assume ``clk`` driven at the pin by a BUFx4 with no source
latency, as in the constraints, and are in ps from the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Bank clock pins
     - Inside a bank
     - Top registers
     - Spread of the top registers
     - Port registers from their mean
   * - SS
     - 293.1 to 304.3
     - 164 to 192
     - 470.6 to 495.9, mean 480.3
     - 25.3
     - 15.6
   * - TT
     - not reported
     - 120 to 143
     - 361.1 to 380.0, mean 370.2
     - 18.9
     - 9.8
   * - FF
     - 197.7 to 202.9
     - 95 to 115
     - 297.1 to 314.6, mean 307.7
     - 17.6
     - 10.4

The bank clock pins come from the final clock report of top run 16
(``build/bpu/reports/final_clock.rpt``), the insertion inside a bank from the
clock tree paths of bank run R7's Liberty views at the smallest input slew,
and the rest from the timing reports of the top run 16 sign-off
(``timing/func/*/sta.tsv``). At TT one of the reported paths of that
sign-off reaches a bank pin, at 245 ps for ``u_bank7`` with the 5% late
derate. The sign-off holds the port registers within 58.8 ps (5% of the
period) of their mean, and the worst clock slew at a register is 30.8 ps at TT
against 60 ps.

Your tree must treat ``clk`` as a sink with these insertion delays. The port
budgets count from the mean arrival at the block's port registers, so a
difference between that arrival and the arrival at your own registers comes
out of your share of the budget.

AXI clock and axi_phase
~~~~~~~~~~~~~~~~~~~~~~~

``axi_clk`` is generated inside the block on the output of the divider's
clock gate and is not a port. The gate passes every second core pulse, so
``axi_clk`` rises on core edges 1, 3, 5 and so on, with a period of
2.352 ns and a high phase of one core phase. Its 97 clock sinks are reached at
487.4 ps at SS, 370.5 ps at TT and 303.6 ps at FF on the mean, with a
spread of 1.5 ps at most (top run 16 sign-off).

``axi_phase`` is high in each core cycle that ends on an AXI edge. Clock your
AXI master from your own copy of ``clk`` through a clock gate whose enable is
``axi_phase``, so that its edges fall on the block's AXI edges. Balance that
gated clock to the arrival of ``axi_clk`` inside the block, because the
AXI4-Lite budgets count from it. ``axi_phase`` is launched on ``clk`` by a
register beside its pin and leaves you 940 ps to the enable of your gate.

While both resets are asserted the divider passes every core edge, so
``axi_phase`` is high in every cycle and your gated clock runs at the full
core rate. Hold your master in reset for that time. A high ``scan_en`` also
opens the divider, so ``scan_en`` must stay low in functional operation.

Resets
------

Both resets are synchronous and active low. The block registers each once on
``clk`` at its port, which is not a synchronizer, so you must drive ``rst_n``
from a register on ``clk`` and ``axi_rst_n`` from a register on your gated AXI
clock, within the budgets below. The clock must run while a reset is
asserted.

``rst_n`` passes through its port register and a fan-out register before it
reaches the top's units, and through one more register at each bank's port.
``axi_rst_n`` is sampled on ``clk`` because ``axi_clk`` itself depends on it,
and the AXI logic leaves reset from a register on ``axi_clk``.

.. list-table::
   :header-rows: 1

   * - Step
     - You
     - The block
   * - 1, power-on
     - run ``clk``, assert ``rst_n`` and ``axi_rst_n``, hold your AXI master
       in reset
     - the divider passes every core edge, so the AXI logic sees edges in
       reset, and ``axi_phase`` is high
   * - 2, release
     - release both resets, in the same cycle or in either order, and then
       your AXI master
     - the divider runs at half rate, and the AXI logic leaves reset after two
       AXI cycles at half rate
   * - 3, initialization
     - wait for ``fetch_ready`` and ``upd_ready``
     - every bank writes each row of its SRAMs once (256 cycles from the
       release at the bank), then ``fetch_ready`` and ``upd_ready`` rise
       together and ``STATUS.ready`` is set
   * - later, core reset
     - assert ``rst_n`` alone
     - the predictor resets and initializes again, the AXI clock stays at
       half rate and the slave completes every access it accepted
   * - later, AXI reset
     - assert ``axi_rst_n`` alone
     - the slave and its registers reset, ``SENSOR_CONFIG`` included, and the
       predictor is not affected

Hold ``rst_n`` low over at least two core edges and ``axi_rst_n`` over at
least one AXI edge. A core reset acts at the top three cycles after ``rst_n``
falls and discards the requests and updates in flight. ``pred_valid`` stays
low from then until the first request accepted after the initialization
returns, also after a reset of a single cycle (specification, section "Clocks
and resets"). ``make reset-xcheck`` checks the RTL with both resets asserted
for 32 cycles, and then each reset alone for 12 cycles. The accepted cycles of
the first transfers after each reset are given in the interface guide, section
"Timing at the ports".

Scan
----

The block has full scan with 16 chains. Chain ``n`` runs from ``scan_in[n]``
through 270 of the top's 4,314 scan flops (264 for chain 15) into chain
``n mod 2`` of bank ``n / 2``, and from there to ``scan_out[n]``. Each bank
holds 2,526 scan flops in two chains of 1,263. The counts include the spare
flops, 90 at the top and 15 in each bank (see Spare cells). Scan does not
reach inside the SRAMs or the sensor.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Polarity
   * - ``n`` from 0 to 14
     - 1,533 (270 + 1,263)
     - inverting
   * - 15
     - 1,527 (264 + 1,263)
     - inverting

The lengths come from ``make scan-top`` and ``make scan-bank`` on release
1.3's layouts (bank run B3, top run T3), which trace every chain in the
netlists and shift a pattern through them in the simulator. Every ASAP7 scan
flop drives only ``QN``, so a chain of odd length inverts. After the clock
tree each chain is stitched in the order of the clock leaves that clock its
flops, so that most shift hops stay within one leaf. A full load takes 1,533
shift cycles, 15.3 us at the 100 MHz shift clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - shift clock
     - ``clk`` at 10 ns, ``axi_clk`` following every edge because
       ``scan_en`` holds the divider's gate open
   * - port budgets in ``shift``
     - 4.0 ns in and out, 20 ps minimum in, 0 minimum out, on every port
   * - shift setup, SS
     - +5,486 ps (top run T3 sign-off)
   * - hold, ``shift``
     - +15.4 ps at SS, +10.0 ps at FF (top run T3 sign-off)

``scan_en`` is the shift enable of every flop and the test enable of every
clock gate. The sign-off holds it at 0 in ``func`` and at 1 in ``shift``. Its
change is a two-cycle path at the core period with the 530 ps input budget,
because its buffer tree reaches every scan flop and clock gate, and the banks
need it 308 to 343 ps ahead of their clock at SS (bank run R7's Liberty view).
The layout flow times it so, and the delivered ``func`` constraints of both
levels leave ``scan_en`` free with a two-cycle setup path and the usual hold
check (``set_multicycle_path 2 -setup`` and ``1 -hold``). The block's Liberty
leaves the exception out and checks the setup of ``scan_en`` within one cycle,
so give the block's ``scan_en`` pin the same two-cycle path in your own
constraints. Change ``scan_en`` at least two core periods (2.352 ns) before
the first clock edge that must see the new value. A 10 ns shift period covers
that.

Spare cells
-----------

Both levels carry spare cells for metal-only changes. They come in modules of
eleven cells laid side by side in one row, placed and fixed in the floorplan
before any logic is placed. The cells of module ``k`` are named
``spare_<k>_<cell>``, with ``k`` counted from 0 at each level, and every one is
an LVT cell (``_ASAP7_75t_L``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Connections
   * - ``tie``
     - TIELOx1
     - ``L`` drives ``spare_<k>_low``
   * - ``nand0``, ``nand1``
     - NAND2x1
     - ``A`` and ``B`` tied low, ``Y`` open
   * - ``nor0``, ``nor1``
     - NOR2x1
     - ``A`` and ``B`` tied low, ``Y`` open
   * - ``inv0``, ``inv1``
     - INVx1
     - ``A`` tied low, ``Y`` open
   * - ``aoi``
     - AOI22x1
     - ``A1``, ``A2``, ``B1`` and ``B2`` tied low, ``Y`` open
   * - ``oai``
     - OAI22x1
     - ``A1``, ``A2``, ``B1`` and ``B2`` tied low, ``Y`` open
   * - ``buf``
     - BUFx2
     - ``A`` tied low, ``Y`` open
   * - ``flop``
     - SDFHx1
     - ``D`` tied low, ``SE`` on the ``scan_en`` tree, ``CLK`` from a buffer of
       its own beside the nearest ungated leaf of the ``clk`` tree, ``SI`` and
       ``QN`` in a scan chain

The tie net and the gates are marked so that no repair touches them, and every
input stays on its module's tie cell. The flop is left free, since the clock
tree must reach it. The floorplan lays a grid of 28 um pitch over the core,
moves each point to the nearest row, and adds or drops modules until every row
lies within 20 um of one (``spare_pitch`` and ``spare_reach`` in each level's
settings). A bank holds 15 modules spread over its core, and each of the
eight copies carries its own. The top holds 90: 21 in the south margin, 8
in the west strip, 39 in two lines along the spine and 22 in the north
margin. The exact places are in each level's DEF.

The spares are left out of the design's size. Each level's outline was sized
before they were added, and the cell counts of the specification do not
include them.

``make check-floorplan-bank`` and ``make check-floorplan-top`` hold each level
to its spares: modules numbered from 0 without a gap and complete, their
masters, the tie-offs, open outputs, the scan enable and clock, the fixed
placement, every spare flop on a scan chain, and every placed logic cell within
``spare_reach`` of a spare cell. ``make check-floorplan-cases`` shows the check
failing on a bank without one module and on one with a NAND input left open.

Using the spares
~~~~~~~~~~~~~~~~

A metal-only change keeps the base layers and M1, which hold the cells and
their pins, and changes only the via and metal masks that its new and cut
wires touch, V1 to V5 and M2 to M6 in a bank and V1 to V6 and M2 to M7 at the
top. A change inside the bank applies to all eight copies, because they share
one layout.

To take a spare gate, choose a module near the logic that it joins. Cut each
input that the new function needs from the tie net and route it to its
driver, and route the open output to the pins that it must drive. Leave an
unused input tied low only where low does not decide the output, which is an
input of a NOR2, one input of each OAI22 pair, or both inputs of an AOI22
pair. Join any other unused input to a used one, or drive it high from one of
the module's inverters with its input left on the tie net, since a module
has no tie-high cell.

The spare flop is already on a scan chain, with its clock and scan enable, so
a change that needs a register takes only its data path. Cut ``D`` from the
tie net and route it to the new logic, and take the register's value from
``QN``, which is inverted and keeps driving the next flop's ``SI``. The
chain's length and polarity do not change. Its clock comes from its own
buffer, so its latency differs from the registers' around it: time the new
paths at every corner.

After the change, run the checks again on the changed layout: the floorplan
check, which reports every spare that the change took under ``spare
tie-offs`` (compare that list with the change), the scan shift through every
chain (``make scan-bank`` or ``make scan-top``), equivalence of the changed
netlist with the changed RTL, and the whole sign-off.

Sensor
------

The sensor is a 24 x 24 um black box of the power team. It samples its 4-bit
configuration from ``SENSOR_CONFIG`` on ``clk``, and its alarm is registered
once on ``clk`` before ``sensor_alarm`` and ``STATUS.alarm``. ``SENSOR_CONFIG``
resets to 0x8 on ``axi_rst_n``, and the alarm register is cleared by the core
reset.

No views of the sensor were supplied, so the project writes its abstract, its
Liberty at three corners and its simulation model from the specification's
figures (``make sensor-views``).

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Basis
   * - LEF
     - 24 x 24 um. ``clk``, ``config[3:0]`` and ``alarm`` on M5 at the
       center of its south edge, 0.96 um apart. Eight VDD and eight VSS bars
       on M4, 264 nm tall, 2.4 um pitch for each rail. M1 to M3 blocked, and
       M4 blocked but for the bars
     - outline and M4 supply pins from the specification, the rest the
       project's
   * - Liberty, SS
     - ``config`` setup 150 ps, hold 15 ps. ``alarm`` valid 280 ps after
       ``clk`` at 20 ps clock slew and 2.88 fF. Pin capacitance 0.9 fF
       (``clk``) and 0.6 fF (``config``). No leakage
     - setup and alarm delay from the specification, the rest the project's
   * - Liberty, TT and FF
     - the SS times scaled by the kit's own flop clock-to-output (0.684 at TT,
       0.494 at FF), so the alarm delay is 192 ps at TT and 138 ps at FF
     - the project's
   * - simulation model
     - sets ``alarm``, 280 ps after each ``clk`` edge, to whether the droop
       level set by the testbench exceeds the configuration
     - the project's

The sign-off adds the specification's 1 mW to the sensor. With these views the
sensor's interface passes with +588.6 ps of setup on ``config`` and +435.7 ps
on the alarm path at SS (``make sensor-check``, clean run).

Before tape-out the power team must confirm or replace:

* the outline, the pin positions and layers, and the supply bars on M4
* the setup, hold and alarm delay at every corner, the pin capacitances and
  the drive of ``alarm``
* the meaning of the four configuration bits and the reset value 0x8
* whether ``alarm`` is a level that follows the droop, as the model assumes
* the power of 1 mW and the allowance of 1% at its M4 pins, shared as 0.7% in
  the mesh and 0.3% in the local stack
* the 4 um halo and the M1 to M4 blockage over its outline, and whether it
  needs a supply of its own
* its GDS and its LVS netlist for the core's merge

Power at the workload
---------------------

The sign-off measures power on the testbench's workload run at TT in mode
``func``, 8,822 ns (7,502 cycles) in which the block sustains one prediction a
cycle. Each bank is counted at the power of its own run, drawn at its M6
pins.

.. list-table:: Power at the workload
   :header-rows: 1

   * - Level
     - Total (mW)
     - Macros (mW)
     - Standard cells (mW)
     - Clock network (mW)
     - Source
   * - bank (``bpu_bank``, one copy)
     - 19.5
     - 17.6
     - 1.9
     - 0.61
     - bank run B3 sign-off
   * - block (``bpu``)
     - 165.4
     - 157.2
     - 8.2
     - 2.77
     - top run T3 sign-off

The block's macros are its eight banks and the sensor's 1 mW, and a bank's
macros are its seven SRAMs, each with the specification's assumed power
(13.8 mW a bank) on top of its Liberty power. Each SRAM is clocked only in the
cycles in which it is enabled, so its clock pin draws in proportion to its
enable's duty, 18.5% over the 56 SRAMs at the workload. A workload that
accesses the tables more draws more, up to about 105 mW more for the block
if every SRAM were enabled in every cycle. At the nominal 0.7 V the block
draws about 236 mA, and its density is about 0.96 W/mm2 over the outline.
Both are derived from the total above and carry its uncertainty. The clock
network column counts the clock buffers and gates of each level's own cells.

Port budgets
------------

Each budget is the share of the 1.176 ns period that the core may use outside
the block, counted from the mean clock arrival at the block's port registers.
For an input it is the latest arrival at the pin, and for an output the time
the core needs from the pin to its capture, setup included. The block takes the
rest, less 35 ps of setup uncertainty. The minimum is the earliest arrival of
an input at the pin, and for an output the hold time that the core needs after
its capture edge. The sign-off assumes each input driven by a BUFx4 and each
output loaded with 5 fF. The slacks are the worst of each group in the top run
16 sign-off, setup at SS and hold at FF in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Budget, minimum (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - ``fetch_valid``, ``fetch_addr``
     - in
     - ``clk``
     - 530, 20
     - 345.2
     - 14.8
   * - ``fetch_ready``, ``pred_valid``, ``pred_taken``, ``pred_meta``
     - out
     - ``clk``
     - 590, 0
     - 323.4
     - 39.1
   * - ``upd_valid``, ``upd_data``
     - in
     - ``clk``
     - 650, 20
     - 83.2
     - 17.9
   * - ``upd_ready``
     - out
     - ``clk``
     - 650, 0
     - 354.4
     - 51.4
   * - ``rst_n``
     - in
     - ``clk``
     - 530, 20
     - 414.6
     - 16.1
   * - ``axi_rst_n``
     - in
     - ``axi_clk``, sampled on ``clk``
     - 940, 20
     - 55.2
     - 49.6
   * - AXI4-Lite inputs
     - in
     - ``axi_clk``
     - 940, 20
     - 953.2
     - 53.3
   * - AXI4-Lite outputs
     - out
     - ``axi_clk``
     - 940, 0
     - 1,213.5
     - 38.5
   * - ``axi_phase``
     - out
     - ``clk``
     - 940, 0
     - 52.6
     - 58.0
   * - ``sensor_alarm``
     - out
     - ``clk``
     - 410, 0
     - 520.8
     - 83.2
   * - ``scan_en``, ``scan_in``
     - in
     - ``clk``
     - 530, 20
     - 360.8
     - 12.6
   * - ``scan_out``
     - out
     - ``clk``
     - 590, 0
     - 256.8
     - 91.3

The two tightest paths are ``axi_rst_n`` into its port register and
``axi_phase`` out of the divider's register. Each keeps only 236 ps of the
core period, because its 940 ps budget counts against a capture or launch on
``clk``. In mode ``shift`` every port has 4.0 ns each way, and the worst port
path has +5,491 ps of setup at SS.

Estimates and unchecked items
-----------------------------

These figures are estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Why
   * - every slack on a path through an SRAM
     - the kit's SRAM views are typical only, and the constraints derate them
       by 10% at every corner
   * - the sensor's timing and its slacks, and the sensor's views
     - written from two figures of the specification, the rest chosen by the
       project
   * - power of the block and of a bank
     - the SRAMs rest on the kit's typical views and the specification's
       assumed macro powers, the sensor on its assumed 1 mW, and the activity
       on a simulation without cell delays, so glitch power is left out
   * - static drop at both levels
     - rests on the power above and on the bump model, not the core's bumps
   * - drop from a bump to a bank's rails, about 1.6% and 1.5%
     - the sum of two separate runs, each with ideal supplies at its boundary
   * - drop at the sensor, 0.74 mV
     - read on the sensor's M4 pins from the project's own analysis, in IR heat
       map bins of 0.48 um, since the sign-off's maps hold no node there, and
       it rests on the sensor's assumed power
   * - current and power density of the block
     - derived from the estimated power

These items were not checked:

* DRC windows that no draw reached. Each sign-off draws 354 of the top's 1,770
  windows of 10 um and 36 of the bank's 156, and ``runs/drc_coverage.rst``
  lists the windows that further draws reached and those that none did.
* The continuity of the free M6 bands through the channels, the west strip and
  the east margin.
* The arrival at the bank clock pins at TT, which no report of top run 16
  gives apart from one derated path.
* The flat timing of both levels judges every port path and reads +19.6 ps
  on the output ``axi_phase`` and +38.9 ps on the input ``axi_rst_n`` at SS,
  where the sign-off reads +52.6 ps and +55.2 ps. Both count from the mean
  clock arrival at the top's own registers.
* Dynamic drop and droop, since the sign-off judges static drop only.
* The pin access of the abstracts, which is judged against the spacing
  tables of the technology LEF and not by a router's own access analysis.
