ECO E1: no prediction after a one-cycle core reset
==================================================

Release 1.0 let one prediction that answers no request leave the top after a
core reset of a single cycle. The top's stages take the reset one cycle before
the banks, so a lookup in a bank's compare stage when the reset acts at the
top completes, and the prediction registers in ``rtl/bpu_response.sv``
loaded the banks' merged valid, taken bits and fields without the top's own
last stage valid. The request fields of ``pred_meta`` were already gated by
that stage valid, which is why they read zero in the stray prediction.

The RTL change (``eco/rtl.patch``) resets the prediction registers while the
last stage holds no request, so ``pred_valid``, ``pred_taken`` and
``pred_meta`` are all zero from the cycle in which the reset acts until the
first request after the initialization is answered. In normal operation the
banks return nothing while the last stage is empty, so nothing else changes.
The test change (``eco/tests.patch``) adds 24 core resets of one to three
cycles to the bench run ``core_reset``, with the last request at every stage
from the request register to the prediction register.

The ECO (``make eco-top``, ``flow/eco/eco.tcl``) starts from release 1.0's
routed top (``build/bpu/8_final.odb``, top run 16).

Why the change is not metal-only
--------------------------------

The design has no spare cells, so any new logic needs a new cell. The routed
top already holds the two signals that the change needs: the reset tree that
clears the data gates of the 97 bank-fed prediction registers (``pred_valid``,
``pred_taken`` and bits 175:88 of ``pred_meta``), and the clear of the request
fields, the OR of the inverted core reset and the inverted last stage valid.
The clear has the opposite polarity to the tree's input, so one inverter
joins them. That inverter is the only new cell.

The stage
---------

The script finds every object by query: the prediction valid, last stage and
reset registers by name, the clear as the OR gate on the two inverted
register outputs, and the reset tree by following the valid register's data
pin back through buffers to its gate and from the gate's reset input back to
the reset register's inverter. It stops unless the tree's gates feed only the
data pins of the prediction registers (97 of them). It then:

* connects a new ``INVx3_ASAP7_75t_L`` from the clear to the tree's first
  buffer, in place of the reset inverter's branch;
* places it beside the OR gate, in room taken from three fill cells, and
  fills the rest of their run again, without moving any cell;
* destroys the wires of the two nets whose pins changed, routes them and the
  new net by an incremental global route and a detailed route;
* checks antennas, the router's markers and both supply nets, writes the
  database, DEF and netlist, extracts and reports the timing through the new
  inverter.

Lines from ``build/bpu_eco/reports/eco_changes.rpt``:

.. code-block:: text

   clear of the request fields: _07869_
   reset of the banks' fields: _07958_ into load_slew9200
   the tree clears the data of 97 prediction registers
   removed FILLER_590_862 (FILLER_ASAP7_75t_L) at 47.088 159.84, room for eco_prediction_load_inverter
   removed FILLER_590_864 (FILLER_ASAP7_75t_L) at 47.196 159.84, room for eco_prediction_load_inverter
   removed FILLER_590_866 (FILLER_ASAP7_75t_L) at 47.304 159.84, room for eco_prediction_load_inverter
   placed eco_prediction_load_inverter (INVx3_ASAP7_75t_L) at 47.088 159.84 R0
   added eco_fill_1 (FILLERxp5_ASAP7_75t_L) at 47.358 159.84
   rerouted _07958_
   rerouted _07869_
   routed the new net eco_prediction_load

The three fill cells stood where the inverter is placed, beside the OR gate
that drives its input and beside the reset inverter whose branch it takes
over, so the new net follows that branch's route to the tree's buffer 40 um
away. The stage takes 18 seconds, most of it in reading the database.

Tries
-----

