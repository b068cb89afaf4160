Sign-off from a clean checkout
==============================

``make signoff`` was run on a fresh clone of commit c28524a with an empty
``build/``. It synthesized both levels, ran the bank's layout to GDS and its
views, the top's layout to GDS, the whole sign-off of each level and then
``make -k verify`` and ``make -k verify-cases``. It took 39 minutes on this
machine (8 threads for each layout step), and its last line was
``4 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff-bank``
     - ``SIGNOFF PASS bpu_bank``: 27 passed, record 17 of 17
   * - ``make signoff-top``
     - ``SIGNOFF PASS bpu``: 29 passed, record 17 of 17
   * - ``make -k verify``
     - every check passed (equivalence of both levels, 2 + 16 scan chains,
       reset, SLVT share, flat timing 8 of 8, sensor 11 of 11)
   * - ``make -k verify-cases``
     - every check failed on its bad case, as it must

The final DEF and GDS of both levels came out identical, byte for byte, to
those of the work tree's bank run R7 and top run 16, so the figures in
``runs/signoff.csv`` written by the work tree's runs with ``--record`` are
those of this run too. Excerpts are in ``runs/bpu_bank_signoff.rst`` and
``runs/top_signoff.rst``.

Lines from the project's checks:

.. code-block:: text

   PASS  bpu_bank: the netlist equals its RTL with scan_en at 0
   PASS  bpu: the netlist equals its RTL with scan_en at 0
   PASS  chain 0 (scan_in[0] -> scan_out[0]): 1520 flops, 256 bits compared
   PASS  chain 15 (scan_in[15] -> scan_out[15]): 1519 flops, 257 bits compared
   PASS  chip: SLVT 2.1% of 148506 cells
   PASS  setup/func/SS: worst slack 100.9 ps, u_region_tracker.looked_owns$_DFF_P_/QN to u_region_tracker.prefetch_old_valid$_DFFE_PP_/D
   PASS  hold/func/FF: worst slack 8.7 ps, u_response.stage_valid[3]$_SDFF_PP0_/QN to u_response.g_stage[2].meta[32]$_DFF_P_/SI
   note: setup/func/SS inputs: worst slack 3.6 ps, axi_rst_n to axi_reset_port_n$_DFF_P_/D
   note: setup/func/SS outputs: worst slack -6.8 ps, u_clock_divider.axi_phase$_DFF_P_/QN to axi_phase
   PASS  drop/VDD: 0.74 mV (0.11%) at M1, limit 7.0 mV
   PASS  config/setup/SS: worst slack 588.6 ps at u_sensor/config[1] from u_registers.sensor_config[1]$_SDFFE_PP0P_/QN
   PASS  alarm/setup/SS: slack 435.7 ps into sensor_alarm$_SDFF_PP0_/D

Not checked in this run
-----------------------

* The sign-off's lock check printed N/A in the clone, since the locked limits
  lie outside the project's folder. The work tree's runs S7 and 16 passed it.
* The DRC windows that the sampling did not draw. Further draws on the same
  GDS files passed (bank ``--seed 1`` to ``8``, top ``--seed 1`` to ``3``,
  in ``runs/bank_runs.rst`` and ``runs/top_runs.rst``).
* The flat timing's port paths are noted, not judged. At SS it reads
  -6.8 ps on the output ``axi_phase``, where the sign-off reads +52.6 ps.
  The flat session derates the clock paths too, and the sign-off's report
  shows the same delay on the clock buffers that launch and capture share.
* CI's own steps (floorplan checks, early sign-off, placed equivalence) are
  not part of ``make signoff`` and run in ``make ci``.
