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

The figures come from the delivered layouts, the top of ECO run E2 (release
1.5's metal-only change of top run T5) and bank run B4, and from their
sign-off runs at 850 MHz, unless a figure names its grade. The runs are
recorded in ``runs/eco_held_alarm.rst`` and ``runs/speed_grade_900.rst``, and
the README's table of targets gives their figures at both speed grades.
Sign-off figures are read from the sign-off's reports (``report.json`` and the
timing reports beside it). Where those reports give no figure, this guide
says so. Every figure that is an estimate is listed at the end.

.. figure:: images/bpu.png
   :width: 100%

   Top run T5 after routing, which ECO run E2 changes on M1 to M4 only: eight
   banks around the spine, the sensor at its center.

Hand-off views
--------------

``make handoff`` builds the views of the block into ``build/handoff/`` and
reads them back. Release 1.5 delivers the top after its metal-only ECO
(``build/bpu_eco``) and the bank as the layout flow lays it out from synthesis
(``build/bpu_bank``), in two speed grades: 850 MHz, signed off by
``signoff/bpu_eco.toml`` and ``signoff/bpu_bank.toml``, and 900 MHz, signed
off by ``signoff/bpu_eco_900.toml`` and ``signoff/bpu_bank_900.toml``. The
variables ``HANDOFF_TOP``, ``HANDOFF_FINAL_TOP`` and ``HANDOFF_GDS_TOP`` name
another top, such as release 1.4's (``build/bpu``). Both grades share one layout of each level,
so the abstracts, netlists, parasitics, Liberty views and GDS serve both. Only
the functional constraints differ by grade.

The parasitics of each level, and the clock arrivals that its port delays
count from, are taken from that level's sign-off runs. ``make handoff``
therefore needs a sign-off run of each level at each grade, in the folders
named by these variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Run
     - Default
   * - ``HANDOFF_SIGNOFF``
     - top, 850 MHz
     - ``build/signoff-eco``
   * - ``HANDOFF_BANK_SIGNOFF``
     - bank, 850 MHz
     - ``build/signoff-bank``
   * - ``HANDOFF_SIGNOFF_900``
     - top, 900 MHz
     - ``build/signoff-eco-900``
   * - ``HANDOFF_BANK_SIGNOFF_900``
     - bank, 900 MHz
     - ``build/signoff-bank-900``

The SPEF of each level is copied from its 850 MHz run. The read-back checks
that each run timed the delivered DEF and the committed constraints of its
grade, that the top's runs timed the bank views that the top was laid out with
(``build/bpu_bank/views``), and that every run extracted the delivered SPEF,
its date line aside. It never starts a sign-off. The runs need their layout,
parasitics and timing folders and their ``report.json``, which a run with
``--only timing`` also writes. The hand-offs of releases 1.0 to 1.3 are built
from their own commits (999f528, 2e4bfb6, b2d3736 and d29f4ea).

.. list-table::
   :header-rows: 1

   * - View
     - Use in the core
   * - LEF abstract
     - placement and routing: outline, pins, routing obstructions and supply
       pins
   * - Liberty at SS, TT and FF
     - static timing of the core and its clock tree, at both grades
   * - Gate-level netlist
     - gate-level simulation, equivalence check and flat timing of the core
   * - SPEF
     - parasitics of the level's own wires for flat timing, the sign-off's
       own extraction with via resistance, for every corner
   * - Constraints
     - the level's constraints of mode ``func`` at 850 MHz
       (``<level>_func.sdc``) and at 900 MHz (``<level>_func_900.sdc``), and
       of mode ``shift`` (``<level>_shift.sdc``), which both grades share,
       with the port budgets as figures
   * - GDS
     - the block's layout with the banks merged in, for the core's GDS merge,
       DRC and LVS
   * - Manifest
     - every file with its sha256, the stage that wrote it, the newest commit
       that changed that stage's inputs, and the sign-off runs of each level

The views of the block are in ``bpu/``. The bank's views (``bpu_bank/``) and
the sensor's (``droop_sensor/``) come with them, with the partition budgets,
for flat timing and for the merge of the banks and the sensor. The bank's
constraints of both grades carry its budgets at that grade (700 ps of each
wire cycle to the top, at 1,176 ps and at 1,111 ps).

Each sign-off run extracts its layout once and gives the same parasitics at
SS, TT and FF, so each level comes with one SPEF for every corner, and the
manifest says so. ``make handoff`` stops if a run's corners differ.

