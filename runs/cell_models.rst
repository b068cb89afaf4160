Cell models of the gate-level runs
==================================

The SRAM clock check's netlist runs (``tb/sram_clock.mk``) place one bank
netlist in all eight banks of the top bench and simulate it with the kit's
Verilog cell models, written again under the LVT and SLVT names. The
sign-off's gate-level runs build their models from the kit's Liberty instead.
With the kit's models the synthesized bank netlist
(``build/bpu_bank/synth/bpu_bank.v``) raised ``ce_in`` in 78,435 SRAM-cycles
of the workload against the RTL's 77,533, while the routed netlist with the
kit's models and the synthesized netlist with Liberty-made models gave exactly
77,533.

Cause
-----

The kit's flops ``DFFHQNx1`` and ``DFFHQNx2`` hold their state in a
sequential UDP (``altos_dff``) behind an inverter on D. The simulator turns
the UDP's table into a process on the rising clock that writes the state at
once, not at the end of the time step as a nonblocking assignment would. For
two flops on the same edge it evaluates the reader ahead of the writer where
it can, but in a loop of flops one of them must run after its neighbour and
then samples the neighbour's new value. The effect is that of a hold
violation, in which the reading flop takes the value launched at the same
edge.

The cell's function agrees with Liberty (``ff (IQN, IQNN)``, ``next_state :
"!D"``, ``clocked_on : "CLK"``, ``QN`` = ``IQN``). A single ``DFFHQNx1``
driven from the bench matches it on every edge, and all 169 combinational
cells of the kit's Verilog match the ``function`` of the LVT Liberty over
every input combination. The fault therefore lies in the simulator's handling
of the kit's UDP-based flop, not in the model's function. X values play no
part (the simulator runs in two states), and the specify blocks and
``$setuphold`` delays are ignored (``SPECIFYIGN``).

The scan flops of the routed netlist (``SDFHx1``, ``SDFHx2``) use the same
UDP, but their D, SE and SI pass through the model's own AND-OR gates into a
net, and in the loop bench the simulator evaluates that net after every flop
of the edge. No loop of them and no routed run has shown a difference.

Minimal case
------------

``tests/cells/flop_loop_tb.sv`` wires two flops of one cell as a two-bit
Johnson counter, the first flop's D from the second's QN and the second's D
from the inverted QN of the first. Every D pin then changes at the edge that
samples it, and the loop walks through all four states. The bench takes the
pins before each edge from the wiring, computes each flop's next QN from the
Liberty function and compares it with the model's QN after the edge. The SDFH
cells run once through D and once through SI. ``make cell-models-case`` runs
it on the kit's models and fails:

.. code-block:: text

   MISMATCH DFFHQNx1 flop 1: QN 1 before the edge, D 0, model QN 0, Liberty QN 1
   MISMATCH DFFHQNx1 flop 1: QN 0 before the edge, D 1, model QN 1, Liberty QN 0
   ERROR DFFHQNx1: the loop visited states 1001, not all four
   cell DFFHQNx1: 14 flop edges checked, 7 mismatches
   cell DFFHQNx2: 14 flop edges checked, 7 mismatches
   cell SDFHx1: 28 flop edges checked, 0 mismatches
   cell SDFHx2: 28 flop edges checked, 0 mismatches
   [144000] %Fatal: flop_loop_tb.sv:101: Assertion failed in flop_loop_tb: CELL MODELS FAIL: 16 errors against Liberty

.. list-table:: DFFHQNx1, second flop of the loop
   :header-rows: 1

   * - QN before the edge
     - D before the edge
     - Kit model's QN after
     - Liberty's QN after (``!D``)
   * - 1
     - 0
     - 0
     - 1
   * - 0
     - 1
     - 1
     - 0

The second flop takes the first flop's new QN, so the counter only toggles
between 00 and 11. ``make cell-models-check`` runs the same bench on the
models that the gate-level runs now use, and every cell passes.

How it was found
----------------

The exhaustive comparison of the combinational cells found nothing, so the
flops of the synthesized netlist were swapped next, one type at a time, for
models written from Liberty in the workload of the netlist bench:

