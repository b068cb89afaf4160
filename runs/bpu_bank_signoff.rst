Bank sign-off excerpts
======================

These lines are taken from the whole run ``signoff run signoff/bpu_bank.toml
--record`` on the routed bank at ``FILL_DEPTH`` 6, with one cut and a 72 nm
M4 pad on each SRAM supply crossing (run S7 in ``runs/bank_runs.rst``). Its
figures are in ``runs/signoff.csv``. Paths through the SRAMs rest on their
typical-only views, so those slacks are estimates.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 31 s
           note: the design has 12057 of the 48000 cells planned
   PASS  structure    6 of 6 items passed, 34 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  bench        15 of 15 items passed, 72 s
           note: tested through a level above, as bpu_tb.dut.u_bank0, bpu_tb.dut.u_bank1, bpu_tb.dut.u_bank2, bpu_tb.dut.u_bank3, bpu_tb.dut.u_bank4 and 3 more
   PASS  crossings    2 of 2 items passed, 75 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  design       14 of 14 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 80 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1]
   PASS  macros       15 of 15 items passed, 97 s
   PASS  parasitics   3 of 3 items passed, 116 s
   PASS  electrical   13 of 13 items passed, 116 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 118 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 119 s
           note: paths that touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  rtl          6 of 6 items passed, 137 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1]
   PASS  lvs          7 of 7 items passed, 177 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  routing      6 of 6 items passed, 194 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 236 s
   PASS  constrained  19 of 19 items passed, 236 s
   PASS  clocks       10 of 10 items passed, 236 s
   PASS  sdc          20 of 20 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 324 s
   PASS  mutants      2 of 2 items passed, 368 s
           note: survivor 7 (all): rtl/bpu_bank_row_block.sv:13: u_fill.g_lane[0].u_lane.fill_rows[32] inverted in 'row == fill_rows[r]', in the logic of u_update.u_provider_block.blocked (Yosys's $eq, pin B, bit 4 of 7)
           note: survivor 19 (all): rtl/bpu_bank_lookup.sv:48: reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_lookup.read_valid
           note: survivor 91 (control): rtl/bpu_bank_arbiter.sv:108: 'allocation_starved || !lane_starved' stuck at 1, in the logic of u_arbiter.update_grant
   PASS  drc          3 of 3 items passed, 376 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128, fakeram_256x64
           note: the deck ran on 36 of the die's 156 windows; --seed draws others
           note: 24900 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed, 407 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 484 s
           note: static, with ideal supplies: VDD over its 12 pin shapes on M6; VSS over its 13 pin shapes on M6
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_predictions_per_cycle=1 bench_prediction_latency_cycles=7 bench_prefetch_landing_cycles=47 synth_cells=12060 die_area_um2=14079 core_area_um2=9477.3 cell_area_um2=2173.1 wire_length_um=1.3892e+05 power_mw=32.6 period_ns=1.176 setup_slack_ns=0.18352 hold_slack_ns=0.007551 timed_endpoints=11552 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bpu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Items that bound the margins:

.. code-block:: text

   setup/func/SS 0.18352 ns (at least 0), u_update.read_pointer[1]$_SDFFE_PP0P_/QN to u_update.provider_state[2]$_SDFFE_PP0P_/D
   hold/func/SS 0.007551 ns (at least 0), scan_in[0] to lookup_tags[6]$_DFF_P_/SI
   hold/func/FF 0.007925 ns (at least 0), lk_bim_index[7] to lookup_bimodal_index[7]$_DFF_P_/D
   port_skew/func/SS/clk 0.010753 ns (at most 0.0588), prefetch_new_generation[1]$_DFF_P_/CLK at 0.1875, mean 0.1982; 0 of 282 port registers over
   drop/VDD 0.23214 % (at most 0.5), 1.62 mV at u_table2.u_ram (49.94, 98.592)
   drop/VSS 0.24614 % (at most 0.5), 1.72 mV at u_table4.u_ram (49.94, 76.32)
