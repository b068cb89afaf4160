Top sign-off excerpts
=====================

These lines are taken from the whole run of ``signoff run signoff/bpu.toml``
that ``make signoff`` made on a clean checkout of commit c28524a
(``runs/clean_run.rst``). The layout is run 16 of ``runs/top_runs.rst``, and
the bank's views and GDS are those of its run S7, which the same
``make signoff`` had judged just before. The record check compared the run's
figures with ``runs/signoff.csv``, written by the work tree's run of the same
layout, and every figure matched.

.. code-block:: text

   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 41 s
           note: cells inside bpu_bank, droop_sensor are not counted
   PASS  structure    7 of 7 items passed, 42 s
           note: unread inputs that are listed: 31
   PASS  bench        15 of 15 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 80 s
           note: compared only with scan_en = 0, u_bank*/scan_in* = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  design       14 of 14 items passed, 90 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 96 s
           note: compared only with scan_en = 0, u_bank*/scan_in* = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  coverage     3 of 3 items passed, 120 s
           note: 5 points in constant functions, or in code that constants switch off, are not counted
   PASS  placement    4 of 4 items passed, 148 s
   PASS  gatesim      24 of 24 items passed, 155 s
   PASS  power        3 of 3 items passed, 470 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each bpu_bank counts with the 32.6 mW of its own run
           note: the power of droop_sensor is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  mutants      2 of 2 items passed, 497 s
           note: all: set aside by rule, without proof, and redrawn: 22. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 7 (all): rtl/bpu_clock_gate.sv:10: u_bank0.u_fill.g_lane[0].u_lane.g_context[0].u_data.u_clock_gate.test_enable inverted at pin SE of u_bank7.g_table_data[0].u_data.u_clock_gate.u_cell
           note: survivor 97 (control): rtl/bpu_bank_arbiter.sv:112: '!init_row[7]' inverted, in the logic of u_bank0.u_arbiter.table_enable
   PASS  grid         7 of 7 items passed, 601 s
   PASS  lvs          7 of 7 items passed, 648 s
           note: black boxes with no layout, taken as their LEF pins: droop_sensor
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: bpu_bank
   PASS  crossings    2 of 2 items passed, 648 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  macros       11 of 11 items passed, 710 s
           note: fakeram_256x64 is not placed at this level, so its views were not compared
           note: fakeram7_128x64 is not placed at this level, so its views were not compared
           note: fakeram_256x128 is not placed at this level, so its views were not compared
   PASS  electrical   13 of 13 items passed, 783 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 784 s
   PASS  corners      11 of 11 items passed, 784 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 785 s
           note: timed by the project's Liberty views as given, not flat: bpu_bank, droop_sensor
   PASS  exceptions   3 of 3 items passed, 1066 s
   PASS  clocks       16 of 16 items passed, 1066 s
   PASS  constrained  19 of 19 items passed, 1066 s
   PASS  sdc          20 of 20 items passed, 1067 s
   PASS  ir           2 of 2 items passed, 1111 s
           note: static, with ideal supplies: VDD at the 875 points of power.sources; VSS at the 900 points of power.sources
   PASS  drc          3 of 3 items passed, 1408 s
           note: black boxes with no layout, taken as their LEF pins: droop_sensor
           note: the deck ran on 354 of the die's 1770 windows; --seed draws others
           note: 846083 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 1476 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_predictions_per_cycle=1 bench_prediction_latency_cycles=7 bench_prefetch_landing_cycles=47 synth_cells=14558 die_area_um2=1.73e+05 core_area_um2=1.7205e+05 cell_area_um2=3511.6 wire_length_um=3.7779e+05 power_mw=269.11 period_ns=1.176 setup_slack_ns=0.052633 hold_slack_ns=0.008685 timed_endpoints=20406 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bpu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Items that bound the margins:

.. code-block:: text

   setup/func/SS 0.055204 ns (at least 0), axi_rst_n to axi_reset_port_n$_DFF_P_/D
   output_setup/func/SS 0.052633 ns (at least 0), u_clock_divider.axi_phase$_DFF_P_/QN to axi_phase
   hold/func/SS 0.01483 ns (at least 0), scan_in[1] to u_update_steer.update[17]$_DFF_P_/SI
   hold/func/FF 0.008685 ns (at least 0), u_response.stage_valid[3]$_SDFF_PP0_/QN to u_response.g_stage[2].meta[32]$_DFF_P_/SI
   output_hold/func/FF 0.038479 ns (at least 0), u_axi_slave.axi_bresp[1]$_SDFFE_PP0P_/QN to axi_bresp[1]
   port_skew/func/SS/clk 0.015603 ns (at most 0.0588), sensor_alarm$_SDFF_PP0_/CLK at 0.4959, mean 0.4803; 0 of 327 port registers over
   slew/func/TT 30.828 ps (at most 60), u_region_tracker.g_slot[21].region[8]$_DFF_P_/CLK; 0 of 4224 pins over
   drop/VDD 1.3499 % (at most 2), 9.45 mV at u_bank3 (506.115, 221.706)
   drop/VSS 1.2831 % (at most 2), 8.98 mV at u_bank4 (88.803, 70.884)
