# Jannu-BPU

Jannu-BPU is the TAGE branch predictor of one server core, built in ASAP7 at
850 MHz with a 900 MHz speed grade. The top level `bpu` takes one 50-bit fetch-block address per cycle,
hashes it with a 256-bit global history and steers it to one of eight banks,
and answers with the direction of eight branch slots seven cycles later. Each
bank, the partition `bpu_bank` hardened once and placed eight times, holds a
bimodal table, four tagged tables and a two-SRAM second-level store that a
region tracker fills ahead of the program. The top also holds the AXI4-Lite
registers and the power team's droop sensor as a black box.

![Top level after routing: eight banks around the spine, sensor at its center](doc/images/bpu.png)

## Status

**Release 1.5, signed off at 850 MHz and at 900 MHz.** Release 1.5 adds
`STATUS.alarm_held` (bit 3), which holds the sensor alarm until software
writes 1 to it, as a metal-only ECO on release 1.4's routed top: three spare
flops and sixteen spare gates of release 1.3 are joined in metal, the used
flops' clock pins move onto functional leaves, and 40 nets change on M1 to M4.
No cell is added, removed, moved or resized, and nothing on V4, M5 and above
changes (ECO run E2, `runs/eco_held_alarm.rst`). The ECO's top gives `SIGNOFF
PASS` under `signoff/bpu_eco.toml` (850 MHz) and `signoff/bpu_eco_900.toml`
(900 MHz), whose frozen tables hold it to top run T5, and flat timing of all
48 path classes passes at both grades. The bank is release 1.4's (bank run
B4) and passes `signoff/bpu_bank.toml` and `signoff/bpu_bank_900.toml` as
before. `rtl/`, `tb/`, `model/` and `tests/cases/` hold release 1.4's
sources, and `eco/rtl.patch` and `eco/tests.patch` make release 1.5's in a
copy (`make eco-sources`).

The figures below for release 1.5 come from the sign-off runs of ECO run E2
and bank run B4 at both grades (`make signoff-bank signoff-bank-900`, and
`signoff run signoff/bpu_eco.toml --record` and `signoff/bpu_eco_900.toml
--record`, recorded in `runs/signoff.csv`), made on the layouts of commit
6e9fe08's flow, and from `make verify-eco` and `make verify-eco-900` on them.
Where the ECO leaves a figure of release 1.4 as it was, the table says so.
The clean release run of the release commit d1c9a7a (`make signoff
SIGNOFF_ARGS=--release`, `runs/release.rst`) built the same layouts byte for
byte, gave `SIGNOFF PASS` in all six configurations and reproduced every
figure below that its steps compute; the sensor interface at 850 MHz is that
run's, since the figure given before it had no run behind it. It does not
run the hand-off, the moved pins' arrivals, the hold classes or the mutants
of the change, whose figures come from the working tree's runs on the same
layouts. The layouts rebuilt from commit 257944e came out byte for byte the
same, and their sign-off runs at both grades, `make verify-eco` and `make
handoff` gave the same figures; the integration guide takes its figures from
those runs (`runs/eco_held_alarm.rst`).

Release 1.5 is commit d1c9a7a and release 1.4 is commit ded4a5e (their
clean release runs are in `runs/release.rst`), release 1.3 is commit d29f4ea, release 1.2 is commit
b2d3736, release 1.1 is commit 2e4bfb6 (a functional ECO on release 1.0's
routed top), and release 1.0 is commit 999f528. The names v1.0 to v1.5 are
those of the release records; a clone of the repository holds no tags, so
check out a release by its commit (see Building earlier releases). An earlier
release is signed off against the locked files of its own time.

Three items stay open. The top's port registers' clocks lie up to 18.2 ps
from their mean at SS, against the target of 15 ps (18.3 ps in release 1.4;
the ECO does not widen it). The sign-off's drop maps carry no node on the
sensor's M4 pins, so the project's own drop analysis stands in for the
sensor's 1% (`signoff/pending`). Of the 37 DRC windows that the ECO changes,
the draws on the ECO's GDS reached 29; the other 8 are unchecked (the
project's own row `eco:drc-windows` in `signoff/pending`; see Known
weaknesses).

Every figure on a path through an SRAM rests on the kit's typical-only SRAM
views with a 10% derate, and every sensor figure on the project's own views
of the sensor, so those figures are estimates.

| Target | Specification | 850 MHz | 900 MHz | Met | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.176 ns and 1.111 ns, 35 ps uncertainty | bank +187.5 ps; top +105.1 ps (release 1.4 +105.3) | bank +122.5 ps; top +40.1 ps (`axi_rst_n`; release 1.4 +40.3) | yes | B4, E2 |
| Hold, SS, TT and FF | 8 ps uncertainty | bank +5.8 ps; top +6.0 ps (release 1.4 +5.5); flat +6.0 ps | the same | yes | B4, E2, `make verify-eco` |
| Flat timing of every path class, func and shift, SS and FF | no negative slack | 48 of 48; inside the top +134.6 ps, `axi_rst_n` +90.9 ps (release 1.4 +91.1), `axi_phase` +97.6 ps | 48 of 48; inside the top +69.6 ps, `axi_rst_n` +25.9 ps (release 1.4 +26.1), `axi_phase` +32.6 ps | yes | `make verify-eco`, `make verify-eco-900` |
| Fastest clock at SS (the top: lower of sign-off and flat) | | bank 988.5 ps, top 1,084.9 ps (921.7 MHz) | the same | | `runs/speed_grade_900.rst` |
| AXI4-Lite and scan shift clocks | core clock divided by two, 100 MHz | 425 MHz; shift timed | 450 MHz; shift timed | yes | T5 |
| Port budgets | 530 / 590 / 650 / 940 / 410 ps at either grade | sdc and slack pass | sdc and slack pass | yes | T5 |
| Hold buffers | bank at most 450, top at most 1,000 | bank 236, top 473, each class with its cause | the same layouts | yes | `make hold-classes` on B4 and T5 |
| Port registers' clocks at SS | at most 15 ps from their mean | bank 7.4 ps, top 18.2 ps (release 1.4 18.3 ps) | the same | no, top | B4, E2 (clock check) |
| SRAM clock lead | SRAM pins ahead of the register mean, clock slew within 60 ps at TT | lead 26 to 32 ps at FF, 49 to 58 ps at SS, slew under 34 ps at SS; no SRAM input needs a hold buffer; clock slew at TT bank 25.1 ps, top 56.3 ps | the same | yes | B4, T5 |
| Spare cells | modules on a grid within 20 um of every logic cell, scan flops on chains | bank 15, top 90 modules; every logic cell within 20 um; every spare flop on a chain | the same | yes | `make check-floorplan-bank check-floorplan-top` |
| Power at the workload | the duty's prediction at the grade's clock within 5% | bank 19.477 mW (18.48 to 20.43); block 165.15 mW (155.76 to 172.16) | bank 20.571 mW (19.58 to 21.64); block 174.43 mW (164.97 to 182.34) | yes | B4, E2 (goals) |
| SRAM clock gating | each SRAM clocked only in cycles with its chip enable high | every rising edge at the 56 SRAM clock pins falls in a cycle with `ce_in` high, RTL and routed bank | | yes | `make sram-clock-check sram-clock-case` |
| Full scan, clock gating | 2 chains a bank, 16 at the top | 2,526 and 4,314 scan flops with the spares, every chain shifts | | yes | `make verify` |
| Throughput, latency, landing | 1 prediction a cycle, 7 cycles, within 128 cycles | 1.0, 7, 47 cycles | the same at 1.111 ns | yes | bench, both grades |
| Core reset of any length | no prediction from the cycle in which it acts until the first request after the initialization | 24 resets of 1 to 3 cycles pass; a bank reset among lookups leaves no result | the same | yes | bench run core_reset, bank reset bench |
| Held alarm (release 1.5) | `STATUS.alarm_held` set by every alarm, cleared at one core edge by a write of 1, set winning | bench runs `registers`, `core_reset` and `axi_reset` pass, and fail on release 1.4's RTL; 80 of 80 mutants of the change caught | the same at 1.111 ns | yes | bench, `make eco-mutants` |
| Metal-only ECO | no cell added, removed, moved or resized; V4, M5 and above as in T5 | 0, 0, 0, 0; 40 nets changed on M1 to M4, 716 um of wire added; frozen 18 of 18 | the same | yes | E2 (frozen, goals), `make eco-top` |
| Moved clock pins | each used spare flop on a functional leaf, near its clock's mean | `spare_6_flop` +2.2 ps, `spare_9_flop` -3.4 ps, `spare_10_flop` -4.6 ps from the mean at SS (before -21.6, -9.3, -13.5 on their own buffers) | | yes | `make eco-arrivals` |
| Outline | about 2:1, two rows of four; bank 13,800 to 14,150 um2, top at most 173,900 um2 | bank 127.494 x 110.430 um, its 288 pins equal to release 1.1's; top 588.384 x 294.030 um (2.001:1) | | yes | B4, T5, `make check-bank-pins` |
| Bank utilization, channels | 51% to 53%, at most 12 um | 51.3% placed; 51.7% routed (the flow's final report, not judged by the check); 11.6 um | | yes | `make check-floorplan-bank` on the placed bank, failing on banks at 48%, 50.5% and 53.5% in `make check-floorplan-cases`; `make check-floorplan-top` for the channels |
| Pin edges, layers | west and south by group; bank M1 to M6 with a third of M6 free, top to M7, M8 and M9 power | as specified; 33.9% of M6 free | | yes | `make check-floorplan-bank check-floorplan-top` |
| SLVT share | at most 28% | bank 0.0%, top 13.8%, chip 2.6% | | yes | `make check-vt` |
| Static IR drop | 0.5% in a bank, 2.0% at the top | bank 0.12%, top 0.81% | bank 0.13%, top 0.85% | yes | B4, E2 |
| Sensor drop at its M4 pins | 1%: 0.7% mesh, 0.3% local stacks | 0.73 mV VDD, 0.62 mV VSS | 0.77 mV VDD, 0.66 mV VSS | yes, open in the sign-off | `make verify-eco`, `make verify-eco-900` |
| Sensor interface | 150 ps setup, alarm 280 ps after the clock | config +615.4 ps, alarm +664.0 ps at SS | config +550.4 ps, alarm +599.0 ps | yes | release run of d1c9a7a (`make verify-eco`), `make verify-eco-900` |
| Hand-off | each grade's views within 5 ps of its sign-off on every port | the ECO's top delivered; every port within 5 ps at both grades: top -2.0 to +1.9 ps, bank netlist -1.5 to +1.4 ps, bank Liberty -4.7 to +3.7 ps; 211 of 211 | the same figures at 900 MHz | yes | `make handoff` |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels and on the ECO's top; DRC on sampled windows (`runs/drc_coverage.rst`; the ECO's changed windows in `runs/eco_held_alarm.rst`) | | yes | B4, T5, E2 |
| Sign-off | SIGNOFF PASS at both levels and both grades | bank, T5 and the ECO's top PASS with the release bars and the lock compared, from a clean checkout of d1c9a7a; 17 of 17 steps | the same | yes | `runs/release.rst` |
| Size | about 206,000 cells, 56 SRAMs | 111,228 logic cells, 56 SRAMs, spare cells left out (see Size in the specification) | | no | synthesis |

The size is about half the estimate at the RTL's own `FILL_DEPTH` of 6, the
depth nearest to it. The design was neither padded nor cut to reach the
estimate, and the specification gives the corrected size.

### Known weaknesses

* Of the 37 DRC windows of 10 um that the ECO's wiring touches, the draws on
  the ECO's GDS (both whole sign-off runs and seeds 1 to 11) reached
  29. The other 8, in the channel between banks 5 and 6 where the core
  reset's repeated net runs and in the south margin, were not drawn and are
  unchecked on the ECO's GDS (`runs/eco_held_alarm.rst`, finding 4 of the
  release 1.5 plan open). Each draw takes a fifth of the windows at random,
  and seeds beyond 11 were not run.
* The ECO moved the clock pins of `spare_9_flop` and `spare_10_flop` onto the
  leaf of `sensor_alarm`, the only leaf within reach with slack to spare, so
  that output register's clock arrives later and the output loses 13.2 ps of
  its 447.8 ps at SS at 900 MHz (flow timing). `axi_phase`'s leaf, the other
  one within reach, would have lost 12.1 ps of its 15.0 ps.
* The held bit's core reset comes from the spine through `spare_33_buf` and
  150 um of M2 to M4 down the channel between banks 5 and 6, because the
  only net of the core reset in the south margin has wire above M4.
* Continuous integration runs coverage on release 1.5's RTL with the
  sign-off's bound of 90% of lines and branches, and the bench reaches 99.5%
  and 99.4% (879 of 883 lines, 338 of 340 branches). The held alarm adds 12
  of those lines and 4 of the branches, so a bench that no longer reached
  them would read about 98.2% and still pass that step, which only lists
  them as not covered. `make eco-mutants` would catch it, and it
  runs in neither continuous integration nor `make signoff`.
* Release 1.5's RTL, bench, model and cases exist only as `eco/rtl.patch` and
  `eco/tests.patch` on release 1.4's, applied by `make eco-sources`. The
  bench's test of a write offered during the AXI reset catches the mutant of
  a lost reset on the clear request only because the write comes in the last
  AXI cycle before the reset reaches the slave; an alarm during an AXI reset
  and the exact core edge of the core reset's clear are not tested.
* The release 1.4 records hold no digests of T5's GDS and DEF. The start of
  the ECO is T5 as `make` rebuilds it: its pictures equal the committed ones
  and its sign-off figures equal release 1.4's, and its digests are now in
  `runs/eco_held_alarm.rst`.
* The top's port registers' clocks lie up to 18.2 ps from their mean at SS
  (18.3 ps in release 1.4; `axi_reset_port_n`, early, with three more registers by the south pins
  within 1.5 ps of it), over the target of 15 ps. Moving registers to leaves
  nearer the mean (kept), sizing the buffers that drive them and tightening
  the tree builder's skew bound were tried (`runs/speed_grade_900.rst`). A
  clock delay cell on the pins of the seven registers that lie 18 to 21 ps
  early (flow extraction of T5) would bring them nearer the mean, but delays
  the AXI reset's capture and so narrows its shift-mode hold window; it was
  not tried.
* The AXI reset's window at 900 MHz is narrow, and the flow times it
  differently from the sign-off: its timer gives no reconvergence credit to a
  port delay that counts from a register's clock pin, and it does not time
  the shift mode, where the path's hold binds. The top's hold stage places
  one HB2xp67 on the path from top run T4's sign-off. A change to the top's
  tree or to that path needs its sign-off at both grades again.
* The bank's and the top's hold at FF is +5.8 and +5.5 ps in their sign-off
  (+10.3 and +10.0 in release 1.3), since hold is now repaired on extracted
  wires to 10 ps and to 6 ps at the bank's input ports, and the sign-off's
  extraction reads a little below the flow's.
* The spare flops are clocked after the tree from buffers of their own and
  lag the functional registers' mean by up to 257 ps at SS and 135 ps at FF
  at the top; their 90 flops raise the top's register mean by 1.3 ps at SS.
  The delivered constraints count from a functional port register instead of
  the sign-off's pick. Release 1.5's ECO moved the three flops it uses onto
  functional leaves; the other 87 keep their own buffers.
* The top's flow and sign-off read the bank through the views that the bank
  flow writes from its own extraction, without the derates on their checks;
  the hand-off delivers a bank Liberty written from the bank's sign-off
  instead. The top's paths into the banks keep over 150 ps in flat timing.
* The top has 90 spare modules, over the plan's 40 to 57, because its grid
  must reach the north margin and the whole length of the spine.
* The SRAM clock edge check binds into the SRAMs, which the sign-off's main
  bench may not do, so it runs in its own targets: on the RTL in continuous
  integration, and on the RTL and the routed bank netlist in `make signoff`.
  The sign-off's mutants do not run it. Its faults `sram_gate_always_on` and
  `sram_gate_enable_stuck` plant the two mutants of the gate that it exists
  for. The bench never raises `scan_en`, so the checker's shift skip is not
  exercised. The netlist runs use the kit's cell models except the flops
  `DFFHQNx1` and `DFFHQNx2`, which are written from Liberty because the kit's
  race in the simulator (`runs/cell_models.rst`).
* DRC draws a sample of 10 um windows in each run (36 of the bank's 156, 354
  of the top's 1,770). Further draws with `--only drc --seed N` on release
  1.4's GDS (the ECO's GDS differs only in its 37 windows) passed: with the whole runs', they reached 117 of 156 of the
  bank's windows and 1,175 of 1,770 of the top's. The windows that no draw
  reached were not checked (`runs/drc_coverage.rst`).
* The sign-off's drop maps hold one M1 node an instance and none on the
  sensor's M4 pins, so the sensor's 1% is judged on the project's own static
  drop analysis (`make sensor-check`), which reads OpenROAD's IR heat maps in
  0.48 um bins rather than solver nodes. This stands as a `tool:` row in
  `signoff/pending`; both of release 1.4's top sign-off runs, and release
  1.5's release run with signoff 1.6d, still gave no M4 node.
* The faults `sparse_bump_feed` (R7) and `single_sensor_stack` (R8) lay out
  or analyse the top's power grid again, which does not depend on the grade,
  so they run under the 850 MHz configuration only, with the release bars.
  R8's fault as first planned, the sensor's two pads dropped from the feed
  points, is not caught, and R7's fault feeds every 150 um, since 100 um is no
  longer caught (`doc/design_review.rst`). C3 has no fault that a run
  catches.
* The mutant of the initialization's row order survives at the top, since the
  specification states no order. With the release bars the sign-off counts
  only what each level's own bench catches, so mutants that only the extra
  benches catch survive there (`tb/README.rst`).
* The reset sweep runs inside the bench run `core_reset`, since the
  sign-off allows twelve bench runs and the design has twelve.
* `scripts/power_sources.py` counts the feed points by their brackets, so it
  prints 1,787 for the 1,775 points that it writes. The points are right.
* The global history stores 140 of the 256 bits, since no component reads
  more.

RTL freeze: the RTL was frozen at commit 44f51f5. Release 1.1 changed it for
the failing bench run `core_reset`, and release 1.2 for the power report of
release 1.1, which showed half the block's power in the SRAMs' clock pins:
each SRAM wrapper gained a clock gate and nothing else in the function
changed. Releases 1.3 and 1.4 left the RTL as it was. Release 1.5 changes it
for design review finding R18 by `eco/rtl.patch`, a metal-only ECO, and
leaves `rtl/` as release 1.4's. A later RTL change needs a reason from a report, a review or a
failing test.

## Using it

You need the sign-off command `signoff` (the project's sign-off, configured in
`signoff/`), the tools listed in [tools/README.rst](tools/README.rst), the
OpenROAD flow scripts' ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys,
OpenROAD, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants at both levels, the patched bench of release 1.5 with its coverage and mutants, the bench of both levels at 900 MHz and the 900 MHz design descriptions, the SRAM clock edge check on the RTL, the flop models and the bank reset bench, the bank's flow through placement with its equivalence, scan and floorplan checks (spare cells among them), early sign-off of both levels, and the checks' bad cases |
| `make signoff` | both levels and the ECO's top from committed files to GDS, the whole sign-off of each at both grades, the project's own checks on the top and the bank and on their bad cases, the SRAM clock edge check on the RTL and the routed bank, and the bank's pins against release 1.1's |
| `make handoff` | the hand-off views of the top, the bank and the sensor in `build/handoff/`, with a manifest and their read-back check |
| `make verify` | the project's own checks on the top and the bank: equivalence, scan shift, reset, SLVT share, flat timing, sensor drop and timing |
| `make verify-900` | flat timing and the sensor check at 900 MHz |
| `make eco-top gds-eco` | release 1.5's metal-only ECO on the routed top, its wiring check and pictures, and its GDS |
| `make signoff-eco signoff-eco-900` | the whole sign-off of the ECO's top at each grade |
| `make verify-eco verify-eco-900` | the project's own checks on the ECO's top at each grade |
| `make eco-timing eco-arrivals eco-mutants` | the touched paths before and after, the moved clock pins' arrivals, and the mutants of the change |
| `make hold-classes LEVEL=bank` | each hold buffer of a routed level by the pin it protects and the check that needs it, with the sign-off's parasitics |
| `make help` | every target, stage by stage |

Each layout stage saves its database and restarts only when the content of
its inputs changes. Point `build/` at a scratch folder before you start.
After a change that moves the sign-off's main figures, run
`make signoff-bank signoff-bank-900 signoff-top signoff-top-900 SIGNOFF_ARGS=--record` and commit
`runs/signoff.csv`, since the record check holds every later run to it.

## Building earlier releases

Each release is built by the flow of its own commit. To rebuild release 1.5,
check out commit d1c9a7a in a clean clone, point `build/` at an empty scratch
folder and run the sign-off:

    git checkout d1c9a7a
    make signoff

Release 1.4 is commit ded4a5e, release 1.3 is commit d29f4ea and release 1.2 is commit b2d3736, built the
same way. Release 1.1 is commit 2e4bfb6. There `make signoff` builds the bank and
release 1.0's top from synthesis, applies the functional ECO to the routed
top, signs off all three and then runs the project's own checks on the ECO's
top. Release 1.0 is commit 999f528, where `make signoff` builds and signs off
the two levels alone. Add `SIGNOFF_ARGS=--release` for the release bars, as
the release runs did. The release records call these commits v1.0 to v1.5;
the repository holds no tags.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: function, pipeline, tables, regions and fills, resets, registers, ports, floorplan, power and size |
| [doc/interface.rst](doc/interface.rst) | what is seen at the ports and registers, and every ordering rule |
| [doc/design_review.rst](doc/design_review.rst) | the review's findings, their fixes and the runs that cover them |
| [doc/partition_budgets.rst](doc/partition_budgets.rst) | the bank's port budgets at both grades and its outline |
| [doc/floorplan.rst](doc/floorplan.rst) | the top's floorplan, clock tree and power grid |
| [doc/integration.rst](doc/integration.rst) | placing, powering, clocking and timing the block in the core, and the hand-off views |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0: contents, figures, known weaknesses and what was not checked |
| [doc/verification.rst](doc/verification.rst) | the project's own checks beyond the sign-off |
| [tb/README.rst](tb/README.rst) | the testbench runs and the reference model |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
