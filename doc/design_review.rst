Design review
=============

The specification was reviewed against the requirements before any design
work. Each finding is a concrete case that failed on the reviewed
text, and the specification was changed for every one. R1 to R9 come from the
first read. C1 to C6 come from a second read of the same kind. R10 and R11
come from the review of release 1.2, which gates each SRAM's clock with its
chip enable, R12 to R14 from the review of release 1.3, which schedules
the clocks against the hold buffers and adds spare cells, R15 to R17 from
the review of release 1.4, which adds the 900 MHz speed grade, and R18 to R21
from the review of release 1.5, which adds a held alarm bit as a metal-only
ECO. The testbench runs are described in ``tb/README.rst``, and those of
release 1.5 in that file as ``eco/tests.patch`` changes it. A run that release
1.5 has not yet made is marked as pending.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - 
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - A loop of one fetch block sends every lookup to one bank, and each of
       its updates needs a read and a write of a macro that the lookups hold
       in every cycle. The queue fills and the loop predicts once in three
       cycles.
     - high
     - Updates carry the counters and useful bits from prediction time, and
       the top drops those that would change nothing. An access that has
       waited too long makes the top lower ``fetch_ready`` for one cycle, and
       the specification states the loop's rate.
     - bench runs ``loop`` and ``workload``. Fault ``keep_unchanged_updates``
       fails the run ``loop``.
   * - R2
     - A core reset alone switched the divider to full rate and reset the AXI
       slave, so the master ran at core rate and a read accepted just before
       the reset got no response.
     - high
     - The divider runs at full rate only while both resets are asserted.
       The AXI slave and its registers are reset by ``axi_rst_n`` only and
       complete every accepted access, and core-driven fields read their
       reset values until initialization ends.
     - bench runs ``core_reset`` and ``axi_reset``. Fault
       ``core_reset_full_rate`` fails the run ``core_reset``.
   * - R3
     - A bank that is hit in every cycle cannot finish its fill before the
       next prefetch arrives, and each way of handling that prefetch loses or
       misfiles entries.
     - high
     - No handover starts while one is in progress, and a starved fill access
       also lowers ``fetch_ready`` for one cycle.
     - bench run ``hot_bank``, with a check
       that no prefetch is sent while a fill runs. Fault
       ``handover_during_fill`` fails the run ``hot_bank``.
   * - R4
     - With a chunk holding one way of seven rows, a row could merge only
       once all four ways were buffered. At the smallest buffer depths a
       region needed more than the landing limit.
     - high
     - Entries are laid out in row order across the chunks, rows merge as
       chunks arrive, and each hot row is read and written once. Tables of
       the two stores run together when the buffer allows, and the
       specification derives the landing time for each depth.
     - bench run ``workload``, landing time at the chosen depth. Fault
       ``merge_after_whole_table`` fails the run ``workload``, where the
       fill never ends because the buffer cannot hold a whole table.
   * - R5
     - An update that arrives after its group has changed owner writes the
       old region's tag into the new owner's rows or lowers their useful
       bits.
     - medium
     - Each group has a handover count, which ``pred_meta`` returns and the
       update carries back. A bank drops the tagged parts of an update whose
       count differs from its own.
     - bench run ``regions``. Fault ``ignore_handover_count`` fails the
       run ``regions``.
   * - R6
     - A wall column of one store and two tagged tables fixed the bank's
       height, and a bank at 52% utilization then made the top about 1.8:1
       instead of 2:1.
     - medium
     - A wall column holds one store and one tagged table, the other two
       tables stand beside the bimodal table, and the bank is sized from its
       first synthesis.
     - first placement of both levels, the project's floorplan check. Fault
       ``tall_wall_columns`` fails ``make check-floorplan-top``, because the
       taller banks push the top to 639 x 319 um and widen its west strip
       to 89 um.
   * - R7
     - With one feed point per bump and each rail fed only every 100 um, the
       macro powers alone used the top's whole drop budget.
     - high
     - Bumps are modeled as pads with feed points along the M9 straps, each
       rail on a 50 um pitch, and the limit is shared between the top and the
       bank.
     - the sign-off's ir check at both levels. Fault ``sparse_bump_feed``
       writes one feed point per pad on every third pad column and row of
       each rail (150 um), and the top's ir check fails at 3.02% on VDD and
       3.52% on VSS, against 2.0%, at release 1.2's power. Up to release 1.1
       the fault kept every second column and row (100 um), which failed at
       2.63% and 2.84%. At release 1.2's 163.7 mW that feed drops 1.57% and
       1.70% and passes, so the 100 um case no longer breaks the limit. The
       fault runs the check as its own command in the copy of the project. A
       check run for the fault from the sign-off's folder finds no run of the
       bank and counts the banks with no power, and it passed at 0.40%.
   * - R8
     - The sensor's 1% limit had no budget. It sits where the mesh drop
       peaks, and a single via stack to its M4 pins drops several times the
       limit.
     - high
     - A VDD and a VSS pad stand on either side of the sensor, and its limit
       is shared between the mesh and its local via stacks, which are placed
       in parallel.
     - the project's sensor drop check, ``make sensor-check``. Fault
       ``single_sensor_stack`` gives the sensor's grid one strap per rail on
       M5, M6 and M7, and the check fails at its pins with 12.55 mV on VSS and
       7.23 mV on VDD, against 7.0 mV, nearly all of it in the stacks. The
       fault lays out the top again, and its command makes the top's power
       table and parasitics in the copy, which holds no sign-off outputs.
       Dropping the sensor's two pads from the feed points passes at 1.03 mV
       on VDD and 0.96 mV on VSS, because the pads 50 um away still feed the
       mesh.
   * - R9
     - ``axi_phase`` changes on core edges, so its AXI output budget leaves
       about 200 ps of the core cycle, which is met only with its register
       next to the pin. The clock insertion delay does not count against it,
       contrary to the first report.
     - medium
     - ``axi_phase`` and ``sensor_alarm`` are launched by registers beside
       their pins.
     - the sign-off's port budget and setup checks on both outputs. Fault
       ``loose_axi_phase_budget`` fails the sign-off's constraint check, in
       release runs only, because that check times the finished top.
   * - R10
     - With the gate's test enable tied high, every functional test still
       passes, because an SRAM that is not enabled ignores its clock, and
       equivalence passes too, because the RTL and the netlist hold the same
       gate. A duty measured on the RTL's chip enables would still predict
       the saving, while the 32 tagged-table SRAMs would be clocked in every
       cycle and draw 73.2 mW.
     - medium
     - A check bound into every SRAM counts the rising edges at its clock
       pin in ``func`` and fails unless they fall exactly in the cycles with
       its chip enable high. The power goal of each level comes from the
       sign-off's own power figure, which follows the netlist's activity, and
       is compared with the duty's prediction.
     - every bench run, on the RTL and on both netlists of each level (the
       sign-off's bench and gate-level runs), and ``make sram-clock-check``.
       ``make sram-clock-case`` fails on RTL and on a netlist whose gates
       always pass the clock. Faults ``sram_gate_always_on`` and
       ``sram_gate_enable_stuck`` fail the run ``workload``. The power goal
       at both levels.
   * - R11
     - The tree balances the gate's clock pin to the registers' mean, so
       the SRAM pin arrives one gate delay later than before. Each SRAM
       input loses that delay of hold at FF, and the 642 SRAM inputs of a
       bank, whose hold repair left them near zero slack, need more buffers
       at crowded pin edges, which slow the address and enable paths at SS.
     - low
     - The gate's own delay counts as the insertion delay of the sink
       behind it, so the gate's clock pin is reached earlier and the SRAM
       pin lands at the registers' mean.
     - the bank's SRAM clock report at the clock tree and after routing
       (``reports/cts_sram_clock.rpt``, ``reports/final_sram_clock.rpt``),
       and the bank's hold buffers against release 1.1's.
   * - R12
     - Spare flops that are plain flops, or that sit on no chain, break full
       scan and turn the scan and floorplan checks of both levels red. Placed
       in the floorplan ahead of the scan swap, a plain spare flop would also
       be replaced by an unplaced scan twin and lose its place on the grid.
     - high
     - Each spare flop is a scan flop, added after the swap with its data
       input tied low and its scan enable on ``scan_en``, and is stitched into
       a chain like every other flop.
     - ``make check-floorplan-bank check-floorplan-top`` (spare items),
       ``make scan-bank scan-top``, and ``make check-floorplan-cases``, where
       a layout without one module and one with an input open both fail.
   * - R13
     - The tree builder balances the branch behind each SRAM's clock gate, so
       the SRAM pin lands at the register mean however large its sink's
       insertion delay. A lead resting on that handle would not appear, and
       the hold buffers and the setup cost would rest on a mechanism that the
       project's own earlier runs saw fail.
     - high
     - After the tree is built, each gate's clock input is moved above the
       buffers that the tree built for it alone, and the buffers between the
       gate and its SRAM are removed, the gate being sized up to drive the
       SRAM pin. The mechanism was proved on one bank run before the rest was
       built on it, and an SRAM input for which the lead falls short keeps its
       hold buffers.
     - the bank's SRAM clock report (each pin's lead at SS and FF and its
       slew), the hold buffers by class (``make hold-classes``), the setup at
       SS of the SRAM inputs and the gate enables, and the SRAM clock edge
       check on the RTL and the routed bank (``runs/hold_buffers_1_3.rst``).
   * - R14
     - About 1% of the top's cells, 27 to 30 modules, cannot put every logic
       cell within 20 um of a spare, since the spine and the strips are long
       and narrow.
     - low
     - Each level's count comes from its grid, which must reach every row of
       its core within 20 um.
     - the spare reach item of each level's floorplan check, which measures
       every placed logic cell.
   * - R15
     - Captured on ``axi_clk``, the power-on release of ``axi_rst_n`` would
       go untimed. While both resets are asserted the divider passes every
       core edge, and the two resets may be released in the same cycle or in
       either order, so the master can launch the release on core edge k and
       the block captures it on edge k+1. At 900 MHz that leaves
       1,111 - 940 - 35 = 136 ps inside the block, and release 1.3 already
       needs 163.7 ps in the flat timing. The constraints declare ``axi_clk``
       with edges 1, 2 and 5, so a capture on ``axi_clk`` would be timed over
       2,222 ps and show about 1,000 ps of slack.
     - medium
     - ``axi_rst_n`` stays sampled on ``clk``, and its capture register is
       placed beside its pin. A miss at 900 MHz stands in the pending list
       with its figure.
     - the flat timing at 900 MHz and ``make signoff-top-900``
       (``signoff/bpu_900.toml``), each on ``axi_rst_n`` at SS.

       run: top run T5, commit fbb95c2: ``axi_rst_n`` +40.3 ps in the
       900 MHz sign-off and +26.1 ps in the flat timing at 900 MHz, captured
       on ``clk`` beside its pin (run record "900 MHz speed grade")
   * - R16
     - The 900 MHz top would take its banks' verdict and power from the
       850 MHz run. The check of levels and the power of each bank copy come
       from the bank run found by the macro's name, which is the 850 MHz run
       on the same GDS. The 900 MHz top would pass its check of levels on the
       850 MHz verdict, and the block would read about 165.9 mW instead of
       about 174.7 mW (13.8 mW of assumed SRAM power a bank instead of
       14.62 mW, and the rest at the slower clock), which lies inside a goal
       band of 5%. The design descriptions gave ``clk`` as 1.176 ns, so a
       shared workload would also have run at 850 MHz.
     - medium
     - Each 900 MHz configuration has a design description of its own with
       ``clk`` at 1.111 ns. The bank is signed off at 900 MHz first, and the
       top's 900 MHz configuration names that run's report for its bank macro
       (the macro's ``report`` key, ``build/signoff-bank-900/report.json``).
     - the check of levels in ``make signoff-top-900``
       (``signoff/bpu_900.toml``), which must name the run of
       ``make signoff-bank-900``, and the power goals of both 900 MHz
       configurations against the duty's prediction at 1.111 ns (run record
       "900 MHz speed grade", section "Power goals").

       run: top run T5's 900 MHz sign-off, whose check of levels passed on
       ``build/signoff-bank-900/report.json``; power 20.571 mW a bank and
       174.43 mW for the block, within 19.58 to 21.64 and 164.97 to
       182.34 mW
   * - R17
     - The top's fastest clock would be read from its sign-off alone, which
       reads ``axi_rst_n`` 14 ps and ``axi_phase`` 30 ps better than the flat
       timing. On release 1.3 the sign-off gives 1,176 - 51.2 = 1,124.8 ps
       (889 MHz) and the flat timing 1,138.7 ps (878 MHz). A build at +10 ps
       in the 900 MHz sign-off would be reported at 908 MHz while its flat
       timing misses 900 MHz.
     - low
     - The top's fastest clock is the lower of the two, from its sign-off
       slack and from its flat slack.
     - the fastest-clock table of the release record, from
       ``make signoff-top-900`` and the flat timing at 900 MHz.

       run: the fastest-clock table of the run record "900 MHz speed grade":
       the top's 1,084.9 ps (921.7 MHz) comes from the flat +26.1 ps, below
       the sign-off's +40.3 ps
   * - C1
     - Groups went only to predicted successor regions. A program that stays
       in one region never gets a group, and it is predicted from the bimodal
       table for its whole stay.
     - high
     - A request whose region owns no group makes its region the first
       candidate for a handover, ahead of a predicted successor.
     - bench run ``train``. Fault ``successor_only_handover`` fails the run
       ``train``.
   * - C2
     - ``pred_meta`` and the update could not express that a region had no
       group. Such an update was either dropped whole, so the bimodal counter
       never trained, or allocated into another region's group.
     - high
     - Row 127 means no group. A provider or allocation on row 126 or 127 is
       not tagged, and the bimodal part of an update is never dropped.
     - bench run ``train``. Fault ``bimodal_dropped_without_group`` fails
       the run ``train``.
   * - C3
     - At power-on the AXI clock still runs at core rate when its reset ends,
       while the AXI logic is timed at half rate. The release can reach part
       of the slave one edge late, and an early access is then taken by only
       part of it.
     - high
     - The AXI logic leaves reset only after two AXI cycles at half rate, and
       the AXI ready outputs stay low until then.
     - every bench run (an access right after the power-on reset), bench run ``axi_reset``.
       No fault is planted. A release that is timed at half rate but
       arrives at core rate shows neither in simulation nor in static
       timing, and a slave released without the wait still raises its
       ready only after the first access, which the bench offers at the
       first AXI cycle, so every run passes.
   * - R18
     - ``STATUS.alarm`` is the alarm as it stood at the AXI edge of the read.
       A droop of three core cycles, read every 200 AXI cycles, is seen by
       about one read in 130, and an alarm of one core cycle that ends at
       the core edge inside an AXI cycle is never copied at all.
     - medium
     - Release 1.5 adds ``STATUS.alarm_held`` (bit 3), a core-clock register
       set by every alarm after the initialization and cleared by a write
       of 1, made as a metal-only ECO on release 1.4's routed top.
     - bench run ``registers`` (alarms of one cycle ending at an AXI edge
       and inside an AXI cycle, read after they end), runs ``core_reset``
       and ``axi_reset``. The bench fails on release 1.4's RTL.
   * - R19
     - The clear request is an ``axi_clk`` register, high at two core edges
       c1 and c2 after the accepting AXI edge. An alarm loaded at the
       accepting edge sets the bit at c1, and the clear at c2 takes it away
       again, although no second write came.
     - medium
     - The clear acts only where the request is high and its copy one core
       edge later (``alarm_clear_seen``) is low, so at c1 alone, and the set
       wins at that edge. The ``axi_phase`` register is not loaded.
     - bench run ``registers`` (an alarm at c1 and one at c2 of a clear, the
       bit read set after both). Fault ``clear_wins_over_set`` fails the run
       ``registers``.
   * - R20
     - A used spare flop moved onto a functional leaf launches its shift hop
       up to 135 ps earlier at FF. A spare flop that follows it on its chain
       still lags, and the hop misses hold by about 107 ps.
     - medium
     - Every spare flop after a used one, up to the first functional flop,
       moves onto the same leaf, and shift hold at FF is timed on every hop
       into and out of a moved flop.
     - the ECO's sign-off in mode ``shift`` at FF, and ``make eco-timing``
       (``runs/eco_held_alarm.rst``). The ECO uses ``spare_9_flop`` and
       ``spare_10_flop``, which follow each other up to the functional
       ``axi_phase`` register, and ``spare_6_flop``, which a functional
       register follows, so no unused spare moved.
   * - R21
     - An AOI22 mapped as an AOI21 with its fourth input on the module's tie
       cell has an AND term that is always 0, so the bit is never set. A
       NAND2 used as an inverter with one input tied low is a constant 1.
     - low
     - Every input of a used gate that enters an AND term is driven or
       joined to the other input of its term. No used gate keeps an input on
       the tie cell.
     - equivalence of the ECO's netlist with the patched RTL's synthesis
       (the sign-off's check ``equiv``, and ``make verify-eco``).
   * - C4
     - An entry that the new owner allocates into a row not yet merged is
       later written back as the old owner's, and until the merge the new
       owner's lookups can match the old owner's entries.
     - medium
     - A bank keeps a merged flag for each row of each table. Until it is
       set, lookups skip the row and tagged update parts for it are dropped.
     - bench run ``regions``. Fault ``no_merged_flags`` fails the run
       ``regions``.
   * - C5
     - The tracker learned of a fill from the banks' busy reports, which
       arrive cycles after the broadcast. Two region changes in consecutive
       cycles could send a second prefetch in that window.
     - high
     - A handover is in progress from the tracker's own broadcast until every
       bank has reported the end of its fill.
     - bench run ``regions``, with the check of
       R3. Fault ``busy_from_bank_reports`` fails the run ``regions``.
   * - C6
     - In a one-block loop whose updates never stop, the cycle freed for a
       starved fill went to an update. The fill never advanced and no later
       handover could start.
     - high
     - The free cycle goes to the starved access ahead of the normal order,
       and its claim holds until it is granted.
     - bench run ``hot_bank``, bank bench run ``starved_fill``. Faults
       ``starved_fill_passed_by_update`` and ``starved_claim_dropped`` fail
       the run ``starved_fill``, where the fill does not end within its
       bound.
