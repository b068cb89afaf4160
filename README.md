# Jannu-BPU

Jannu-BPU is the TAGE branch predictor of one server core, built in ASAP7 at
850 MHz. The top level `bpu` takes one 50-bit fetch-block address per cycle,
hashes it with a 256-bit global history and steers it to one of eight banks,
and answers with the direction of eight branch slots seven cycles later. Each
bank, the partition `bpu_bank` hardened once and placed eight times, holds a
bimodal table, four tagged tables and a two-SRAM second-level store that a
region tracker fills ahead of the program. The top also holds the AXI4-Lite
registers and the power team's droop sensor as a black box.

![Top level after routing: eight banks around the spine, sensor at its center](doc/images/bpu.png)

## Status

**Release 1.1, signed off at both levels and as a functional ECO of the top.**
Release 1.1 is release 1.0's bank and top with one functional ECO on the
routed top: the prediction registers now load a bank's result only while its
request is in the top's last stage, so no prediction leaves after a core reset
of any length (`runs/eco.rst`). The ECO adds one inverter in room taken from
fill cells and routes three nets, and keeps ports, pins, outline, placement
and clock tree. The fix and its tests are now part of `rtl/`, `tb/`, `model/`
and `tests/cases/`, and `make` builds both levels from them through
synthesis. To rebuild release 1.1 or 1.0 as released, see Building earlier
releases.