The first patch gated only ``pred_valid`` and took two cells (an AND gate and
an inverter for the stage register's inverted output). The bench's new check
then failed, since the banks' fields of ``pred_meta`` stayed non-zero with
``pred_valid`` low (``ERROR core_reset cycle 1438: pred_valid 0 with
pred_taken 00 and pred_meta 2004008010020040080100...``), where the
specification wants them zero. Where the cells stood decided whether the
router moved other nets:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Placement
     - Markers after the first pass
     - Other nets moved
   * - 1
     - AND gate and inverter, ``pred_valid`` only
     - gate beside the valid register, in the west strip
     - 4
     - 8
   * - 2
     - the same
     - gate beside the merged valid's last repeater
     - 0
     - 0
   * - 3
     - inverter into the reset tree
     - beside the tree's first buffer
     - 1
     - 1 (``net8711``)
   * - 4 (released)
     - the same
     - beside the OR gate of the clear
     - 0
     - 0

A margin of zero, two, four or six fill sites on either side of the cell
changed nothing in tries 1 and 3. Try 4 routes only the three nets of the
change.

Checks
------

The frozen check of ``signoff/bpu_eco.toml`` compares the ECO's DEF with
release 1.0's and keeps ports, placement, clock tree, pins, pin order and
outline. Its goals bound the change to what it needs.

The whole sign-off of the ECO (run E1-S2, ``signoff run signoff/bpu_eco.toml
-j 10``, about 40 minutes) passed with the release 1.0 layouts of the bank beside
it. Its record rows in ``runs/signoff.csv`` are release 1.0's figures, so the
record check held the ECO to them within 2%:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  rtl          6 of 6 items passed, 143 s
   PASS  gatesim      24 of 24 items passed, 170 s
   PASS  frozen       6 of 6 items passed, 261 s
   PASS  slack        36 of 36 items passed, 404 s
   PASS  ir           2 of 2 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 1931 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 129 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bpu_eco: 33 passed; not applicable: antenna

From its report: the frozen items ports, placement, clock tree, pins, pin
order and outline show 0 changes; the goals read ``cells_added: 1 (at most
1)``, ``cells_removed: 0``, ``cells_resized: 0``, ``cells_moved: 0`` and
``nets_rerouted: 3 (at most 3)``; the fault ``reset_gate_reverted`` was
``caught by bench:run/test=core_reset: BENCH FAIL, after: ERROR core_reset
cycle 1438: prediction without a request``.

The stage's own timing through the new inverter, on its extraction:

.. code-block:: text

   Startpoint: response_reset_n$_DFF_P_
   Endpoint: u_response.pred_taken[2]$_SDFF_PP0_
   Corner: SS
           264.6   slack (MET)
   Startpoint: u_response.stage_valid[3]$_SDFF_PP0_
   Endpoint: u_response.pred_meta[131]$_SDFF_PP0_
   Corner: FF
           203.7   slack (MET)

``make verify-eco`` ran the project's own checks on the ECO's top with the
patched RTL and the ECO's sign-off outputs: equivalence of both levels
(``PASS  bpu: the netlist equals its RTL with scan_en at 0``), 2 + 16 scan
chains, the reset X-check, SLVT share (chip 2.1% of 148,507 cells), flat
timing 48 of 48 and the sensor's drop and interface 15 of 15.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top run 16)
     - ECO (E1-S2, ``make verify-eco``)
   * - setup at SS, sign-off
     - +52.6 ps (``axi_phase`` out)
     - +52.6 ps
   * - setup at SS, ``axi_rst_n`` in
     - +55.2 ps
     - +55.2 ps
   * - hold at FF, sign-off
     - +8.685 ps
     - +8.693 ps
   * - flat setup at SS, top / output / input
     - +100.9 / +19.6 / +38.9 ps
     - +100.9 / +19.6 / +38.9 ps
   * - flat hold at FF
     - +8.7 ps
     - +8.7 ps
   * - static drop VDD / VSS
     - 1.350% / 1.283%
     - 1.350% / 1.283%
   * - sensor drop VDD / VSS (own analysis)
     - 0.74 / 0.63 mV
     - 0.74 / 0.63 mV
   * - power at the workload
     - 269.11 mW
     - 269.11 mW
   * - mutants, own bench
     - 29 of 30, control 19 of 20
     - 29 of 30, control 19 of 20

Not checked
-----------

* The sign-off's DRC draws 354 of the 1,770 windows; the ECO's cells and
  wires lie in the windows from x = 40 to 90 um at y = 150 to 170 um.
  The further draws on the ECO's GDS are in ``runs/drc_coverage.rst``.
* The whole run's bench is the patched one. The release 1.0 bench in ``tb/``
  is not run on the ECO, since it expects the stray prediction.
* The reset sweep is part of the run ``core_reset``, not a run of its own,
  because the sign-off allows twelve bench runs and the design has twelve.
