ECO E2: held alarm bit, metal-only on top run T5
================================================

Release 1.5 adds ``STATUS.alarm_held`` (bit 3) to release 1.4's routed top
without a new cell: ``make eco-top`` (``flow/eco/eco.tcl``) joins spare cells
of release 1.3 into the function of ``eco/rtl.patch``, moves the used spare
flops' clock pins onto functional leaves, and routes the changed nets on M2
to M4. V4, M5 and everything above stay as top run T5 has them. The bank does
not change. This record is ECO run E2 on the start that ``make`` rebuilds from
committed files; E1 was release 1.1's functional ECO (``runs/eco.rst``).

The start
---------

The stage starts from ``build/bpu/8_final.odb``, T5 as the flow of release
1.4 rebuilds it. The release 1.4 records hold no digests of its GDS and DEF;
the rebuild's pictures equal the committed ones of T5 byte for byte, the
bank's sign-off at both grades gives release 1.4's figures (``runs/signoff.csv``),
and flat timing of the rebuilt top on its sign-off extraction gives release
1.4's figures for every path class quoted below. The digests of
this start, the ``[frozen]`` start of both ECO configurations:

.. code-block:: text

   30299fbed5d04faeb9f99dd2dc9b4d6f662c047b2c61a92dcc50c1a397c13038  build/bpu/8_final.def
   2f5efb905ab5124d1b419bd6d3f9f3d1bd58bdf7eb46c1fa9639915c91864d10  build/bpu/8_final.gds

The stage is repeatable: two runs of ``make eco-top gds-eco`` gave the same
ECO DEF (``37fb50b9...``) and GDS (``51e955ef...``).

What the stage finds
--------------------

``scripts/eco_query.py`` simulates the start's netlist with the cells'
Liberty functions on 4,096 patterns, with the AXI addresses drawn around the
listed registers, and lists every net that carries each function the change
taps. The stage then takes the candidate nearest its gate, leaving out port
nets and any net with wire above M4, since a new branch of such a net could
not be held below M5.

.. list-table::
   :header-rows: 1

   * - Function
     - Net taken
     - Candidates
   * - write accepted with strobe bit 0 and ``awaddr[11:4]`` zero
     - ``_13018_``
     - 1
   * - ``awaddr[1:0]`` zero
     - ``_13019_``
     - 1
   * - ``awaddr[3]``, ``awaddr[2]``, ``wdata[3]``
     - ``net3932``, ``net3931``, ``net3946`` (input buffers)
     - 2 each, the port nets left out
   * - AXI logic reset, asserted
     - ``net8431``
     - 2
   * - read address not ``STATUS``
     - ``_12950_``
     - 1
   * - read accepted, out of reset
     - ``_12936_``
     - 1
   * - ``status_alarm``, inverted
     - ``net133`` (``net10156`` has M5)
     - 5
   * - ``control_reset_n``
     - ``net1717`` in the spine, repeated by ``spare_33_buf`` (the only
       candidate in the south margin, ``net5863``, has M5 to M7)
     - 8

Spare cells used
----------------

Three spare flops and sixteen spare gates, in the south margin beside the AXI
registers (x = 179 to 295 um, y = 11 um) and one buffer in the spine:

.. list-table::
   :header-rows: 1

   * - Register or function
     - Cells
     - Pins
   * - ``alarm_clear`` (``axi_clk``)
     - ``spare_6_flop``
     - D from the decode, QN to ``spare_6_inv0``
   * - write decode
     - ``spare_6_nand1``, ``spare_6_nand0``, ``spare_6_nor1``,
       ``spare_6_nor0``, ``spare_7_nand0``, ``spare_6_inv1``
     - NAND(``_13018_``, ``_13019_``), NAND(``awaddr[3]``, ``wdata[3]``),
       NOR of both, NOR(``awaddr[2]``, reset), NAND of the two NORs, inverter
   * - ``alarm_clear`` true
     - ``spare_6_inv0``
     - A from ``spare_6_flop/QN``
   * - ``alarm_clear_seen`` (``clk``)
     - ``spare_10_flop``
     - D from ``spare_6_inv0``
   * - ``alarm_held`` (``clk``)
     - ``spare_9_flop``, ``spare_9_nand1``, ``spare_9_inv1``,
       ``spare_9_nand0``, ``spare_9_inv0``, ``spare_9_aoi``
     - clear now = NAND(clear, seen inverted); keep = NAND(held, clear now
       inverted); D = AOI22(A1 alarm inverted, A2 keep inverted, B1 = B2 =
       core reset asserted)
   * - core reset repeater
     - ``spare_33_buf``
     - A from ``net1717``, 150 um to ``spare_9_inv0``
   * - read data bit 3
     - ``spare_7_nor0``, ``spare_6_aoi``, ``spare_7_inv0``
     - NOR(not ``STATUS``, held inverted); AOI22(A1 that, A2 read accepted,
       B1 = B2 = the release 1.4 term ``_12971_``); inverter to
       ``axi_rdata[3]``'s D

