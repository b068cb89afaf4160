Project checks
==============

The bank partition and the top of Jannu-BPU are each judged by the sign-off
command, which covers the bench, equivalence, timing of each level, layout,
drop, DRC and LVS. The checks on this page cover what that command does not
judge: the scan chains, unknown values after reset, timing across both levels
at once, the SLVT share and the sensor's own targets. They also give you a
quick equivalence proof of a placed netlist, which CI runs on every landing.

Each check is a make target. It prints its progress, one ``PASS`` or ``FAIL``
line for each item, and ends with ``N passed, N failed``. It fails when an
input, a tool, a report line or a result is missing, when a run ends without
an answer, and when any item fails. Its files stand in ``build/verify/`` under
the target's name. The tools that run each step are listed in
``tools/README.rst``, and the targets stand in ``tools/verify.mk``.

Running the checks
------------------

By default each check reads the latest database of each level: the final one
(``build/bpu_bank/6_final.odb``, ``build/bpu/8_final.odb``) once it exists,
else the placed one (``3_detail_place.odb``, ``4_detail_place.odb``). Name
another database on the command line to check an earlier stage::

    make equiv-bank BANK_DB=build/bpu_bank/2_global_place.odb
    make flat-timing FLAT_ESTIMATES=1 BANK_DB=build/bpu_bank/3_detail_place.odb TOP_DB=build/bpu/4_detail_place.odb

``make -k verify`` runs every check, and ``make -k verify-cases`` runs every check on
its bad case. ``make signoff`` runs both after the sign-off of both levels.

Flat timing and the sensor check depend on the speed grade. ``make verify-900``
runs them at 900 MHz, with ``constraints/bpu_func_900.sdc`` (``FLAT_FUNC_SDC``),
the sign-off runs ``build/signoff-bank-900`` and ``build/signoff-top-900``, the
sensor at 1.06 mW, and its files in ``build/verify-900/``. ``make
verify-900-cases`` runs their bad cases the same way, and ``make signoff``
runs both. The
netlists are written from the databases into ``build/verify/bank/`` and
``build/verify/top/`` by the layout tool.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Limit
     - Time on the final databases
   * - ``equiv-bank``
     - bank netlist against the bank's RTL
     - proof, within 240 s
     - 5 s
   * - ``equiv-top``
     - top netlist against the top's RTL, banks and sensor as black boxes
     - proof, within 240 s
     - 10 s
   * - ``scan-bank``
     - shift through both bank chains
     - every bit out equals the bit shifted in
     - 10 s
   * - ``scan-top``
     - shift through all 16 chains of the top and the banks
     - every bit out equals the bit shifted in
     - 30 s
   * - ``reset-xcheck``
     - control outputs of the top's RTL after reset, in four states
     - never unknown
     - 2 s
   * - ``check-vt``
     - SLVT share of the cells of the bank, the top and the chip
     - at most 28%
     - 5 s
   * - ``flat-timing``
     - setup and hold of every path class across both levels, ports included,
       ``func`` and ``shift``, SS and FF
     - no negative slack
     - 40 s
   * - ``sensor-check``
     - static drop at the sensor's M4 pins and its interface timing
     - 7 mV on each rail (4.9 mV mesh, 2.1 mV stack), no negative slack
     - 10 min

The ECO's top
-------------

Release 1.5's top is release 1.4's with a metal-only ECO (``make eco-top``).
``make -k verify-eco`` runs the checks of the top on it, with the patched RTL
of ``build/eco/src`` (``TOP_DESIGN=eco/design.json``), the reference stages
of its synthesis and the ECO's sign-off run ``build/signoff-eco``; ``make -k
verify-eco-900`` runs flat timing and the sensor check at 900 MHz on
``build/signoff-eco-900``. The equivalence takes a sed script written from
the ECO's change report that gives the three spare flops the names of the
registers they hold, because the search pairs registers by name. The reset
check also watches ``alarm_held``, ``alarm_clear_seen`` and
``u_registers.alarm_clear`` when the RTL declares them.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Bad case
   * - ``eco-top``
     - the ECO's wiring against the start's, net by net: no change above M4
     - ``eco-wires-case``, the same check with the limit at M3
   * - ``verify-eco``
     - equivalence with the patched RTL, scan, reset, SLVT share, flat
       timing and the sensor at 850 MHz
     - ``equiv-eco-case``, the ECO's netlist against release 1.4's RTL
   * - ``eco-timing``
     - slack of every path that the ECO touches, before and after, in
       ``func`` at both grades and in ``shift``, SS and FF
     - fails when a mode's timing of either layout is missing
   * - ``eco-arrivals``
     - clock arrival of each moved spare flop against its clock's mean,
       before and after, at SS and FF
     - fails when a named flop is missing or has no arrival
   * - ``eco-mutants``
     - every mutant of the lines that ``eco/rtl.patch`` adds is caught by
       the bench runs ``registers``, ``core_reset`` and ``axi_reset``
     - the unmutated design is run first and must pass