The GDS holds the SRAMs and the sensor as empty cells, because the kit's
SRAMs and the sensor are black boxes. The core's GDS merge must bring their
layouts, and the block's DRC and LVS took both as their LEF pins.

Liberty views
~~~~~~~~~~~~~

The Liberty views of both levels are written from the sign-off's extraction,
one corner a session, from the functional constraints without their driving
cell. The derates stay in, so that each setup and hold check of a view holds
the on-chip variation of the paths inside the level, late data against an
early clock, as the sign-off times them. The delay arcs are written without
derates, because your timer derates them as it derates every cell. The views
do not depend on the grade.

The bank's views in ``bpu_bank/`` are not the ones that the top was laid out
and signed off with. Those come from the layout flow's extraction, which
leaves out via resistance, and they were written without derates, so their
checks hold no variation at all. Timed alone against the sign-off of bank run
B4 with the delivered constraints, they read up to 5.8 ps more setup slack on
the bank's inputs at SS (``scan_in[0]``) and 9.5 ps less on ``scan_out[1]``,
and from 2.2 ps less (``scan_in[0]``) to 2.7 ps more (``scan_out[1]``) hold
slack at FF. The delivered views agree with the bank's sign-off within 5 ps
(see below). Note that the top's sign-off took the layout flow's views, so
its paths into the banks may read more setup slack than you will find with
the delivered views. The reports of the delivered layouts give no figure for
that difference.

Constraints
~~~~~~~~~~~

The constraints stand alone and source no other file. Each port delay is a
figure in ps, and the comment above it gives its budget and the clock arrival
that it counts from. The 900 MHz file is the 850 MHz one at a core period of
1,111 ps and an AXI period of 2,222 ps, with the same budgets in ps.

The committed constraints count every budget from the register that the
sign-off's helper finds nearest the mean clock arrival of the level's
registers, whichever register that is. That can be a spare flop, which is
clocked from a buffer of its own. A metal-only change that takes a spare
flop may move its clock, and with it the reference of every port budget of the
block. The delivered constraints therefore count from a functional port
register: among the registers of the clock that a functional port reaches
through logic alone, or that reach one, the one whose arrival lies nearest the
mean. The scan ports, the clock sources, the spare cells, clock gates and
macros take no part in the choice, and the arrival of a register is the
midpoint of its early and late arrival, as the helper takes it. Each figure
counts from that register's arrival, late at SS for a ``-max`` delay and early
at FF for a ``-min`` delay, so an input's figure is its budget plus the
arrival and an output's its budget less it, rounded by 0.1 ps to the tighter
side. The header of each file names both registers and gives their arrivals,
which are these on the delivered layouts (bank run B4, ECO run E2):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Delivered reference (early, late in ps)
     - Sign-off's reference (early, late in ps)
     - Difference (ps)
   * - top
     - ``clk``
     - SS
     - ``u_response.pred_meta[60]``, the register of ``pred_meta[60]`` (437.7,
       505.3)
     - ``u_region_tracker.g_slot[24].region[13]`` (435.3, 507.3)
     - late -1.9
   * - top
     - ``clk``
     - FF
     - ``u_response.pred_meta[66]``, the register of ``pred_meta[66]`` (274.8,
       315.7)
     - ``u_region_tracker.fill_pending[2]`` (275.8, 314.7)
     - early -1.0
   * - top
     - ``axi_clk``
     - SS
     - ``u_axi_slave.axi_rdata[4]``, the register of ``axi_rdata[4]``
       (414.7, 480.2)
     - ``u_registers.handover_count[13]`` (414.7, 480.2)
     - late +0.0
   * - top
     - ``axi_clk``
     - FF
     - ``u_axi_slave.axi_rdata[4]``, the register of ``axi_rdata[4]``
       (264.3, 303.0)
     - ``u_registers.landing_cycles[14]`` (264.3, 303.0)
     - early +0.0
   * - bank
     - ``clk``
     - SS
     - ``update_data[42]``, the register of ``up_data[42]`` (198.1, 230.5)
     - ``u_fill.g_lane[1].u_lane.g_place[2].u_place.data_out[29]`` (197.0,
       231.7)
     - late -1.2
   * - bank
     - ``clk``
     - FF
     - ``lookup_tags[11]``, the register of ``lk_tag[11]`` (115.1, 132.6)
     - ``u_fill.g_lane[0].u_lane.g_place[2].u_place.data_out[95]`` (113.7,
       132.8)
     - early +1.4

