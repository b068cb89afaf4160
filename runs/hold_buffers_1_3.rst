Hold buffers and spare cells of release 1.3
===========================================

Release 1.2's routed bank carried 2,625 hold buffers and its top 1,607. The
hold-buffers report of bank run B2 read::

   build/bpu_bank/6_final.def: hold buffers 2625: SRAM inputs 945, port registers 346, other registers 1334

The hold-buffers report was retired in release 1.4, because it sorted the
single-bit port registers wrongly. ``make hold-classes`` gives the
classification of record.

``runs/hold_buffers_1_2.rst`` sorts them by the pin they protect and the check
that needs them. In the sign-off's own timing of B2, 977 of the bank's buffers
are needed at FF and 68 at SS, mostly on SRAM write data (790) and port
registers (220), and 858 more sit on scan inputs, where shift hops cross
clock leaves. Release 1.3 changes the layout of both levels against those
causes and adds spare cells. The RTL, the bank's outline, pins and pin order,
and the top's floorplan stay as in release 1.2.

The layouts below are bank run B3 and top run T3, both built from the release
commit, and their sign-off runs (``make signoff-bank signoff-top
SIGNOFF_ARGS=--record``). The trial runs L0 to L5 were made on B3's placed bank with a copy of the
clock tree stage whose SRAM step was changed for each, which is not kept, and
their figures are those of the clock tree stage, counted by the hold-buffers
report.

SRAM clock lead
---------------

Each SRAM's clock gate sits within 4 um of its clock pin, and in release 1.2
the tree balanced the branch behind the gate, so that the SRAM pin landed at
the register mean. The tree put a BUFx12 between the gate and the SRAM pin,
since an ICGx1 cannot drive that pin within the slew limit, and one or two
buffers of its own ahead of the gate. Five ways of leading the SRAM pin were
tried on B3's placed bank, each with the scan chains stitched by clock leaf
and the spares clocked as in the flow, and judged after the clock tree stage's
repairs. Trial L0 is release 1.2's tree.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate's clock input
     - Lead at FF (ps)
     - Register mean at FF (ps)
     - Setup at SS (ps)
     - Hold buffers: SRAM, port, other
   * - L0
     - as the tree built it
     - -6 to 0
     - 125.7
     - 141.8
     - 1,962: 1,250, 174, 538
   * - L1
     - above the buffers built for it alone, ICGx1 and its BUFx12 kept
     - 8 to 15
     - 125.8
     - 161.6
     - 1,121: 767, 174, 180
   * - L2
     - as L1, the BUFx12 removed and the gate sized to ICGx8DC
     - 17 to 28
     - 126.3
     - 161.8
     - 630: 321, 174, 135
   * - L3
     - as L2, on the root buffer's net
     - 12 to 56
     - 142.3
     - 102.5
     - 1,065: 768, 165, 132
   * - L4
     - as L2, from a BUFx12 of its own on the clock port's net
     - 1 to 36
     - 128.4
     - 68.9
     - 1,742: 1,369, 174, 199
   * - L5
     - as L2, from a BUFx4 on the port's net and a BUFx12 at the gates' centre
     - -6 to 28
     - 127.1
     - 86.5
     - 1,913: 1,299, 174, 440

The trials show two limits. The root's net carries every register's clock, so
the long wires to seven gates slow it, and the register mean rose by 16 ps in
L3. A branch of its own from the clock port leads as far, but the SRAM clock
then shares only the port with the registers that launch its inputs. The
reconvergence credit on the shared buffers goes, the 5% derate applies to the
whole of both latencies, and L4 and L5 needed more SRAM hold buffers than L1.
L2 keeps the gate on the registers' tree and removes the gate-to-SRAM buffer,
about 20 ps at FF, so it leads by that much with the credit intact. The flow
uses L2 (``flow/bpu_bank/cts.tcl``): after the tree is built, the buffers
between each gate and its SRAM go, the gate becomes an ICGx8DC, and its clock
input moves to the net above the buffers that the tree built for it alone.

The lead is therefore set by the tree and not chosen freely, and it is smaller
than the 40 ps at FF that the plan asked for. It was kept because it leaves
every SRAM input meeting hold at FF in the sign-off's timing without its
buffers (below), so a larger lead would buy no buffer and would cost setup at
SS.

Bank run B3's SRAM clock report after routing (``reports/final_sram_clock.rpt``,
the layout flow's extraction) gives the lead of each SRAM pin and its slew:

.. list-table::
   :header-rows: 1

   * - SRAM
     - SS (ps)
     - Lead at SS
     - FF (ps)
     - Lead at FF
     - Slew SS / FF (ps)
   * - ``u_bimodal``
     - 159.8
     - 49.7
     - 92.0
     - 26.5
     - 33.1 / 16.3
   * - ``u_store_a``
     - 162.2
     - 47.4
     - 94.4
     - 24.1
     - 33.4 / 16.6
   * - ``u_store_b``
     - 163.5
     - 46.1
     - 95.8
     - 22.7
     - 33.5 / 16.7
   * - ``u_table1``
     - 153.8
     - 55.7
     - 88.0
     - 30.5
     - 33.3 / 16.6
   * - ``u_table2``
     - 159.0
     - 50.6
     - 91.2
     - 27.4
     - 33.1 / 16.2
   * - ``u_table3``
     - 155.9
     - 53.6
     - 90.6
     - 28.0
     - 33.3 / 16.6
   * - ``u_table4``
     - 157.5
     - 52.0
     - 89.6
     - 28.9
     - 33.6 / 16.7

The register mean is 209.6 ps at SS and 118.5 ps at FF. The slew stays under
the 60 ps limit at every SRAM pin, and the sign-off's worst clock slew at TT is
37.9 ps. Each gate stands 3.6 to 3.7 um from its SRAM's clock pin.

The lead costs setup at SS on the SRAM inputs and the gate enables and gives
it back on the read paths. ``scripts/sram_paths.tcl`` reads the worst setup
slack of each group at SS with each sign-off's parasitics (release 1.2 from
B2, release 1.3 from B3), with the sign-off's mended copies of the sequential
Liberty as ``make hold-classes`` writes them::

   CORNER=SS MENDED=build/hold-classes/bank/liberty DEF=build/bpu_bank/6_final.def \
       SPEF=build/signoff-bank/parasitics/SS.spef openroad -no_init -exit scripts/sram_paths.tcl



.. list-table::
   :header-rows: 1

   * - SRAM
     - Inputs 1.2 / 1.3
     - Reads 1.2 / 1.3
     - Gate enable 1.2 / 1.3
   * - ``u_bimodal``
     - 304.9 / 279.5
     - 857.8 / 905.4
     - 310.1 / 272.8
   * - ``u_store_a``
     - 275.8 / 273.8
     - 857.7 / 899.3
     - 509.1 / 459.4
   * - ``u_store_b``
     - 278.5 / 247.2
     - 858.8 / 898.0
     - 528.8 / 531.8
   * - ``u_table1``
     - 251.7 / 231.7
     - 838.0 / 920.2
     - 403.5 / 356.1
   * - ``u_table2``
     - 238.5 / 223.6
     - 854.3 / 899.9
     - 306.4 / 282.1
   * - ``u_table3``
     - 230.5 / 230.9
     - 845.5 / 915.2
     - 448.0 / 411.2
   * - ``u_table4``
     - 187.0 / 215.6
     - 862.0 / 907.9
     - 410.2 / 372.6

The inputs lose up to 31 ps and the enables up to 50 ps, against more than
210 ps left, and the reads gain 39 to 82 ps. The two layouts were placed and
repaired apart, so each difference also holds the placement's. The bank's
worst setup slack is +215.6 ps in B3's sign-off, against +187.0 ps in B2's.

The SRAM clock edge check of review finding R10 passes on the RTL and on B3's
routed netlist, and its bad cases fail (``make sram-clock-check
sram-clock-case``).

Scan chains
-----------

In release 1.2 the chains were stitched by place after the first global
placement, before the tree. A hop between two flops on different leaves
carries their skew, and with no logic between ``QN`` and ``SI`` many hops
needed buffers in the shift mode's hold check. After the tree, each chain is
now stitched again: its flops are grouped by the leaf net that clocks them,
the groups are visited in a nearest-neighbour walk from the chain's scan input
port, and so are the flops within each group. A spare flop never ends a chain,
since the chain's ends are port paths held to the register mean. In B3 the
bank's two chains cross 89 and 95 leaf boundaries, and in T3 the top's 16
chains 14 to 81 each. The hold buffers on scan inputs fell from 858 to 109 in
the bank.

Port registers
--------------

The bank's 178 port registers are clocked at the register mean. The
sign-off's port-register window passes at every corner in B3. Their hold from
the 20 ps minimum input delay fails without buffers only by the derate on the
two clock paths and the 8 ps uncertainty, which no placement of the clock
removes, so their buffers stay. The flow now repairs paths from the input
ports to 6 ps (4 ps for the step to extracted wires and 2 ps for the typical
corner, which the repair does not see) and the rest to 10 ps as before. The
10 ps keeps 6 ps for the top's flat timing, which reads hold inside a bank
worse than the bank alone does, and the top's flat timing reads the port
registers from the top's own registers, not against the input budget. The
port registers' buffers fell from 351 to 210.

Hold buffers by class
---------------------

The bank
~~~~~~~~

``make hold-classes`` on B3 with its sign-off's parasitics (the method of
``runs/hold_buffers_1_2.rst``). With the buffers in place its worst hold slack
equals the sign-off's in both modes at SS and FF (28.772 and 10.260 ps).

