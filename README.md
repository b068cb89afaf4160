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

**Release 1.0, signed off at both levels.** The whole sign-off of each level,
run with the release bars (`signoff run --release`), ended in `SIGNOFF PASS`
with the outline goals in, and `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of commit afa0969 rebuilt both layouts and passed
(`runs/release.rst`). The commits after afa0969 up to the release change only
documents and run records. One item stays open outside the sign-off's own
checks, in `signoff/pending`: the sign-off's drop maps carry no node on the
sensor's M4 pins, so the project's own drop analysis stands in for the
sensor's 1% (see Known weaknesses).

The release is tag `v1.0`. Its layouts are those of bank run R7 and top run
16, and the figures below come from their sign-off runs (bank S7, top run 16)
and the release runs, which gave the same figures (`runs/release.rst`).
Every figure on a path through an SRAM rests on the kit's typical-only SRAM
views with a 10% derate, and every sensor figure on the project's own views of
the sensor, so those figures are estimates. The records of this release's
closure runs are in `runs/closure_runs.rst`.

| Target | Specification | Measured | Met | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 850 MHz (1.176 ns), 35 ps uncertainty | bank +183.5 ps; top +52.6 ps; flat across both levels +100.9 ps | yes | bank S7, top run 16, `make flat-timing` |
| Hold, SS, TT and FF | 8 ps uncertainty | bank +7.6 ps; top +8.7 ps; flat +8.7 ps | yes | bank S7, top run 16, `make flat-timing` |
| Flat timing of every path class, func and shift, SS and FF | no negative slack | 48 of 48 pass; tightest port paths `axi_phase` out +19.6 ps, `axi_rst_n` in +38.9 ps (func, SS) | yes | `make flat-timing` |
| AXI4-Lite and scan shift clocks | 425 MHz divided, 100 MHz | timed in both modes; shift setup +5.5 ns | yes | top run 16 |
| Port budgets | 530 / 590 / 650 / 940 / 410 ps | sign-off sdc and slack pass; tightest `axi_phase` +52.6 ps, `axi_rst_n` +55.2 ps | yes | top run 16 |
| Full scan, clock gating | 2 chains a bank, 16 at the top | 2,511 and 4,224 scan flops, every chain shifts; no pulse reaches an idle table's read-data register | yes | `make scan-bank scan-top`, bench run core_reset (probe) |
| Throughput | 1 prediction a cycle | 1.0 | yes | bench run workload |
| Latency | 7 cycles | 7 on every prediction | yes | bench run workload |
| Region landing | within 128 cycles | 47 cycles at FILL_DEPTH 6 | yes | bench run workload |
| Outline | about 2:1, two rows of four; goal: bank 13,800 to 14,150 um2, top at most 173,900 um2 | bank 127.494 x 110.430 um (14,079 um2); top 588.384 x 294.030 um (172,996 um2, 2.001:1) | yes | bank S7, top run 16 |
| Bank utilization, channels | 52%, at most 12 um | 51.1% (floorplan check), 11.6 um | yes | `make check-floorplan-bank check-floorplan-top` |
| Pin edges | west for fetch, prediction, update; south for AXI and alarm | as specified | yes | `make check-floorplan-top`, `make check-handoff` |
| Layers | bank M1 to M6 with a third of M6 free; top to M7; M8, M9 power | 33.9% of M6 free in the bank, 33.7% kept clear over the banks at the top; top signals to M7 | yes | bank R7, top run 16 |
| SLVT share | at most 28% | bank 0.0%, top 12.3%, chip 2.1% | yes | `make check-vt` |
| Static IR drop | 0.5% in a bank, 2.0% at the top | bank 0.25% (VSS), top 1.35% (VDD) | yes | bank S7, top run 16 |
| Sensor drop at its M4 pins | 1%: 0.7% mesh, 0.3% local stacks | 0.74 mV (0.11%) VDD, 0.63 mV VSS; mesh 0.24 mV, stack 0.62 mV (estimate, own analysis) | yes, open in the sign-off | `make sensor-check` |
| Sensor interface | 150 ps setup, alarm 280 ps after the clock | config +589 ps, alarm +436 ps at SS (estimate) | yes | `make sensor-check` |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels; DRC on sampled windows (see below) | yes | bank S7, top run 16 |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels, release bars, from a clean checkout | yes | `runs/release.rst` |
| Size | about 206,000 cells, 56 SRAMs | 111,013 logic cells, 56 SRAMs (see Size in the specification) | no | top run 16 |

The size is about half the estimate at the RTL's own `FILL_DEPTH` of 6, the
depth nearest to it. The design was neither padded nor cut to reach the
estimate, and the specification gives the corrected size.

### Known weaknesses

* DRC draws a sample of 10 um windows in each run (36 of the bank's 156, 354
  of the top's 1,770). Further draws with `--only drc --seed N` on the same
  GDS files passed. With the whole run's, 30 more draws reached 129 of the
  bank's windows and 6 more reached 1,190 of the top's. The other 27 and 580
  windows, listed in `runs/drc_windows_bank.txt` and
  `runs/drc_windows_top.txt`, were not checked (`runs/drc_coverage.rst`).
* The sign-off's drop maps hold one M1 node an instance and none on the
  sensor's M4 pins, so the sensor's 1% is judged on the project's own static
  drop analysis (`make sensor-check`), which reads OpenROAD's IR heat maps in
  0.48 um bins rather than solver nodes. This stands as a `tool:` row in
  `signoff/pending`.
* The flat timing reads the `axi_phase` output at +19.6 ps and the
  `axi_rst_n` input at +38.9 ps at SS, where the top's sign-off reads +52.6
  and +55.2 ps. Both count from the same mean clock arrival; the flat session
  times the banks' clock pins and the sign-off their views.
* After a core reset of a single cycle, one prediction that answers no request
  can leave the top, with its request fields zero. The specification states
  it, and the core must ignore it or hold `rst_n` low for two cycles.
* Every SRAM path rests on typical-only views, and the sensor's figures on the
  project's own views of it.
* Three review findings have no fault that a run catches: R7 (the fault's
  copy gave the banks no power, so the ir check passed), R8 (not tried, since
  the sensor check needs the finished top's sign-off outputs) and C3 (neither
  simulation nor timing shows a release timed at half rate that arrives at
  core rate). `doc/design_review.rst` gives each reason. R9's fault runs only
  with the release bars (23 minutes).
* The mutant of the initialization's row order survives at the top, since the
  specification states no order. With the release bars the sign-off counts
  only what each level's own bench (the top bench) catches, so three more
  mutants survive there that only the extra benches catch (the clock probe,
  the bank bench): top 29 of 30, bank 29 of 30 (`tb/README.rst`).
* The hand-off's bank abstract keeps obstructions over 313 of its own M5 pin
  shapes, as the top was routed against it. The delivered constraints source
  the sign-off's port-budget helper (`/opt/signoff/sdc.tcl`), and the top's
  Liberty leaves out the multicycle on `scan_en`.
* The global history stores 140 of the 256 bits, since no component reads
  more.
* The sign-off's lock check compares the project with a folder beside it, so
  it runs in the work tree but prints N/A in a clean clone.

RTL freeze: the RTL is frozen at commit 44f51f5. A later RTL change needs a
reason from a report, a review or a failing test.

## Using it

You need the sign-off command `signoff` (the project's sign-off, configured in
`signoff/`), the tools listed in [tools/README.rst](tools/README.rst), the
OpenROAD flow scripts' ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys,
OpenROAD, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants at both levels, the bank's flow through placement with its equivalence, scan and floorplan checks, early sign-off of both levels, and the checks' bad cases |
| `make signoff` | both levels from committed files to GDS, the whole sign-off of each, and the project's own checks |
| `make handoff` | the hand-off views of both levels and the sensor in `build/handoff/`, with a manifest and their read-back check |
| `make verify` | the project's own checks: equivalence, scan shift, reset, SLVT share, flat timing, sensor drop and timing |
| `make help` | every target, stage by stage |

Each layout stage saves its database and restarts only when the content of
its inputs changes. Point `build/` at a scratch folder before you start.
After a change that moves the sign-off's main figures, run
`make signoff-bank signoff-top SIGNOFF_ARGS=--record` and commit
`runs/signoff.csv`, since the record check holds every later run to it.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: function, pipeline, tables, regions and fills, resets, registers, ports, floorplan, power and size |
| [doc/interface.rst](doc/interface.rst) | what is seen at the ports and registers, and every ordering rule |
| [doc/design_review.rst](doc/design_review.rst) | the review's findings, their fixes and the runs that cover them |
| [doc/partition_budgets.rst](doc/partition_budgets.rst) | the bank's port budgets and outline |
| [doc/floorplan.rst](doc/floorplan.rst) | the top's floorplan, clock tree and power grid |
| [doc/integration.rst](doc/integration.rst) | placing, powering, clocking and timing the block in the core, and the hand-off views |
| [doc/release_notes.rst](doc/release_notes.rst) | release 1.0: contents, figures, known weaknesses and what was not checked |
| [doc/verification.rst](doc/verification.rst) | the project's own checks beyond the sign-off |
| [tb/README.rst](tb/README.rst) | the testbench runs and the reference model |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
