Hold buffers of release 1.2
===========================

Release 1.2's bank carries 2,625 hold buffers and its top 1,607 among 29,744
cells. This record sorts every one of them by the pin it protects and by the
mode and corner whose hold check needs it, so that you can judge a change of
the layout, such as a clock lead for the SRAMs, against the need that the
buffers meet now.

The inputs are the layouts of release 1.2's commit b2d3736: the routed bank of
bank run B2, the routed top of top run T2 with B2's bank views, and the
parasitics that each level's sign-off extracted from them at SS and FF. The
sign-off's own timing of B2 and T2 is the reference for the check below.

Method
------

A hold buffer is an instance whose name begins with ``hold``, as the hold
repair names its buffers. At both levels every such instance is a buffer
(1,589 BUFx2 and 1,036 BUFx4 in the bank, 1,058 and 549 at the top), and the
counts equal the buffers that the layout logs' hold repairs kept: 2,302 at the
clock tree and 323 after global routing in the bank, and 1,189 at the clock
tree and 2, 7 and 409 after global routing at the top.

Consecutive hold buffers form a chain. Each buffer drives either the next
buffer of its chain or only other loads, so no chain branches and no buffer
belongs to two chains. The bank has 1,630 chains and the top 1,094.

A chain's class is the pin at the end of its worst hold path. For 1,318 chains
of the bank and 1,065 of the top that pin is a load of the chain. The others
end ahead of logic, mostly the gates in front of an SRAM's write data or a
port's input buffer, and a path search finds the pin behind it. The bank's
port registers are the 178 registers named in the list of the hold-buffers
report (``make hold-buffers``), and the top's are the 172 registers whose D is
fed from a top input other than ``clk`` and ``scan_en``. That report was
retired in release 1.4, and its list stands in
``scripts/hold_buffer_classes.tcl``.

Each mode (``func`` and ``shift``) and corner (SS and FF) is timed in a
session of its own, as the sign-off times it: the corner's libraries with the
sign-off's change to the clock gates' arcs, the SRAMs' typical views, the
sign-off's parasitics of the corner, and the mode's constraints on propagated
clocks with on-chip variation. The slack without a chain is the hold slack
through its last output less its delay, cells and wires from its first input
to its last output, on the edge where the difference is least. The mode and
corner with the least slack without the chain need it, and runs within 0.05 ps
of the least count alike. A chain whose slack without it is at least 0 ps in
all four runs is not needed. A chain's spare buffers are its fastest buffers
that could go while its path still meets hold in all four runs, at 0 ps or at
the layout flow's hold margin of 10 ps.

You can repeat the runs with B2 and T2 and their sign-off in ``build/``, as
after ``make signoff`` on b2d3736. The bank takes about 3 minutes and the top
about 4 on four threads:

.. code-block:: text

   make -f Makefile -f scripts/hold_classes.mk hold-classes LEVEL=bank HOLD_OUT=build/hold-classes-r12/bank
   make -f Makefile -f scripts/hold_classes.mk hold-classes LEVEL=top HOLD_OUT=build/hold-classes-r12/top

Each run writes ``hold_classes.tsv`` (one line per buffer, with its chain,
class, endpoint, need and slack without the chain in each mode and corner) and
``summary.txt`` into its folder.

Agreement with the sign-off
---------------------------

With the buffers in place, each run's worst hold slack equals the sign-off's.
The hold slack at every chain's endpoint is within 0.001 ps of the sign-off's
figure for that pin (1,630 endpoints in the bank, 1,094 at the top). The run
fails when a figure differs by more than 1 ps or when the sign-off's figures
are missing. Given the top's sign-off figures for the bank's runs, it fails
on all four.

.. list-table:: Worst hold slack with the buffers (ps)
   :header-rows: 1

   * - Level
     - Mode
     - SS, this run
     - SS, sign-off
     - FF, this run
     - FF, sign-off
   * - bank (B2)
     - ``func``
     - 19.199
     - 19.199
     - 9.862
     - 9.862
   * - bank (B2)
     - ``shift``
     - 19.199
     - 19.199
     - 9.862
     - 9.862
   * - top (T2)
     - ``func``
     - 20.687
     - 20.687
     - 9.780
     - 9.780
   * - top (T2)
     - ``shift``
     - 20.687
     - 20.687
     - 9.780
     - 9.780

The bank
--------

Every bank chain has the same slack in ``func`` and ``shift`` to within
0.015 ps. The modes differ only in ``scan_en`` and in the port budgets, which
are the same for hold, and the timer checks the SI pins in ``func`` too.

