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

**Release 1.2, signed off at both levels.** Release 1.2 gates each SRAM's
clock with its own chip enable, on a new netlist of both levels with release
1.1's reset fix folded into the RTL. The power at the workload falls from
269.1 to 163.7 mW for the block and from 32.6 to 19.4 mW for a bank, within
0.2% of what the enables' duty on the RTL predicts
(`runs/sram_clock_gating.rst`). The bank keeps release 1.1's outline, pins and
pin order, so the top's floorplan and the core's placement of the block stand
as they were, and both levels are laid out again from synthesis. Every other
target of release 1.1 holds. The bank's hold buffers stay above the count
recorded for release 1.1 (see Known weaknesses).

Release 1.2 is commit b2d3736 (tag `v1.2`). `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of that commit rebuilt both
levels, byte for byte as in the work tree (bank run B2, top run T2), and
signed off each with the release bars (`SIGNOFF PASS` at both, every goal,
fault and recorded figure met), then ran the project's own checks
(`runs/release.rst`): equivalence, scan, reset, SLVT share, flat timing,
the sensor, the SRAM clock edge check and its bad cases, and the bank's pins
against release 1.1's, 7 steps of 7 in 104 minutes. The commits after
b2d3736 change only documents and run records.

Release 1.1 is commit 2e4bfb6 (tag `v1.1`), a functional ECO on release 1.0's
routed top, and release 1.0 is commit 999f528 (tag `v1.0`). Each is built by
its own commit (see Building earlier releases).

One item stays open outside the sign-off's own checks, in `signoff/pending`:
the sign-off's drop maps carry no node on the sensor's M4 pins, so the
project's own drop analysis stands in for the sensor's 1% (see Known
weaknesses).

The figures below come from the sign-off runs of bank run B2 and top run T2
(`make signoff-bank signoff-top SIGNOFF_ARGS=--record`, recorded in
`runs/signoff.csv`) and from `make verify` on them. Every figure on a path
through an SRAM rests on the kit's typical-only SRAM views with a 10% derate,
and every sensor figure on the project's own views of the sensor, so those
figures are estimates.

| Target | Specification | Measured | Met | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 850 MHz (1.176 ns), 35 ps uncertainty | bank +187.0 ps; top +60.8 ps; flat across both levels +112.8 ps inside the top | yes | bank B2, top T2, `make verify` |
| Hold, SS, TT and FF | 8 ps uncertainty | bank +9.9 ps; top +9.8 ps; flat +9.8 ps | yes | bank B2, top T2, `make verify` |
| Flat timing of every path class, func and shift, SS and FF | no negative slack | 48 of 48 pass; tightest port paths `axi_rst_n` in +48.9 ps, `axi_phase` out +52.0 ps (func, SS) | yes | `make verify` |
| AXI4-Lite and scan shift clocks | 425 MHz divided, 100 MHz | timed in both modes; shift setup +5.5 ns | yes | top T2 |
| Port budgets | 530 / 590 / 650 / 940 / 410 ps | sign-off sdc and slack pass; tightest `axi_rst_n` in +60.8 ps, `axi_phase` out +85.6 ps | yes | top T2 |
| Power at the workload | goal: the duty's prediction within 5%, at most 85% of release 1.1 (bank 27.7 mW, block 228.7 mW) | bank 19.435 mW against 19.457 predicted; block 163.70 mW against 163.96 predicted | yes | bank B2, top T2 (goals) |
| SRAM clock gating | each SRAM clocked only in cycles with its chip enable high | every rising edge at the 56 SRAM clock pins falls in a cycle with `ce_in` high, on the RTL and the routed bank netlist; a gate that always passes the clock fails | yes | `make sram-clock-check sram-clock-case` |
| Full scan, clock gating | 2 chains a bank, 16 at the top | 2,511 and 4,224 scan flops, every chain shifts; no pulse reaches an idle table's read-data register | yes | `make verify`, bench run core_reset (probe) |
| Throughput | 1 prediction a cycle | 1.0 | yes | bench run workload |
| Core reset of any length | no prediction from the cycle in which it acts until the first request after the initialization | 24 resets of 1 to 3 cycles with a lookup at every stage pass; release 1.0's RTL fails | yes | bench run core_reset, fault `reset_gate_reverted` |
| Latency | 7 cycles | 7 on every prediction | yes | bench run workload |
| Region landing | within 128 cycles | 47 cycles at FILL_DEPTH 6 | yes | bench run workload |
| Outline | about 2:1, two rows of four; goal: bank 13,800 to 14,150 um2, top at most 173,900 um2 | bank 127.494 x 110.430 um (14,079 um2), its 288 pins equal to release 1.1's; top 588.384 x 294.030 um (172,996 um2, 2.001:1) | yes | bank B2, top T2, `make check-bank-pins` |
| Bank utilization, channels | 52%, at most 12 um | 51.2% (floorplan check), 11.6 um | yes | `make check-floorplan-bank check-floorplan-top` |
| Pin edges | west for fetch, prediction, update; south for AXI and alarm | as specified | yes | `make check-floorplan-top` |
| Layers | bank M1 to M6 with a third of M6 free; top to M7; M8, M9 power | 33.9% of M6 free in the bank, M6 kept clear over the banks at the top; top signals to M7 | yes | bank B2, top T2, `make check-floorplan-bank check-floorplan-top` |
| SLVT share | at most 28% | bank 0.0%, top 12.4%, chip 2.1% | yes | `make check-vt` |
| Static IR drop | 0.5% in a bank, 2.0% at the top | bank 0.12% (VSS), top 0.80% (VDD) | yes | bank B2, top T2 |
| Sensor drop at its M4 pins | 1%: 0.7% mesh, 0.3% local stacks | 0.73 mV (0.10%) VDD, 0.62 mV VSS; mesh 0.23 mV, stack 0.62 mV (estimate, own analysis) | yes, open in the sign-off | `make sensor-check` |
| Sensor interface | 150 ps setup, alarm 280 ps after the clock | config +627 ps, alarm +526 ps at SS (estimate) | yes | `make sensor-check` |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels; DRC on sampled windows (see below) | yes | bank B2, top T2 |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels, release bars, from a clean checkout of b2d3736 | yes | `runs/release.rst` |
| Size | about 206,000 cells, 56 SRAMs | 111,228 logic cells, 56 SRAMs (see Size in the specification) | no | bank B2, top T2 synthesis |

The size is about half the estimate at the RTL's own `FILL_DEPTH` of 6, the
depth nearest to it. The design was neither padded nor cut to reach the
estimate, and the specification gives the corrected size.

### Known weaknesses

* The bank has 2,625 hold buffers, against 2,466 in the synthesis count
  record for release 1.1. Release 1.1's commit, built again with the same
  tools, gives 2,647 (`make hold-buffers`), so the new bank has fewer than
  release 1.1 as built today, but the recorded figure is not met. The new
  clock tree reaches the port registers about 7 ps later against their input
  reference, and 346 hold buffers sit there against 25 in release 1.1, while
  the SRAM inputs need 276 fewer (`runs/sram_clock_gating.rst`).
* The SRAM clock edge check binds into the SRAMs, which the sign-off's main
  bench may not do, so it runs in its own targets: on the RTL in continuous
  integration, and on the RTL and the routed bank netlist in `make signoff`.
  The sign-off's mutants do not run it. Its faults `sram_gate_always_on` and
  `sram_gate_enable_stuck` plant the two mutants of the gate that it exists
  for. The bench never raises `scan_en`, so the checker's shift skip is not
  exercised, and the netlist runs use the kit's cell models, not models from
  Liberty as the sign-off's gate-level runs do. With the kit's models the
  synthesized bank netlist raises `ce_in` in 902 more SRAM-cycles of the
  workload than the RTL (bank 0's bimodal SRAM every twelfth cycle from
  cycle 1,265), and the edge check still passes. Built as the sign-off's
  gate-level run builds it, from models made from Liberty, the same netlist
  raises it in exactly the RTL's 77,533, as does the routed netlist with the
  kit's models, so the difference lies in one of the kit's cell models, which
  was not found.
* The hand-off's top SPEF and constraints come from the sign-off run of the
  same layout, so `make handoff` needs that run (`HANDOFF_SIGNOFF`). The
  bank's delivered SPEF is the layout tool's extraction, and its constraints
  are compared with the layout flow's timing, not with the bank's sign-off.
  With the delivered constraints the AXI inputs read up to 50.2 ps (SS) and
  29.7 ps (FF) less slack than with the committed ones, since a figure cannot
  carry the clock reconvergence credit that the sign-off gives up to the
  divider's gate. The read-back compares each input with the worst sign-off
  path listed from it, and 23 to 29 inputs a check have no listed path and are
  not compared. The delivered top Liberty cannot carry the `scan_en` two-cycle
  path, and the bank abstract's pin access is judged against the technology
  LEF's spacing table, not by a router.
* DRC draws a sample of 10 um windows in each run (36 of the bank's 156, 354
  of the top's 1,770). Further draws with `--only drc --seed N` on release
  1.2's GDS passed: with the whole run's, they reached 113 of 156 of the bank's
  windows and 992 of 1,770 of the top's. The windows that no draw reached were not
  checked (`runs/drc_coverage.rst`).
* The sign-off's drop maps hold one M1 node an instance and none on the
  sensor's M4 pins, so the sensor's 1% is judged on the project's own static
  drop analysis (`make sensor-check`), which reads OpenROAD's IR heat maps in
  0.48 um bins rather than solver nodes. This stands as a `tool:` row in
  `signoff/pending`.
* The flat timing reads the `axi_rst_n` input at +48.9 ps and the
  `axi_phase` output at +52.0 ps at SS, where the top's sign-off reads +60.8
  and +85.6 ps. Both count from the same mean clock arrival; the flat session
  times the banks' clock pins and the sign-off their views.
* The reset sweep runs inside the bench run `core_reset`, since the
  sign-off allows twelve bench runs and the design has twelve.
* Every SRAM path rests on typical-only views, and the sensor's figures on the
  project's own views of it. The SRAM power rests on the Liberty's clock pin
  energy and the specification's assumed macro power.
* R8's fault as first planned, the sensor's two pads dropped from the feed
  points, is not caught: the drop at the sensor's pins rises only to 1.03 mV
  on VDD and 0.96 mV on VSS, since the pads 50 um away still feed the mesh.
  The fault `single_sensor_stack` catches R8 instead. It and R7's fault
  `sparse_bump_feed` lay out or analyse the top again in the fault's copy,
  so they run with the release bars only, as does R9's.
* R7's fault as it stood up to release 1.1, each rail fed every 100 um, is no
  longer caught: at release 1.2's power the top drops 1.57% on VDD and 1.70%
  on VSS with it, under the 2.0% limit. The fault now feeds every 150 um,
  which fails at 3.02% and 3.52% (`doc/design_review.rst`).
  C3 has no fault that a run catches (`doc/design_review.rst`).
* The mutant of the initialization's row order survives at the top, since the
  specification states no order. With the release bars the sign-off counts
  only what each level's own bench (the top bench) catches, so mutants that
  only the extra benches catch (the clock probe, the bank bench) survive
  there: top 29 of 30 and 19 of 20, bank 28 of 30 and 19 of 20
  (`tb/README.rst`). The bank's new survivor is its lookup's reset of
  `read_valid`, which the top bench cannot see since the top takes a bank's
  result only while its request is in the top's last stage.
* `scripts/power_sources.py` counts the feed points by their brackets, so it
  prints 1,787 for the 1,775 points that it writes. The points are right.
* The global history stores 140 of the 256 bits, since no component reads
  more.
* The sign-off's lock check compares the project with a folder beside it, so
  it runs in the work tree but prints N/A in a clean clone.

RTL freeze: the RTL was frozen at commit 44f51f5. Release 1.1 changed it for
the failing bench run `core_reset`, and release 1.2 for the power report of
release 1.1, which showed half the block's power in the SRAMs' clock pins:
each SRAM wrapper gained a clock gate and nothing else in the function
changed. A later RTL change needs a reason from a report, a review or a
failing test.

## Using it

You need the sign-off command `signoff` (the project's sign-off, configured in
`signoff/`), the tools listed in [tools/README.rst](tools/README.rst), the
OpenROAD flow scripts' ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys,
OpenROAD, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants at both levels, the SRAM clock edge check on the RTL, the bank's flow through placement with its equivalence, scan and floorplan checks, early sign-off of both levels, and the checks' bad cases |
| `make signoff` | both levels from committed files to GDS, the whole sign-off of each, the project's own checks on the top and the bank and on their bad cases, the SRAM clock edge check on the RTL and the routed bank, and the bank's pins against release 1.1's |
| `make handoff` | the hand-off views of the top, the bank and the sensor in `build/handoff/`, with a manifest and their read-back check |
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
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.2, 1.1 and 1.0: contents, figures, known weaknesses and what was not checked |
| [doc/verification.rst](doc/verification.rst) | the project's own checks beyond the sign-off |
| [tb/README.rst](tb/README.rst) | the testbench runs and the reference model |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