Release 1.1 is commit 2e4bfb6 (tag `v1.1`). `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of that commit rebuilt the
bank, release 1.0's top and the ECO, byte for byte as in the work tree, and
signed off all three with the release bars (`SIGNOFF PASS` each), then passed
the project's own checks on the ECO's top (`runs/release.rst`). The commits
after 2e4bfb6 change only documents and run records.

One item stays open outside the sign-off's own checks, in `signoff/pending`:
the sign-off's drop maps carry no node on the sensor's M4 pins, so the
project's own drop analysis stands in for the sensor's 1% (see Known
weaknesses).

Release 1.0 is commit 999f528 (tag `v1.0`). Its clean run used commit
afa0969, and the commits between them change only documents and run records.

The layouts are those of bank run R7, top run 16 and ECO E1. The figures
below come from their sign-off runs (bank S7, top run 16, ECO run E1-S2) and
the release runs, which gave the same figures (`runs/release.rst`). The ECO's
sign-off holds its figures to release 1.0's within the record's 2%, and its
setup, hold, static drop and port slacks equal release 1.0's. Every figure on
a path through an SRAM rests on the kit's typical-only SRAM views with a 10%
derate, and every sensor figure on the project's own views of the sensor, so
those figures are estimates. The records of the closure runs are in
`runs/closure_runs.rst`.

| Target | Specification | Measured | Met | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 850 MHz (1.176 ns), 35 ps uncertainty | bank +183.5 ps; top +52.6 ps, ECO +52.6 ps; flat across both levels +100.9 ps | yes | bank S7, top run 16, ECO E1-S2, `make verify-eco` |
| Hold, SS, TT and FF | 8 ps uncertainty | bank +7.6 ps; top +8.7 ps, ECO +8.7 ps; flat +8.7 ps | yes | bank S7, top run 16, ECO E1-S2, `make verify-eco` |
| Flat timing of every path class, func and shift, SS and FF | no negative slack | 48 of 48 pass on the ECO's top; tightest port paths `axi_phase` out +19.6 ps, `axi_rst_n` in +38.9 ps (func, SS), as at release 1.0 | yes | `make verify-eco` |
| AXI4-Lite and scan shift clocks | 425 MHz divided, 100 MHz | timed in both modes; shift setup +5.5 ns | yes | top run 16 |
| Port budgets | 530 / 590 / 650 / 940 / 410 ps | sign-off sdc and slack pass; tightest `axi_phase` +52.6 ps, `axi_rst_n` +55.2 ps, the same on the ECO | yes | top run 16, ECO E1-S2 |
| Full scan, clock gating | 2 chains a bank, 16 at the top | 2,511 and 4,224 scan flops, every chain shifts on the ECO's top; no pulse reaches an idle table's read-data register | yes | `make verify-eco`, bench run core_reset (probe) |
| Throughput | 1 prediction a cycle | 1.0 | yes | bench run workload |
| Core reset of any length | no prediction from the cycle in which it acts until the first request after the initialization | 24 resets of 1 to 3 cycles with a lookup at every stage pass on the ECO; release 1.0's RTL fails | yes | bench run core_reset (ECO), fault `reset_gate_reverted` |
| Latency | 7 cycles | 7 on every prediction | yes | bench run workload |
| Region landing | within 128 cycles | 47 cycles at FILL_DEPTH 6 | yes | bench run workload |
| Outline | about 2:1, two rows of four; goal: bank 13,800 to 14,150 um2, top at most 173,900 um2 | bank 127.494 x 110.430 um (14,079 um2); top 588.384 x 294.030 um (172,996 um2, 2.001:1) | yes | bank S7, top run 16 |
| Bank utilization, channels | 52%, at most 12 um | 51.1% (floorplan check), 11.6 um | yes | `make check-floorplan-bank check-floorplan-top` |
| Pin edges | west for fetch, prediction, update; south for AXI and alarm | as specified | yes | `make check-floorplan-top`, `make check-handoff` |
| Layers | bank M1 to M6 with a third of M6 free; top to M7; M8, M9 power | 33.9% of M6 free in the bank, 33.7% kept clear over the banks at the top; top signals to M7 | yes | bank R7, top run 16 |
| SLVT share | at most 28% | bank 0.0%, top 12.3%, chip 2.1% | yes | `make check-vt` |
| Static IR drop | 0.5% in a bank, 2.0% at the top | bank 0.25% (VSS), top 1.35% (VDD), ECO 1.35% | yes | bank S7, top run 16, ECO E1-S2 |
| Sensor drop at its M4 pins | 1%: 0.7% mesh, 0.3% local stacks | 0.74 mV (0.11%) VDD, 0.63 mV VSS; mesh 0.24 mV, stack 0.62 mV (estimate, own analysis) | yes, open in the sign-off | `make sensor-check` |
| Sensor interface | 150 ps setup, alarm 280 ps after the clock | config +589 ps, alarm +436 ps at SS (estimate) | yes | `make sensor-check` |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels and on the ECO; DRC on sampled windows (see below) | yes | bank S7, top run 16, ECO E1-S2 |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels and on the ECO, release bars, from a clean checkout | yes | `runs/release.rst` |
| Size | about 206,000 cells, 56 SRAMs | 111,013 logic cells at release 1.0 and one more in the ECO, 56 SRAMs (see Size in the specification) | no | top run 16, ECO E1-S2 |

The size is about half the estimate at the RTL's own `FILL_DEPTH` of 6, the
depth nearest to it. The design was neither padded nor cut to reach the
estimate, and the specification gives the corrected size.

### Known weaknesses

* DRC draws a sample of 10 um windows in each run (36 of the bank's 156, 354
  of the top's 1,770). Further draws with `--only drc --seed N` passed. With
  the whole run's, 30 more draws reached 129 of the bank's windows, and on the
  ECO's GDS the whole run and seeds 7, 13 and 8 reached 880 of 1,770, among
  them every window that the ECO changed and 425 of the 960 over the banks. The windows that no draw reached were not checked
  (`runs/drc_coverage.rst`).
* The sign-off's drop maps hold one M1 node an instance and none on the
  sensor's M4 pins, so the sensor's 1% is judged on the project's own static
  drop analysis (`make sensor-check`), which reads OpenROAD's IR heat maps in
  0.48 um bins rather than solver nodes. This stands as a `tool:` row in
  `signoff/pending`.
* The flat timing reads the `axi_phase` output at +19.6 ps and the
  `axi_rst_n` input at +38.9 ps at SS, where the top's sign-off reads +52.6
  and +55.2 ps. Both count from the same mean clock arrival; the flat session
  times the banks' clock pins and the sign-off their views.
* The reset sweep runs inside the bench run `core_reset`, since the
  sign-off allows twelve bench runs and the design has twelve.
* Every SRAM path rests on typical-only views, and the sensor's figures on the
  project's own views of it.
* R8's fault as first planned, the sensor's two pads dropped from the feed
  points, is not caught: the drop at the sensor's pins rises only to 1.03 mV
  on VDD and 0.96 mV on VSS, since the pads 50 um away still feed the mesh.
  The fault `single_sensor_stack` catches R8 instead. It and R7's fault
  `sparse_bump_feed` lay out or analyse the top again in the fault's copy,
  about 35 minutes each, so they run with the release bars only, as does R9's.
  C3 has no fault that a run catches (`doc/design_review.rst`).
* The mutant of the initialization's row order survives at the top, since the
  specification states no order. With the release bars the sign-off counts
  only what each level's own bench (the top bench) catches, so three more
  mutants survive there that only the extra benches catch (the clock probe,
  the bank bench): top and ECO 29 of 30, bank 29 of 30 (`tb/README.rst`).
* The hand-off's constraints count each port budget from the mean clock
  arrival, where the sign-off counts from the register nearest it, so an
  input's setup slack reads up to 34.9 ps higher with them. The delivered
  top Liberty cannot carry the `scan_en` two-cycle path, which the
  constraints carry, and the bank abstract's pin access is judged against
  the technology LEF's spacing table, not by a router. The delivered top
  SPEF is the layout tool's extraction, not the sign-off's.
* `scripts/power_sources.py` counts the feed points by their brackets, so it
  prints 1,787 for the 1,775 points that it writes. The points are right.
* The global history stores 140 of the 256 bits, since no component reads
  more.
* The sign-off's lock check compares the project with a folder beside it, so
  it runs in the work tree but prints N/A in a clean clone.

RTL freeze: the RTL is frozen at commit 44f51f5. Release 1.1's only RTL
change is the reset fix in `rtl/bpu_response.sv`, made for the failing bench
run `core_reset`.
A later RTL change needs a reason from a report, a review or a failing test.

## Using it

You need the sign-off command `signoff` (the project's sign-off, configured in
`signoff/`), the tools listed in [tools/README.rst](tools/README.rst), the
OpenROAD flow scripts' ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys,
OpenROAD, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants at both levels, the bank's flow through placement with its equivalence, scan and floorplan checks, early sign-off of both levels, and the checks' bad cases |
| `make signoff` | both levels from committed files to GDS, the whole sign-off of each, and the project's own checks on the top and the bank and on their bad cases |
| `make handoff` | the hand-off views of the ECO's top, the bank and the sensor in `build/handoff/`, with a manifest and their read-back check |
| `make verify` | the project's own checks on the top and the bank: equivalence, scan shift, reset, SLVT share, flat timing, sensor drop and timing |
| `make help` | every target, stage by stage |

Each layout stage saves its database and restarts only when the content of
its inputs changes. Point `build/` at a scratch folder before you start.
After a change that moves the sign-off's main figures, run
`make signoff-bank signoff-top SIGNOFF_ARGS=--record` and commit
`runs/signoff.csv`, since the record check holds every later run to it.

## Building earlier releases

Each release is built by the flow of its own commit. To rebuild release 1.1,
check out commit 2e4bfb6 (tag `v1.1`) in a clean clone, point `build/` at an
empty scratch folder and run the sign-off:

    git checkout v1.1
    make signoff

At that commit `make signoff` builds the bank and release 1.0's top from
synthesis, applies the functional ECO to the routed top, signs off all three
and then runs the project's own checks on the ECO's top. Add
`SIGNOFF_ARGS=--release` for the release bars, as the release runs did.
Release 1.0 is commit 999f528 (tag `v1.0`), where `make signoff` builds and
signs off the two levels alone.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: function, pipeline, tables, regions and fills, resets, registers, ports, floorplan, power and size |
| [doc/interface.rst](doc/interface.rst) | what is seen at the ports and registers, and every ordering rule |
| [doc/design_review.rst](doc/design_review.rst) | the review's findings, their fixes and the runs that cover them |
| [doc/partition_budgets.rst](doc/partition_budgets.rst) | the bank's port budgets and outline |
| [doc/floorplan.rst](doc/floorplan.rst) | the top's floorplan, clock tree and power grid |
| [doc/integration.rst](doc/integration.rst) | placing, powering, clocking and timing the block in the core, and the hand-off views |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.1 and 1.0: contents, figures, known weaknesses and what was not checked |
| [doc/verification.rst](doc/verification.rst) | the project's own checks beyond the sign-off |
| [tb/README.rst](tb/README.rst) | the testbench runs and the reference model |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