The tables of this record sort port registers by a list of names, which
missed ``prefetch_count[0..2]`` and every register that drives an output
port. Release 1.4's ``make hold-classes`` finds them from the netlist: on B3
it moves 3 buffers from other registers to port registers (213 and 8), and on
T3 one (550 and 256). The totals stay. Under the new rule the bank has 282
port registers (181 on inputs, 101 on outputs), not 178.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 (B2)
     - 1.2 needed (FF, SS)
     - 1.3 (B3)
     - 1.3 needed (FF, SS)
   * - SRAM address
     - 8
     - 0, 0
     - 0
     - 0, 0
   * - SRAM write data
     - 1,394
     - 790, 0
     - 388
     - 0, 0
   * - SRAM chip enable
     - 1
     - 0, 0
     - 0
     - 0, 0
   * - port register D
     - 351
     - 152, 68
     - 210
     - 8, 0
   * - other register D
     - 13
     - 2, 0
     - 11
     - 0, 0
   * - scan input (SI)
     - 858
     - 33, 0
     - 109
     - 10, 2
   * - total
     - 2,625
     - 977, 68
     - 718
     - 18, 2

The hold-buffers report of B3 reads::

   build/bpu_bank/6_final.def: hold buffers 718: SRAM inputs 332, port registers 207, other registers 179

This line, like the trials' counts above, comes from the report that was
retired in release 1.4. The classes in the table are those of record.

In B3's sign-off timing every SRAM write-data chain meets hold without its
buffers (the least slack without a chain is 4.2 ps at FF), and 390 of the
718 buffers could go with 10 ps still left. The layout flow repairs hold on
estimated wires, which read the SRAM inputs more pessimistically than the
sign-off's extraction, so the count rests on the flow's estimate and not on
the need. The buffers were not removed from the routed layout, because each
removal needs another detailed route and sign-off.

The top
~~~~~~~

``make hold-classes LEVEL=top`` on T3, with its sign-off's parasitics and B3's
bank views (worst hold 15.369 ps at SS and 9.961 ps at FF, equal to the
sign-off's):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 (T2)
     - 1.2 needed (FF, SS)
     - 1.3 (T3)
     - 1.3 needed (FF, SS)
   * - port register D
     - 344
     - 8, 319
     - 549
     - 2, 514
   * - other register D
     - 56
     - 0, 0
     - 257
     - 5, 0
   * - scan input (SI)
     - 1,193
     - 156, 10
     - 495
     - 115, 27
   * - output port
     - 14
     - 0, 0
     - 27
     - 0, 0
   * - other
     - 0
     - 0, 0
     - 1
     - 0, 0
   * - total
     - 1,607
     - 164, 329
     - 1,329
     - 122, 541

The scan-input buffers fell by 698 with the chains stitched by clock leaf.
The top's port registers need theirs at SS: the 20 ps minimum input delay
counts from the register mean, about 505 ps into the top's tree at SS, and
the 5% derate on both clock paths opens a gap of about 50 ps that no clock
placement closes. The spread of the port registers' clocks grew from 15 ps
to 24 ps at SS with this tree, and their median slack without buffers fell
from -14.2 to -25.3 ps, so the class grew by 205 buffers. The other register
inputs need 5 buffers in the sign-off's timing, and the other 252 of that
class come from the flow's estimate. The spare flops lag the register mean
(see Spare cells), so hops into them carry part of the scan class.

Spare cells
-----------

Each level places spare modules of two NAND2, two NOR2, two inverters, an
AOI22, an OAI22, a buffer and a scan flop, with every input on one tie-low
cell, on a 28 um grid so that every row of the core lies within 20 um of one.
The grid gives 15 modules in the bank and 90 at the top. The plan's estimate
for the top, 40 to 57 modules, left out the north margin (22 modules here),
and its spine carries 39 modules in two lines over its whole length. The count was left as the grid sets it. The top's
modules stand in the south margin (21), the west strip (8), the spine (39)
and the north margin (22).

A spare flop that the tree builder balanced with the registers stretched the
top's tree to the spares in the empty rows, and the top then needed 1,936 hold
buffers. The spare flops are therefore taken off the clock before the tree and
clocked after it from a buffer of their own beside the nearest leaf that no
clock gate shuts, with a further buffer every 60 um of the way. Hung on a
gated leaf, a spare flop held its value while the gate was shut, and the
sign-off's equivalence left 8 of the bank's 15 spare flops undecided. Driven
by one buffer over up to 290 um, 25 of the top's spare flops broke the 60 ps
clock slew limit at TT (182 ps at ``spare_86_flop``) in T3's first sign-off.
With the repeaters the top's worst clock slew at TT is 52.1 ps. The spare
flops then lag the register mean, by up to about 110 ps at FF at the top, so the
shift hops into them carry some of the scan-input buffers.

Not checked
-----------

* Every SRAM figure rests on the kit's typical-only SRAM views.
* The trials L0 to L5 were judged at the clock tree stage and not routed.
* No hold buffer was removed to confirm the slack without it, and the TT
  corner was not classified.
* The spare cells' use in a metal-only ECO was not tried.
