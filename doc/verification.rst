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
    make flat-timing BANK_DB=build/bpu_bank/3_detail_place.odb TOP_DB=build/bpu/4_detail_place.odb

``make -k verify`` runs every check, and ``make -k verify-cases`` runs every check on
its bad case. The netlists are written from the databases into
``build/verify/bank/`` and ``build/verify/top/`` by the layout tool.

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
     - setup and hold across both levels, ``func`` and ``shift``, SS and FF
     - no negative slack
     - 40 s
   * - ``sensor-check``
     - static drop at the sensor's pins and its interface timing
     - 7 mV on each rail, no negative slack
     - 25 s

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

The parasitics of each level come from the first of these that exists:

#. the sign-off's netlist and parasitics (``build/signoff-bank/`` and
   ``build/signoff-top/``, or ``SIGNOFF_BANK`` and ``SIGNOFF_TOP``), unless the
   database is newer;
#. the flow's own final netlist and SPEF beside a final database;
#. extraction from a final database;
#. estimates from the placement of any other database, with ideal clocks.

The output says which were used. Figures from placed databases are estimates.

Setup and hold are judged on the paths between registers and macros, the
paths from the top into the banks and back included. The run fails when a
driven net with loads has no parasitics, when fewer than eight bank copies are
read, and on any negative slack of those paths. The port paths are printed as
notes only, because here their budgets count from the mean clock arrival over
all registers, those of the banks included, and the sign-off judges them at
the top from the top's own registers.

Sensor
------

``sensor-check`` reads the sign-off's drop maps of the top,
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` in ``build/signoff-top/``,
and holds the sensor's worst node on each rail to 1% of 0.7 V (7 mV). It fails
while the top's sign-off has not written them.

It then times the flat design in ``func`` at SS and FF. Each of the four
``config`` pins must be reached from its configuration register with no
negative setup or hold slack, and the path from ``alarm`` (valid 280 ps after
the clock) into its register must meet setup and hold. The setup of the
``config`` pins in the slow view must be the specification's 150 ps.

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
     - ``flat_timing/tight_uncertainty.sdc``: 12 ns of setup uncertainty
     - negative setup slack
   * - ``sensor-check-case``
     - ``sensor_drop/``: 9.1 mV at the sensor's VDD node, and the same
       uncertainty
     - VDD drop, setup of ``config`` and of the alarm path

What is not checked
-------------------

* Equivalence covers functional mode only. Scan shift is covered by the
  shift simulation, and capture through the scan flops is not tested.
* The shift simulation has no delays. Shift timing is covered by the
  ``shift`` mode of ``flat-timing``.
* The reset check runs one seed on RTL, not on netlists, and an X in the RTL
  can hide behind an ``if`` that takes its ``else`` branch.
* Flat timing does not judge the port paths, and it does not time crosstalk.
* The sensor's drop is the solver's worst node of the sensor, whose layer is
  printed but not judged. The 280 ps of the alarm and the other sensor figures
  rest on the views written from the specification, so they are estimates.
