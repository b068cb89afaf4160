Release notes
=============

Release 1.5
-----------

Release 1.5 adds ``STATUS.alarm_held`` (bit 3), which holds the sensor alarm
until software writes 1 to it, so that a droop between two reads of
``STATUS`` is no longer missed (review finding R18). The change is made the
way a block owner makes it after tape-out: a metal-only ECO on release 1.4's
routed top (top run T5), from the spare cells of release 1.3, with no cell
added, removed, moved or resized and nothing changed on V4, M5 and above. The
bank does not change. The ECO's top is signed off at 850 MHz under
``signoff/bpu_eco.toml`` and at 900 MHz under ``signoff/bpu_eco_900.toml``,
both with the locked limits of release 1.4; ``runs/eco_held_alarm.rst`` is
the record of the ECO.

The change
~~~~~~~~~~

* Behaviour: the bit is set at every core edge after one in which
  ``status_alarm`` is high, and a write of 1 clears it at exactly one core
  edge, the first after the AXI edge that accepts the write, with the set
  winning at that edge (R19). The core reset clears it and the AXI reset
  alone keeps it. The specification's section "Held alarm" gives the edges.
* Sources: ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` stay release
  1.4's. ``eco/rtl.patch`` and ``eco/tests.patch`` make release 1.5's in a
  copy (``make eco-sources``), whose synthesis is the reference of the ECO's
  equivalence.
* Layout: ``make eco-top`` starts from T5 as ``make`` rebuilds it, finds the
  nets it taps by their function, joins three spare flops and sixteen spare
  gates, moves the used flops' clock pins onto functional leaves (R20) and
  routes 40 nets on M2 to M4. Every input of a used AND term is driven
  (R21).
* Sign-off: a ``[frozen]`` table on T5's DEF keeps ports, pins, pin order,
  outline, placement and base layers, lists V4 to V9, M5 to M9 and Pad as
  unchanged, and holds the cells added, removed, moved and resized to zero.
  Each configuration has faults for a cell added, a wire on M5 and a clear
  that wins over a set.
* Hand-off: ``make handoff`` delivers the ECO's top with both grades'
  constraints.

Figures
~~~~~~~

.. list-table:: Top, release 1.4 (T5) and release 1.5 (E2)
   :header-rows: 1

   * - Figure
     - T5 at 850 / 900 MHz
     - E2 at 850 / 900 MHz
   * - sign-off setup at SS
     - +105.3 / +40.3 ps
     - +105.1 / +40.1 ps
   * - sign-off hold
     - +5.5 ps
     - +6.0 ps
   * - flat timing, inside the top
     - +134.6 / +69.6 ps
     - +134.6 / +69.6 ps
   * - flat timing, ``axi_rst_n`` setup
     - +91.1 / +26.1 ps
     - +90.9 / +25.9 ps
   * - port registers' clocks at SS
     - 18.3 ps
     - 18.2 ps
   * - power at the workload
     - 165.15 / 174.43 mW
     - 165.15 / 174.43 mW
   * - wire length
     - 408,419 um
     - 409,135 um

Release 1.5 is commit d1c9a7a (named v1.5 in the release records). Its
clean ``make signoff`` with the release bars, from a fresh clone of that
commit with a copy of the locked files where the sign-off's lock check reads
them, built the bank, T5 and the ECO's top byte for byte as the working tree
did, gave ``SIGNOFF PASS`` in all six configurations and passed 17 steps of
17 (``runs/release.rst``).

Open in release 1.5: the port registers' clocks (18.2 ps against 15 ps),
the sensor's drop in the sign-off's maps (a ``tool:`` row, tried again with
signoff 1.6d), and 8 of the 37 DRC windows that the ECO changes, which no
draw reached (``runs/eco_held_alarm.rst``).

Release 1.4
-----------

Release 1.4 of Jannu-BPU adds a 900 MHz speed grade. One layout of each level
is signed off at 850 MHz under ``signoff/bpu_bank.toml`` and
``signoff/bpu.toml``, and at 900 MHz (``clk`` 1.111 ns, ``axi_clk`` 2.222 ns)
under ``signoff/bpu_bank_900.toml`` and ``signoff/bpu_900.toml``. The RTL, the
bank's outline, pins, pin order and spare cells, and the top's floorplan stay
as in release 1.3. Both levels are laid out again against the 900 MHz
constraints, and hold is now repaired last, on extracted wires. The layouts
are bank run B4 and top run T5, on the flow of commit fbb95c2. Release 1.4 is commit ded4a5e
(named v1.4 in the release records). Its clean ``make signoff`` with the
release bars, from a fresh clone of that commit with a copy of the locked files where the sign-off's lock check reads
them, is recorded in ``runs/release.rst``.

The change
~~~~~~~~~~

* Configurations: each grade has its constraints, its design description with
  ``clk`` at its period (so the bench and the power workload run at it), and
  its power goal from the chip enables' prediction at its clock. The shared
  parts of each level's configuration moved to ``signoff/bpu_common.toml`` and
  ``signoff/bpu_bank_common.toml``. The 900 MHz top names the bank's 900 MHz
  run for its check of levels and its banks' power (review finding R16).
* Hold repaired last: a stage on the routed database of each level extracts
  the wires, repairs hold to the final margins with the library's hold cells,
  places the new cells with the rest locked and routes their nets again. The
  stages before it repair hold only where the estimate misses by more than the
  gap measured between estimate and extraction, and the bank's setup repair no
  longer sizes cells of paths that meet.
* AXI ports on the core clock: ``axi_rst_n`` stays sampled on ``clk`` beside
  its pin (review finding R15). Its capture register is SDFHx3, and one
  HB2xp67 ahead of its input buffer covers its hold in the shift mode. No hold
  cell is added to either port's path on estimated wires.
* Hand-off: the constraints and the bank's budgets of both grades, the AXI
  inputs on ``axi_clk`` with the sign-off's reconvergence credit, port delays
  counted from a functional port register, and a bank Liberty written from
  the bank sign-off's extraction; the read-back compares each grade with its
  sign-off on every port.
* The hold-buffer report that sorted single-bit port registers wrongly was
  retired; ``make hold-classes`` finds port registers from the netlist.

The paths at 900 MHz
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Worst setup at SS under the 900 MHz constraints (ps)
   :header-rows: 1

   * - Path
     - Release 1.3
     - Release 1.4
   * - bank sign-off
     - +150.6
     - +122.5
   * - top sign-off
     - -13.8 (``axi_rst_n``)
     - +40.3 (``axi_rst_n``)
   * - flat, inside the top
     - +32.7
     - +69.6
   * - flat, ``axi_rst_n`` in
     - -27.7
     - +26.1
   * - flat, ``axi_phase`` out
     - -14.4
     - +32.6

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - Bank, 1.3
     - Bank, 1.4
     - Top, 1.3
     - Top, 1.4
   * - SRAM inputs
     - 388
     - 0
     - 
     - 
   * - port registers
     - 213
     - 168
     - 550
     - 149
   * - other register inputs
     - 8
     - 4
     - 256
     - 36
   * - scan inputs
     - 109
     - 64
     - 495
     - 276
   * - output ports and other
     - 
     - 
     - 28
     - 12
   * - total
     - 718
     - 236
     - 1,329
     - 473

Release 1.3's classes are those of ``make hold-classes`` with port registers
found from the netlist. Of release 1.4's, the sign-off's timing needs 159 of
the bank's and 209 of the top's at 0 ps; the rest keep the final margins.

.. list-table:: Fastest clock at SS, the period less the worst setup slack
   :header-rows: 1

   * - Level
     - 850 MHz constraints
     - 900 MHz constraints
   * - bank
     - 988.5 ps (1,011.6 MHz)
     - 988.5 ps (1,011.6 MHz)
   * - top, the lower of sign-off and flat slack
     - 1,084.9 ps (921.7 MHz)
     - 1,084.9 ps (921.7 MHz)

.. list-table:: Power at the workload (mW)
   :header-rows: 1

   * - Level
     - 850 MHz
     - goal
     - 900 MHz
     - goal
   * - bank
     - 19.477
     - 18.48 to 20.43
     - 20.571
     - 19.58 to 21.64
   * - block
     - 165.15
     - 155.76 to 172.16
     - 174.43
     - 164.97 to 182.34

Every target of release 1.3 holds at 850 MHz (README). The bank's hold at FF
is +5.8 ps and the top's +5.5 ps in sign-off, against +10.3 and +10.0 in
release 1.3, since hold is now repaired on extracted wires to 6 ps at the
bank's input ports; flat timing keeps +6.0 ps.

Not met or not checked
~~~~~~~~~~~~~~~~~~~~~~

* The top's port registers' clocks lie up to 18.3 ps from their mean at SS,
  against the target of 15 ps (26.6 ps in release 1.3). Three attempts are in
  the run record.
* The spare flops are still clocked from buffers of their own and lag the
  mean; the delivered constraints no longer count from one.
* The top's sign-off and flow read the bank through views written from the
  layout flow's extraction, not the delivered ones from the bank's sign-off.
* The sensor's drop at its M4 pins stays on the project's own analysis
  (``signoff/pending``).

Release 1.3
-----------

Release 1.3 of Jannu-BPU changes the layout of both levels and nothing else:
it schedules the clocks against the hold buffers and adds spare cells for
metal-only changes. The RTL, the bank's outline, pins and pin order, the
top's floorplan and every target of release 1.2 stay. It is commit d29f4ea
(named v1.3 in the release records). ``make signoff`` with the release bars
from a clean checkout of that commit, with a copy of the locked files where
the sign-off's lock check reads them, rebuilt both levels byte for byte as
bank run B3 and top run T3 and passed at each, lock included, with every
project check (``runs/release.rst``).

The change
~~~~~~~~~~

Release 1.2's bank carried 2,625 hold buffers and its top 1,607. In the
sign-off's timing of release 1.2, 1,045 of the bank's were needed, 790 of
them on SRAM write data at FF and 220 on port registers, and 858 more sat on
scan inputs where shift hops crossed clock leaves (``runs/hold_buffers_1_2.rst``).

* SRAM clock lead: after the tree, the buffer between each SRAM's clock gate
  and its SRAM goes, the gate is sized up to ICGx8DC to drive the SRAM pin
  itself, and its clock input moves above the buffers that the tree built
  for it alone. Each SRAM pin leads the register mean by 23 to 31 ps at FF
  and 46 to 56 ps at SS, with a slew under 34 ps. Trials on one placed bank
  showed that a larger lead from the root's net or from a branch of its own
  slowed the root or lost the reconvergence credit, and needed more buffers
  (review finding R13).
* Scan chains: after the tree, each chain is stitched again in the order of
  the clock leaves that clock its flops.
* Port registers: the bank's port registers stay at the register mean, and
  hold from the input ports is repaired to 6 ps instead of 10.
* Spare cells: modules of two NAND2, two NOR2, two inverters, an AOI22, an
  OAI22, a buffer and a scan flop, inputs tied low, fixed on a 28 um grid so
  that every row lies within 20 um of one: 15 in the bank and 90 at the top.
  Each spare flop is a scan flop on a chain, clocked after the tree from a
  buffer of its own beside the nearest ungated leaf (review findings R12 and
  R14). The floorplan check holds each level to them. They are left out of
  the design's size.

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - Bank, 1.2
     - Bank, 1.3
     - Top, 1.2
     - Top, 1.3
   * - SRAM inputs
     - 1,403
     - 388
     - 
     - 
   * - port registers
     - 351
     - 210
     - 344
     - 549
   * - other register inputs
     - 13
     - 11
     - 56
     - 257
   * - scan inputs
     - 858
     - 109
     - 1,193
     - 495
   * - output ports and other
     - 
     - 
     - 14
     - 28
   * - total
     - 2,625
     - 718
     - 1,607
     - 1,329

The bank's SRAM inputs meet hold at FF without any of their buffers in the
sign-off's timing. The flow repairs on estimated wires, and 390 of the bank's
718 buffers could go with 10 ps still left. The top's port registers need
more buffers than before: the 20 ps minimum input delay against a tree of
about 505 ps at SS with 5% derate on both paths leaves a gap that no clock
placement closes, and this tree spreads the port registers' clocks 24 ps at
SS against 15 (``runs/hold_buffers_1_3.rst``).

The lead costs setup on the SRAM inputs (up to 31 ps) and the gate enables
(up to 50 ps) against more than 210 ps left, and the read paths gain 39 to
82 ps at SS.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - bank setup at SS, hold
     - +187.0 ps, +9.9 ps
     - +215.6 ps, +10.3 ps
   * - top setup at SS, hold
     - +60.8 ps, +9.8 ps
     - +51.2 ps, +10.0 ps
   * - top ports, tightest
     - ``axi_rst_n`` in +60.8 ps, ``axi_phase`` out +85.6 ps
     - ``axi_rst_n`` in +51.2 ps, ``axi_phase`` out +81.0 ps
   * - flat timing, 48 path classes
     - internal +112.8 ps, ports +48.9 ps, hold +9.8 ps
     - internal +97.7 ps, ports +37.3 ps, hold +10.0 ps
   * - power at the workload, bank and block
     - 19.435 mW, 163.70 mW
     - 19.525 mW, 165.36 mW
   * - static drop, bank and top
     - 0.12%, 0.80%
     - 0.27%, 0.81%
   * - sensor drop at its pins, VDD and VSS
     - 0.73 mV, 0.62 mV
     - 0.73 mV, 0.62 mV
   * - clock slew at TT, bank and top
     - 
     - 24.2 ps, 52.1 ps
   * - routed bank: cells, utilization
     - 17,460, 53.0%
     - 15,739, 52.1% (51.3% placed)
   * - routed top: cells
     - 29,744
     - 30,933, of which 990 spare cells
   * - SLVT share, chip
     - 2.1%
     - 2.0%

Findings on release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

* Earlier releases are named by commit wherever the README and these notes
  say what to run, since a clone of the repository holds no tags. The names
  v1.0 to v1.3 are those of the release records.
* The gate-level mismatch of release 1.2 was the simulator running the kit's
  ``DFFHQNx1`` and ``DFFHQNx2`` models: their state updates at once on the
  clock edge, so in a loop of flops one samples its neighbour's new value. On
  the synthesized bank it raised ``ce_in`` in 902 extra SRAM-cycles and failed
  8 of 12 bench runs. The project's netlist runs now use both flops written
  from Liberty, and match the RTL (``runs/cell_models.rst``).
* The bank reset bench resets a bank among back-to-back lookups and checks
  its result valid in every cycle, and catches survivor 19. It is an extra
  bench, so it counts for mutants but not at a release.
* The bank's delivered SPEF and reference arrivals come from its sign-off
  run, its constraints are compared with its sign-off, and a listing of a
  path from every port lets the read-back compare all ports at both levels.
* The synthesis count record says which commit and tools its 2,466 hold
  buffers came from.
* The release run compares the lock: a copy of the locked files lay where the
  sign-off's lock check reads them, and it passed at both levels.

Not checked in 1.3
~~~~~~~~~~~~~~~~~~

* The SRAM lead is 23 to 31 ps at FF, less than the plan's 40 ps, since the
  tree sets it (``runs/hold_buffers_1_3.rst``).
* The top counts 90 spare modules, over the plan's 40 to 57, because its
  grid reaches the north margin and the whole spine.
* No hold buffer was removed to confirm the sign-off's slack without it, and
  no metal-only change was tried on the spares.
* The DRC windows that no draw reached on release 1.3's GDS, 40 of the bank's
  156 and 894 of the top's 1,770 (``runs/drc_coverage.rst``).
* The sensor's drop on the sign-off's own maps (``signoff/pending``).
* The bank reset bench and the SRAM clock edge check count for the sign-off's
  mutants without the release bars only, or not at all.

Release 1.2
-----------

Release 1.2 of Jannu-BPU gates each SRAM's clock with its chip enable, on a
new netlist of both levels with release 1.1's reset fix folded into the RTL.
It is commit b2d3736 (named v1.2 in the release records). ``make signoff`` with the release bars
from a clean checkout of that commit rebuilt both levels, byte for byte as
bank run B2 and top run T2, and passed at each, with every project check
(``runs/release.rst``).

The change
~~~~~~~~~~

Release 1.1 drew 269.1 mW at the workload, and 128.1 mW of it went to the 56
SRAMs' clock pins: the SRAM Liberty charges 1.345 pJ on every clock edge
whatever ``ce_in`` is. Each SRAM wrapper now contains a clock gate of the
project's wrapper, with the chip enable as its enable and ``scan_en`` as its
test enable, so an SRAM is clocked only in the cycles in which it is enabled,
and on every edge in ``shift``. Nothing else in the function changed. The
reset fix of release 1.1 is now part of ``rtl/``, and its bench, model and
case of ``tb/``, ``model/`` and ``tests/cases/``; the ECO stage is gone from
the flow.

Both levels are implemented again from synthesis. The bank keeps release
1.1's outline, pins and pin order (``make check-bank-pins`` compares its
abstract with one built from release 1.1's commit), so the top's floorplan
and the core's placement of the block stand. Each gate stands 2.4 to 4.5 um
from its SRAM's clock pin. The clock tree counts the time behind each gate as
its sink's insertion delay, so each SRAM pin lands within 6.3 ps of the
registers' mean at SS and 4.3 ps at FF (review finding R11).

A check bound into every SRAM counts the rising edges at its clock pin in
``func`` and fails unless they fall exactly in the cycles with its chip
enable high (review finding R10). It passes on the RTL and on the routed bank
netlist, and fails on a gate that always passes the clock, in the RTL and in
the netlist. The faults ``sram_gate_always_on`` and ``sram_gate_enable_stuck``
plant the gate's test enable and enable stuck high, and the check catches
both.

Power
~~~~~

The chip enables are high in 18.5% of the workload's cycles over the 56
SRAMs, 12.0% for the stores and 19.5% to 26.9% for the tagged tables. Each
level's sign-off has a goal on its power of 5% either side of the duty's
prediction.

.. list-table:: Power at the workload (mW)
   :header-rows: 1

   * - Group
     - Bank, 1.1
     - Bank, 1.2
     - Block, 1.1
     - Block, 1.2
   * - SRAMs, Liberty
     - 16.935
     - 3.805
     - 135.476
     - 30.438
   * - SRAMs and sensor, assumed
     - 13.800
     - 13.800
     - 111.400
     - 111.400
   * - registers
     - 0.951
     - 0.960
     - 10.864
     - 10.925
   * - clock tree and gates
     - 0.581
     - 0.507
     - 6.763
     - 6.118
   * - logic and hold buffers
     - 0.334
     - 0.363
     - 4.608
     - 4.817
   * - total
     - 32.600
     - 19.435
     - 269.111
     - 163.697
   * - predicted from the duty
     - 
     - 19.457
     - 
     - 163.962

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - bank setup at SS, hold
     - +183.5 ps, +7.6 ps
     - +187.0 ps, +9.9 ps
   * - top setup at SS, hold
     - +52.6 ps, +8.7 ps
     - +60.8 ps, +9.8 ps
   * - flat timing, 48 path classes
     - internal +100.9 ps, ports +19.6 ps, hold +8.7 ps
     - internal +112.8 ps, ports +48.9 ps, hold +9.8 ps
   * - static drop, bank and top
     - 0.25%, 1.35%
     - 0.12%, 0.80%
   * - sensor drop at its pins, VDD and VSS
     - 0.74 mV, 0.63 mV
     - 0.73 mV, 0.62 mV
   * - synthesized cells, bank and top
     - 12,060, 14,558
     - 12,089, 14,541
   * - routed bank: cells, hold buffers, utilization
     - 17,266, 2,647, 52.9% (release 1.1's commit rebuilt)
     - 17,460, 2,625, 53.0%
   * - routed top: cells, hold buffers
     - 29,752, 1,705 (release 1.1's commit rebuilt)
     - 29,744, 1,607
   * - SLVT share, chip
     - 2.1%
     - 2.1%

Not checked in 1.2
~~~~~~~~~~~~~~~~~~

* The bank's hold buffers are 2,625, above the 2,466 that the synthesis count
  record gives for release 1.1, though below the 2,647 of release 1.1's commit
  built again with the same tools.
* The SRAM clock edge check runs in its own targets, not in the sign-off's
  bench, gate-level or mutant runs, which may not bind into the design. The
  bench never raises ``scan_en``, so the checker's shift skip is unexercised.
* The bank's delivered constraints and SPEF against the bank's own sign-off.
  The top's are read back against the top's sign-off, and 23 to 29 inputs a
  check, which no listed sign-off path starts at, are not compared.
* The DRC windows that no draw reached on release 1.2's GDS
  (``runs/drc_coverage.rst``).
* The sensor's drop on the sign-off's own maps, which hold no node on its M4
  pins (``signoff/pending``). The project's own analysis stands in.
* The sign-off's lock check prints N/A in a clean clone, since the locked
  limits lie outside the project's folder.
* R7's failing case as it stood, each rail fed every 100 um, passes at release
  1.2's power (1.57% on VDD, 1.70% on VSS, against 2.0%), so its fault now
  feeds every 150 um and fails at 3.02% and 3.52%.

Release 1.1
-----------

Release 1.1 of Jannu-BPU is release 1.0's bank and top with one functional
ECO on the routed top. It is commit 2e4bfb6 (named v1.1 in the release records). ``make signoff``
with the release bars from a clean checkout of that commit rebuilt all three
layouts and passed at each (``runs/release.rst``).

The change
~~~~~~~~~~

In release 1.0 a core reset of a single cycle let one prediction that answers
no request leave the top, with the banks' fields of ``pred_meta`` set and its
request fields zero. The top's stages take the reset one cycle before the
banks, and the prediction registers in ``rtl/bpu_response.sv`` loaded the
banks' results without the top's own last stage valid. In release 1.1 these
registers are reset while the last stage holds no request, so ``pred_valid``,
``pred_taken`` and ``pred_meta`` stay low from the cycle in which a core reset
acts until the first request after the initialization is answered, for a
reset of any length. The specification and ``doc/interface.rst`` state the
rule, and the exception is gone.

The change is made as an ECO (``runs/eco.rst``). Release 1.0's RTL and scripts
stay as they are. ``eco/rtl.patch`` and ``eco/tests.patch`` hold the RTL and
test change, ``make eco-sources`` applies them to a copy in
``build/eco/src``, and ``make eco-top`` changes release 1.0's routed top: one
inverter, placed in room taken from three fill cells, feeds the existing
reset tree of the 97 bank-fed prediction registers from the existing clear of
the request fields, and three nets are routed. The design has no spare cells,
so the change could not be metal-only. ``signoff/bpu_eco.toml`` signs it off
with the top's locked limits, a ``[frozen]`` table on release 1.0's routed top
(ports, placement, clock tree, pins, pin order, outline) and goals on what
the change needs (one cell added, none removed, resized or moved, three nets
routed).

The bench run ``core_reset`` of the patched testbench adds 24 core resets of
one to three cycles, with the last request at every stage from the request
register to the prediction register, amid back-to-back requests and updates.
It fails on release 1.0's RTL (``ERROR core_reset cycle 1438: prediction
without a request``) and passes on the ECO's, at RTL and on both netlists. The
fault ``reset_gate_reverted``, which takes the patch back, fails it too.

The hand-off now delivers the ECO's top, constraints that stand alone with
each port delay as a figure and its reference, the ``scan_en`` two-cycle path
with its reason, and a bank abstract whose pins can be reached on their own
layer and the one above (``doc/integration.rst``).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top run 16)
     - Release 1.1 (ECO E1-S2)
   * - setup at SS
     - +52.6 ps
     - +52.6 ps
   * - hold at FF
     - +8.7 ps (8.685)
     - +8.7 ps (8.693)
   * - tightest port paths at SS
     - ``axi_phase`` +52.6 ps, ``axi_rst_n`` +55.2 ps
     - the same
   * - flat timing, every path class
     - 48 of 48, ``axi_phase`` out +19.6 ps
     - 48 of 48, ``axi_phase`` out +19.6 ps
   * - static drop at the top
     - 1.35%
     - 1.35%
   * - power at the workload
     - 269.11 mW
     - 269.11 mW
   * - cells of the routed top
     - 24,954 placed, 3,511.61 um2
     - 24,955 placed, 3,511.68 um2
   * - mutants caught by the own bench
     - 29 of 30, control 19 of 20
     - 29 of 30, control 19 of 20
   * - frozen check
     - not applicable
     - 1 cell added, 0 removed, resized or moved, 3 nets rerouted
   * - faults of the review's findings
     - 13 caught; R7, R8 and C3 none
     - 15 caught (R7 and R8 on the ECO's top); C3 none

Not checked in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The DRC windows of the ECO's GDS that no draw reached
  (``runs/drc_coverage.rst``). Every window that the ECO changed was drawn.
* The release 1.0 bench in ``tb/`` on the ECO, since it expects the stray
  prediction of release 1.0's RTL. The patched bench runs instead.
* Review finding C3 has no fault that a run catches. R8's fault as first
  planned (the sensor's pads dropped from the feed points) is not caught, at
  1.03 mV on VDD and 0.96 mV on VSS against 7.0 mV, and the fault
  ``single_sensor_stack`` catches R8 instead (``doc/design_review.rst``).
* The hand-off's bank abstract is judged for pin access against the
  technology LEF's spacing table, not by a router.

Release 1.0
-----------

Release 1.0 of Jannu-BPU is the TAGE branch predictor ``bpu`` with its bank
partition ``bpu_bank``, signed off at both levels in ASAP7 at 850 MHz. It is
commit 999f528 (named v1.0 in the release records). The layouts are those of bank run R7 and top
run 16, and the whole sign-off of each level passed with the release bars.
``make signoff`` from a clean checkout of the release rebuilt both layouts
from the committed files and passed (``runs/release.rst``).

Contents of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen at commit 44f51f5
     - ``rtl/``, ``design.json``, ``designs/bpu_bank.json``
   * - Specification, interface guide, review findings
     - ``doc/specification.rst``, ``doc/interface.rst``,
       ``doc/design_review.rst``
   * - Testbenches and reference model
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints of modes ``func`` and ``shift``
     - ``constraints/``
   * - Layout flows of both levels
     - ``flow/bpu_bank/``, ``flow/bpu/``, ``tools/``
   * - Sensor views, written from the specification's figures
     - ``views/``, ``scripts/sensor_views.py``
   * - Sign-off configurations and the specification's limits
     - ``signoff/``
   * - Faults of the review's findings
     - ``tests/faults/``, ``[[fault]]`` in ``signoff/*.toml``
   * - Hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
       constraints, manifest), built by ``make handoff``
     - ``build/handoff/``, not committed
   * - Integration guide for the chip team
     - ``doc/integration.rst``
   * - Run records
     - ``runs/``

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.0
     - Run
   * - setup at SS
     - 1.176 ns, 35 ps uncertainty
     - bank +183.5 ps, top +52.6 ps, flat +100.9 ps
     - bank S7, top run 16, ``make flat-timing``
   * - hold at every corner
     - 8 ps uncertainty
     - bank +7.6 ps, top +8.7 ps, flat +8.7 ps
     - bank S7, top run 16, ``make flat-timing``
   * - flat port paths, func and shift, SS and FF
     - no negative slack
     - ``axi_phase`` out +19.6 ps, ``axi_rst_n`` in +38.9 ps (func, SS)
     - ``make flat-timing``
   * - prediction rate, latency, landing
     - 1 a cycle, 7 cycles, 128 cycles
     - 1.0, 7, 47
     - bench run workload
   * - outline
     - bank 13,800 to 14,150 um2, top at most 173,900 um2
     - 14,079 um2, 172,996 um2 (588.384 x 294.030 um)
     - bank S7, top run 16
   * - static drop
     - bank 0.5%, top 2.0%
     - 0.25%, 1.35%
     - bank S7, top run 16
   * - sensor drop at its M4 pins
     - 1% (0.7% mesh, 0.3% stack)
     - 0.105% VDD, 0.090% VSS (estimate)
     - ``make sensor-check``, own analysis
   * - SLVT share
     - 28%
     - chip 2.1%
     - ``make check-vt``
   * - power at the workload
     - none given
     - 269.1 mW, of which 32.6 mW a bank (estimate)
     - top run 16, bank S7
   * - mutants caught, own bench (release bars)
     - 85% all, 70% control
     - top 29 of 30 and 19 of 20, bank 29 of 30 and 19 of 20
     - release runs
   * - faults of the review's findings
     - each caught
     - 13 caught, R7, R8 and C3 have none
     - release runs
   * - size
     - about 206,000 cells, 56 SRAMs
     - 111,013 logic cells, 56 SRAMs
     - top run 16

Known weaknesses of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The sign-off's drop maps hold no node on the sensor's M4 pins. The sensor's
  1% is judged on the project's own static drop analysis, read from IR heat
  maps in 0.48 um bins, and ``signoff/pending`` keeps the item open with a
  ``tool:`` reason.
* A core reset of a single cycle can let one prediction of no request leave
  the top, with its request fields zero. The specification states it, and the
  core must ignore it or hold ``rst_n`` low for two cycles.
* Every path through an SRAM rests on the kit's typical-only views with a 10%
  derate, and every sensor figure on the project's own views of the sensor.
  Both are estimates.
* The design has 111,013 logic cells and 56 SRAMs at ``FILL_DEPTH`` 6, about
  half the estimate of 206,000 cells. It was neither padded nor cut.
* The global history stores 140 of its 256 bits, since no component reads
  more.
* The mutant of the initialization's row order survives at the top, since
  the specification states no order. With the release bars the sign-off
  counts only each level's own bench, the top bench, so three more mutants
  survive there that only the clock probe and the bank bench catch (top 29
  of 30, bank 29 of 30).
* The hand-off's bank abstract keeps obstructions over 313 of its own M5 pin
  shapes, since the top was routed against it. The delivered constraints
  source the sign-off's port-budget helper, and the top's Liberty leaves out
  the multicycle on ``scan_en``.

Not checked in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The DRC windows that no draw reached: 27 of the bank's 156 and 580 of the
  top's 1,770 (``runs/drc_coverage.rst``).
* Review findings R7, R8 and C3 have no fault that a run catches
  (``doc/design_review.rst``).
* The sign-off's lock check runs only in the work tree, where the locked
  limits lie beside the project. It printed N/A in the clean clone.
* Crosstalk is not timed, and power is static at the workload's activity
  from a run without cell delays, so glitch power is left out.
