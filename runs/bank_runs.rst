Bank layout runs
================

These are the runs that took the bank partition ``bpu_bank`` from its placed
trial to a routed, signed-off layout at the RTL default of ``FILL_DEPTH`` 6.
Each stage is a make target (``place-bank`` to ``views-bank``), and its
reports are in ``build/bpu_bank/reports``. Slack is in ps at the slow corner
for setup and at the fast corner for hold, timed by the flow on estimated wires
up to global route and on extracted wires after detailed route, or by the
sign-off where the stage says so. Overflow is that of global route against the
real track capacity, and DRC counts the router's violations or the sign-off's
markers beyond those of stock blocks. Area is the standard cell area with taps
and without fillers (the sign-off's figure leaves out the taps too), and
utilization counts cells, taps and SRAMs over the whole core. R1 gives the
slack of its global route.
The SRAM views are typical only, so every figure on a path through an SRAM is
an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - P1, outline at the wall column
     - placement
     - 235.7
     - 0
     - (ideal clock)
     -
     -
     - 1965
     - 51.0%
   * - C1, SRAM clocks hung on leaf nets
     - clock tree, stopped
     - 21.5
     - 0
     - -211.3
     -
     -
     - 2278
     - 53.3%
   * - C2, own buffer on a feeding net
     - clock tree, stopped
     - 75.7
     - 0
     - -86.8
     -
     -
     - 2280
     - 53.3%
   * - C3, own buffer beside a leaf buffer
     - clock tree, stopped
     - 120.0
     - 0
     - -87.9
     -
     -
     - 2283
     - 53.3%
   * - C4, SRAMs on the clock during the tree
     - clock tree
     - 180.5
     - 0
     - 6.1
     -
     -
     - 2135
     - 52.2%
   * - R1, stacked macros abutting
     - detailed route
     - 168.1
     - 0
     -
     - 0
     - 3
     - 2180
     - 52.6%
   * - R2, a row between stacked macros
     - final
     - 153.0
     - 0
     - 7.9
     - 0
     - 0
     -
     -
   * - S1, sign-off of R2
     - sign-off
     - 164.6
     - 0
     - 7.8
     - 0
     - 0
     - 2137
     -
   * - R3, input buffers, scan outputs cleaned
     - final
     - 178.8
     - 0
     - 6.0
     - 0
     - 0
     - 2208
     - 52.8%
   * - S2, sign-off of R3
     - sign-off
     - 188.9
     - 0
     - 5.5
     - 0
     - 0
     - 2154
     -
   * - R4, M6 straps 0.576 um wide
     - final
     - 174.0
     - 0
     - 2.7
     - 0
     - 0
     -
     -
   * - R5, M5 straps every 2.16 um
     - final
     - 172.0
     - 0
     - 1.6
     - 0
     - 0
     -
     -
   * - R6, M5 straps every 2.88 um, hold margin 10 ps
     - final
     - 175.5
     - 0
     - 7.8
     - 0
     - 0
     - 2226
     - 52.9%
   * - S3, sign-off of R6
     - sign-off
     - 186.2
     - 0
     - 7.5
     - 0
     - 0
     - 2173
     -
   * - S4, S3 again with ``--record``
     - sign-off
     - 186.2
     - 0
     - 7.5
     - 0
     - 0
     - 2173
     -
   * - S5, R6 with the mutation fix in the update unit, ``--record``
     - sign-off, PASS
     - 186.2
     - 0
     - 7.5
     - 0
     - 0
     - 2173
     - 52.9%
   * - R7, one cut on each SRAM supply crossing, M4 pad of 72 nm
     - final
     - 172.8
     - 0
     - 7.8
     - 0
     - 0
     - 2226
     - 52.9%
   * - S7, sign-off of R7, ``--record``
     - sign-off, PASS
     - 183.5
     - 0
     - 7.6
     - 0
     - 0
     - 2173
     - 52.9%

Hold in R4 and R5 is the worst over both corners, an input path at the slow
corner in both. Blank cells were not recorded.

Outline (P1)
------------

The core height was cut from 122.04 um to the wall column, and the width
follows from 52% utilization at the larger cell area of ``FILL_DEPTH`` 6 (see
the partition budgets, section "Outline"). The die went from 111.13 x
124.20 um to 127.82 x 110.16 um in P1, and to 127.49 x 110.43 um once a row
stood between the stacked macros (R2). The port registers moved from a strip
under the wall columns to the span between them, and so did the pins.

.. code-block:: text

   floorplan: cells 1864.5 um2, hold buffers 234.0 um2 (642 macro inputs), macros 4955.8 um2
   floorplan: core 125.334 x 108.270 um, die 127.494 x 110.430 um

The rows under the wall columns are only 2.16 um tall, and the placer's tap
step drops them. A reader that takes the core from the rows sees the 87.5 um
between the columns, so the sign-off reports a core of 9477 um2 and the
floorplan check (``make check-floorplan-bank``) reads 73% utilization and
finds no store at the core's wall. Both checks still take the core from the
rows, so ``check-floorplan-bank`` failed those two items on this outline. The
check now takes the core as the die less the rows' margin, and reads 51.1%
on the same placement. Rows
under the columns survived only with 14 um of clearance, which is the old
height.

SRAM clocks (C1 to C4)
----------------------

In C1 the seven SRAM clock pins were taken off the clock before the tree and
hung afterwards on the leaf net whose driver stood nearest. The stores' clock
pins sit near the far edge, 35 to 90 um from any leaf, and the long leaf wire
with the 25 fF pin clocked them late.

.. code-block:: text

   322.3  322.3   clock network delay (propagated)
          325.8 ^ u_store_a.u_ram/clk (fakeram_256x128)
   -211.3   slack (VIOLATED)
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 2883 buffers

C2 gave each SRAM a BUFx8 beside its pin on the net that feeds the leaf
buffers, and C3 moved that buffer next to the nearest leaf buffer. The wire to
the pin then lay on the SRAM's own buffer, but 88 um of M5 still gave 72 ps of
wire delay and a slew of 164 ps at the pin, over the sign-off's 60 ps. In C4
the SRAM pins stayed on the clock while the tree was built. The tree builder
gave each SRAM a leaf of its own at the register depth, so the SRAMs are on
the register tree and no macro tree was built.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock at the fast corner
     - Registers' mean
     - Hold before repair
     - Hold buffers
   * - C1
     - 322 ps
     - 122 ps
     - -211.8
     - 2,883, limit reached
   * - C3
     - 204 ps
     - 122 ps
     - -87.9
     - 2,888, limit reached
   * - C4
     - 121 to 127 ps
     - 122 ps
     - -20.9
     - 1,655

Stacked macros (R1)
-------------------

With each tagged table abutting the macro above it, the router ended with
three M4 spacing violations at the shared edges, where a pin of one macro
lies next to the other's obstruction.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_02832_ inst:u_table1.u_ram
       bbox = (17.7760, 24.8640) - (17.8000, 24.9120) on Layer M4
   [WARNING DRT-9910] 3 violations are left after 6 rounds; this layout does not close.

One row (0.27 um) between the macros of each stack cleared them, and the
column grew by that row.

First sign-off (S1)
-------------------

Apart from the checks that need the testbench and the record, which had no
row yet, S1 failed two items.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: lk_valid, pf_valid, up_valid

Synthesis ties each scan output low through a tie cell and a BUFx2. The scan
stitch moved the port to the last flop of its chain but left the buffer on a
net of the port's name, so the final netlist had two drivers for each scan
output. The stitch now removes the cells that drive a net nothing reads, back
to the tie cell. The three valid inputs feed clock gate enables as well as
their registers, so every data input now gets a buffer before the
timing-driven placement (184 BUFx2). S2 passed both checks and every check
that does not need the testbench.

Power grid (R4 to R6)
---------------------

The sign-off's drop check needs the testbench's workload, so the drop was
estimated with the router's own analysis at the typical corner, with an input
activity of 0.2, the specification's macro powers and every supply port as a
feed. These are estimates, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD drop
     - VSS drop
     - Global route edges over the adjusted capacity
   * - R3
     - M5 every 4.32 um
     - 0.39%
     - 0.45%
     - 6
   * - R4
     - M6 straps 0.576 um wide
     - 0.39%
     - 0.45%
     -
   * - R5
     - M5 every 2.16 um
     - 0.18%
     - 0.25%
     - 83
   * - R6
     - M5 every 2.88 um
     - 0.19%
     - 0.32%
     - 30

The worst drop lay in the M1 rails between M5 straps, so wider M6 straps
changed nothing. R6 keeps a third of the share in hand with less crowding of
M5 than R5. Hold at the slow corner had fallen to 1.6 ps in R5 on input paths
after extraction, so R6 also raised the hold margin of the repairs from 6 to
10 ps.

Sign-off of R6 (S3, S4)
-----------------------

S3 passed every check that does not need the testbench, and S4 repeated it
with ``--record`` to write ``runs/signoff.csv``. Setup has 186 ps of slack at
the slow corner, and hold 7.5 ps at the typical corner, 7.7 ps at the fast
one. The registers at the ports lie within 10.7 ps of the mean clock arrival,
against 58.8 ps allowed, and the clock slew at the registers is 31 ps. The
excerpts are in ``runs/bpu_bank_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
     - S3
   * - Setup slack, slow corner
     - 188.9 ps
     - 186.2 ps
   * - Hold slack, worst corner
     - 5.5 ps
     - 7.5 ps
   * - Cell area
     - 2154 um2
     - 2173 um2
   * - Wire length
     - 137,763 um
     - 138,875 um
   * - DRC markers beyond stock blocks
     - 0
     - 0

Not checked
-----------

The testbench does not build yet (``droop_sensor_model`` is not found at
``tb/bpu_tb.sv`` line 641). The bank's design file lists
``rtl/droop_sensor.sv`` for the bench, and the package is defined in
``views/sim/droop_sensor.v``. The sign-off's bench, coverage, mutants,
gatesim, power and ir checks therefore could not run, and the verdict is
SIGNOFF FAIL on those six alone. The sign-off refuses two lists of open
items, and ``tb/pending`` already stands, so these rows wait for the one list
that the project keeps:

.. code-block:: text

   bpu_bank:bench:run        the testbench does not build yet: droop_sensor_model is not found at tb/bpu_tb.sv line 641
   bpu_bank:coverage:run     runs on the testbench, which does not build yet
   bpu_bank:mutants:run      runs on the testbench, which does not build yet
   bpu_bank:gatesim:*        runs on the testbench, which does not build yet
   bpu_bank:power:run        needs the testbench's workload, which does not build yet
   bpu_bank:ir:run           needs the power of the testbench's workload; the flow's own estimate is 0.32% on VSS and 0.19% on VDD against 0.5%

The static drop of R6 rests on the estimate above. The SRAM timing views are
typical only, and the sign-off derates them by 10%. The drc check ran on 36
of the die's 156 windows of 10 um.

Sign-off with the testbench (S5)
--------------------------------

The bimodal write was rewritten with a constant select per position so that
the mutant check's reading of the RTL simulates alike, and four testbench runs
were added for the survivors. The netlist of synthesis did not change, so the
layout of R6 stands. S5 ran every check and ended with ``SIGNOFF PASS``: the
bench, coverage (99.1% of lines, 98.9% of branches), mutants (28 of 30 and 19
of 20), gate simulation, power (32.6 mW with the specification's macro
powers) and the static drop (0.24% against the 0.5% share) now pass as well.
The drop is taken with ideal supplies at the bank's M6 pins, so the top's
share is judged in the top's run.

Pads on the SRAM supply pins (R7, S6, S7)
-----------------------------------------

The top's run 14 found 10,298 markers of rule M4.W.3 inside the banks, for
example at (166.21, 17.99) um. Each marker is a side of an M4 pad of the via
that joins an SRAM's M4 supply pin to an M5 strap. The pins are 96 nm tall,
and the power grid sized its two-cut via to fill them, so each pad was 216 by
96 nm. That height is four minimum widths, an even multiple that the rule
forbids:

.. code-block:: text

   M4.W.3 166.212 17.94 166.212 18.036
   M4.W.3 166.428 17.94 166.428 18.036

The bank's own run takes the SRAMs as their LEF pins, so each pad merges into
a pin and the bank passed. The bank's GDS holds the SRAMs as empty cells,
however, and the top reads that GDS as it is, so there the 4,440 pads of each
bank stand alone. The bank's grid now joins each crossing with one cut, and
the power grid step trims that via's M4 pad to 72 nm, with 24 nm of M4 above
and below the cut, inside the pin. The step stops if any via's M4 pad is still
an even multiple of the minimum width, and it did stop once when the pad was
set to 96 nm on purpose. A scan of R7's GDS finds no M4 shape of a forbidden
height in any cell.

Every cell stands where it stood in R6 and the netlist is the same, but the
detailed route differs in places, and setup moved by 2.7 ps. The bank's GDS is
now written without timestamps, so the same layout gives the same file. S6 was the first whole
run of R7. S7 repeated it with ``--record`` on the GDS written without
timestamps, which the top's run reads. The DRC of each run draws 36 of the
bank's 156 windows, so eight more draws (``--only drc --seed 1`` to
``--seed 8``) were run on the same GDS, and all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (R6)
     - S7 (R7)
   * - Setup, SS (ps)
     - 186.2
     - 183.5
   * - Hold, FF (ps)
     - 7.5
     - 7.6
   * - Wire length (um)
     - 138,875
     - 138,923
   * - Power (mW)
     - 32.6
     - 32.6
   * - Verdict
     - PASS
     - PASS