.. list-table:: Workload, enabled SRAM-cycles
   :header-rows: 1

   * - Liberty-made models
     - Enabled
     - Difference to the RTL
   * - none (kit's models)
     - 78,435
     - +902 (bimodal +498 and table 1 +424 over the eight banks, tables 2 to 4 -20)
   * - ``DFFHQNx2``
     - 78,435
     - +902
   * - ``DFFHQNx1``
     - 77,917
     - +384 (``store_a`` +48 in every bank)
   * - ``DFFHQNx1`` and ``DFFHQNx2``
     - 77,533
     - 0, and every SRAM's count equal to the RTL's

The four ``DFFHQNx2`` of the netlist include the fill lanes' ``table_step``
registers, which explains the remaining ``store_a`` cycles. A trace of bank 0
in both builds found the first difference in the lookup: ``read_tags[0]``
feeds ``compare_tags[0]`` through an ``INVx1``, and with the kit's models
``compare_tags[0]`` changed at the same edge as its D (339,276 ps), one cycle
before the Liberty-made build. The swaps and traces stand in
``build/h2-models/`` (``none``, ``x1``, ``x2``, ``dff`` and the two
``-trace`` folders).

The kit's models do more than shift SRAM enables. The binary that the
project's own target built for the synthesized netlist with the kit's models
fails 8 of the 12 bench runs (train, regions, core_reset, axi_reset, fills,
tracker, groups and starve) with wrong ``pred_taken``, each stopping at the
bench's limit of 8 errors (logs in ``build/h2-models/kit-original/``):

.. code-block:: text

   ERROR core_reset cycle 436: request 7 address 00000001aa821 record 7: pred_taken 00 expected 10 (mask ff)
   ERROR fills cycle 4345: request 1 address 0000000262c28 record 1: pred_taken 19 expected 67 (mask ff)

Fix
---

``views/sim/cells/DFFHQNx1.v`` and ``DFFHQNx2.v`` are written from the kit's
Liberty function with a nonblocking update. ``tb/sram_clock.mk`` now writes
``cells_R.v`` from the kit's Verilog without the modules of the cells in
``views/sim/cells/``, appends those models, and writes ``cells_L.v`` and
``cells_SL.v`` from it. It fails when a model in ``views/sim/cells/`` does
not replace exactly one kit module. The netlist runs and their bad case
compile these three files in place of the kit's files. The RTL runs keep the
kit's clock gate model, which is unchanged.

No other target simulates a netlist with the kit's models: the bank bench,
the bank reset bench and ``scripts/sram_duty.py`` read the kit's
sequential file for the clock gate of the RTL alone, and the scan check
builds its models from Liberty.

Runs
----

Every run below uses ``make -f Makefile -f tests/cells/cells.mk
SRAM_CLOCK=build/h2-models/sram-check``, with these targets and settings:

* ``sram-clock-rtl SRAM_CLOCK_TESTS="workload core_reset fills"``
* ``sram-clock-netlist SRAM_CLOCK_NETLIST=build/bpu_bank/synth/bpu_bank.v``
* ``sram-clock-netlist SRAM_CLOCK_NETLIST=build/bpu_bank/6_final.v``
* ``sram-clock-netlist-case SRAM_CLOCK_NETLIST=build/bpu_bank/synth/bpu_bank.v``
* ``cell-models-check`` and ``cell-models-case``, with
  ``CELL_MODELS=build/h2-models/cell-models``

.. code-block:: text

   sram-clock: PASS build/h2-models/sram-check/netlist-bpu_bank workload (0.9 s) SRAM_CLOCK_TOTAL srams 56 cycles 419664 enabled 77533 edges 77533 errors 0
   sram-clock: PASS build/h2-models/sram-check/netlist-6_final workload (39.9 s) SRAM_CLOCK_TOTAL srams 56 cycles 419664 enabled 77533 edges 77533 errors 0

.. list-table:: Enabled SRAM-cycles (SRAM_CLOCK_TOTAL), 56 SRAMs, seed 1
   :header-rows: 1

   * - Design and models
     - workload
     - core_reset
     - fills
   * - RTL
     - 77,533
     - 298,504
     - 37,948
   * - synthesized netlist, kit's models
     - 78,435
     - bench fails
     - bench fails
   * - synthesized netlist, corrected models
     - 77,533
     - 298,504
     - 37,948
   * - routed netlist, kit's models (``build/sram-check/netlist-6_final``)
     - 77,533
     - 298,504
     - 37,948
   * - routed netlist, corrected models
     - 77,533
     - 298,504
     - 37,948

Every run of the corrected models ends with ``BENCH PASS`` and no checker
error. The netlist's bad case still stops at the checker's error (``SRAM
clock bpu_tb.dut.u_bank0.u_table2.u_ram cycle 155: 1 rising edges (0 in the
low phase) with ce_in 0, expected 0``). The binary of the synthesized netlist
with the corrected models also passes the other nine bench runs, and each of
the twelve totals equals that of the project's RTL run in
``build/sram-check/rtl/``.

Not checked
-----------

* The kit's ``SDFHx1`` and ``SDFHx2`` keep their UDP. They passed the loop
  bench and the routed runs, but a netlist whose loops the simulator orders
  differently could still show the same fault.
* The kit's clock gate (``ICGx1``, a UDP latch) is kept. It was not compared
  with Liberty apart from the runs above, in which the RTL uses it too.
* The top's netlist is not simulated with the kit's models by any target and
  was not run.
* Only Verilator 5.046 was used, with seed 1 for the random start of the
  netlist runs. The rest of the kit's sequential cells, which no netlist of
  the project uses, were not checked.