The arrivals of both levels are measured as the sign-off measures them, on
the final DEF with the delivered parasitics. They are the same at both
grades. The difference from the sign-off's reference moves every delivered
port slack by the same amount, so it must stay within the 5 ps agreement
below. With ``u_response.pred_meta[60]`` the top's inputs on ``clk`` read
1.9 ps more setup slack than the sign-off, and its outputs 1.9 ps less. On
the delivered layouts every reference that the sign-off's helper picks is a
functional register. A later layout can pick other registers, and the header
of each file names them.

The AXI4-Lite inputs count from the source pin of ``axi_clk``, the output of
the divider's clock gate. Their figure is the budget plus the reference
register's arrival less the arrival at that pin, and your timer adds the
arrival at the pin back as the generated clock's source latency. The timer
then gives back the pessimism of the clock path from ``clk`` to the gate,
which the input's launch and its capture share, as the sign-off does. That
credit is the late less the early arrival at the gate's output, 54.5 ps at SS
and 33.0 ps at FF (the header of the hand-off constraints gives both
arrivals). ``axi_rst_n``, which a ``clk`` register captures, shares less of
that path and gets less credit, a figure that the reports of the delivered
layouts do not give. A virtual clock has
no clock path and gives no credit. The AXI outputs are constrained against ``virtual_axi_clk``, a
virtual clock with the edges of ``axi_clk`` (2.352 ns at 850 MHz and 2.222 ns
at 900 MHz, rising on core edges 1, 3 and 5), because a delay on the generated
clock itself would count from the gate's output. The sign-off gives those
outputs no such credit.

In mode ``shift`` the constraints leave ``scan_en`` free, although it is high
throughout a shift. With a constant 1 on their test enable, the kit's clock
gates lose the only arc that passes a rising edge in an OpenSTA-based timer,
so ``axi_clk`` and the registers behind the top's other 40 clock gates would
have no clock. The sign-off times this mode with its own copy of the kit's
sequential Liberty, in which that arc is always enabled. With ``scan_en`` free
the timer also times the scan flops' functional inputs in this mode, which can
only lower a port's slack.

Read-back
~~~~~~~~~

``make handoff`` times every port with the committed and the delivered
constraints on the final DEF, and fails where a port's slack moves by other
than the difference of the two reference arrivals, less up to 0.1 ps of
rounding. It then times each grade's delivered views in OpenSTA, setup at SS
and hold at FF in both modes, and compares every port with that grade's
sign-off run:

* the netlist of each level with its SPEF and its constraints, the top with
  the bank views that it was signed off with
* the bank's Liberty cell alone, its pins on ports of their own, with the
  bank's delivered constraints

A port passes where its slack lies within 5 ps of the sign-off's, either way.
The check also fails where a port that the sign-off times is untimed, where a
generated clock has no source latency, where the header's sign-off references
differ from those that the run picked, where a delivered reference is a spare
cell or lies more than 5 ps from the sign-off's, or where a SPEF is not the
run's extraction. It prints, as a note, how the bank views that the top was
signed off with compare with the bank's sign-off.

The sign-off lists only the worst path of each endpoint, so an input whose
paths all end where another path is worse has no path of its own in that
list. ``make handoff`` therefore lists the worst path from every input and to
every output again, in OpenROAD sessions that read each run's own layout,
extraction, Liberty and constraints. It takes these figures only where they
agree with the run's list to 0.001 ps. An output must read the slack of its
own endpoint, and an input must lie between the run's worst path from it and
the run's worst path into the pin where the input's own path ends. These
sessions read the runs' files only and start no sign-off.

