Release sign-off
================

Release 1.5
-----------

Release 1.5 is commit d1c9a7a (named v1.5 in the release records). ``make
signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of that commit with an
empty ``build/``, and with a copy of the locked files where the sign-off's
lock check reads them. It synthesized both levels, laid out the bank and the
top (T5) to GDS, made the ECO (``make eco-sources synth-eco eco-top gds-eco``)
from them, signed off the bank, the top and the ECO's top at each grade with
the release bars, one run at a time and each grade's bank before its top,
and then ran the project's checks of T5 and of the ECO at both grades, their
bad cases, the touched paths' timing before and after the ECO, the bad case
of the ECO's wire check, the SRAM clock edge check and its bad cases, and the
comparison of the bank's pins with release 1.1's. It took 3 hours 20 minutes
(199.5 minutes, 19.1 GB at most) beside DRC draws of the ECO's GDS, with
signoff 1.6d, and its last line was ``17 passed, 0 failed``.

Its GDS and DEF files are those of the working tree's build of the same
commit, byte for byte (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
     - GDS
   * - bank B4
     - ``6c69a527989f0eb7``
     - ``a949e86bb180b14c``
   * - top T5 (release 1.4)
     - ``30299fbed5d04fae``
     - ``2f5efb905ab5124d``
   * - ECO's top E2 (release 1.5)
     - ``37fb50b963f45f54``
     - ``51e955ef75235dca``

Its layout pictures of B4, T5 and E2 are byte for byte the committed ones.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff-bank``
     - ``SIGNOFF PASS bpu_bank: 30 passed``; lock 3 of 3; goals 4 of 4
       (power 19.477 mW), faults 9 of 9, record 17 of 17; mutants as in
       release 1.4; setup +187.5 ps, hold +5.8 ps, IR 0.12%
   * - ``make signoff-bank-900``
     - ``SIGNOFF PASS bpu_bank_900: 30 passed``; power 20.571 mW, setup
       +122.5 ps, IR 0.13%
   * - ``make signoff-top``
     - ``SIGNOFF PASS bpu: 32 passed``; T5 as in release 1.4: setup +105.3
       ps, hold +5.5 ps, power 165.15 mW, faults 10 of 10 (26 minutes)
   * - ``make signoff-top-900``
     - ``SIGNOFF PASS bpu_900: 32 passed``; setup +40.3 ps, power 174.43 mW,
       faults 8 of 8
   * - ``make signoff-eco``
     - ``SIGNOFF PASS bpu_eco: 33 passed; not applicable: antenna``; lock 2
       of 2; frozen 18 of 18 (cells added, removed, moved and resized 0,
       nets rerouted 40); goals 11 of 11; faults 3 of 3; record 17 of 17;
       setup +105.1 ps, hold +6.0 ps, power 165.15 mW, IR 0.81%, port
       registers' spread 18.2 ps; mutants 2 of 2 with the survivors of
       release 1.4
   * - ``make signoff-eco-900``
     - ``SIGNOFF PASS bpu_eco_900: 33 passed; not applicable: antenna``;
       frozen 18 of 18, goals 11 of 11, faults 3 of 3; setup +40.1 ps, hold
       +6.0 ps, power 174.43 mW, IR 0.85%
   * - ``make -k verify``, ``make -k verify-900`` (T5)
     - flat timing 48 of 48 at each grade (inside the top +134.6 and +69.6
       ps, ``axi_rst_n`` +91.1 and +26.1 ps, hold +6.0 ps); sensor 0.73 and
       0.62 mV, 0.77 and 0.66 mV
   * - ``make -k verify-eco``, ``make -k verify-eco-900`` (E2)
     - equivalence with the patched RTL's synthesis (registers paired by the
       ECO's renaming), 16 chains, four-state reset with ``alarm_held``,
       ``alarm_clear_seen`` and ``u_registers.alarm_clear`` known, SLVT
       2.6%, flat timing 48 of 48 at each grade (inside the top +134.6 and
       +69.6 ps, ``axi_rst_n`` +90.9 and +25.9 ps, ``axi_phase`` +97.6 and
       +32.6 ps, hold +6.0 ps), sensor 0.73 and 0.62 mV at 850 MHz, 0.77
       and 0.66 mV at 900 MHz, its interface at SS config +615.4 and alarm
       +664.0 ps at 850 MHz, +550.4 and +599.0 ps at 900 MHz
   * - ``make -k verify-cases``, ``make -k verify-900-cases``
     - every check failed on its bad case, as it must
   * - ``make eco-timing``
     - the touched paths before and after in each mode at both grades, as
       in ``runs/eco_held_alarm.rst``; the flow's own worst figure is
       ``axi_rst_n`` hold at SS, -7.5 ps before and -7.3 ps after (the
       flow's timer; flat timing gives +24.6 and +24.9 ps)
   * - ``make eco-wires-case``
     - the ECO's wire check fails with its top layer at M3, as it must
       (29 of the 40 nets reach M4)
   * - ``make sram-clock-check``, ``make sram-clock-case``
     - as in release 1.4: every rising edge at the 56 SRAM clock pins in a
       cycle with its ``ce_in`` high; the check fails with the gates' test
       enable tied high
   * - ``make check-bank-pins``
     - ``PASS  288 signal pins equal, each with its direction, layer and
       shape; size 127.494 x 110.43 um``

Every figure equals the README's and those of the working tree's runs of E2
(``runs/signoff.csv``) but one: the README gave the sensor interface of the
ECO's top at 850 MHz as config +624.3 and alarm +656.5 ps, which no run
record supports; this run's +615.4 and +664.0 ps replace them. The sensor's
``tool:`` row was tried again on this run with signoff 1.6d: the drop maps
of ``signoff-top`` still hold one M1 node for ``u_sensor`` on each rail and
none on its M4 pins, so the row stands. ``make handoff`` is not part of
``make signoff``; it ran next in the same clean checkout on this run's build
and sign-off folders, delivered the ECO's top, and passed 211 checks of 211
in 16 minutes: every top port within 5 ps of the ECO's sign-off at both
grades (-2.0 to +1.9 ps), the bank's netlist -1.5 to +1.4 ps and its Liberty
-4.7 to +3.7 ps.

Lines from the ECO's release run at 850 MHz:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       18 of 18 items passed, 339 s
   PASS  ir           2 of 2 items passed, 1256 s
   PASS  drc          3 of 3 items passed, 1402 s
           note: the deck ran on 354 of the die's 1770 windows; --seed draws others
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 272 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bpu_eco: 33 passed; not applicable: antenna

Continuous integration (``.ci/run`` on a clean clone of commit 1c5f50b, whose
design, flow and checks are those of d1c9a7a, with an empty ``HOME``) passed
28 steps of 28 in 19.8 minutes beside the hand-off and two DRC draws.

Release 1.4
-----------

Release 1.4 is commit ded4a5e (named v1.4 in the release records). ``make
signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of that commit with an
empty ``build/``, and with a copy of the locked files, the 900 MHz limits
among them, where the sign-off's lock check reads them. It synthesized both
levels, laid out the bank and the top to GDS, signed off the bank and then
the top at each grade with the release bars, one run at a time and each
grade's bank before its top, and then ran ``make -k verify`` and ``make -k
verify-900``, their bad cases, the SRAM clock edge check and its bad cases,
and the comparison of the bank's pins with release 1.1's. It took 93 minutes
beside continuous integration and the hand-off, and its last line was ``11
passed, 0 failed``. Its GDS and DEF files of both levels have the same sha256
as those of a build of the same commit in the working tree, and its layout
pictures are byte for byte the committed ones of B4 and T5.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff-bank``
     - ``SIGNOFF PASS bpu_bank: 30 passed``; lock 3 of 3; N/A frozen,
       antenna, rebuilt, levels; goals 4 of 4 (power 19.477 mW), faults 9
       of 9, record 17 of 17; mutants 28 of 30 and 19 of 20 control
   * - ``make signoff-bank-900``
     - ``SIGNOFF PASS bpu_bank_900: 30 passed``; lock 3 of 3; goals 4 of 4
       (power 20.571 mW within 19.58 to 21.64), faults 9 of 9, record 17 of
       17; mutants as at 850 MHz
   * - ``make signoff-top``
     - ``SIGNOFF PASS bpu: 32 passed``; lock 3 of 3; N/A frozen, antenna;
       levels on the bank's 850 MHz run; goals 6 of 6 (power 165.15 mW),
       faults 10 of 10 (R7's, R8's and R9's among them; 22 minutes), record
       17 of 17; mutants 29 of 30 and 19 of 20 control
   * - ``make signoff-top-900``
     - ``SIGNOFF PASS bpu_900: 32 passed``; lock 3 of 3; levels on
       ``build/signoff-bank-900/report.json``; goals 6 of 6 (power
       174.43 mW within 164.97 to 182.34), faults 8 of 8 (R9's
       ``loose_axi_phase_budget`` on the 900 MHz constraints among them;
       15 minutes), record 17 of 17; mutants as at 850 MHz
   * - ``make -k verify``
     - every check passed: equivalence of both levels, 2 + 16 scan chains,
       reset, SLVT share (chip 2.6%), flat timing 48 of 48 (inside the top
       +134.6 ps, ``axi_rst_n`` +91.1 ps, ``axi_phase`` +97.6 ps, hold
       +6.0 ps), sensor 15 of 15 (0.73 mV VDD, 0.62 mV VSS)
   * - ``make -k verify-900``
     - flat timing 48 of 48 (inside the top +69.6 ps, ``axi_rst_n``
       +26.1 ps, ``axi_phase`` +32.6 ps, hold +6.0 ps), sensor 15 of 15
       (0.77 mV VDD, 0.66 mV VSS)
   * - ``make -k verify-cases``, ``make -k verify-900-cases``
     - every check failed on its bad case, as it must
   * - ``make sram-clock-check``
     - the twelve runs on the RTL and workload, core_reset and fills on the
       routed bank netlist in all eight banks pass; in the workload every one
       of the 77,533 rising edges at the 56 SRAM clock pins falls in a cycle
       with its ``ce_in`` high
   * - ``make sram-clock-case``
     - the check fails with each gate's test enable tied high, as it must
   * - ``make check-bank-pins``
     - ``PASS  288 signal pins equal, each with its direction, layer and
       shape; size 127.494 x 110.43 um`` against release 1.1's abstract

The 900 MHz configurations carry the faults that do not depend on the grade's
power grid: the six bench faults, the floorplan fault and R9's constraint
fault. R7's and R8's faults analyse or lay out the power grid again, which
both grades share, and run under ``signoff/bpu.toml`` only. The mutants'
survivors are those of release 1.3 at both grades (``tb/README.rst``).

The figures of every run equal those of B4's and T5's recorded runs
(``runs/signoff.csv``), as the record check shows, and the README's.
``make handoff`` is not part of ``make signoff``; it ran in the working tree
on the same layouts with this run's sign-off folders (211 checks of 211
passed). ``make hold-classes`` was not run again on this build; its figures
in ``runs/speed_grade_900.rst`` come from the earlier build of B4 and T5, whose
sign-off figures this run reproduces. The sensor's ``tool:`` row was tried
again on this run: the sign-off's drop maps still hold one M1 node for
``u_sensor`` on each rail and none on its M4 pins, so the row stands.

Continuous integration (``.ci/run`` on a clean clone of ded4a5e, with an
empty ``HOME``) passed 26 steps of 26 in 11.5 minutes beside the release run.

Release 1.3
-----------

Release 1.3 is commit d29f4ea (named v1.3 in the release records). ``make
signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of that commit with an
empty ``build/``, and with a copy of the locked files where the sign-off's
lock check reads them, so the lock was compared at both levels. It
synthesized both levels, laid out the bank and the top to GDS, signed off each
with the release bars, one at a time, and then ran ``make -k verify``, ``make
-k verify-cases``, the SRAM clock edge check and its bad cases, and the
comparison of the bank's pins with release 1.1's. It took 69 minutes beside
DRC draws of the same GDS, and its last line was ``7 passed, 0 failed``. The
layouts are byte for byte those of bank run B3 and top run T3.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff-bank``
     - ``SIGNOFF PASS bpu_bank: 30 passed``; lock 3 of 3; N/A frozen,
       antenna, rebuilt, levels; goals 4 of 4, faults 9 of 9 (the new
       ``lookup_reset_lost`` among them), record 17 of 17; mutants 28 of 30
       and 19 of 20 control
   * - ``make signoff-top``
     - ``SIGNOFF PASS bpu: 32 passed``; lock 3 of 3; N/A frozen, antenna;
       goals 6 of 6 (power 165.36 mW within 155.76 to 172.16), faults 10 of
       10 (R7's, R8's and R9's among them; 23 minutes), record 17 of 17;
       mutants 29 of 30 and 19 of 20 control
   * - ``make -k verify``
     - every check passed: equivalence of both levels, 2 + 16 scan chains,
       reset, SLVT share (chip 2.0%), flat timing 48 of 48 (internal +97.7
       ps, ``axi_rst_n`` in +37.3 ps, ``axi_phase`` out +50.6 ps, hold +10.0
       ps), sensor 15 of 15 (0.73 mV VDD, 0.62 mV VSS)
   * - ``make -k verify-cases``
     - every check failed on its bad case, as it must
   * - ``make sram-clock-check``
     - the twelve runs on the RTL and workload, core_reset and fills on the
       routed bank netlist in all eight banks pass; in the workload every one
       of the 77,533 rising edges at the 56 SRAM clock pins falls in a cycle
       with its ``ce_in`` high, on the RTL and on the netlist alike
   * - ``make sram-clock-case``
     - the check fails on the RTL and on the netlist with each gate's test
       enable tied high, as it must
   * - ``make check-bank-pins``
     - ``PASS  288 signal pins equal, each with its direction, layer and
       shape; size 127.494 x 110.43 um`` against release 1.1's abstract, built
       from commit 2e4bfb6

Lines from the bank's release run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 265 s
           note: survivor 7 (all): rtl/bpu_bank_row_block.sv:13: u_fill.g_lane[0].u_lane.fill_rows[32] inverted in 'row == fill_rows[r]', in the logic of u_update.u_provider_block.blocked (Yosys's $eq, pin B, bit 4 of 7)
           note: survivor 19 (all): rtl/bpu_bank_lookup.sv:48: reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_lookup.read_valid
           note: survivor 91 (control): rtl/bpu_bank_arbiter.sv:108: 'allocation_starved || !lane_starved' stuck at 1, in the logic of u_arbiter.update_grant
   PASS  faults       9 of 9 items passed, 49 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bpu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lines from the top's release run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 787 s
           note: survivor 8 (all): rtl/bpu_clock_gate.sv:10: u_bank0.u_fill.g_lane[0].u_lane.g_context[0].u_data.u_clock_gate.test_enable inverted at pin SE of u_bank7.g_table_data[0].u_data.u_clock_gate.u_cell
           note: survivor 97 (control): rtl/bpu_bank_arbiter.sv:112: '!init_row[7]' inverted, in the logic of u_bank0.u_arbiter.table_enable
   PASS  faults       10 of 10 items passed, 1406 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bpu: 32 passed; not applicable: frozen, antenna

The survivors are those of release 1.2. Bank survivor 19 is caught by the bank
reset bench, which the sign-off counts only without the release bars, where
the bank's mutants are 30 of 30 and 20 of 20 (``tb/README.rst``).

Release 1.2
-----------

Release 1.2 is commit b2d3736 (named v1.2 in the release records). ``make signoff
SIGNOFF_ARGS=--release`` ran on a fresh clone of that commit with an empty
``build/``: it synthesized both levels, laid out the bank and the top to GDS,
signed off each with the release bars, one at a time, and then ran ``make -k
verify``, ``make -k verify-cases``, the SRAM clock edge check and its bad
cases, and the comparison of the bank's pins with release 1.1's.
It took 104 minutes, and its last line was ``7 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff-bank``
     - ``SIGNOFF PASS bpu_bank: 29 passed``; N/A lock, frozen, antenna,
       rebuilt, levels; goals 4 of 4, faults 8 of 8, record 17 of 17; mutants
       28 of 30 and 19 of 20 control
   * - ``make signoff-top``
     - ``SIGNOFF PASS bpu: 31 passed``; N/A lock, frozen, antenna; goals 6 of
       6 (power 163.7 mW within 155.76 to 172.16), faults 10 of 10 (R7's,
       R8's and R9's among them; 35 minutes), record 17 of 17;
       mutants 29 of 30 and 19 of 20 control
   * - ``make -k verify``
     - every check passed: equivalence of both levels, 2 + 16 scan chains,
       reset, SLVT share (chip 2.1%), flat timing 48 of 48 (internal +112.8
       ps, ``axi_rst_n`` in +48.9 ps, ``axi_phase`` out +52.0 ps, hold +9.8
       ps), sensor 15 of 15 (0.73 mV VDD, 0.62 mV VSS)
   * - ``make -k verify-cases``
     - every check failed on its bad case, as it must
   * - ``make sram-clock-check``
     - the twelve runs on the RTL and workload, core_reset and fills on the
       routed bank netlist in all eight banks pass; in the workload every one
       of the 77,533 rising edges at the 56 SRAM clock pins falls in a cycle
       with its ``ce_in`` high, on the RTL and on the netlist alike
   * - ``make sram-clock-case``
     - the check fails on the RTL and on the netlist with each gate's test
       enable tied high, as it must (``SRAM clock
       bpu_tb.dut.u_bank0.u_table1.u_ram cycle 155: 1 rising edges (0 in the
       low phase) with ce_in 0, expected 0``)
   * - ``make check-bank-pins``
     - ``PASS  288 signal pins equal, each with its direction, layer and
       shape; size 127.494 x 110.43 um`` against release 1.1's abstract, built
       from commit 2e4bfb6

Continuous integration (``.ci/run`` on a clean clone of b2d3736, with an
empty ``HOME``) passed 18 steps of 18 in 14.4 minutes.

Lines from the bank's release run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 398 s
           note: survivor 7 (all): rtl/bpu_bank_row_block.sv:13: u_fill.g_lane[0].u_lane.fill_rows[32] inverted in 'row == fill_rows[r]', in the logic of u_update.u_provider_block.blocked (Yosys's $eq, pin B, bit 4 of 7)
           note: survivor 19 (all): rtl/bpu_bank_lookup.sv:48: reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_lookup.read_valid
           note: survivor 91 (control): rtl/bpu_bank_arbiter.sv:108: 'allocation_starved || !lane_starved' stuck at 1, in the logic of u_arbiter.update_grant
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 78 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bpu_bank: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Lines from the top's release run:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 2077 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bpu: 31 passed; not applicable: lock, frozen, antenna
   power_mw/max | 163.7 (at most 172.16)
   sparse_bump_feed | the command exited with 1 and printed 'FAIL  ir'
   single_sensor_stack | the command exited with 2 and printed 'FAIL  drop/VSS'
   reset_gate_reverted | caught by bench:run/test=core_reset: BENCH FAIL, after: ERROR core_reset cycle 1438: prediction without a request

The top's survivors are those of release 1.1: the clock gate's test enable,
which only the clock probe's extra bench catches, and the initialization's row
order, which the specification leaves free.

The final DEF and GDS files of the bank and the top are identical, byte for
byte, to those of bank run B2 and top run T2 in the work tree, and the
figures of both sign-offs equal the recorded ones.

Survivor 19 is new at release 1.2. Since release 1.1 the top's prediction
registers take a bank's result only while its request is in the top's last
stage, so a bank lookup that stays valid through a core reset no longer
reaches a port, and the top bench, which the release bars count alone, can
no longer see the bank's own reset of ``read_valid``.

The hand-off
~~~~~~~~~~~~

``make handoff`` in the work tree on the layouts of bank run B2 and top run T2,
with the top's sign-off run beside them, passed its read-back check 109 of
109, and ``make handoff-case`` failed on each bad case as it must. The
delivered constraints against the sign-off, worst port (delivered less
sign-off, ps):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Release 1.2's constraints
     - Release 1.1's constraints (bad case)
   * - func, setup at SS
     - -0.019 (``axi_wready``), none of 393 higher
     - +33.656 (``upd_data[32]``), 138 of 393 higher
   * - func, hold at FF
     - -0.002 (``pred_meta[164]``), none of 395 higher
     - +19.003 (``upd_data[68]``), 141 of 395 higher
   * - shift, setup at SS
     - -0.043 (``upd_data[22]``), none of 393 higher
     - +375.6 (``axi_rdata[9]``), 54 of 268 higher, 125 untimed
   * - shift, hold at FF
     - -0.002 (``pred_meta[164]``), none of 399 higher
     - +269.8 (``axi_wdata[3]``), 28 of 274 higher, 125 untimed

Not checked in 1.2
~~~~~~~~~~~~~~~~~~

* The sign-off's lock check printed N/A in the clean clone, since the locked
  limits lie outside the project's folder. It passed in the work tree.
* The DRC windows of release 1.2's GDS that no draw reached
  (``runs/drc_coverage.rst``).
* The sensor's drop on the sign-off's own maps, which hold no node on its M4
  pins (``signoff/pending``). The project's own analysis stands in.

Release 1.1
-----------

Release 1.1 is commit 2e4bfb6 (named v1.1 in the release records). ``make signoff
SIGNOFF_ARGS=--release`` ran on a fresh clone of that commit with an empty
``build/``: it synthesized both levels and the patched top, ran the bank's and
the top's layouts to GDS and the ECO on the routed top, signed off the bank,
release 1.0's top and the ECO with the release bars, one at a time, and then
ran ``make -k verify-eco`` and ``make -k verify-cases``. It took 145 minutes, and
its last line was ``5 passed, 0 failed``. The final DEF files of the bank, the top and
the ECO are identical, byte for byte, to those of bank run R7, top run 16 and
ECO E1 in the work tree, and so are the GDS files. The commits after 2e4bfb6
change only documents and run records.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff-bank``
     - ``SIGNOFF PASS bpu_bank: 29 passed``; N/A lock, frozen, antenna,
       rebuilt, levels; faults 6 of 6, record 17 of 17
   * - ``make signoff-top``
     - ``SIGNOFF PASS bpu: 31 passed``; N/A lock, frozen, antenna; faults 7
       of 7 (R9's took most of the 18 minutes), record 17 of 17
   * - ``make signoff-eco``
     - ``SIGNOFF PASS bpu_eco: 32 passed``; N/A lock, antenna; frozen 6 of
       6, goals 9 of 9, faults 3 of 3 (R7's and R8's took 42 minutes side by
       side), record 17 of 17 against release 1.0's figures
   * - ``make -k verify-eco``
     - every check passed on the ECO's top: equivalence of both levels with
       the patched RTL, 2 + 16 scan chains, reset, SLVT share (chip 2.1%),
       flat timing 48 of 48 (setup +100.9 ps, ``axi_phase`` out +19.6 ps,
       ``axi_rst_n`` in +38.9 ps, hold +8.7 ps), sensor 15 of 15 (0.74 mV
       VDD, 0.63 mV VSS)
   * - ``make -k verify-cases``
     - every check failed on its bad case, as it must
   * - ``make handoff`` in the work tree on the same layouts (85 s)
     - 24 files in ``build/handoff/`` with their manifest; the read-back
       check passed 93 of 93, and ``make handoff-case`` failed on its three
       bad cases as it must, release 1.0's bank abstract among them

Lines from the ECO's release run:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 886 s
   PASS  drc          3 of 3 items passed, 1597 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 2503 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bpu_eco: 32 passed; not applicable: lock, antenna
   reset_gate_reverted: caught by bench:run/test=core_reset: BENCH FAIL, after: ERROR core_reset cycle 1438: prediction without a request
   sparse_bump_feed: the command exited with 1 and printed 'FAIL  ir'
   single_sensor_stack: the command exited with 2 and printed 'FAIL  drop/VSS'
   cells_added: 1 (at most 1), cells_removed: 0, cells_resized: 0, cells_moved: 0, nets_rerouted: 3 (at most 3)

The release bars count the mutants that the ECO's own bench catches: 29 of 30
and 19 of 20 control, as at release 1.0. The survivors are the clock gate's
test enable, which only the clock probe's extra bench catches, and the
initialization's row order, which the specification leaves free.

Not checked in 1.1
~~~~~~~~~~~~~~~~~~

* The sign-off's lock check printed N/A in the clean clone, since the locked
  limits lie outside the project's folder. It passed in the work tree.
* The DRC windows of the ECO's GDS that no draw reached, 890 of 1,770
  (``runs/drc_coverage.rst``). All seven windows that the ECO changed were
  drawn.
* The sensor's drop on the sign-off's own maps, which hold no node on its M4
  pins (``signoff/pending``). The project's own analysis stands in.

Release 1.0
-----------

Release 1.0 was signed off twice on the same layouts (bank run R7, top run
16): once in the work tree with ``signoff run --release`` at each level, and
once by ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit
afa0969, which rebuilt both levels from the committed files. The commits
after afa0969 up to the release change only documents and run records.

Release runs of 1.0 in the work tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Figures
   * - bank (S9)
     - ``SIGNOFF PASS bpu_bank: 30 passed``; N/A frozen, antenna, rebuilt,
       levels
     - 21 minutes at 6 cores
     - record 17 of 17; setup +183.5 ps, hold +7.6 ps, die 14,079 um2
   * - top (run 16, release)
     - ``SIGNOFF PASS bpu: 32 passed``; N/A frozen, antenna
     - 96 minutes at 12 cores, of which the faults took 49 (R9's fault runs
       the constraint check twice)
     - record 17 of 17; setup +52.6 ps, hold +8.7 ps, die 172,996 um2,
       power 269.1 mW

The release bars count the mutants that each level's own bench catches (the
top bench), and they run the faults marked ``release``. Lines from the bank's
run:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1108 s
           note: survivor 7 (all): rtl/bpu_bank_row_block.sv:13: u_fill.g_lane[0].u_lane.fill_rows[32] inverted in 'row == fill_rows[r]', ...
           note: survivor 91 (control): rtl/bpu_bank_arbiter.sv:108: 'allocation_starved || !lane_starved' stuck at 1, ...
   PASS  faults       6 of 6 items passed, 172 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bpu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lines from the top's run:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 589 s
           note: survivor 7 (all): rtl/bpu_clock_gate.sv:10: ... test_enable inverted at pin SE of u_bank7.g_table_data[0].u_data.u_clock_gate.u_cell
           note: survivor 97 (control): rtl/bpu_bank_arbiter.sv:112: '!init_row[7]' inverted, in the logic of u_bank0.u_arbiter.table_enable
   PASS  goals        4 of 4 items passed, 0 s
           die_area_um2: 1.73e+05 (at most 1.739e+05)
   PASS  faults       7 of 7 items passed, 2942 s
           loose_axi_phase_budget: caught by sdc:output_delay/func: axi_phase: [0, 0.59] ns against the mean clock arrival at SS (min at most 0, max at least 0.94)
           keep_unchanged_updates: caught by bench:run/test=loop: ERROR loop cycle 3548: prediction rate 0.9615 below 1.0000
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bpu: 32 passed; not applicable: frozen, antenna

The sensor views compared by ``rebuilt`` are the LEF, the three Liberty files
and the simulation model, each written anew by ``make fresh-sensor-views``.

Clean checkout of 1.0
~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
afa0969 with an empty ``build/``. It synthesized both levels, ran the bank's
layout to GDS and its views and the top's layout to GDS, ran the whole
sign-off of each level with the release bars, and then ``make -k verify`` and
``make -k verify-cases``. It took 66 minutes, and its last line was
``4 passed, 0 failed``. The final DEF and GDS of both levels are identical,
byte for byte, to those of bank run R7 and top run 16 in the work tree.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff-bank``
     - ``SIGNOFF PASS bpu_bank: 29 passed``; N/A lock, frozen, antenna,
       rebuilt, levels; faults 6 of 6, record 17 of 17
   * - ``make signoff-top``
     - ``SIGNOFF PASS bpu: 31 passed``; N/A lock, frozen, antenna; faults 7 of
       7, record 17 of 17
   * - ``make -k verify``
     - every check passed: equivalence of both levels, 2 + 16 scan chains,
       reset, SLVT share (chip 2.1%), flat timing 48 of 48, sensor 15 of 15
   * - ``make -k verify-cases``
     - every check failed on its bad case, as it must
   * - ``make handoff`` (after the run, 37 s)
     - 24 files in ``build/handoff/`` with their manifest; the read-back
       check passed 71 of 71, and ``make handoff-case`` failed as it must

Lines from the project's checks in that run:

.. code-block:: text

   PASS  setup/func/SS/top: worst slack 100.9 ps, u_region_tracker.looked_owns$_DFF_P_/QN to u_region_tracker.prefetch_old_valid$_DFFE_PP_/D
   PASS  setup/func/SS/input: worst slack 38.9 ps, axi_rst_n to axi_reset_port_n$_DFF_P_/D
   PASS  setup/func/SS/output: worst slack 19.6 ps, u_clock_divider.axi_phase$_DFF_P_/QN to axi_phase
   PASS  hold/shift/FF/output: worst slack 13.8 ps, u_axi_slave.axi_bresp[1]$_SDFFE_PP0P_/QN to axi_bresp[1]
   48 passed, 0 failed
   PASS  drop/VDD [build/verify/sensor-check/drop]: 0.74 mV (0.105%) at (297.350, 154.800) of 80 nodes on M4, limit 7.0 mV
   PASS  mesh/VDD [build/verify/sensor-check/drop]: 0.24 mV on M8 at (298.800, 144.750) of 390 nodes, limit 4.9 mV
   PASS  stack/VDD [build/verify/sensor-check/drop]: 0.62 mV from M8 down to (297.350, 154.800) on M4, limit 2.1 mV
   PASS  drop/VSS [build/verify/sensor-check/drop]: 0.63 mV (0.090%) at (297.350, 156.132) of 144 nodes on M4, limit 7.0 mV
   PASS  config/setup/SS: worst slack 588.6 ps at u_sensor/config[1] from u_registers.sensor_config[1]$_SDFFE_PP0P_/QN
   PASS  alarm/setup/SS: slack 435.7 ps into sensor_alarm$_SDFF_PP0_/D
   PASS  chip: SLVT 2.1% of 148506 cells

Its figures match the README's targets table, which quotes bank S7, top run
16 and the work tree's checks on the same layouts.

Not checked in 1.0
~~~~~~~~~~~~~~~~~~

* The sign-off's lock check printed N/A in the clean clone, since the locked
  limits lie outside the project's folder. It passed in the work tree.
* The DRC windows that no draw reached (``runs/drc_coverage.rst``).
* The sensor's drop on the sign-off's own maps, which hold no node on its M4
  pins (``signoff/pending``). The project's own analysis stands in.