.. figure:: ../doc/images/bpu_eco.png
   :width: 100%

   The ECO's new nets in the south margin, x = 161 to 299 um (``make
   eco-top``, ``flow/eco/picture.tcl``). The core reset's repeated net rises
   at the right edge into the channel between banks 5 and 6.

Both inputs of every AND term of a used gate are driven, and the two AOI22s
join their B inputs (review finding R21); no used gate keeps an input on a
tie cell. The unused gates of the used modules stay on their ties.

Clock pins moved
----------------

Each used flop's clock pin is cut from its own spare clock net and joined in
metal to a functional leaf of its clock. Within 40 um the stage takes a leaf
without port registers, else the one whose registers keep the most setup
slack at SS, since the moved pin delays its leaf. ``spare_9_flop`` and
``spare_10_flop`` follow each other on their chain up to the functional
``axi_phase`` register, and ``spare_6_flop`` is followed by
``u_region_tracker.landing_count[1]``, so no unused spare moved with them
(review finding R20).

.. list-table:: Clock arrival less the mean of the functional registers of its clock, ps (``make eco-arrivals``, extracted wires)
   :header-rows: 1

   * - Flop
     - Leaf after the move
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``spare_6_flop``
     - ``clknet_leaf_0__05042_`` (``axi_clk``, 11 port registers)
     - -21.6 on ``clk``
     - +2.2 on ``axi_clk``
     - -7.0 on ``clk``
     - +1.6 on ``axi_clk``
   * - ``spare_9_flop``
     - ``clknet_leaf_112_clk`` (``sensor_alarm`` alone)
     - -9.3
     - -3.4
     - +3.6
     - +7.3
   * - ``spare_10_flop``
     - ``clknet_leaf_112_clk``
     - -13.5
     - -4.6
     - +1.1
     - +6.1

