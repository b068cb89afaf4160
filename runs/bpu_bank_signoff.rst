Bank sign-off excerpts
======================

These lines are taken from the whole run ``signoff run signoff/bpu_bank.toml
--record`` on the routed bank at ``FILL_DEPTH`` 6, after the four testbench
runs that catch the surviving mutants were added (run S5 in
``runs/bank_runs.rst``). Its figures are in ``runs/signoff.csv``. Paths through
the SRAMs rest on their typical-only views, so those slacks are estimates.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 25 s
   PASS  placement    4 of 4 items passed, 25 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  crossings    2 of 2 items passed, 55 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  bench        15 of 15 items passed, 70 s
   PASS  macros       15 of 15 items passed, 78 s
   PASS  parasitics   3 of 3 items passed, 90 s
   PASS  electrical   13 of 13 items passed, 91 s
   PASS  corners      11 of 11 items passed, 92 s
   PASS  slack        36 of 36 items passed, 92 s
   PASS  rtl          6 of 6 items passed, 106 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  routing      6 of 6 items passed, 156 s
   PASS  exceptions   3 of 3 items passed, 195 s
   PASS  constrained  19 of 19 items passed, 195 s
   PASS  clocks       10 of 10 items passed, 195 s
   PASS  sdc          20 of 20 items passed, 195 s
   PASS  gatesim      24 of 24 items passed, 270 s
   PASS  mutants      2 of 2 items passed, 295 s
           note: survivor 7 (all): rtl/bpu_bank_row_block.sv:13: u_fill.g_lane[0].u_lane.fill_rows[32] inverted in 'row == fill_rows[r]', in the logic of u_update.u_provider_block.blocked (Yosys's $eq, pin B, bit 4 of 7)
           note: survivor 19 (all): rtl/bpu_bank_lookup.sv:48: reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_lookup.read_valid
           note: survivor 91 (control): rtl/bpu_bank_arbiter.sv:108: 'allocation_starved || !lane_starved' stuck at 1, in the logic of u_arbiter.update_grant
   PASS  drc          3 of 3 items passed, 321 s
   PASS  power        3 of 3 items passed, 347 s
   PASS  ir           2 of 2 items passed, 409 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_predictions_per_cycle=1 bench_prediction_latency_cycles=7 bench_prefetch_landing_cycles=47 synth_cells=12060 die_area_um2=14079 core_area_um2=9477.3 cell_area_um2=2173.1 wire_length_um=1.3888e+05 power_mw=32.6 period_ns=1.176 setup_slack_ns=0.18619 hold_slack_ns=0.007524 timed_endpoints=11552 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bpu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Items that bound the margins:

.. code-block:: text

   setup/func/SS 0.18619 ns (at least 0), u_update.read_pointer[1]$_SDFFE_PP0P_/QN to u_update.provider_state[2]$_SDFFE_PP0P_/D
   hold/func/TT 0.007541 ns (at least 0), scan_in[0] to lookup_tags[6]$_DFF_P_/SI
   hold/func/FF 0.007712 ns (at least 0), lk_bim_index[7] to lookup_bimodal_index[7]$_DFF_P_/D
   port_skew/func/SS/clk 0.010744 ns (at most 0.0588), 0 of 282 port registers over
   ir_drop_pct 0.240 (at most 0.5), power_mw 32.6
