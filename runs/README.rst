Runs
====

This table lists every layout and sign-off run that decided something, at
both levels. Setup slack (WNS) and TNS are at the slow corner (SS) and hold at
the fast corner (FF) unless the record says otherwise, in ps. Overflow is that
of global route (for release 1.2, the gcells over capacity in its congestion
report after repair, which detailed routing then cleared), DRC counts the router's violations or the sign-off deck's
markers beyond those of stock blocks (``top_runs.rst`` gives the router's and
the sign-off routing check's counts instead), and area is the standard-cell area in um2. The
records give the failing paths or report lines, the diagnosis, the fix and the
figures before and after:

* ``synthesis_count.rst``: cell counts at each ``FILL_DEPTH`` and the choice of 6
* ``bank_runs.rst`` and ``bpu_bank_signoff.rst``: the bank's runs and sign-off
* ``top_runs.rst`` and ``top_signoff.rst``: the top's runs and sign-off
* ``clean_run.rst``: ``make signoff`` from a clean checkout, both levels
* ``closure_runs.rst``: the outline goals, flat timing of every path, the
  sensor's drop at its M4 pins, the mutants' tests and the review's faults
* ``drc_coverage.rst``, ``drc_windows_bank.txt``, ``drc_windows_top.txt``,
  and the ``_1_2`` and ``_1_3`` lists of releases 1.2 and 1.3: the DRC windows
  that the draws reached, and those that none did
* ``eco.rst``: the functional ECO on the routed top (ECO E1) and its
  sign-off
* ``eco_held_alarm.rst``: release 1.5, the metal-only ECO of the held alarm
  on top run T5 (ECO E2): what it taps, the spare cells and clock pins, the
  nets and layers, the paths before and after, its sign-off and DRC windows;
  ``drc_windows_eco_1_5.txt`` lists the windows that its draws reached,
  ``spare_flops_t5.tsv`` and ``spare_flops_e2.tsv`` give every spare flop's
  clock lag on T5 and E2, and the readings of E2 and B4 behind the
  integration guide's figures
* ``sram_clock_gating.rst``: release 1.2, each SRAM's clock gated by its chip
  enable: release 1.1's power by group, the enables' duty and the prediction,
  the bank and top runs, and power measured against the prediction;
  ``sram_duty.txt`` and ``sram_duty.tsv`` hold the duty
* ``hold_buffers_1_2.rst``: release 1.2's hold buffers by the pin they
  protect and the check that needs them
* ``hold_buffers_1_3.rst``: release 1.3, the SRAM clock lead and its trials,
  the scan chains by clock leaf, the port registers, the spare cells, and the
  hold buffers by class before and after
* ``cell_models.rst``: the kit's flop models that race in the simulator, and
  the models written from Liberty
* ``speed_grade_900.rst``: release 1.4, the 900 MHz grade: its power goals,
  release 1.3 under its constraints, hold repaired last, the AXI ports on the
  core clock, the layouts and their sign-off at both grades, the fastest
  clocks, the hold buffers by class, the port registers' clocks and the spare
  flops
* ``release.rst``: the release runs and the clean checkouts of releases 1.0,
  1.1, 1.2, 1.3 and 1.4
* ``checks_1_5.rst``: the bank's utilization bounds and the coverage of
  release 1.5's RTL in continuous integration, restored after release 1.5
* ``signoff.csv``: the figures that the sign-off's record check holds the
  design to, written by ``signoff run --record``

Every slack on a path through an SRAM rests on the kit's typical-only views,
so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - bank P1, outline at the wall column
     - placement
     - 235.7
     - 0
     - ideal clock
     -
     -
     - 1965
   * - bank C1, SRAM clocks hung on leaf nets
     - clock tree, stopped
     - 21.5
     - 0
     - -211.3
     -
     -
     - 2278
   * - bank C4, SRAMs on the clock during the tree
     - clock tree
     - 180.5
     - 0
     - 6.1
     -
     -
     - 2135
   * - bank R1, stacked macros abutting
     - detailed route
     - 168.1
     - 0
     -
     - 0
     - 3
     - 2180
   * - bank R2, a row between stacked macros
     - final
     - 153.0
     - 0
     - 7.9
     - 0
     - 0
     -
   * - bank R3, input buffers, scan outputs cleaned
     - final
     - 178.8
     - 0
     - 6.0
     - 0
     - 0
     - 2208
   * - bank R6, M5 straps every 2.88 um, hold margin 10 ps
     - final
     - 175.5
     - 0
     - 7.8
     - 0
     - 0
     - 2226
   * - bank S5, sign-off of R6
     - sign-off, PASS
     - 186.2
     - 0
     - 7.5
     - 0
     - 0
     - 2173
   * - bank S7, one cut and a 72 nm M4 pad on each SRAM supply crossing
     - sign-off, PASS
     - 183.5
     - 0
     - 7.6
     - 0
     - 0
     - 2173
   * - top 1, the placed bank's views
     - clock tree
     - 9.4
     - -55
     - -23.3
     -
     -
     -
   * - top 3, routed bank, 588.4 x 294.0 um
     - final
     - 9.6
     - 0
     - 9.6
     - 0
     - 0
     -
   * - top 4, M6 blocked over the whole bank
     - detailed route
     - 3.6
     - 0
     - 10.1
     - 0
     - 217
     -
   * - top 8, M7 straps short of the pin edges
     - final
     - 9.9
     - 0
     - 8.2
     - 0
     - 0
     -
   * - top 11, clock trunk in the centre channel
     - sign-off
     - 28.5
     - 0
     - 9.1
     - 0
     - 10,418
     - 3522
   * - top 13, the banks' power counted
     - sign-off
     - 
     - 0
     -
     - 0
     - 10,418
     -
   * - top 14, eight 2 um mesh straps a bump, M7 at 2.7 um
     - sign-off
     - 52.8
     - 0
     - 9.1
     - 0
     - 10,298
     - 3522
   * - top 16, bank S7, sensor supply bars of 264 nm
     - sign-off
     - 52.6
     - 0
     - 8.7
     - 0
     - 0
     - 3512
   * - both levels from a clean checkout (``make signoff``)
     - sign-off, PASS at both
     - 52.6
     - 0
     - 8.7
     - 0
     - 0
     - 3512
   * - bank S8, outline goal
     - sign-off, PASS
     - 183.5
     - 0
     - 7.6
     - 0
     - 0
     - 2173
   * - bank S9 and top run 16, release bars
     - sign-off, PASS at both
     - 52.6
     - 0
     - 8.7
     - 0
     - 0
     - 3512
   * - release 1.0 from a clean checkout (``make signoff``, release bars)
     - sign-off, PASS at both
     - 52.6
     - 0
     - 8.7
     - 0
     - 0
     - 3512
   * - ECO E1 tries 1 and 2, two cells on ``pred_valid`` alone
     - routed; the bench's new check failed on ``pred_meta``
     - 52.6
     - 0
     - 8.7
     - 0
     - 0
     - 3512
   * - ECO E1 try 3, inverter beside the reset tree's buffer
     - routed, one other net moved; not kept
     -
     -
     -
     - 0
     - 0
     - 3512
   * - ECO E1 (try 4), sign-off E1-S2
     - sign-off, PASS
     - 52.6
     - 0
     - 8.7
     - 0
     - 0
     - 3512
   * - release 1.1 from a clean checkout (``make signoff``, release bars)
     - sign-off, PASS at the bank, the top and the ECO
     - 52.6
     - 0
     - 8.7
     - 0
     - 0
     - 3512
   * - bank B0, SRAM clock gates, pins placed by the tool, outline sized anew
     - routed; pins and outline differ from release 1.1
     - 88.0 (flow)
     - 0
     - 6.6 (flow)
     -
     - 0
     - 
   * - bank B1, release 1.1's pins and outline, gates moved to their pins
     - routed, 2,932 hold buffers; not kept
     - 170.9 (flow)
     - 0
     - 10.6 (flow)
     -
     - 0
     -
   * - top T1, on bank B1
     - sign-off, levels and record failed (the bank's record)
     - 63.0
     - 0
     - 8.6
     -
     - 0
     - 3556
   * - bank B2, gates where the placer puts them, sign-off with ``--record``
     - sign-off, PASS
     - 187.0
     - 0
     - 9.9
     - 45
     - 0
     - 2187
   * - top T2, on bank B2, sign-off with ``--record``
     - sign-off, PASS
     - 60.8
     - 0
     - 9.8
     - 66
     - 0
     - 3516
   * - release 1.2 from a clean checkout (``make signoff``, release bars)
     - sign-off, PASS at both; layouts equal to B2 and T2
     - 60.8
     - 0
     - 9.8
     - 66
     - 0
     - 3516
   * - bank L0 to L5, SRAM lead trials on B3's placement (``hold_buffers_1_3.rst``)
     - clock tree; not kept
     - 68.9 to 161.8 (flow)
     - 0
     -
     -
     -
     -
   * - bank B3, first try: a spare flop's clock net named as its buffer
     - sign-off, gate-level build stopped (net and cell of one name)
     -
     -
     -
     -
     -
     -
   * - bank B3, second try: spare flops on gated leaves
     - ``--only equiv``: 8 of 15 spare flops undecided
     -
     -
     -
     -
     -
     -
   * - top T3, first try: spare flops far from their leaf on one buffer
     - sign-off, clocks failed (182 ps clock slew at TT on ``spare_86_flop``)
     - 63.4
     - 0
     - 9.8
     -
     - 0
     - 3608
   * - bank B3, spare clocks repeated every 60 um, sign-off with ``--record``
     - sign-off, PASS; 718 hold buffers
     - 215.6
     - 0
     - 10.3
     - 21
     - 0
     - 2058
   * - top T3, on bank B3, sign-off with ``--record``
     - sign-off, PASS; 1,329 hold buffers
     - 51.2
     - 0
     - 10.0
     - 182
     - 0
     - 3644
   * - release 1.3's B3 and T3 under the 900 MHz constraints (``speed_grade_900.rst``)
     - ``--only timing``; bank passes, top fails on ``axi_rst_n``
     - 150.6 / -13.8
     - 0 / -13.8
     - 10.3 / 10.0
     -
     -
     -
   * - bank at 900 MHz with release 1.3's flow, then its three hold causes one at a time (``speed_grade_900.rst``)
     - final; 813, 592, 549 and 299 hold buffers; not kept
     - 143.5 to 101.1 (flow)
     - 0
     - 7.8 to 10.4 (flow)
     -
     -
     -
   * - top T4a to T4, hold stage and AXI ports at 900 MHz; a setup repair taken back whole for a hold miss on ``axi_rst_n``
     - final; not kept
     - -174.0 to 8.8 (flow)
     -
     -
     -
     -
     -
   * - top T4, sign-off at 900 MHz, stopped
     - slack failed: hold in shift on ``axi_rst_n``, -4.7 at TT
     - 
     -
     - -4.7
     -
     -
     -
   * - top port-register clock trials on T5's placement (``speed_grade_900.rst``)
     - clock tree and a clock check; not kept
     - 
     -
     -
     -
     -
     -
   * - bank B4, sign-off at 850 and 900 MHz with ``--record``
     - sign-off, PASS at both; 236 hold buffers
     - 187.5 / 122.5
     - 0
     - 5.8
     -
     - 0
     - 2008
   * - top T5, on bank B4, sign-off at 850 and 900 MHz with ``--record``
     - sign-off, PASS at both; 473 hold buffers
     - 105.3 / 40.3
     - 0
     - 5.5
     -
     - 0
     - 3572
   * - ECO E2 on top T5 (release 1.5), sign-off at 850 and 900 MHz with ``--record``
     - sign-off, PASS at both; no cell added, 40 nets on M1 to M4
     - 105.1 / 40.1
     - 0
     - 6.0
     -
     - 0
     - 3572