These three lay in the south margin near their leaves and lagged little; the
lags of 257 ps at SS and 135 ps at FF belong to spare flops far from any leaf
(``runs/spare_flops_t5.tsv``). The two leaves of ``clk`` within reach each
clock one port register, ``axi_phase`` and ``sensor_alarm``. A first run put
the two flops on ``axi_phase``'s leaf, which took 12.1 ps of setup from that
output (+15.0 ps at SS at 900 MHz in the flow's timing); the stage now picks
the leaf by slack, and ``sensor_alarm`` loses 13.2 ps of its 447.8 ps there.

Nets and wire
-------------

``scripts/eco_wires.py`` compares the ECO's DEF with the start's, net by net,
and fails on a change above M4 (``make eco-wires-case`` shows it failing with
the limit at M3). 40 nets changed, 0 above M4; no other net moved.

.. code-block:: text

   22 new nets (eco_*), on M1 to M4
   18 rewired: the 10 tapped nets, _12971_ (off axi_rdata[3]/D), the three spare flops'
      QN nets, the two leaves and the three spare clock nets, each on M1 to M4,
      and the ties spare_6_low, spare_7_low, spare_9_low, spare_10_low, spare_33_low
   wire length added less removed, um: M2 +69.0, M3 +209.4, M4 +437.7

A first run routed the changed nets with the router's normal layers and put
16 of them on M5 or M6. Lowering the router's top layer to M4 rerouted 10,931
nets, and marking every other net as not to be touched still rerouted 10,967. Giving only the changed
nets the layer range M2 to M4 (``set_net_routing``) kept them there, and the
router then rerouted every net that already had wire above M4 (``net5863``
and ``net10156``); the stage therefore taps only nets whose wire stays on M1
to M4.

Paths before and after
----------------------

``make eco-timing`` times the touched paths on the start and on the ECO with
the flow's extraction, in each mode at both grades. From
``build/bpu_eco/reports/eco_timing.rpt`` (ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - 850 MHz before / after
     - 900 MHz before / after
     - shift before / after
   * - ``axi_rst_n`` in
     - setup SS
     - +59.1 / +58.8
     - -5.9 / -6.2
     - +5,799.1 / +5,799.2
   * - ``axi_rst_n`` in
     - hold FF
     - -5.0 / -4.9
     - -5.0 / -4.9
     - +4.7 / +4.7
   * - ``axi_phase`` out
     - setup SS
     - +80.0 / +80.0
     - +15.0 / +15.0
     - +5,844.0 / +5,844.0
   * - ``sensor_alarm`` out
     - setup SS
     - +512.8 / +499.6
     - +447.8 / +434.6
     - 
   * - ``alarm_clear`` D (from the AXI ports)
     - setup SS / hold FF
     - +973.2 / +42.0
     - +843.2 / +42.0
     - hold +51.6
   * - ``alarm_clear_seen`` D
     - setup SS / hold FF
     - +921.7 / +40.8
     - +856.7 / +40.8
     - hold +40.8
   * - ``alarm_held`` D
     - setup SS / hold FF
     - +728.6 / +47.9
     - +663.6 / +47.9
     - hold +47.9
   * - ``axi_rdata[3]`` D
     - setup SS
     - +987.7 / +797.1
     - +857.7 / +732.1
     - 
   * - shift into ``spare_9_flop`` (from ``spare_8_flop``)
     - hold FF
     - 
     - 
     - +15.4 / +11.7
   * - shift out of ``spare_6_flop``, ``spare_9_flop``, ``spare_10_flop``
     - hold FF
     - 
     - 
     - +14.7 / +14.9, +21.6 / +44.6, +13.7 / +33.0

The flow's timer reads the AXI reset with no reconvergence credit and without
the sign-off's view of the shift mode, which is why its own figures for
``axi_rst_n`` are negative (``README.md``, Known weaknesses); it moves by at
most 0.3 ps. No path needed a hold mend: the least hold on a touched path is
+11.7 ps at FF in the shift mode, over the flow's 10 ps margin, and no spare
buffer or longer route was added for hold.

Flat timing and the AXI reset
-----------------------------

Flat timing of both levels on the sign-off's parasitics passes all 48 path
classes at both grades, before (T5, ``make verify`` and ``make verify-900``)
and after (``make verify-eco``, ``make verify-eco-900``); the figures below
are those of release 1.5's clean release run (``runs/release.rst``), which
ran all four. The AXI reset's window, set by hand in the hold stage, moves by
0.3 ps at most:

.. list-table:: ``axi_rst_n`` into ``axi_reset_port_n``, flat timing (ps)
   :header-rows: 1

   * - Check
     - T5
     - E2
   * - setup at SS, ``func``, 850 MHz
     - +91.1
     - +90.9
   * - setup at SS, ``func``, 900 MHz
     - +26.1
     - +25.9
   * - setup at FF, ``func``, 850 MHz
     - +140.1
     - +140.0
   * - setup at FF, ``func``, 900 MHz
     - +75.1
     - +75.0
   * - hold at SS, ``func``, both grades
     - +24.6
     - +24.9
   * - hold at FF, ``func``, both grades
     - +13.9
     - +14.0
   * - hold at FF, ``shift``
     - +25.7
     - +25.6
   * - setup at SS, ``shift``
     - over 5.4 ns
     - over 5.4 ns

Inside the top the worst setup stays +134.6 ps at 850 MHz and +69.6 ps at
900 MHz, ``axi_phase`` +97.6 and +32.6 ps, and the worst hold +6.0 ps (a
scan hop between two spare flops that the ECO does not use). The ECO's 850
MHz flat timing read the parasitics of its 900 MHz sign-off run, because the
stage was run once more, with the same DEF and GDS digests, after the 850 MHz
run; both runs extracted the same DEF.

Bench and mutants
-----------------

``eco/tests.patch`` adds the checks of the held bit to the bench runs
``registers``, ``core_reset`` and ``axi_reset``. On release 1.4's RTL those
three runs fail (``STATUS.alarm_held read 0, expected 1 with the alarm live``)
and the other nine pass; on the patched RTL all twelve pass in 4.4 s. ``make
eco-mutants`` makes 80 mutants of the lines that ``eco/rtl.patch`` adds (the
copy of the request, the held bit's reset and next state, the request's
reset, terms and address bits, the read data) and the three runs catch all
80. The first draw left one survivor, the clear request without the AXI
reset, which a write offered in the last AXI cycle before the reset reaches
the slave now catches. The sign-off's own draw over the whole design caught 30 of
30 and 19 of 20 in control logic at 850 MHz.

Sign-off
--------

Both configurations include the locked limits of their grade, take the
bank's verdict and power from the ``bpu_bank`` and ``bpu_bank_900`` runs, and
keep ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and
``base_layers`` of the start with V4 to V9, M5 to M9 and Pad unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - T5, release 1.4
     - E2 at 850 MHz
     - E2 at 900 MHz
   * - verdict
     - PASS
     - ``SIGNOFF PASS bpu_eco: 32 passed``
     - ``SIGNOFF PASS bpu_eco_900: 32 passed``
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (at most 48)
     - 
     - 40
     - 40
   * - setup at SS
     - +105.3 / +40.3 ps
     - +105.1 ps
     - +40.1 ps
   * - hold
     - +5.5 ps
     - +6.0 ps
     - +6.0 ps
   * - port registers' clocks at SS, from their mean
     - 18.3 ps
     - 18.2 ps
     - 18.2 ps
   * - power at the workload
     - 165.15 / 174.43 mW
     - 165.15 mW
     - 174.43 mW
   * - wire length
     - 408,419 um
     - 409,135 um
     - 409,135 um

The 900 MHz run (``signoff run signoff/bpu_eco_900.toml --record``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  bench        15 of 15 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 83 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 120 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  gatesim      24 of 24 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  frozen       18 of 18 items passed, 257 s
   PASS  parasitics   3 of 3 items passed, 414 s
   PASS  electrical   13 of 13 items passed, 415 s
   PASS  slack        36 of 36 items passed, 416 s
   PASS  corners      11 of 11 items passed, 420 s
   PASS  crossings    2 of 2 items passed, 444 s
   PASS  placement    4 of 4 items passed, 465 s
   PASS  power        3 of 3 items passed, 538 s
   PASS  lvs          7 of 7 items passed, 646 s
   PASS  grid         7 of 7 items passed, 789 s
   PASS  mutants      2 of 2 items passed, 790 s
   PASS  exceptions   3 of 3 items passed, 803 s
   PASS  constrained  19 of 19 items passed, 804 s
   PASS  clocks       16 of 16 items passed, 804 s
   PASS  sdc          20 of 20 items passed, 804 s
   PASS  macros       11 of 11 items passed, 824 s
   PASS  routing      6 of 6 items passed, 1359 s
   PASS  ir           2 of 2 items passed, 1373 s
   PASS  drc          3 of 3 items passed, 1386 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 127 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu_eco_900: 32 passed; not applicable: antenna, record

Readings for the integration guide
----------------------------------

The integration guide had kept figures of top run 16, bank run R7 and
release 1.3's runs where the delivered layouts are E2 and B4. Its figures
were read again from the reports of the delivered layouts, rebuilt from
commit 257944e (B4, T5 and E2 DEF and GDS equal to the digests above) and
signed off with ``make signoff-bank signoff-eco signoff-bank-900
signoff-eco-900`` (all four ``SIGNOFF PASS``), then ``make verify-eco``,
``make handoff`` (211 of 211), ``make scan-bank``, ``make
check-floorplan-bank``, ``make check-floorplan-top
TOP_CHECKED_DEF=build/bpu_eco/8_final.def`` and ``make clock-arrivals`` on
E2, which wrote ``runs/spare_flops_e2.tsv``. Lines from the reports:

.. code-block:: text

   port_skew/func/SS/clk : 0.018233 ns (at most 0.0588), axi_reset_port_n$_DFF_P_/CLK at 0.4531, mean 0.4713
   slew/func/TT : 56.307 ps (at most 60), u_response.pred_meta[69]$_SDFF_PP0_/CLK
   drop/VDD : 0.80671 % (at most 2), 5.65 mV at u_bank3 (506.115, 221.706)
   drop/VSS : 0.76771 % (at most 2), 5.37 mV at u_bank4 (88.803, 70.884)
   bank drop/VDD : 0.11486 % (at most 0.5), 0.804 mV; drop/VSS : 0.12157 %, 0.851 mV
   clk at SS: u_response.pred_meta[60]$_SDFF_PP0_/CLK 437.682 ps early and 505.346 ps late, mean of the registers 471.3 ps;
     sign-off u_region_tracker.g_slot[24].region[13]$_DFF_P_/CLK 435.295 ps early and 507.271 ps late
   axi_clk at SS: ... source 360.227 ps early and 414.772 ps late
   top/func 850 MHz SS: setup slack with the delivered constraints within 5 ps of the sign-off's
     (422 ports compared, from -1.971 ps at fetch_ready to +1.871 ps at fetch_addr[0])

.. list-table:: Integration guide figures that changed
   :header-rows: 1

   * - Figure
     - Before (run)
     - Delivered layouts
   * - top registers on ``clk`` at SS, mean, spread
     - 480.3, 25.3 ps (top run 16)
     - 470.1, 32.2 ps (E2, functional registers)
   * - ``axi_clk`` sinks at SS, mean, spread
     - 97, 487.4, 1.5 ps (top run 16)
     - 98, 447.4, 3.2 ps (E2)
   * - static drop at the top, VDD and VSS
     - 1.35%, 1.28% (top run 16)
     - 0.81%, 0.77% (E2)
   * - static drop in a bank, VDD and VSS
     - 0.23%, 0.25% (S7)
     - 0.11%, 0.12% (B4)
   * - sensor interface at SS, ``config`` and alarm
     - +588.6, +435.7 ps (a clean run that the guide did not name)
     - +615.4, +664.0 ps (E2)
   * - flat timing of ``axi_phase`` and ``axi_rst_n`` at SS
     - +19.6, +38.9 ps (top run 16)
     - +97.6, +90.9 ps (E2)
   * - ``rst_n`` pin
     - y = 115.020 (top run 16)
     - y = 9.324 (E2)
   * - M7 wire of the top
     - 13,036 um (top run 16)
     - 21,353 um (E2)

Three figures are not given by these reports, and the guide now says so
instead of quoting an older run: the arrival at the bank clock pins, the
reconvergence credit of ``axi_rst_n``, and the top's ``scan_out`` slack with
the delivered bank views in place. The guide's claim that only the AXI and
scan nets cross the banks on M7 did not hold: 81 nets of E2's final DEF have
M7 wire over a bank beyond its pin strip, buffered signal nets and clock nets
among them.

Not checked
-----------

* DRC windows: the ECO's wiring touches 37 of the top's 1,770 windows of
  10 um (``runs/eco_windows_1_5.txt``, written by ``scripts/eco_wires.py``).
  The two whole sign-off runs and seeds 1 to 11 (``signoff run
  signoff/bpu_eco.toml --only drc --seed N``, 40 to 62 minutes each at 3
  cores) drew 1,466 windows of the ECO's GDS and passed, and reached 29 of the
  37 (``runs/drc_windows_eco_1_5.txt``; seeds 5 to 11 were added to the list
  of the earlier runs with its ``--before`` option, since those runs' folders
  were gone). Each draw takes a fifth of the windows at random, so every
  seed reaches fewer new ones; seeds beyond 11 were not run. The 8
  windows not drawn, four in the channel between banks 5 and 6 that the core
  reset's repeated net follows (column 29, rows 6, 7, 11 and 12), two beside
  it (columns 27 and 28, row 12) and two in the south margin at x = 249 to
  269 um (columns 25 and 26), are unchecked on the ECO's GDS.
* The bench of release 1.4 in ``tb/`` is not run on the ECO, since it reads
  bit 3 of ``STATUS`` as zero; the ECO's configurations run the patched
  bench.
