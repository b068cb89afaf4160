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

**Release 1.3, signed off at both levels.** Release 1.3 changes the layout of
both levels and nothing else: each SRAM's clock pin now leads its bank's
register mean, the scan chains are stitched by clock leaf after the tree, and
both levels carry spare cells for metal-only changes. The bank's hold buffers
fall from 2,625 to 718 and the top's from 1,607 to 1,329
(`runs/hold_buffers_1_3.rst`). The RTL, the bank's outline, pins and pin
order, and the top's floorplan are those of release 1.2, and every target of
release 1.2 holds.

Release 1.3 is commit d29f4ea. `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of that commit, with a copy of the locked files where the
sign-off's lock check reads them, rebuilt both levels byte for byte as bank
run B3 and top run T3 and signed off each with the release bars (`SIGNOFF
PASS` at both, the lock compared, every goal, fault and recorded figure met),
then ran the project's own checks: 7 steps of 7 in 69 minutes
(`runs/release.rst`). The commits after d29f4ea change only documents and run
records.

The figures below come from the sign-off runs of bank run B3 and top run T3
(`make signoff-bank signoff-top SIGNOFF_ARGS=--record`, recorded in
`runs/signoff.csv`, on the layouts of commit cd3ae6d, whose flow the release
commit keeps) and from `make verify` on them.

Release 1.2 is commit b2d3736, release 1.1 is commit 2e4bfb6 (a functional ECO
on release 1.0's routed top), and release 1.0 is commit 999f528. The names
v1.0 to v1.3 are those of the release records; a clone of the repository
holds no tags, so check out a release by its commit (see Building earlier
releases).

One item stays open outside the sign-off's own checks, in `signoff/pending`:
the sign-off's drop maps carry no node on the sensor's M4 pins, so the
project's own drop analysis stands in for the sensor's 1% (see Known
weaknesses).

Every figure on a path through an SRAM rests on the kit's typical-only SRAM
views with a 10% derate, and every sensor figure on the project's own views
of the sensor, so those figures are estimates.

| Target | Specification | Measured | Met | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 850 MHz (1.176 ns), 35 ps uncertainty | bank +215.6 ps; top +51.2 ps; flat across both levels +97.7 ps inside the top | yes | bank B3, top T3, `make verify` |
| Hold, SS, TT and FF | 8 ps uncertainty | bank +10.3 ps; top +10.0 ps; flat +10.0 ps | yes | bank B3, top T3, `make verify` |
| Flat timing of every path class, func and shift, SS and FF | no negative slack | 48 of 48 pass; tightest port paths `axi_rst_n` in +37.3 ps, `axi_phase` out +50.6 ps (func, SS) | yes | `make verify` |
| AXI4-Lite and scan shift clocks | 425 MHz divided, 100 MHz | timed in both modes; shift setup +5.5 ns | yes | top T3 |
| Port budgets | 530 / 590 / 650 / 940 / 410 ps | sign-off sdc and slack pass; tightest `axi_rst_n` in +51.2 ps, `axi_phase` out +81.0 ps | yes | top T3 |
| Hold buffers | bank at most 1,300, top at most 1,607 | bank 718, top 1,329, each class with its cause | yes | `make hold-classes` on B3 and T3 |
| SRAM clock lead | SRAM pins ahead of the register mean, clock slew within 60 ps at TT | 23 to 31 ps at FF, 46 to 56 ps at SS; slew under 34 ps at SS; clock slew at TT bank 24.2 ps, top 52.1 ps | yes, lead under the plan's 40 ps | bank B3 (`reports/final_sram_clock.rpt`), sign-off |
| Spare cells | modules on a grid within 20 um of every logic cell, scan flops on chains | bank 15, top 90 modules; every logic cell within 20 um; every spare flop on a chain; equivalence and gate-level runs pass | yes | `make check-floorplan-bank check-floorplan-top`, bank B3, top T3 |
| Power at the workload | goal: the duty's prediction within 5% (bank 18.48 to 20.43 mW, block 155.76 to 172.16 mW) | bank 19.525 mW; block 165.36 mW | yes | bank B3, top T3 (goals) |
| SRAM clock gating | each SRAM clocked only in cycles with its chip enable high | every rising edge at the 56 SRAM clock pins falls in a cycle with `ce_in` high, on the RTL and the routed bank netlist; a gate that always passes the clock fails | yes | `make sram-clock-check sram-clock-case` |
| Full scan, clock gating | 2 chains a bank, 16 at the top | 2,526 and 4,314 scan flops with the spares, every chain shifts | yes | `make verify` |
| Throughput | 1 prediction a cycle | 1.0 | yes | bench run workload |
| Core reset of any length | no prediction from the cycle in which it acts until the first request after the initialization | 24 resets of 1 to 3 cycles with a lookup at every stage pass; a bank reset among lookups leaves no result | yes | bench run core_reset, bank reset bench |
| Latency | 7 cycles | 7 on every prediction | yes | bench run workload |
| Region landing | within 128 cycles | 47 cycles at FILL_DEPTH 6 | yes | bench run workload |
| Outline | about 2:1, two rows of four; goal: bank 13,800 to 14,150 um2, top at most 173,900 um2 | bank 127.494 x 110.430 um (14,079 um2), its 288 pins equal to release 1.1's and 1.2's; top 588.384 x 294.030 um (172,996 um2, 2.001:1) | yes | bank B3, top T3, `make check-bank-pins` |
| Bank utilization, channels | 52%, at most 12 um | 51.3% placed (floorplan check), 52.1% routed; 11.6 um | yes | `make check-floorplan-bank check-floorplan-top` |
| Pin edges | west for fetch, prediction, update; south for AXI and alarm | as specified | yes | `make check-floorplan-top` |
| Layers | bank M1 to M6 with a third of M6 free; top to M7; M8, M9 power | 33.9% of M6 free in the bank, M6 kept clear over the banks at the top; top signals to M7 | yes | `make check-floorplan-bank check-floorplan-top` on B3 and T3 |
| SLVT share | at most 28% | bank 0.0%, top 10.5%, chip 2.0% | yes | `make check-vt` |
| Static IR drop | 0.5% in a bank, 2.0% at the top | bank 0.27%, top 0.81% | yes | bank B3, top T3 |
| Sensor drop at its M4 pins | 1%: 0.7% mesh, 0.3% local stacks | 0.73 mV (0.10%) VDD, 0.62 mV VSS; mesh 0.23 mV, stack 0.62 mV (estimate, own analysis) | yes, open in the sign-off | `make sensor-check` |
| Sensor interface | 150 ps setup, alarm 280 ps after the clock | config +624 ps, alarm +633 ps at SS (estimate) | yes | `make sensor-check` |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels; DRC on sampled windows (see below) | yes | bank B3, top T3 |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels, release bars and lock, from a clean checkout of d29f4ea | yes | `runs/release.rst` |
| Size | about 206,000 cells, 56 SRAMs | 111,228 logic cells, 56 SRAMs, spare cells left out (see Size in the specification) | no | bank B3, top T3 synthesis |

The size is about half the estimate at the RTL's own `FILL_DEPTH` of 6, the
depth nearest to it. The design was neither padded nor cut to reach the
estimate, and the specification gives the corrected size.

### Known weaknesses

* The SRAM clock lead is 23 to 31 ps at FF, not the plan's 40 ps. It comes
  from moving each clock gate above its own buffers and removing the buffer
  between gate and SRAM, so the tree sets it. Larger leads from the root's
  net or from a branch of their own were tried and needed more hold buffers
  (`runs/hold_buffers_1_3.rst`). Every SRAM input meets hold at FF without its
  buffers in the sign-off's timing, yet 388 remain, because the flow repairs
  hold on estimated wires: 390 of the bank's 718 buffers could go with 10 ps
  still left. None was removed, since each removal needs another route and
  sign-off.
* The top's port registers carry 549 hold buffers against 344 in release 1.2.
  The 20 ps minimum input delay against a 505 ps tree at SS with 5% derate on
  both clock paths leaves a gap that clocking cannot close, and this tree
  spreads the port registers' clocks by 24 ps at SS against 15.
* The top has 90 spare modules, over the plan's 40 to 57, because its grid
  must reach the north margin and the whole length of the spine. The spare
  flops are clocked after the tree from buffers of their own, so they lag the
  register mean by up to about 110 ps at FF at the top, and the shift hops
  into them carry some of the scan-input buffers. The hand-off's top
  constraints count from `spare_28_flop`, the register nearest the mean that
  the sign-off's helper picks. No metal-only change was tried on the spares.
* The hold-buffers report (`make hold-buffers`, `scripts/hold_buffers.tcl`)
  sorts the five single-bit port registers such as `reset_n` under other
  registers and names a `prefetch_hcount` that matches no register. Its lines
  are quoted as it prints them; `make hold-classes` sorts every buffer by the
  pin and check instead.
* The SRAM clock edge check binds into the SRAMs, which the sign-off's main
  bench may not do, so it runs in its own targets: on the RTL in continuous
  integration, and on the RTL and the routed bank netlist in `make signoff`.
  The sign-off's mutants do not run it. Its faults `sram_gate_always_on` and
  `sram_gate_enable_stuck` plant the two mutants of the gate that it exists
  for. The bench never raises `scan_en`, so the checker's shift skip is not
  exercised. The netlist runs use the kit's cell models except the flops
  `DFFHQNx1` and `DFFHQNx2`, which are written from Liberty because the kit's
  race in the simulator (`runs/cell_models.rst`). The kit's scan flops keep
  the same kind of model and passed the two-flop loop, but were not replaced.
* The hand-off's SPEF and constraints of both levels come from the sign-off
  runs of the same layouts, so `make handoff` needs both runs
  (`HANDOFF_SIGNOFF`, `HANDOFF_BANK_SIGNOFF`). The delivered bank Liberty
  views are those that the top was laid out and signed off with, from the
  layout flow's extraction, and are not compared with the bank's sign-off.
  The delivered top Liberty cannot carry the `scan_en` two-cycle path, and the
  bank abstract's pin access is judged against the technology LEF's spacing
  table, not by a router.
* DRC draws a sample of 10 um windows in each run (36 of the bank's 156, 354
  of the top's 1,770). Further draws with `--only drc --seed N` on release
  1.3's GDS passed: with the whole run's, they reached 116 of 156 of the
  bank's windows and 876 of 1,770 of the top's. The windows that no draw
  reached were not checked (`runs/drc_coverage.rst`).
* The sign-off's drop maps hold one M1 node an instance and none on the
  sensor's M4 pins, so the sensor's 1% is judged on the project's own static
  drop analysis (`make sensor-check`), which reads OpenROAD's IR heat maps in
  0.48 um bins rather than solver nodes. This stands as a `tool:` row in
  `signoff/pending`; the release 1.3 sign-off of the top still gave no M4 node.
* The flat timing reads the `axi_rst_n` input at +37.3 ps and the
  `axi_phase` output at +50.6 ps at SS, where the top's sign-off reads +51.2
  and +81.0 ps. Both count from the same mean clock arrival; the flat session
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
  longer caught at release 1.2's and 1.3's power. The fault feeds every
  150 um instead (`doc/design_review.rst`). C3 has no fault that a run catches
  (`doc/design_review.rst`).
* The mutant of the initialization's row order survives at the top, since the
  specification states no order. With the release bars the sign-off counts
  only what each level's own bench (the top bench) catches, so mutants that
  only the extra benches catch (the clock probe, the bank bench, the bank
  reset bench) survive there (`tb/README.rst`). Without the release bars the
  bank's mutants are all caught, 30 of 30 and 20 of 20, since the bank reset
  bench catches the lookup's reset of `read_valid`.
* `scripts/power_sources.py` counts the feed points by their brackets, so it
  prints 1,787 for the 1,775 points that it writes. The points are right.
* The global history stores 140 of the 256 bits, since no component reads
  more.

RTL freeze: the RTL was frozen at commit 44f51f5. Release 1.1 changed it for
the failing bench run `core_reset`, and release 1.2 for the power report of
release 1.1, which showed half the block's power in the SRAMs' clock pins:
each SRAM wrapper gained a clock gate and nothing else in the function
changed. Release 1.3 left the RTL as it was. A later RTL change needs a reason from a report, a review or a
failing test.

## Using it

You need the sign-off command `signoff` (the project's sign-off, configured in
`signoff/`), the tools listed in [tools/README.rst](tools/README.rst), the
OpenROAD flow scripts' ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys,
OpenROAD, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants at both levels, the SRAM clock edge check on the RTL, the flop models and the bank reset bench, the bank's flow through placement with its equivalence, scan and floorplan checks (spare cells among them), early sign-off of both levels, and the checks' bad cases |
| `make signoff` | both levels from committed files to GDS, the whole sign-off of each, the project's own checks on the top and the bank and on their bad cases, the SRAM clock edge check on the RTL and the routed bank, and the bank's pins against release 1.1's |
| `make handoff` | the hand-off views of the top, the bank and the sensor in `build/handoff/`, with a manifest and their read-back check |
| `make verify` | the project's own checks on the top and the bank: equivalence, scan shift, reset, SLVT share, flat timing, sensor drop and timing |
| `make hold-classes LEVEL=bank` | each hold buffer of a routed level by the pin it protects and the check that needs it, with the sign-off's parasitics |
| `make help` | every target, stage by stage |

Each layout stage saves its database and restarts only when the content of
its inputs changes. Point `build/` at a scratch folder before you start.
After a change that moves the sign-off's main figures, run
`make signoff-bank signoff-top SIGNOFF_ARGS=--record` and commit
`runs/signoff.csv`, since the record check holds every later run to it.

## Building earlier releases

Each release is built by the flow of its own commit. To rebuild release 1.2,
check out commit b2d3736 in a clean clone, point `build/` at an empty scratch
folder and run the sign-off:

    git checkout b2d3736
    make signoff

Release 1.1 is commit 2e4bfb6. There `make signoff` builds the bank and
release 1.0's top from synthesis, applies the functional ECO to the routed
top, signs off all three and then runs the project's own checks on the ECO's
top. Release 1.0 is commit 999f528, where `make signoff` builds and signs off
the two levels alone. Add `SIGNOFF_ARGS=--release` for the release bars, as
the release runs did. The release records call these commits v1.0 to v1.3;
the repository holds no tags.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: function, pipeline, tables, regions and fills, resets, registers, ports, floorplan, power and size |
| [doc/interface.rst](doc/interface.rst) | what is seen at the ports and registers, and every ordering rule |
| [doc/design_review.rst](doc/design_review.rst) | the review's findings, their fixes and the runs that cover them |
| [doc/partition_budgets.rst](doc/partition_budgets.rst) | the bank's port budgets and outline |
| [doc/floorplan.rst](doc/floorplan.rst) | the top's floorplan, clock tree and power grid |
| [doc/integration.rst](doc/integration.rst) | placing, powering, clocking and timing the block in the core, and the hand-off views |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.3, 1.2, 1.1 and 1.0: contents, figures, known weaknesses and what was not checked |
| [doc/verification.rst](doc/verification.rst) | the project's own checks beyond the sign-off |
| [tb/README.rst](tb/README.rst) | the testbench runs and the reference model |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