Equivalence
-----------

``equiv-bank`` proves the bank's netlist equal to the RTL files of
``designs/bpu_bank.json``, and ``equiv-top`` proves the top's netlist equal to
the RTL of ``design.json`` with ``bpu_bank`` and ``droop_sensor`` as black
boxes. The SRAMs, the banks, the sensor and the clock gate cells are compared
at their pins, and the registers may be merged or cloned as synthesis left
them. The synthesis stages of each level guide the search.

The scan flops and chains exist only in the layout, so ``scan_en`` is held at
0 and ``scan_out`` is taken off both designs. At the top, each bank's
``scan_in`` pins are connected back to the top's ``scan_in`` ports in a copy
of the netlist, as the RTL connects them, because the chains now reach the
banks through the top's flops. A proof that ends without an answer within the
budget fails.

Scan shift
----------

``scan-bank`` and ``scan-top`` trace each chain in the netlist from
``scan_in[n]`` to ``scan_out[n]`` through the flops' scan inputs, buffers,
inverters and, at the top, through the bank netlist behind each bank pin. The
trace gives each chain's length and whether it inverts, since every ASAP7 scan
flop drives only ``QN``. A chain that forks, ends on the wrong port or stops
fails here.

The simulator then runs the netlist without delays from an unknown state, with
``scan_en`` at 1, a 10 ns clock and cell models written from the kit's Liberty
files (the clock gate model is written by ``scripts/check_scan.py``). A random
pattern is shifted in on every chain for the chain length plus 256 cycles, and
every bit that comes out after the chain length must equal the bit shifted in,
inverted where the chain inverts.

Reset check
-----------

``reset-xcheck`` simulates the top's RTL in four states, with every register
and SRAM row unknown at the start. Both resets are asserted for the first 32
cycles, ``rst_n`` alone again at cycle 900 and ``axi_rst_n`` alone at cycle
1500, for 12 cycles each. Every other input is driven with random values from
the seed ``RESET_SEED`` (1 by default) in every cycle, so requests, updates
and AXI accesses run between the resets.

From cycle 8, when the power-on reset has acted, these outputs must never be
unknown: ``fetch_ready``, ``upd_ready``, ``pred_valid``, ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``,
``axi_phase``, ``sensor_alarm``, and ``rs_valid``, ``up_credit``,
``fill_done``, ``stall_req`` and ``init_done`` of every bank. The run also
fails when no output was unknown before the reset acted, or when
``fetch_ready``, ``upd_ready``, ``pred_valid``, ``axi_bvalid``, ``axi_rvalid``
or a bank's ``init_done`` never rose, since the traffic then proved nothing.

SLVT share
----------

``check-vt`` counts the standard cells of each level's netlist by flavor,
without taps, fillers, decaps and macros, and holds the SLVT share to the
specification's 28% at the bank, at the top and over the chip with the eight
bank copies. A master that is neither a kit cell nor a known macro fails.

Flat timing
-----------

``flat-timing`` links both levels' netlists into one design and reads the
bank's parasitics under each of the eight instances and the top's at the top.
It reads the top's constraints of ``func`` and ``shift`` and times each mode at
SS and FF in a session of its own. The SRAMs take the 10% derate of
typical-only views, as in the bank's constraints. The clock gate views are
mended as the sign-off mends them, so that a gate held open in ``shift``
passes its clock.

Only extracted parasitics are read. For each level the check takes the
sign-off's netlist and SPEF (``build/signoff-bank/`` and
``build/signoff-top/``, or ``SIGNOFF_BANK`` and ``SIGNOFF_TOP``), or else the
flow's final netlist and SPEF beside a final database. It fails when neither
exists or when both are older than the database. For early work you can allow
the check's own extraction of a routed database or estimates from a placed
one, with ideal clocks::

    make flat-timing FLAT_ESTIMATES=1 BANK_DB=build/bpu_bank/3_detail_place.odb TOP_DB=build/bpu/4_detail_place.odb

