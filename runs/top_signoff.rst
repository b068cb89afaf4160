Top sign-off excerpts
=====================

These lines are taken from the whole run of ``signoff run signoff/bpu.toml``
on run 14 of ``runs/top_runs.rst``, with the bank's views and GDS that its own
passed run judged. Every check passed but two: the DRC markers lie inside the
bank's GDS, and the top's figures are not recorded yet.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 745 s
           note: timed by the project's Liberty views as given, not flat: bpu_bank, droop_sensor
   PASS  power        3 of 3 items passed, 751 s
           note: each bpu_bank counts with the 32.6 mW of its own run
   PASS  clocks       16 of 16 items passed, 1025 s
   PASS  ir           2 of 2 items passed, 1375 s
           note: static, with ideal supplies: VDD at the 875 points of power.sources; VSS at the 900 points of power.sources
   PASS  routing      6 of 6 items passed, 1488 s
   PASS  lvs          7 of 7 items passed, 656 s
           note: traced to their pins, and not checked inside: bpu_bank
   FAIL  drc          3 of 4 items passed, 1486 s
           fail rule/M4.W.3: 10298 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (166.21, 17.99) in bpu, (166.43, 17.99) in bpu, (169.31, 17.99) in bpu and 10295 more; stock blocks have none
           note: the deck ran on 354 of the die's 1770 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bpu: run once with --record, and commit it
   figures: bench_predictions_per_cycle=1 bench_prediction_latency_cycles=7 bench_prefetch_landing_cycles=47 synth_cells=14558 die_area_um2=1.73e+05 core_area_um2=1.7205e+05 cell_area_um2=3588.9 wire_length_um=3.7692e+05 power_mw=269.13 period_ns=1.176 setup_slack_ns=0.052789 hold_slack_ns=0.009098 timed_endpoints=20406 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL bpu (not signed off): 28 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, faults

Items that bound the margins:

.. code-block:: text

   setup/func/SS 0.052789 ns (at least 0), axi_rst_n to axi_reset_port_n$_DFF_P_/D
   output_setup/func/SS 0.076648 ns (at least 0), u_clock_divider.axi_phase$_DFF_P_/QN to axi_phase
   hold/func/FF 0.009098 ns (at least 0), u_region_tracker.group_owner_generation[74]$_DFFE_PP_/QN to u_region_tracker.group_owner_generation[73]$_DFFE_PP_/SI
   output_hold/func/FF 0.038692 ns (at least 0), u_axi_slave.axi_bresp[1]$_SDFFE_PP0P_/QN to axi_bresp[1]
   port_skew/func/SS/clk 0.020998 ns (at most 0.0588), sensor_alarm$_SDFF_PP0_/CLK at 0.434, mean 0.455; 0 of 327 port registers over
   slew/func/TT 34.338 ps (at most 60), u_response.pred_meta[55]$_SDFF_PP0_/CLK; 0 of 4224 pins over
   drop/VDD 1.3499 % (at most 2), 9.45 mV at u_bank3 (506.115, 221.706)
   drop/VSS 1.2833 % (at most 2), 8.98 mV at u_bank4 (88.803, 70.884)
