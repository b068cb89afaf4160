900 MHz speed grade
===================

Release 1.4 adds a 900 MHz speed grade, with ``clk`` at 1.111 ns and
``axi_clk`` at 2.222 ns. The same layout of each level is signed off at both
grades: at 850 MHz under ``signoff/bpu_bank.toml`` and ``signoff/bpu.toml``,
and at 900 MHz under ``signoff/bpu_bank_900.toml`` and ``signoff/bpu_900.toml``.
Each 900 MHz configuration has its own constraints and design description,
and the top's reads the bank's 900 MHz run.

Power goals
-----------

The power goal of each level at 900 MHz is the chip enables' prediction of
release 1.2 (SRAM clock gating, section "Prediction") carried to a 1.111 ns
clock, with 5% on either side. The power run simulates the bench's workload
with the 900 MHz design description, so the same cycles take 1.111 ns each and
the activity per cycle is that of the 850 MHz run. Every part of the
prediction except the assumed macro power is therefore scaled with the clock,
by 1176 / 1111 = 1.0585.

The assumed macro powers are those of the 900 MHz limits, which the sign-off
adds to each macro instance:

.. list-table:: Assumed macro power (mW)
   :header-rows: 1

   * - Macro
     - Count
     - 850 MHz
     - 900 MHz
   * - ``fakeram_256x64``
     - 1 a bank
     - 2.0
     - 2.12
   * - ``fakeram7_128x64``
     - 4 a bank
     - 1.2
     - 1.27
   * - ``fakeram_256x128``
     - 2 a bank
     - 3.5
     - 3.71
   * - ``droop_sensor``
     - 1 at the top
     - 1.0
     - 1.06
   * - bank
     - 7 SRAMs
     - 13.80
     - 14.62
   * - block
     - 56 SRAMs and the sensor
     - 111.40
     - 118.02

The limits scale these powers by 900 / 850 rather than by the periods, so the
256x128's 3.71 mW lies 0.005 mW above 3.5 x 1.0585. The prediction uses the
limits' figures, because the sign-off adds exactly those.

.. list-table:: Predicted power at the workload (mW)
   :header-rows: 1

   * - Level
     - Prediction at 1.176 ns
     - Assumed macros at 850 MHz
     - Rest at 1.176 ns
     - Rest at 1.111 ns
     - Assumed macros at 900 MHz
     - Prediction at 1.111 ns
     - Goal
   * - bank
     - 19.457
     - 13.800
     - 5.657
     - 5.988
     - 14.620
     - 20.61
     - 19.58 to 21.64
   * - block
     - 163.962
     - 111.400
     - 52.562
     - 55.637
     - 118.020
     - 173.66
     - 164.97 to 182.34

Each 900 MHz configuration holds ``power_mw`` within its level's goal.

Leakage
~~~~~~~

The rest of the prediction includes leakage, which does not depend on the
clock but is scaled with it here. The prediction therefore overstates each
level by 0.0585 times its leakage. Release 1.3's sign-off power runs (bank run
B3 and top run T3, workload at TT) give the leakage:

.. list-table:: Release 1.3 at 1.176 ns (mW)
   :header-rows: 1

   * - Figure
     - Bank B3
     - Top T3, own cells
   * - internal
     - 4.191
     - 5.037
   * - switching
     - 0.612
     - 3.046
   * - leakage
     - 0.921
     - 0.079
   * - assumed macros
     - 13.800
     - 1.000

Of the bank's leakage, 0.902 mW is in the seven SRAMs (``power/instances.tsv``)
and 0.019 mW in the cells. The block leaks 8 x 0.921 + 0.079 = 7.449 mW.
Scaling the leakage adds 0.054 mW to the bank's prediction (0.26%) and
0.436 mW to the block's (0.25%), against a goal band of 5% on either side, so
the goals keep it scaled. The prediction at 1.176 ns rests on release 1.1's
SRAM leakage, which is 0.902 mW a bank as well.