.. list-table:: Bank hold buffers by protected pin and need
   :header-rows: 1

   * - Class
     - FF, both modes
     - SS, both modes
     - Not needed
     - Total
   * - SRAM address
     - 0
     - 0
     - 8
     - 8
   * - SRAM write data
     - 790
     - 0
     - 604
     - 1,394
   * - SRAM write enable
     - 0
     - 0
     - 0
     - 0
   * - SRAM chip enable
     - 0
     - 0
     - 1
     - 1
   * - port register D
     - 152
     - 68
     - 131
     - 351
   * - other register D
     - 2
     - 0
     - 11
     - 13
   * - scan input (SI)
     - 33
     - 0
     - 825
     - 858
   * - clock gate enable
     - 0
     - 0
     - 0
     - 0
   * - total
     - 977
     - 68
     - 1,580
     - 2,625

.. list-table:: Bank chains by their least slack without the chain
   :header-rows: 1

   * - Class
     - Chains
     - Below 0 ps
     - 0 to 10 ps
     - 10 ps and more
     - Min / median / max (ps)
     - Buffers
     - Spare at 0 ps
     - Spare at 10 ps
   * - SRAM address
     - 7
     - 0
     - 0
     - 7
     - 11.2 / 17.2 / 18.4
     - 8
     - 8
     - 8
   * - SRAM write data
     - 603
     - 233
     - 227
     - 143
     - -16.0 / 3.6 / 49.1
     - 1,394
     - 1,156
     - 808
   * - SRAM chip enable
     - 1
     - 0
     - 0
     - 1
     - 12.6
     - 1
     - 1
     - 1
   * - port register D
     - 199
     - 110
     - 52
     - 37
     - -6.9 / -0.9 / 17.8
     - 351
     - 241
     - 180
   * - other register D
     - 12
     - 1
     - 1
     - 10
     - -3.2 / 10.8 / 23.9
     - 13
     - 12
     - 11
   * - scan input (SI)
     - 808
     - 20
     - 665
     - 123
     - -5.8 / 7.2 / 19.9
     - 858
     - 838
     - 170
   * - total
     - 1,630
     - 364
     - 945
     - 321
     - -16.0 / 6.1 / 49.1
     - 2,625
     - 2,256
     - 1,178

The SRAM inputs need their buffers at FF only. At SS their slack without the
chains is at least 25.3 ps (write data), 77.6 ps (address) and 73.8 ps (chip
enable). The figures at FF in ``func``, which the SRAM clock lead is chosen
from, are these:

.. list-table:: Bank slack without the chain at FF in ``func`` (ps)
   :header-rows: 1

   * - Pins
     - Chains
     - Buffers
     - Min / median / max
     - Chains below 0 ps
   * - SRAM address
     - 7
     - 8
     - 11.2 / 17.2 / 18.4
     - 0
   * - SRAM write data
     - 603
     - 1,394
     - -16.0 / 3.6 / 49.1
     - 233
   * - SRAM write data, chain at the pin
     - 321
     - 943
     - -16.0 / -5.1 / 25.0
     - 231
   * - SRAM write data of stores A and B
     - 224
     - 767
     - -16.0 / -7.3 / 6.0
     - 218
   * - SRAM write enable
     - 0
     - 0
     - 
     - 
   * - SRAM chip enable
     - 1
     - 1
     - 12.6
     - 0
   * - port register D
     - 199
     - 351
     - -4.9 / -0.8 / 17.8
     - 110

Stores A and B need the most (A from -16.0 to -0.6 ps, B from -15.0 to
+6.0 ps). The write data of the bimodal SRAM and tables 1 to 4 need at most
6.5 ps (table 4), and 15 of their 379 chains fall below 0 ps. The port
registers' least slack without the chains is at SS (-6.9 ps) for 34 chains and
at FF for the rest.

The hold-buffers report, run on B2 alone, gives this line:

.. code-block:: text

   $ BANK_DEF=build/bpu_bank/6_final.def openroad -exit -no_init scripts/hold_buffers.tcl
   hold buffers 2625: SRAM inputs 945, port registers 346, other registers 1334

It sorts a chain by the instance of the load right after it, which accounts
for the difference from the classes above:

.. list-table:: The hold-buffers report's groups by class (bank buffers)
   :header-rows: 1

   * - Report's group
     - Buffers
     - Classes here
   * - SRAM inputs
     - 945
     - 943 write data, 2 address, all with the chain at the pin
   * - port registers
     - 346
     - 323 port register D, 23 SI pins of port registers
   * - other registers
     - 1,334
     - 835 SI, 451 write data, 6 address and 1 chip enable behind logic, 28
       port register D, 13 other register D

The report's name test stops at a dot or a bracket only, so the five
single-bit port registers (``lookup_valid$_SDFF_PP0_`` and the like) fall
among its other registers, and so do chains that end at a port's input
buffer. Its list names ``prefetch_hcount``, which no register bears. The
three registers ``prefetch_count[2:0]``, which ``pf_hcount`` feeds, are
counted here as other registers.

The hold-buffers report was retired in release 1.4, because it sorted the
single-bit port registers wrongly. ``make hold-classes`` gives the
classification of record.

The top
-------

At the top the port budgets differ between the modes for the AXI ports, so
some chains are needed in ``shift`` only (by up to 42.3 ps between the
modes).

.. list-table:: Top hold buffers by protected pin and need
   :header-rows: 1

   * - Class
     - FF, both modes
     - FF, ``shift``
     - SS, both modes
     - SS, ``shift``
     - Not needed
     - Total
   * - port register D
     - 0
     - 8
     - 313
     - 6
     - 17
     - 344
   * - other register D
     - 0
     - 0
     - 0
     - 0
     - 56
     - 56
   * - scan input (SI)
     - 156
     - 0
     - 10
     - 0
     - 1,027
     - 1,193
   * - bank input pin
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clock gate enable
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - output port
     - 0
     - 0
     - 0
     - 0
     - 14
     - 14
   * - total
     - 156
     - 8
     - 323
     - 6
     - 1,114
     - 1,607

.. list-table:: Top chains by their least slack without the chain
   :header-rows: 1

   * - Class
     - Chains
     - Below 0 ps
     - 0 to 10 ps
     - 10 ps and more
     - Min / median / max (ps)
     - Buffers
     - Spare at 0 ps
     - Spare at 10 ps
   * - port register D
     - 140
     - 128
     - 4
     - 8
     - -43.8 / -14.2 / 37.9
     - 344
     - 185
     - 123
   * - other register D
     - 42
     - 0
     - 0
     - 42
     - 10.4 / 16.3 / 56.3
     - 56
     - 56
     - 56
   * - scan input (SI)
     - 904
     - 72
     - 735
     - 97
     - -30.7 / 5.7 / 79.6
     - 1,193
     - 1,120
     - 357
   * - output port
     - 8
     - 0
     - 0
     - 8
     - 24.6 / 91.1 / 108.3
     - 14
     - 14
     - 14
   * - total
     - 1,094
     - 200
     - 739
     - 155
     - -43.8 / 5.4 / 108.3
     - 1,607
     - 1,375
     - 550

No chain of the top ends at a bank input pin. Without any buffer, the bank
pins' least hold slack in the sign-off is 55.8 ps at FF and 129.1 ps at SS.
The port registers need their buffers at SS. The fetch address registers
(53 chains, 155 buffers, median -27.4 ps at SS) and the update registers
(72 chains, 161 buffers, median -11.4 ps) carry most of them. The AXI reset's
port register needs 43.8 ps in ``shift`` at SS, where its budget counts from
the core clock, and 9.3 ps in ``func``.

What each class needs
---------------------

The median of the least slack without the chain, over both modes and corners,
is -14.2 ps for the top's port registers, -0.9 ps for the bank's, and 3.6 ps
for the bank's SRAM write data, of which the chains at the pin have -5.1 ps
(at FF). Every other class has a positive median, from 5.7 ps (the top's SI
pins) to 91.1 ps (the top's output ports). Of the 4,232 buffers, 2,694 are in
chains that are not needed, and 3,631 are spare at 0 ps, 1,728 at the flow's
10 ps margin. Of the bank's 2,302 buffers from the clock tree stage, 1,947 are
spare at 0 ps, and of its 323 from global routing, 309.

Not checked
-----------

* No chain was taken out and the layout timed again. The slack without a
  chain leaves the driver's load and the wire from the driver to the pin as
  they are, and the spare counts take each chain alone.
* The TT corner, which the sign-off also times, was not run.
* Every slack at an SRAM pin rests on the SRAMs' typical views, so the SRAM
  figures are estimates.
* Why the layout flow inserted buffers that the sign-off's timing does not
  need was not examined. The flow repairs hold with ``scan_en`` free and a
  10 ps margin, on its own parasitics at each stage.