Every port that the sign-off times is compared, apart from ``scan_en``, which
it holds constant in both modes. That is 422 ports of the top (176 inputs,
246 outputs) and 286 of the bank (183 inputs, 103 outputs) in every check.
The top's other 31 inputs (``axi_wdata[31:4]`` and ``axi_wstrb[3:1]``) drive
no register and are timed by neither. On the delivered layouts (bank run B4,
ECO run E2), against their sign-off runs at 850 and 900 MHz, the delivered
views read the same figures at both grades:

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - Mode
     - Check
     - Delivered less sign-off (ps)
   * - top
     - netlist
     - ``func``
     - setup at SS
     - -1.971 (``fetch_ready``) to +1.871 (``fetch_addr[0]``)
   * - top
     - netlist
     - ``func``
     - hold at FF
     - -1.113 (``scan_in[9]``) to +1.013 (``pred_meta[114]``)
   * - top
     - netlist
     - ``shift``
     - setup at SS
     - -1.971 (``axi_bresp[1]``) to +1.872 (``axi_araddr[2]``)
   * - top
     - netlist
     - ``shift``
     - hold at FF
     - -1.113 (``axi_araddr[10]``) to +1.013 (``pred_meta[114]``)
   * - bank
     - netlist
     - ``func``, ``shift``
     - setup at SS
     - -1.278 (``rs_meta[0]``) to +1.178 (``lk_bim_index[1]``)
   * - bank
     - netlist
     - ``func``, ``shift``
     - hold at FF
     - -1.523 (``init_done``) to +1.423 (``lk_row[18]``)
   * - bank
     - Liberty
     - ``func``, ``shift``
     - setup at SS
     - -4.729 (``rs_meta[53]``) to +3.688 (``scan_in[1]``)
   * - bank
     - Liberty
     - ``func``, ``shift``
     - hold at FF
     - -1.236 (``lk_tag[0]``) to +0.868 (``scan_out[0]``)

The top's setup figures are the 1.9 ps of its reference at SS, which the
inputs gain and the outputs lose, and its hold figures the 1.0 ps of its
reference at FF, which the inputs lose and the outputs gain. The bank's netlist figures are likewise the
1.2 ps of its reference at SS and the 1.4 ps at FF.

Note these limits of the delivered views and of the check:

* The top's Liberty views are not compared with the sign-off. Its
  constraints name pins inside the block, which its Liberty cell lacks.
* The top's ``scan_out`` ports, which the banks drive, are timed through the
  bank views that the top was signed off with. No report of the delivered
  layouts gives their slack with the delivered bank views in place. No other
  port of the top passes through a bank.
* The bank's Liberty cell is timed with the clock driven as the bank's
  constraints drive it, so its clock edge reaches the cell as it reaches the
  bank alone, not through the top's tree.
* The listing sessions take each run's Liberty files and constraints from the
  run's own timing script (``timing/<mode>/<corner>/sta.tcl`` in the run). A
  sign-off version that writes that script differently stops the listing.
* A run of the 900 MHz grade records the 900 MHz constraints file, not the
  850 MHz one that it reads, so the check of the committed files covers the
  850 MHz file only through the 850 MHz runs.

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
     - ECO run E2 sign-off
   * - Core (rows)
     - 587.304 x 292.950 um, two rows (0.54 um) inside the outline on every
       side
     - ECO run E2 sign-off
   * - Standard-cell area, utilization
     - 3,572 um2, 68.0% with the banks and the sensor
     - ECO run E2 sign-off
   * - Bank outline
     - 127.494 x 110.430 um
     - bank run B4 sign-off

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
(ECO run E2, ``make check-floorplan-top``). The sensor has a placement halo of 4 um and a routing blockage
on M1 to M4 over its outline.

Pins
~~~~

The pins lie on the outline. Those on the west edge are on M4 and those on the
south edge on M5. The positions below are those of the final DEF of ECO run
E2. The three pins at the center of the south edge are fixed by the floorplan,
and every other pin is placed next to its register, so it can move in a new
layout. Take the exact positions from the hand-off LEF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Position (um)
   * - ``rst_n``
     - west, M4
     - y = 9.324
   * - ``fetch_*``, ``upd_*``
     - west, M4
     - y = 136.8 to 172.5
   * - ``pred_*``
     - west, M4
     - y = 146.4 to 173.5
   * - ``clk``
     - south, M5
     - x = 297.468, under the center channel
   * - ``axi_phase``, ``sensor_alarm``
     - south, M5
     - x = 297.084 and 297.852, eight M5 tracks west and east of ``clk``
   * - ``axi_*`` that the slave reads or drives
     - south, M5
     - x = 170.2 to 186.9
   * - ``axi_wdata[31:4]``, ``axi_wstrb[3:1]``
     - south, M5
     - x = 0.8 to 3.5 and 587.4 to 587.5
   * - ``scan_en``, ``scan_in``
     - south, M5
     - x = 107.436, and 14.9 to 176.3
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
33.9% of its height is free (bank run B4, ``make check-floorplan-bank``). The bank's LEF is written without
these blockages, so the bands are open in its abstract.