Release 1.3's measured power carried to 1.111 ns in the same way, with the
leakage held, gives 20.63 mW for the bank and 174.70 mW for the block, both
inside their goals.

Release 1.3 at 900 MHz
----------------------

Before any change, release 1.3's routed layouts (bank run B3 and top run T3,
commit d29f4ea) were timed under the 900 MHz constraints: the sign-off's
timing checks with ``signoff run signoff/bpu_bank_900.toml --only timing``
and the same for ``signoff/bpu_900.toml``, and flat timing of all 48 path
classes with ``tools/verify/flat_timing.sh`` and ``FLAT_FUNC_SDC`` set to the
900 MHz constraints, on B3's and T3's sign-off netlists and parasitics.

.. list-table:: Worst setup slack at SS, release 1.3 (ps)
   :header-rows: 1

   * - Path class
     - 850 MHz
     - 900 MHz
     - Worst path at 900 MHz
   * - bank sign-off
     - +215.6
     - +150.6
     - inside the bank
   * - top sign-off
     - +51.2
     - -13.8
     - ``axi_rst_n`` to ``axi_reset_port_n``
   * - flat, register to register in the top
     - +97.7
     - +32.7
     - ``request_address[31]`` to ``u_hash.lookup_row[5]``
   * - flat, top into a bank
     - 
     - +151.9
     - ``u_region_tracker.prefetch_old_slot[1]`` to bank 3
   * - flat, bank to the top
     - 
     - +126.2
     - bank 7 ``result_meta[66]`` to ``u_response.pred_meta[154]``
   * - flat, inside a bank
     - 
     - +149.8
     - bank 1 fill lane to ``u_table2`` address
   * - flat, input port
     - +37.3
     - -27.7
     - ``axi_rst_n`` to ``axi_reset_port_n``
   * - flat, output port
     - +50.6
     - -14.4
     - ``axi_phase``

Hold does not depend on the period, and every hold class passed as at
850 MHz (top +10.0 ps and bank +10.3 ps at FF, flat). Only the two AXI ports
on the core clock missed, as the plan expected. On T3 the AXI reset crossed
four hold buffers (``hold6201`` to ``hold6203`` and ``hold13881``, 115 ps at
SS) between its input buffer and its capture register, and the phase output
two (``hold13600`` and ``hold13428``, 52 ps) between the output inverter and
its pin. Those buffers
were the reason for the changes below. The table of every class is
``build/verify-1.3-900/flat-timing/worst_paths.tsv`` of that run and is not
committed; the lines above are copied from it.

Hold repaired last
------------------

Release 1.3 repaired hold after the clock tree and again after global
routing, both on estimated wires with a 10 ps margin, and its bank kept 718
hold buffers of which 390 could go with 10 ps still left in the sign-off's
timing. Laid out again at 900 MHz with that flow, the bank took 813.

Three causes were found in the bank's logs, each by a run of the flow with
the one change:

* The setup repair after the tree and after global routing sized the cells of
  paths that met, many of them down, for area, which made hold misses that it
  mended itself with plain buffers (149 cells sized, 81 of them down, and 195
  buffers in the global route's setup call alone). With ``-few_cells`` it
  changes only the cells of failing paths.
* Each hold repair also padded ends that met the margin. With
  ``-hold_missed_only`` it pads only those that miss.
* The repairs used BUFx2 and BUFx4, about 11 ps each at FF, because the
  flow's list of barred cells (``*xp*``) also bars the library's hold cells
  ``HB1xp67`` to ``HB4xp67``. The hold repair now frees them for its own
  calls only, so that no other repair uses them.

Hold is now repaired last, on the routed database, in a stage of its own at
each level (``flow/bpu_bank/hold.tcl``, ``flow/bpu/hold.tcl``): the routed
wires are extracted, hold is repaired to the final margins (10 ps, and 6 ps
on the bank's input ports), the new cells are placed with every other cell
locked, and their nets are routed again. The stages before it repair hold
only where the estimate misses by more than it is known to be off.
``make hold-gap-bank`` and ``make hold-gap-top`` measure that gap on a layout
(``scripts/hold_gap.tcl`` times hold at every endpoint on the global routes'
estimate and on the extracted routed wires) and write the offset to
``flow/bpu_bank/hold_margins.tcl`` and ``flow/bpu/hold_margins.tcl``.

.. list-table:: Extracted minus estimated hold slack at endpoints within 20 ps of the margin
   :header-rows: 1

   * - Level
     - Endpoints
     - Least
     - Median
     - 90th percentile
     - Largest
     - Offset written
   * - bank (B4a)
     - 2,902
     - -8.0 ps
     - +0.1 ps
     - +1.1 ps
     - +8.4 ps
     - 1.0 ps
   * - top (T4a)
     - 5,055
     - -34.6 ps
     - +0.1 ps
     - +1.5 ps
     - +39.1 ps
     - 1.5 ps

The estimate and the extraction agree closely, so the offsets are small, and
the flow's extraction read hold at most 2.6 ps above the sign-off's on
release 1.3's bank. The savings come from the three causes above, not from
the margin. The hold stage of bank run B4 added 6 cells and routed 12 nets
again, and that of the top 37 cells and 74 nets.

The AXI ports on the core clock
-------------------------------

Both registers stand beside their pins, as in release 1.3 (``axi_reset_port_n``
6.5 um from ``axi_rst_n``, ``u_clock_divider.axi_phase`` 3 um from
``axi_phase``), so the change is in what lies between them:

* Hold on estimated wires no longer adds cells to either path. In the stages
  before the hold stage, the flow sets no hold check from ``axi_rst_n`` and
  none to ``axi_phase``. The sign-off's constraints time both in full.
* At 900 MHz the AXI reset's window is narrow. Its setup at SS must fit the
  136 ps left of the cycle less the derates on both clock paths, and its hold
  binds in the shift mode, where its input delay counts from the core clock's
  mean. The flow times neither quite as the sign-off does. The flow's timer
  gives no reconvergence credit to a port delay that counts from a register's
  clock pin, so it read the path's setup at SS as +8.8 ps on top run T4, where
  flat timing read +39.4 ps and the sign-off +53.5 ps. It does not time the
  shift mode at all, and there T4's sign-off missed hold on this path by
  4.7 ps at TT with one HB1xp67 on it. The top's hold stage therefore leaves
  the path out of its repair and places one HB2xp67 ahead of its input buffer.
* The capture register is SDFHx3, for its setup time. The phase register
  stays SDFHx1: as SDFHx3 its clock-to-output on its two loads was 84.9 ps at
  SS against 65.6 ps as SDFHx1, in the flow's timing of two tries of T4.

.. list-table:: The two ports at 900 MHz, setup at SS (ps)
   :header-rows: 1

   * - Path
     - 1.3 sign-off
     - 1.3 flat
     - T5 sign-off
     - T5 flat
   * - ``axi_rst_n`` in
     - -13.8
     - -27.7
     - +40.3
     - +26.1
   * - ``axi_phase`` out
     - 
     - -14.4
     - over +40.3
     - +32.6

The update input, which the plan expected at about +18 ps, reads +69.2 ps in
T5's 900 MHz sign-off and needed no change.

Layouts
-------

Both levels were laid out from synthesis against the 900 MHz constraints:
bank run B4 and top run T5, on the flow of commit fbb95c2. Neither the RTL
nor the synthesis constraints changed, and both netlists equal their RTL
(``make equiv-bank equiv-top``). The bank keeps release 1.1's outline, its 288
pins equal release 1.1's (``make check-bank-pins``), its 15 spare modules
stand where they did, and its utilization is 51.3% placed (floorplan check)
and 51.7% routed. The top keeps its floorplan, its 90 spare modules and its
pins by edge.

.. list-table:: Hold buffers and cells
   :header-rows: 1

   * - Level
     - Release 1.3
     - Release 1.4
     - Target
   * - bank, hold buffers
     - 718
     - 236 (80 HB1xp67, 140 HB2xp67, 8 BUFx2, 8 BUFx4)
     - at most 450
   * - top, hold buffers
     - 1,329
     - 473 (with ``hold_axi_rst_n``)
     - at most 1,000

Sign-off at both grades
-----------------------

Each run below is ``make signoff-bank``, ``signoff-bank-900``,
``signoff-top`` and ``signoff-top-900`` with ``SIGNOFF_ARGS=--record`` on B4
and T5, in that order, so that each top read its grade's bank run. Each gave
``SIGNOFF PASS``. The check of levels in the 900 MHz top read
``build/signoff-bank-900/report.json``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - bank, 850 MHz
     - bank, 900 MHz
     - top, 850 MHz
     - top, 900 MHz
   * - setup at SS
     - +187.5 ps
     - +122.5 ps
     - +105.3 ps
     - +40.3 ps
   * - hold at FF
     - +5.8 ps
     - +5.8 ps
     - +5.5 ps
     - +5.5 ps
   * - power at the workload
     - 19.477 mW
     - 20.571 mW
     - 165.15 mW
     - 174.43 mW
   * - power goal
     - 18.48 to 20.43
     - 19.58 to 21.64
     - 155.76 to 172.16
     - 164.97 to 182.34
   * - static IR drop
     - 0.12%
     - 0.13%
     - 0.81%
     - 0.85%
   * - clock slew at TT
     - 25.1 ps
     - 25.1 ps
     - 56.3 ps
     - 56.3 ps
   * - port registers' clock skew at SS
     - 7.4 ps
     - 7.4 ps
     - 18.3 ps
     - 18.3 ps

Flat timing of all 48 path classes passes at both grades (``make verify``
and ``make verify-900``).

.. list-table:: Flat timing, worst setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Class
     - 850 MHz
     - 900 MHz
   * - register to register in the top
     - +134.6
     - +69.6
   * - top into a bank
     - +215.6
     - +150.6
   * - bank to the top
     - +223.0
     - +158.0
   * - inside a bank
     - +180.6
     - +115.6
   * - input port (``axi_rst_n``)
     - +91.1
     - +26.1
   * - output port (``axi_phase``)
     - +97.6
     - +32.6
   * - hold, every class
     - +6.0 (spare flop to spare flop, scan hop)
     - +6.0

The sensor's drop is 0.73 mV on VDD and 0.62 mV on VSS with the 850 MHz
powers and 0.77 mV and 0.66 mV with the 900 MHz powers, and its interface
keeps over 550 ps of setup at either grade (``make sensor-check``, ``make
verify-900``).

Fastest clock
-------------

Each level's fastest clock at SS is its period less its worst setup slack.
For the top, the lower of its sign-off slack and its flat slack counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Constraints
     - Worst setup slack
     - Fastest clock
   * - bank
     - 850 MHz
     - +187.5 ps (sign-off)
     - 988.5 ps (1,011.6 MHz)
   * - bank
     - 900 MHz
     - +122.5 ps (sign-off)
     - 988.5 ps (1,011.6 MHz)
   * - top
     - 850 MHz
     - +91.1 ps (flat, ``axi_rst_n``; sign-off +105.3 ps)
     - 1,084.9 ps (921.7 MHz)
   * - top
     - 900 MHz
     - +26.1 ps (flat, ``axi_rst_n``; sign-off +40.3 ps)
     - 1,084.9 ps (921.7 MHz)

Both grades give the same period because every external figure is in
picoseconds and the worst path at each level is the same at both grades.

Hold buffers by class
---------------------

``make hold-classes`` on B4 and T5 with their sign-off runs' parasitics
(bank with the 850 MHz run, top with the 900 MHz run, whose parasitics are the
same):

.. list-table:: Hold buffers by the pin they protect, and how many the sign-off's timing needs
   :header-rows: 1

   * - Class
     - Bank
     - needed at 0 ps
     - Top
     - needed at 0 ps
   * - SRAM inputs
     - 0
     - 0
     - 
     - 
   * - port registers
     - 168
     - 151
     - 149
     - 126
   * - other register inputs
     - 4
     - 0
     - 36
     - 0
   * - scan inputs
     - 64
     - 8
     - 276
     - 83
   * - output ports
     - 
     - 
     - 12
     - 0
   * - total
     - 236
     - 159
     - 473
     - 209

The rest keep the final margins: 10 ps, and 6 ps on the bank's input ports.
Without them, 3 of the bank's and 41 of the top's buffers could go with the
margin still met. The port registers need theirs because the 20 ps minimum
input delay counts from the register mean and the 5% derates on both clock
paths open a gap of 30 to 50 ps at the port registers. The scan inputs need
theirs where a shift hop crosses from a later to an earlier clock leaf, which
includes the hops out of the spare flops, whose clocks lag the mean (see
below). No SRAM input needs one: the SRAM clock lead of
release 1.3 keeps them clear.

Port registers' clocks
----------------------

The sign-off's port skew is the largest distance of a port register's clock
from the port registers' mean. At the top it is 18.3 ps at SS on T5
(``axi_reset_port_n``, early), against 26.6 ps on release 1.3's T3 and
15.6 ps on release 1.2, so the target of 15 ps is missed. The bank's is
7.4 ps. Timed by the flow with the sign-off's parasitics, three further
registers, the AXI phase and sensor alarm registers by the south pins and
``u_region_tracker.handover_count[14]``, lie within 1.5 ps of it. Three attempts were made on the placed top, each judged by the
sign-off's clock check or the flow's extraction:

* moving each port register more than 6 ps from the mean to the nearest leaf
  whose registers arrive nearer the mean (kept in the flow; 51 registers
  move, and without it the skew is 19.9 ps),
* sizing the buffers that drive port registers up or down one step, which
  widened the spread, since a larger buffer loads the net above it,
* a tighter skew bound and no intended skew for the tree builder, which left
  the tree as it was (the builder reports 63 ps kept for routing against any
  bound under 72 ps).

Spare flops and the reference
-----------------------------

The spare flops are still clocked after the tree from buffers of their own.
On T5 they lag the functional registers' mean by up to 257 ps at SS and
135 ps at FF, and the 90 of them raise the mean of the top's 4,217 registers
by 1.3 ps at SS and 0.7 ps at FF (the flow's extraction). The delivered top
constraints count every port delay from a functional port register instead
of the sign-off's pick, as ``doc/integration.rst`` (section "Hand-off") says,
so a metal-only change that takes a spare flop moves no budget of the block.

Hand-off
--------

``make handoff`` on B4 and T5 delivers the constraints of both grades and the
bank's budgets at both, and its read-back passed 211 checks of 211. Every
port's slack with the delivered views lies within 5 ps of its grade's
sign-off: the top from -2.3 ps (``axi_phase``) to +2.2 ps, the bank's netlist
from -1.5 to +1.4 ps, and the bank's delivered Liberty from -4.7 ps
(``rs_meta[53]``) to +3.7 ps (``scan_in[1]``). Both grades give the same
figures. Each delivered reference is a functional port register, within
2.2 ps of the sign-off's pick (``doc/integration.rst``, section "Hand-off
views").

Not checked
-----------

* The DRC windows that no draw reached (``runs/drc_coverage.rst``).
* The top's sign-off and flat timing read each bank through the views of the
  bank flow, not through the Liberty delivered from the bank's sign-off.
* The flow's own timing of the AXI reset is not trusted for its window; its
  hold cell was set from T4's sign-off, and T5's sign-off and flat timing
  confirm it at both grades.

