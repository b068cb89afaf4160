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

**Not signed off.** The bank partition passes its whole sign-off. The top
passes every check but two, both listed in `signoff/pending`: DRC finds M4.W.3
markers inside the banks' own layout, which the bank's sampled DRC windows did
not reach, and the top's figures are not yet recorded in `runs/signoff.csv`.
The project's own checks (flat timing across both levels, scan shift, reset,
SLVT share, sensor drop and timing, floorplan) all pass.

Figures below come from commit b7bba16 and the runs named in the last
column (records in `runs/`). Every figure on a path through an SRAM rests on the
kit's typical-only SRAM views with a 10% derate, and every sensor figure rests
on the project's own views of the sensor, so those figures are estimates.

| Target | Specification | Measured | Met | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 850 MHz (1.176 ns), 35 ps uncertainty | bank +186 ps; top +53 ps; flat across both levels +93 ps | yes | bank S5, top run 14, `make flat-timing` |
| Hold, SS, TT and FF | 8 ps uncertainty | bank +7.5 ps; top +9.1 ps; flat +8.9 ps | yes | bank S5, top run 14, `make flat-timing` |
| AXI4-Lite and scan shift clocks | 425 MHz divided, 100 MHz | timed in both modes; shift setup +5.5 ns | yes | top run 14 |
| Port budgets | 530 / 590 / 650 / 940 / 410 ps | sign-off sdc and slack pass; tightest axi_rst_n +53 ps | yes | top run 14 |
| Full scan, clock gating | 2 chains a bank, 16 at the top | 2,511 and 4,224 scan flops, every chain shifts | yes | `make scan-bank scan-top` |
| Throughput | 1 prediction a cycle | 1.0 | yes | bench run workload |
| Latency | 7 cycles | 7 on every prediction | yes | bench run workload |
| Region landing | within 128 cycles | 47 cycles at FILL_DEPTH 6 | yes | bench run workload |
| Outline | about 2:1, two rows of four | 588.4 x 294.0 um (2.001:1) | yes | top run 14 |
| Bank utilization, channels | 52%, at most 12 um | 51.1% (floorplan check), 11.6 um | yes | `make check-floorplan-bank check-floorplan-top` |
| Pin edges | west for fetch, prediction, update; south for AXI and alarm | as specified | yes | `make check-floorplan-top` |
| Layers | bank M1 to M6 with a third of M6 free; top to M7; M8, M9 power | 33.9% of M6 free in the bank, 33.7% kept clear over the banks at the top; top signals to M7 | yes | bank S5, top run 14 |
| SLVT share | at most 28% | bank 0.0%, top 11.2%, chip 1.9% | yes | `make check-vt` |
| Static IR drop | 0.5% in a bank, 2.0% at the top | bank 0.24%, top 1.35% (VDD) | yes | bank S5, top run 14 |
| Sensor drop at its pins | 1% | 0.10% (estimate) | yes | `make sensor-check` |
| Sensor interface | 150 ps setup, alarm 280 ps after the clock | config +672 ps, alarm +382 ps at SS (estimate) | yes | `make sensor-check` |
| DRC and LVS | no class of error beyond a stock block's | bank pass; top 10,298 markers of M4.W.3 inside the banks | no | top run 14 |
| Sign-off | SIGNOFF PASS at both levels | bank PASS; top FAIL on drc and record | no | bank S5, top run 14 |
| Size | about 206,000 cells, 56 SRAMs | 111,013 logic cells, 56 SRAMs (see Size in the specification) | no | top run 14 |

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
