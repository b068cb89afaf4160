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

**Signed off at both levels.** `make signoff` from a clean checkout of commit
c28524a built both levels from the committed files to GDS, and the whole
sign-off run of each ended in `SIGNOFF PASS`, with its figures within the
record of `runs/signoff.csv`. The project's own checks (equivalence, scan
shift, reset, SLVT share, flat timing, sensor drop and timing) all passed in
the same run, and each failed on its bad case. The run took 39 minutes
(`runs/clean_run.rst`). Nothing is open in the sign-off, and the known
weaknesses are listed below.

Figures below come from that clean run of commit c28524a, whose layouts are
bank run R7 and top run 16 (records in `runs/`). Every figure on a path
through an SRAM rests on the kit's typical-only SRAM views with a 10% derate,
and every sensor figure rests on the project's own views of the sensor, so
those figures are estimates.

| Target | Specification | Measured | Met | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 850 MHz (1.176 ns), 35 ps uncertainty | bank +183.5 ps; top +52.6 ps; flat across both levels +100.9 ps | yes | bank S7, top run 16, `make flat-timing` |
| Hold, SS, TT and FF | 8 ps uncertainty | bank +7.6 ps; top +8.7 ps; flat +8.7 ps | yes | bank S7, top run 16, `make flat-timing` |
| AXI4-Lite and scan shift clocks | 425 MHz divided, 100 MHz | timed in both modes; shift setup +5.5 ns | yes | top run 16 |
| Port budgets | 530 / 590 / 650 / 940 / 410 ps | sign-off sdc and slack pass; tightest `axi_phase` +52.6 ps, `axi_rst_n` +55.2 ps | yes | top run 16 |
| Full scan, clock gating | 2 chains a bank, 16 at the top | 2,511 and 4,224 scan flops, every chain shifts | yes | `make scan-bank scan-top` |
| Throughput | 1 prediction a cycle | 1.0 | yes | bench run workload |
| Latency | 7 cycles | 7 on every prediction | yes | bench run workload |
| Region landing | within 128 cycles | 47 cycles at FILL_DEPTH 6 | yes | bench run workload |
| Outline | about 2:1, two rows of four | 588.4 x 294.0 um (2.001:1) | yes | top run 16 |
| Bank utilization, channels | 52%, at most 12 um | 51.1% (floorplan check), 11.6 um | yes | `make check-floorplan-bank check-floorplan-top` |
| Pin edges | west for fetch, prediction, update; south for AXI and alarm | as specified | yes | `make check-floorplan-top` |
| Layers | bank M1 to M6 with a third of M6 free; top to M7; M8, M9 power | 33.9% of M6 free in the bank, 33.7% kept clear over the banks at the top; top signals to M7 | yes | bank R7, top run 16 |
| SLVT share | at most 28% | bank 0.0%, top 12.3%, chip 2.1% | yes | `make check-vt` |
| Static IR drop | 0.5% in a bank, 2.0% at the top | bank 0.25% (VSS), top 1.35% (VDD) | yes | bank S7, top run 16 |
| Sensor drop at its pins | 1% | 0.11% (estimate) | yes | `make sensor-check` |
| Sensor interface | 150 ps setup, alarm 280 ps after the clock | config +589 ps, alarm +436 ps at SS (estimate) | yes | `make sensor-check` |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels, on sampled DRC windows (see below) | yes | bank S7, top run 16 |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels from a clean checkout | yes | `make signoff` at c28524a |
| Size | about 206,000 cells, 56 SRAMs | 111,013 logic cells, 56 SRAMs (see Size in the specification) | no | top run 16 |

The size is about half the estimate at the RTL's own `FILL_DEPTH` of 6, the
depth nearest to it. The design was neither padded nor cut to reach the
estimate, and the specification gives the corrected size.

### Known weaknesses

* The DRC of each run draws a sample of 10 um windows: 36 of the bank's 156
  in each whole run, and 354 of the top's 1,770. Eight more draws of the bank
  (`--only drc --seed 1` to `8`) and three more of the top (`--seed 1` to
  `3`) passed on the same GDS. Windows that no draw reached were not
  checked.
* The project's flat timing, which derates the clock paths as well, notes
  -6.8 ps on the output `axi_phase` and +3.6 ps on the input `axi_rst_n` at
  SS. It does not judge port paths, and the sign-off reads +52.6 and
  +55.2 ps on them. The divider's register that drives `axi_phase` is
  clocked 45 ps after the mean of the port registers.
* Every SRAM path rests on typical-only views, and the sensor's figures on the
  project's own views of it. The sensor check reads its drop on the M1 nodes
  near the sensor rather than on its M4 pins.
* The global history stores 140 of the 256 bits, since no component reads
  more.
* The top's 2% drop needed eight 2 um mesh straps a bump on M8 and M9.
* One mutant of each level's control draw survives, for the reasons in
  `tb/README.rst`.
* The sign-off's lock check compares the project with a folder beside it, so
  it ran in the work tree (PASS) but not in the clean clone, where it printed
  N/A.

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
| [doc/verification.rst](doc/verification.rst) | the project's own checks beyond the sign-off |
| [tb/README.rst](tb/README.rst) | the testbench runs and the reference model |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