The output says which parasitics were read. Figures from placed databases are
estimates.

The port budgets of the top's constraints count from the mean clock arrival at
the registers. The sign-off times the top with the banks as macros, so its mean
covers the top's own registers: every register of the clock except the macros
and the clock gates, each at the midpoint of its early and late arrival. In the
flat design the bank registers would move that mean, so the check takes the
mean over the top's own registers at the corner and counts each budget from it,
through a virtual copy of the clock (``clk_mean``, ``axi_clk_mean``) with the
mean as latency and the clock's uncertainty. The output gives the mean of each
clock and the register nearest to it, with a note when the top's sign-off took
another register as its reference pin.

Note that the budgets count from the mean itself, not from a reference pin. The
sign-off's timer takes the late arrival of its reference pin for both the
launch of an input and the capture of an output, and credits common clock path
pessimism between the reference pin and the capture register, so its port
slacks at SS read up to about 35 ps more than these.

Setup and hold are judged on the worst path of each class, and any negative
slack fails:

.. list-table::
   :header-rows: 1

   * - Class
     - From
     - To
   * - ``top``
     - register of the top
     - register or macro of the top
   * - ``top-bank``
     - register of the top
     - register or SRAM in a bank
   * - ``bank-top``
     - register or SRAM in a bank
     - register of the top
   * - ``bank``
     - register or SRAM in a bank
     - register or SRAM in a bank
   * - ``input``
     - input port
     - any end
   * - ``output``
     - any start
     - output port

The worst path of each class, mode and corner is written to
``build/verify/flat-timing/worst_paths.tsv``, and the three worst of each class
with their clock paths to ``MODE_CORNER.paths``. The run also fails when a
driven net with loads has no parasitics, when fewer than eight bank copies are
read, and when a class has no timed path.

Sensor
------

The specification holds the static drop at the sensor's M4 pins to 1% of
0.7 V (7 mV) on each rail, shared as 0.7% (4.9 mV) in the mesh and 0.3%
(2.1 mV) in the sensor's local via stacks. ``sensor-check`` places the M4 pin
shapes of ``views/droop_sensor.lef`` where the final DEF places ``u_sensor``,
and judges in each drop map only the nodes on those shapes:

.. list-table::
   :header-rows: 1

   * - Item
     - Drop
     - Limit
   * - ``drop/VDD``, ``drop/VSS``
     - worst node on the sensor's M4 pin shapes
     - 7.0 mV
   * - ``mesh/VDD``, ``mesh/VSS``
     - worst M8 node over the sensor, at the top of its local stack
     - 4.9 mV
   * - ``stack/VDD``, ``stack/VSS``
     - worst pin node, less the M8 node nearest above it
     - 2.1 mV

A map fails when it has no node on the pin shapes or no M8 node over the
sensor. ``SENSOR_MAPS`` names the folders of ``VDD.voltage.csv`` and
``VSS.voltage.csv`` to judge, by default the project's own in
``build/verify/sensor-check/drop/``.

The sign-off's maps (``build/signoff-top/ir/``) hold one M1 node for each
instance, so they fail this check, and ``signoff/pending`` lists that as an
open item of the sign-off (run ``make sensor-check
SENSOR_MAPS=build/signoff-top/ir`` to see it). The project's own analysis solves both rails of the final DEF in
OpenROAD, with the sign-off's feed points (the ``[power]`` sources of
``signoff/bpu.toml`` as 2 um squares on M9) and 0.7 V. Each cell of the top
takes its power at the workload from the sign-off's power table of the top
(``power/instances.tsv``), each bank copy the bank's sign-off power
(``power_mw`` in its ``report.json``), and the sensor the specification's
1 mW. Sheet resistances are the platform's wire figures at the minimum width,
and M8 and M9 take the figure of M7. The solver writes instance nodes only, so
the drop on M4 and M8 is read from its IR drop heat map of each layer, dumped
on a 0.48 um grid. Every M4 bin that overlaps a pin shape of its rail stands
for the nodes on that shape, and every M8 bin over the sensor for the mesh
above it. Neither the router nor a batch session of OpenROAD fills the heat
map, so this step runs in OpenROAD's GUI on an offscreen display.