Over the banks the top blocks M1 to M6, except a strip along each pin edge
where it reaches the pins. On M6 that strip is 0.192 um (three tracks) deep
and lies in band 0, so 42 tracks are left in band 0 and 33.7% of the bank's
height stays free (ECO run E2, ``make check-floorplan-top``). In block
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
DEF of ECO run E2 holds both in the channels), and whether a bus track can
continue through them was not checked.

M7 over the banks
~~~~~~~~~~~~~~~~~

The top's M7 straps (0.544 um wide, 2.7 um pitch for each rail) cover the whole
core, the banks included, and take two fifths of the M7 tracks. They stop
1.08 um short of each bank's pin edge, where the router reaches the pins from
M7. The top crosses the banks on M7 alone. In the final DEF of ECO run E2, 81
nets have M7 wire over a bank beyond its pin strip, buffered signal nets and
clock nets among them, and the top uses 21,353 um of M7 in all (ECO run E2
sign-off). A via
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
the ECO run E2 sign-off. The points stand in the ``[power]`` table of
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
     - 0.81%, 5.65 mV at ``u_bank3`` (506.115, 221.706)
     - 0.77%, 5.37 mV at ``u_bank4`` (88.803, 70.884)
     - 2.0%
     - ECO run E2 sign-off
   * - bank
     - 0.11%, 0.80 mV
     - 0.12%, 0.85 mV
     - 0.5%
     - bank run B4 sign-off
   * - sensor, at its M4 pins
     - 0.104%, 0.73 mV (mesh 0.23, stack 0.62)
     - 0.089%, 0.62 mV (mesh 0.23, stack 0.50)
     - 1% (7 mV): 0.7% mesh, 0.3% stack
     - ``make verify-eco``, own analysis

The drop from a bump to a bank's rails is about 0.9% on each rail, an
estimate made by adding the two levels' figures.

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
latency, as in the constraints, and are in ps from the ``clk`` pin. Each
arrival is the midpoint of the early and the late arrival, as the sign-off
takes it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's functional registers
     - Spread of the top's functional registers
     - Port registers from the mean
     - Inside a bank, from its clock pin
   * - SS
     - 452.8 to 485.0, mean 470.1
     - 32.2
     - 18.2
     - 207.8 to 223.7, mean 214.3
   * - TT
     - 344.0 to 370.7, mean 358.4
     - 26.7
     - 11.4
     - 148.7 to 162.6, mean 156.3
   * - FF
     - 276.4 to 307.1, mean 294.6
     - 30.7
     - 11.8
     - 115.2 to 129.6, mean 123.2

