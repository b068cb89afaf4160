Closure runs before release 1.0
===============================

These runs took the signed-off layouts of bank run R7 and top run 16 to the
release. No layout changed: the final DEF and GDS of both levels are those of
R7 and run 16. What changed are the outline goals in the specification's
limits, the project's flat timing and sensor checks, the tests, the faults of
the review's findings and the hand-off.

Outline goals
-------------

The specification's limits now hold the outline as a goal on
``die_area_um2``: 13,800 to 14,150 um2 for the bank and at most 173,900 um2
for the top. The bank's whole sign-off with the new limits (run S8, folder
``build/so-bank-outline``) passed both items, and the top's passed in its
release run (``runs/release.rst``).

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   die_area_um2/min: 14079 (at least 13800)
   die_area_um2/max: 14079 (at most 14150)
   SIGNOFF PASS bpu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No figure moved, so ``runs/signoff.csv`` was not recorded again.

Flat timing of every path
-------------------------

The flat timing read the port paths only as notes, counted from the mean
clock arrival over every register of both levels. It now counts each port
budget from the mean arrival at the top's own registers at that corner (4,127
``clk`` and 97 ``axi_clk`` registers, 480.3 ps and 487.4 ps at SS, 307.8 ps
and 303.6 ps at FF), as the top's sign-off does, and judges every input and
output path in ``func`` and ``shift`` at SS and FF. Under ``make verify`` it
reads the sign-off's extracted parasitics only.

.. list-table::
   :header-rows: 1

   * - Path (func, SS)
     - Before (note)
     - After (judged)
     - Top sign-off
   * - ``axi_phase`` output
     - -6.8 ps
     - +19.6 ps
     - +52.6 ps
   * - ``axi_rst_n`` input
     - +3.6 ps
     - +38.9 ps
     - +55.2 ps

All 48 items pass on the parasitics of bank S7 and top run 16. The worst path
of each class at func, SS (``build/verify/flat-timing/worst_paths.tsv``), in
ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup
     - Hold (FF)
   * - register to register in the top
     - +100.9
     - +8.7
   * - top into a bank
     - +219.9
     - +27.0
   * - bank to the top
     - +196.6
     - +60.6
   * - inside a bank
     - +183.0
     - +9.7
   * - input port
     - +38.9
     - +33.2
   * - output port
     - +19.6
     - +18.0

Shift mode's setup slack is 5.5 ns or more everywhere, and its hold figures
equal those of ``func`` but for the output class (+13.8 ps at FF). The
``axi_phase`` register is clocked 45.4 ps after the mean and drives two hold
buffers (``hold5884``, ``hold5885``). The path meets its budget, so it was not
changed. The bad case with the ``axi_phase`` budget raised to 1,100 ps fails:

.. code-block:: text

   FAIL  setup/func/SS/output: worst slack -140.4 ps, u_clock_divider.axi_phase$_DFF_P_/QN to axi_phase
   FAIL  setup/func/FF/output: worst slack -51.0 ps, u_clock_divider.axi_phase$_DFF_P_/QN to axi_phase

The flat figures lie below the sign-off's because the flat session times the
banks' own clock pins and trees, so the top's clock tree carries their real
load.

Sensor drop at its M4 pins
--------------------------

The sensor check took the worst node of the sensor on any layer, and the
sign-off's maps hold one M1 node for each instance (``u_sensor`` at
(297.12, 146.40)). The check now judges only nodes on the sensor's M4 pin
shapes and fails when it finds none, so on the sign-off's maps it fails:

.. code-block:: text

   FAIL  drop/VDD [build/signoff-top/ir]: no node on the M4 pin shapes of u_sensor; its nodes in VDD.voltage.csv: M1 (297.12, 146.40)

``signoff/pending`` lists that with a ``tool:`` reason, and the project's own
static drop analysis of the routed top stands in. It solves both rails with
the sign-off's 875 and 900 feed points, the sign-off's power table of the top,
32.6 mW for each bank and the specification's 1 mW for the sensor (269.1 mW in
all, as in the sign-off). Its worst node over the whole top is 9.44 mV on VDD
and 8.97 mV on VSS, against the sign-off's 9.45 and 8.98 mV.

.. list-table::
   :header-rows: 1

   * - Rail
     - At the M4 pins (7.0 mV)
     - Mesh, M8 over the sensor (4.9 mV)
     - Local stack (2.1 mV)
   * - VDD
     - 0.74 mV (0.105%)
     - 0.24 mV
     - 0.62 mV
   * - VSS
     - 0.63 mV (0.090%)
     - 0.24 mV
     - 0.50 mV

The solver writes instance nodes only, so M4 and M8 are read from its IR heat
maps in 0.48 um bins. Those bins are not solver nodes, and the VSS bars sit on
bin edges, so their nodes are counted twice.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After, with the extra benches
     - After, release bars (own bench alone)
   * - top, all
     - 29 of 30
     - 30 of 30
     - 29 of 30
   * - top, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - bank, all
     - 28 of 30
     - 30 of 30
     - 29 of 30
   * - bank, control logic
     - 19 of 20
     - 20 of 20
     - 19 of 20

The specification now states what a core reset does to lookups in flight, and
the model and the ``core_reset`` run follow it. A bank-level bench drives one
bank's ports cycle by cycle (runs ``unmerged`` and ``starved``), and an extra
top bench binds a probe into every clock gate. The initialization-order mutant
survives (``tb/README.rst``). With the release bars the sign-off counts the
top bench alone, so the three mutants that only those extra benches catch
survive there (the release runs in ``runs/release.rst``).

Faults of the review's findings
-------------------------------

Thirteen faults are planted by patches in copies of the project, and each
turned its named run or check from passing to failing (``signoff run --only
faults``, 328 s at the top and 213 s in the bank at 3 cores). R9's fault runs
only with the release bars. R7, R8 and C3 have none that a run catches, and
``doc/design_review.rst`` gives each reason.

C6 took a new test. Its two patches (an update that takes the cycle freed for
a starved fill, and a starved claim held for one cycle only) passed every run
of the top bench and the bank bench's ``starved`` run. The bank bench's run
``starved_fill`` keeps a lookup on the fill's macros in every cycle and the
update queue full of updates to the same tables, so only the starved claims
can move the fill. By the specification's starvation rules each of its 28 hot
accesses waits at most 2 x 16 + 5 cycles, so the fill must end within 1,100
cycles of its prefetch. It ends after 676 cycles (62 starvation requests), and
with either patch it has not ended after 1,101 (``fill not done``), nor after
3,000.

DRC windows
-----------

Further draws reached 129 of the bank's 156 windows and 1,190 of the top's
1,770, and every draw passed (``runs/drc_coverage.rst``).
