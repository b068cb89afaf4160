Bank sign-off excerpts
======================

These lines are taken from the recorded whole run of ``signoff run
signoff/bpu_bank.toml --record`` on the routed bank (run S4 in
``runs/bank_runs.rst``). Every check that does not need the testbench passed.
The six that need it stopped because the testbench does not build yet.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 95 s
           note: paths that touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  routing      6 of 6 items passed, 152 s
   PASS  lvs          7 of 7 items passed, 138 s
   PASS  drc          3 of 3 items passed, 282 s
           note: the deck ran on 36 of the die's 156 windows; --seed draws others
   ERROR bench        0 of 1 items passed, 25 s
           error run: the bench does not build: %Error: tb/bpu_tb.sv:641:11: Package/class for ':: reference' not found: 'droop_sensor_model'
   figures: synth_cells=12060 die_area_um2=14079 core_area_um2=9477.3 cell_area_um2=2173.1 wire_length_um=1.3888e+05 period_ns=1.176 setup_slack_ns=0.18619 hold_slack_ns=0.007524 timed_endpoints=11552 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL bpu_bank (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Items that bound the margins:

.. code-block:: text

   setup/func/SS 0.18619 ns (at least 0), u_update.read_pointer[1]$_SDFFE_PP0P_/QN to u_update.provider_state[2]$_SDFFE_PP0P_/D
   hold/func/TT 0.007541 ns (at least 0), scan_in[0] to lookup_tags[6]$_DFF_P_/SI
   hold/func/FF 0.007712 ns (at least 0), lk_bim_index[7] to lookup_bimodal_index[7]$_DFF_P_/D
   port_skew/func/SS/clk 0.010744 ns (at most 0.0588), prefetch_new_generation[1]$_DFF_P_/CLK at 0.1877, mean 0.1985; 0 of 282 port registers over
   slew/func/TT 30.561 ps (at most 60), update_data[0]$_DFF_P_/CLK; 0 of 2511 pins over