It then times the flat design in ``func`` at SS and FF. Each of the four
``config`` pins must be reached from its configuration register with no
negative setup or hold slack, and the path from ``alarm`` (valid 280 ps after
the clock) into its register must meet setup and hold. The setup of the
``config`` pins in the slow view must be the specification's 150 ps.

SRAM clock edges
----------------

``make sram-clock-check`` runs the bench with a checker bound into every SRAM
(see the testbench's README) on the RTL and on the routed bank netlist in all
eight banks, and passes when every run ends with ``BENCH PASS`` and the
checker counted one rising edge at each SRAM's clock in exactly the cycles
with its chip enable high, over all 56 SRAMs. Continuous integration runs it
on the RTL, and ``make signoff`` on both. The netlist runs use flop models
written from the kit's Liberty, since the kit's own ``DFFHQN`` models race in
the simulator (``runs/cell_models.rst``). With them the synthesized and the
routed bank enable their SRAMs in exactly the RTL's 77,533 SRAM-cycles of the
workload.

Bank reset bench
----------------

The top takes a bank's result only while its request is in the top's own
stages, so a bank that leaves a result after its own reset passes every top
run. ``make bank-reset-bench`` runs the bank reset bench (see the testbench's
README), which resets one bank for 1, 2 and 3 cycles among back-to-back
lookups and checks ``rs_valid``, ``rs_taken``, ``rs_meta`` and ``init_done``
in every cycle until the tables are initialized again and lookups return.
``make bank-reset-case`` runs it on a copy of the RTL whose lookup read stage
keeps its valid bit through a reset, and passes only when the bench fails
with ``rs_valid high after the reset``. The bank's sign-off runs the bench as
an extra bench, which counts for mutants but not at a release, and plants the
same patch as its fault ``lookup_reset_lost``.

Bad cases
---------

Each check has a bad case under ``tests/cases/`` and a target that runs the
check on it and passes only when the check fails with the expected lines.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Expected failure
   * - ``equiv-bank-case``
     - ``equiv_gate/swap_gate.sed``: the first AND2 of the bank netlist becomes
       an OR2
     - not equivalent
   * - ``scan-bank-case``
     - ``scan_cut/cut_scan_input.sed``: one scan flop's ``SI`` is left open
     - the chain stops, and its output stays unknown
   * - ``reset-xcheck-case``
     - ``reset_xcheck/initialized_reset.patch``: the reset of ``initialized``
       is removed from a copy of ``rtl/bpu.sv``
     - ``fetch_ready`` unknown
   * - ``check-vt-case``
     - ``vt_share/slvt_bank.v``: three of five cells in SLVT
     - 60% SLVT
   * - ``flat-timing-case``
     - ``flat_timing/tight_uncertainty.sdc``: 12 ns of setup uncertainty, and
       ``flat_timing/tight_axi_phase.sdc``: 1100 ps of output budget on
       ``axi_phase`` in place of 940 ps
     - negative setup slack of the registers, and of the ``axi_phase`` output
       alone
   * - ``sram-clock-case``
     - ``tests/faults/sram_gate_always_on.patch`` on a copy of the RTL, and
       the routed bank netlist with the ``SE`` pin of each SRAM's clock gate
       tied high
     - a rising edge at an SRAM's clock in a cycle with its ``ce_in`` low
   * - ``sensor-check-case``
     - ``sensor_drop/no_pin_node/``: the sensor's nodes off its M4 pins, and
       ``sensor_drop/over_limit/``: 9.1 mV at a VDD pin node with the
       uncertainty above
     - no node on the M4 pins, then the VDD drop and its mesh and stack parts,
       setup of ``config`` and of the alarm path

What is not checked
-------------------

* Equivalence covers functional mode only. Scan shift is covered by the
  shift simulation, and capture through the scan flops is not tested.
* The shift simulation has no delays. Shift timing is covered by the
  ``shift`` mode of ``flat-timing``.
* The reset check runs one seed on RTL, not on netlists, and an X in the RTL
  can hide behind an ``if`` that takes its ``else`` branch.
* Flat timing does not time crosstalk.
* The sensor's drop on M4 and M8 comes from heat map bins of 0.48 um, not
  from the solver's nodes themselves. The 280 ps of the alarm and
  the other sensor figures rest on the views written from the specification,
  so they are estimates.