The top's figures come from the timing reports of the ECO run E2 sign-off
(``timing/func/*/sta.tsv``), over the 4,127 registers on ``clk`` other than
the spare flops. The port registers' figure is the sign-off's clock check,
which measures the port registers farthest from the mean over every register
on ``clk``, the spare flops included (471.3 ps at SS, 359.3 ps at TT and
295.3 ps at FF), against a limit of 58.8 ps (5% of the period). The bank's
figures come from the timing reports of the bank run B4 sign-off, over its
2,511 registers other than the spare flops, with the bank timed alone. The
worst clock slew at a register is 56.3 ps at TT against 60 ps. The reports
of both runs give no arrival at the bank clock pins.

Your tree must treat ``clk`` as a sink with these insertion delays. The port
budgets count from the arrival at the delivered reference register of each
clock, a functional port register near the mean, and the header of the
hand-off constraints gives its early and late arrival at SS and FF (see
Constraints above). A difference between that arrival and the arrival at
your own registers comes out of your share of the budget.

AXI clock and axi_phase
~~~~~~~~~~~~~~~~~~~~~~~

``axi_clk`` is generated inside the block on the output of the divider's
clock gate and is not a port. The gate passes every second core pulse, so
``axi_clk`` rises on core edges 1, 3, 5 and so on, with a period of
2.352 ns and a high phase of one core phase. Its 98 clock sinks, the 97
functional registers and ``spare_6_flop`` (release 1.5's clear request), are
reached at 447.4 ps at SS, 343.2 ps at TT and 283.7 ps at FF on the mean,
with a spread of 3.2 ps at most (ECO run E2 sign-off, midpoints of the early
and late arrival).

``axi_phase`` is high in each core cycle that ends on an AXI edge. Clock your
AXI master from your own copy of ``clk`` through a clock gate whose enable is
``axi_phase``, so that its edges fall on the block's AXI edges. Balance that
gated clock to the arrival of ``axi_clk`` at the delivered reference register
of ``axi_clk``, whose early and late arrival the header of the hand-off
constraints gives, because the AXI4-Lite budgets count from it. ``axi_phase`` is launched on ``clk`` by a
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

Hold ``rst_n`` low over at least one core edge and ``axi_rst_n`` over at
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

The lengths come from ``make scan-top`` on ECO run E2 (``make verify-eco``)
and ``make scan-bank`` on bank run B4, which trace every chain in the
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
     - +5,445 ps (ECO run E2 sign-off)
   * - hold, ``shift``
     - +6.2 ps at SS, +6.0 ps at FF (ECO run E2 sign-off)

``scan_en`` is the shift enable of every flop and the test enable of every
clock gate. The sign-off holds it at 0 in ``func`` and at 1 in ``shift``. Its
change is a two-cycle path at the core period with the 530 ps input budget,
because its buffer tree reaches every scan flop and clock gate, and the banks
need it 380 to 462 ps ahead of their clock at SS (the delivered Liberty view
of bank run B4, at the smallest clock slew).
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
sensor's interface passes with +615.4 ps of setup on ``config`` and +664.0 ps
on the alarm path at SS (``make verify-eco`` on ECO run E2).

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
     - 0.59
     - bank run B4 sign-off
   * - block (``bpu``)
     - 165.1
     - 156.8
     - 8.3
     - 3.00
     - ECO run E2 sign-off

The block's macros are its eight banks and the sensor's 1 mW, and a bank's
macros are its seven SRAMs, each with the specification's assumed power
(13.8 mW a bank) on top of its Liberty power. Each SRAM is clocked only in the
cycles in which it is enabled, so its clock pin draws in proportion to its
enable's duty, 18.5% over the 56 SRAMs at the workload. A workload that
accesses the tables more draws more, up to about 105 mW more for the block
if every SRAM were enabled in every cycle. At the nominal 0.7 V the block
draws about 236 mA, and its density is about 0.95 W/mm2 over the outline.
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
output loaded with 5 fF. The slacks are the worst of each group in the ECO
run E2 sign-off, setup at SS and hold at FF in mode ``func``, from the
listing of the worst path from every input and to every output that ``make
handoff`` takes from that run.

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
     - 338.1
     - 10.7
   * - ``fetch_ready``, ``pred_valid``, ``pred_taken``, ``pred_meta``
     - out
     - ``clk``
     - 590, 0
     - 315.0
     - 38.5
   * - ``upd_valid``, ``upd_data``
     - in
     - ``clk``
     - 650, 20
     - 134.5
     - 16.9
   * - ``upd_ready``
     - out
     - ``clk``
     - 650, 0
     - 330.5
     - 61.2
   * - ``rst_n``
     - in
     - ``clk``
     - 530, 20
     - 382.1
     - 20.2
   * - ``axi_rst_n``
     - in
     - ``axi_clk``, sampled on ``clk``
     - 940, 20
     - 105.1
     - 24.1
   * - AXI4-Lite inputs
     - in
     - ``axi_clk``
     - 940, 20
     - 939.0
     - 49.0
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
     - 133.6
     - 29.6
   * - ``sensor_alarm``
     - out
     - ``clk``
     - 410, 0
     - 553.6
     - 70.6
   * - ``scan_en``, ``scan_in``
     - in
     - ``clk``
     - 530, 20
     - 258.6
     - 7.0
   * - ``scan_out``
     - out
     - ``clk``
     - 590, 0
     - 265.1
     - 78.1

The two tightest paths are ``axi_rst_n`` into its port register and
``axi_phase`` out of the divider's register. Each keeps only 236 ps of the
core period, because its 940 ps budget counts against a capture or launch on
``clk``. In mode ``shift`` every port has 4.0 ns each way, and the worst port
path has +5,445 ps of setup at SS.

Spare flop clocks
-----------------

Each spare module holds a tie cell, two NAND2, two NOR2, two inverters, an
AOI22, an OAI22, a BUFx2 and a scan flop (SDFHx1), as section "Spare cells"
lists. The top's 90 modules lie in the south margin (21), in the west strip
(8), in two lines along the spine (39) and in the north margin (22).

The spare flops are taken off ``clk`` before the clock tree is built. They are
then clocked from buffers of their own (``clkbuf_spare_<k>_flop_<n>``, driving
``clknet_spare_<k>_flop_<n>``) beside the nearest ungated leaf of the tree,
repeated every 60 um on the way to a flop far from its leaf. Most of their
clocks therefore arrive later than those of the functional registers, the
4,127 registers clocked by ``clk`` other than the spare flops, the banks and
the sensor. Each arrival is the midpoint of the early and late arrival on the
layout flow's extracted wires of ECO run E2.

.. list-table::
   :header-rows: 1

   * - Corner
     - Functional registers' mean (ps)
     - Spare flops from that mean (ps)
     - Latest spare flop
   * - SS
     - 464.2
     - -21.0 to +257.2
     - ``spare_87_flop``, north-east corner
   * - FF
     - 289.5
     - -14.1 to +134.5
     - ``spare_87_flop``

``runs/spare_flops_e2.tsv`` gives every spare flop's place, arrival and lag at
both corners, its clock net and its neighbours on the scan chain.
``make clock-arrivals`` writes the same table for any routed top
(``ARRIVALS_DB``), for the flops named in ``FLOPS`` or by default for every
spare flop, and fails if a named flop is missing or has no clock arrival.

A register taken from a spare flop must be clocked with the registers it
talks to, so a metal-only change moves its clock pin:

1. Cut ``CLK`` from its ``clknet_spare`` net, and connect it in metal to the
   nearest functional leaf of its clock, a net driven by a clock tree buffer
   that clocks functional registers. For ``clk`` that is an ungated leaf
   (``clknet_leaf_<n>_clk``). For ``axi_clk`` it is one of the five leaves
   under the divider's clock gate, whose output net is ``_05042_``
   (``clknet_leaf_0__05042_`` to ``clknet_leaf_4__05042_``).
2. Where two leaves are about as near, take the one that clocks no port
   register. The moved pin and its wire load the leaf by a few fF and delay
   every register on it, and the port budgets count from the port registers'
   mean.
3. Keep the flop's ``SI`` and ``SE`` as they are.
4. Move every spare flop that follows it on its scan chain, up to the first
   functional flop, onto the same leaf. Otherwise the shift hop out of the
   moved flop loses that spare's lag from its hold at FF (review finding
   R20). Follow the run in the table's ``scan_successors`` column, since it
   can be long. On E2, 24 spare flops follow ``spare_11_flop`` before
   ``bank_reset_n[3]``, and 16 follow ``spare_31_flop``.
5. Time shift hold at FF on every hop into and out of each moved flop, and
   run ``make clock-arrivals`` on the changed top with the moved flops in
   ``FLOPS``. Each should then lie within the spread of its leaf.

Spare cells taken by release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's held alarm uses the flops of spare modules 6, 9 and 10 and
gates of modules 6, 7, 9 and 33 (``runs/eco_held_alarm.rst`` lists every
cell and pin). The clock pins of ``spare_6_flop`` (now on
``clknet_leaf_0__05042_``, ``axi_clk``), ``spare_9_flop`` and
``spare_10_flop`` (both on ``clknet_leaf_112_clk``) have moved, and their own
clock buffers ``clkbuf_spare_6_flop_0``, ``clkbuf_spare_9_flop_0`` and
``clkbuf_spare_10_flop_0`` drive nothing. A later metal-only change must not
take these cells again, and ``make eco-top`` leaves any spare flop whose clock
or output net has wire above M4, since cutting it would change V4 or above.
Of the 21 spare flops on the south margin, those of modules 0 to 5, 7, 8, 11
to 13 and 15 to 20 have clock wire above M4, which leaves module 14
(``runs/spare_flops_e2.tsv`` gives each flop's clock net).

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
   * - drop from a bump to a bank's rails, about 0.9%
     - the sum of two separate runs, each with ideal supplies at its boundary
   * - drop at the sensor, 0.73 mV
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
* The arrival at the bank clock pins, which no report of ECO run E2 gives.
* The flat timing of both levels judges every port path and reads +97.6 ps
  on the output ``axi_phase`` and +90.9 ps on the input ``axi_rst_n`` at SS
  (``make verify-eco``), where the sign-off reads +133.6 ps and +105.1 ps.
  Both count from the mean clock arrival at the top's own registers.
* Dynamic drop and droop, since the sign-off judges static drop only.
* The pin access of the abstracts, which is judged against the spacing
  tables of the technology LEF and not by a router's own access analysis.
