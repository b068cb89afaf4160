Jannu-BPU specification
=======================

Jannu-BPU is the TAGE branch predictor of one server core. It takes one
fetch-block address per cycle, predicts the direction of up to eight branch
slots in the block, and learns from resolved branches. It is built in ASAP7 at
850 MHz as two levels: the top level ``bpu`` and the bank partition
``bpu_bank``, which is hardened once and placed eight times as ``u_bank0`` to
``u_bank7``. The top also holds the region tracker, the AXI4-Lite registers
and the droop and thermal sensor ``u_sensor``, a black box of the power team.

The predictor follows the organization described in *A Look At The AMD Zen 2
Core* (section "May The Best Predictor Win") and *AMD Zen 6 Architecture:
Design Goals* (section "Fetch and Decode"): a bimodal base prediction is
overridden by tagged components on geometric history lengths, and the longest
matching component wins.

Normal operation
----------------

You send a fetch-block address with ``fetch_valid``. It is accepted in a cycle
where ``fetch_valid`` and ``fetch_ready`` are both high. Exactly seven cycles
after the cycle of acceptance, ``pred_valid`` is high for one cycle with
``pred_taken`` (bit ``s`` for slot ``s``) and ``pred_meta``. Both are zero
while ``pred_valid`` is low. Requests can be sent in every cycle, and
predictions return in the order of the requests.

When a branch resolves, you send one 72-bit update with ``upd_valid``. It is
accepted in a cycle where ``upd_valid`` and ``upd_ready`` are both high.
Updates must arrive in program order, because the global history advances on
them. An update is built from the ``pred_meta`` of its prediction, so the
fields at prediction time travel with it.

The address is a 50-bit fetch-block number (the byte address divided by 32).
A region is 64 KB of code, so its number is ``fetch_addr[49:11]``. The block
goes to bank ``fetch_addr[2:0]``.

Pipeline
--------

A request accepted at the end of cycle 0 is answered in cycle 7.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Work
     - Register at the end
   * - 0
     - top
     - request at the ports
     - F1, port registers at the west edge
   * - 1
     - top
     - region lookup, index and tag hash, bank select
     - F2, hash registers
   * - 2
     - wire
     - transport to the bank
     - B1, bank port registers
   * - 3
     - bank
     - arbitration, SRAM address and enable
     - SRAM address inside the macro
   * - 4
     - bank
     - SRAM read
     - B3, read data registers
   * - 5
     - bank
     - tag compare, longest match, counter pick
     - B4, bank result registers
   * - 6
     - wire
     - transport to the west edge, merge of eight banks
     - F3, prediction port registers

A lookup is never delayed: it has the first claim on every macro of its bank.
The throughput is one prediction per cycle while ``fetch_ready`` is high.

``fetch_ready`` is low during a core reset, during the table initialization
that follows it, and for one cycle for each starvation request of a bank (see
`Starvation bound`_). ``upd_ready`` is low during a core reset and the
initialization, and while some bank could not take one more update.

Global history
--------------

The top keeps a 256-bit global history ``h``, where ``h[0]`` is the newest
bit. Every accepted update whose conditional bit is set shifts its taken bit in
at ``h[0]``, whether or not it changes a table. A request uses the history of
every update accepted in earlier cycles, and not of an update accepted in the
same cycle. The longest component reads 140 bits, so only ``h[139:0]`` is
stored.

Each tagged component ``t`` (1 to 4) has a history length ``L``: 8, 21, 54 and
140. A fold of length ``L`` into ``W`` bits is the exclusive OR, over
``i = 0 .. L-1``, of ``h[i]`` shifted left by ``i mod W``. Component ``t`` uses
three folds of its length: ``index_fold`` (8 bits), ``tag_fold`` (11 bits) and
``tag_fold2`` (10 bits).

Hash
----

With ``a`` the fetch-block number and ``t`` from 1 to 4:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - bank
     - ``a[2:0]``
   * - bimodal index
     - ``a[12:3]``: bimodal row ``a[12:5]``, quarter ``a[4:3]``
   * - row offset ``o_t``
     - ``(a[10:3] ^ index_fold_t) mod 7``
   * - row ``r_t``
     - ``7 * g + o_t`` where the request's region owns group ``g``, else 127
   * - tag ``T_t``
     - ``a[13:3] ^ tag_fold_t ^ {tag_fold2_t, 1'b0}``

An entry of slot ``s`` carries the tag ``T_t ^ {s, 8'b0}``, so the slot is in
the top three tag bits.

Tables
------

Each bank holds seven single-port SRAMs. None has a write mask, so every
partial write is a read-modify-write.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - Contents
   * - bimodal
     - ``fakeram_256x64``
     - 256 rows of 32 two-bit counters
   * - tagged table 1 to 4
     - ``fakeram7_128x64``
     - 128 rows of 4 ways of 16-bit entries
   * - second-level store A and B
     - ``fakeram_256x128``
     - chunks of seven entries and a 16-bit header

Each SRAM is clocked through its own clock gate, which sits in the SRAM's
wrapper and is placed beside the SRAM's clock pin. The gate's enable is the
SRAM's chip enable (``ce_in``) and its test enable is ``scan_en``. In
``func`` the SRAM's clock pin therefore rises exactly in the cycles in which
its chip enable is high, and an SRAM sees no clock edge in a cycle without
its enable, in which it would ignore the edge anyway. In ``shift`` the gates
pass every edge. The chip enable comes from a register and already has to
meet setup at the SRAM, so the gate adds no logic on its path, and the enable
now has to meet setup at the gate's clock pin, which is one gate delay
earlier than the SRAM's.

Each SRAM clock pin leads the mean clock arrival at its bank's registers, so
that the SRAM's inputs, launched at the mean, meet its 50 ps hold time at FF
with few delay buffers. The gate drives the SRAM pin with no buffer between,
and its own clock input is taken from the tree net above any buffer that
serves the gate alone, which gives a lead of 20 to 30 ps at FF and about
twice that at SS. The SRAM inputs and the gate's enable must meet setup
against the earlier edge, and the SRAM's read paths gain it. Each SRAM pin's
latency is reported against the register mean at SS and FF, with its slew,
which must stay within 60 ps at TT.

A bimodal row holds four quarters of eight counters. The counter of slot ``s``
in quarter ``q`` is at bits ``[2c+1:2c]``, with ``c = 8q + s``. A counter
predicts taken when its upper bit is set. Counters initialize to 1.

A tagged entry is ``{tag[10:0], counter[2:0], useful[1:0]}`` from bit 15 down,
and way ``w`` is at bits ``[16w+15:16w]`` of its row. An entry of all zeros is
empty and never matches. A counter predicts taken when its upper bit is set.
Rows 0 to 125 form 18 groups of seven rows, and rows 126 and 127 are unused.

Lookup
------

For each slot ``s`` (0 to 7) the bank finds, in each table ``t``, the lowest
way whose entry is not empty and whose tag is ``T_t ^ {s, 8'b0}``. A table does
not take part when its row is 126 or 127, or when the row belongs to the group
under fill and is not merged yet (see `Fill`_).

* The provider is the highest table with a match. The alternate is the next
  lower table with a match, or else the bimodal counter.
* With a provider, the direction is its counter's upper bit. Without one, it
  is the bimodal counter's upper bit.
* The alternate direction is the alternate's counter's upper bit. Without a
  provider it equals the bimodal direction.

Each slot returns 11 bits of metadata:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - provider component (0 for the bimodal table)
   * - 5:3
     - provider counter (0 without a provider)
   * - 7:6
     - provider useful bits (0 without a provider)
   * - 9:8
     - bimodal counter
   * - 10
     - alternate direction

``pred_meta`` is 176 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - bank
   * - 12:3
     - bimodal index
   * - 19:13, 26:20, 33:27, 40:34
     - rows of tables 1 to 4 (127 when the region owns no group)
   * - 51:41, 62:52, 73:63, 84:74
     - tags of tables 1 to 4
   * - 87:85
     - handover count of the group (0 when the region owns no group)
   * - 175:88
     - slot metadata, slot ``s`` at bits ``[88 + 11s + 10 : 88 + 11s]``

Update
------

The 72-bit update, from bit 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - bank
   * - 5:3
     - slot
   * - 6
     - conditional
   * - 7
     - taken
   * - 8
     - mispredict
   * - 9
     - alternate direction at prediction
   * - 19:10
     - bimodal index
   * - 21:20
     - bimodal counter at prediction
   * - 24:22
     - provider component
   * - 31:25
     - provider row
   * - 42:32
     - provider tag (the table tag ``T_t`` from ``pred_meta``)
   * - 45:43
     - provider counter at prediction
   * - 47:46
     - provider useful bits at prediction
   * - 50:48
     - allocation component (0 for none)
   * - 57:51
     - allocation row
   * - 68:58
     - allocation tag (the table tag ``T_t``)
   * - 71:69
     - handover count at prediction

The provider is tagged when its component is 1 to 4 and its row is below 126.
Otherwise the bimodal counter is the provider. An allocation is requested when
the mispredict bit is set, the allocation component is 1 to 4 and differs from
a tagged provider's, and the allocation row is below 126. The branch unit picks
the allocation component, normally the next longer table than the provider.

Dropped at the top
~~~~~~~~~~~~~~~~~~

The top drops an update before it is queued when its conditional bit is clear,
or when all of these hold, judged on the values at prediction:

* no allocation is requested;
* with a tagged provider, its counter is saturated in the taken direction (7
  when taken, 0 when not taken), and its useful bits would not change: the
  provider's direction equals the alternate direction, or the provider was
  right with useful bits 3, or wrong with useful bits 0;
* with the bimodal provider, its counter is saturated in the taken direction
  (3 when taken, 0 when not taken).

A dropped update with its conditional bit set still advances the history. An
update that the top keeps goes to the queue of its bank.

In the bank
~~~~~~~~~~~

A bank applies its updates one at a time, in the order of acceptance, on the
tables as they stand:

* **Handover check.** Each tagged part (provider, allocation) is dropped when
  the bank's handover count of the row's group (row divided by 7) differs from
  the update's, or when the row belongs to the group under fill and is not
  merged yet for that table. The bimodal part is never dropped.
* **Provider.** The lowest way whose entry is not empty and whose tag is
  ``provider tag ^ {slot, 8'b0}`` is updated. Its counter moves one step
  toward the outcome, saturating at 0 and 7. When its direction (before the
  step) differs from the alternate direction, its useful bits move one step up
  if that direction was right, else one down, saturating at 0 and 3. If no way
  matches, nothing changes.
* **Bimodal.** With the bimodal provider, the slot's counter moves one step
  toward the outcome, saturating at 0 and 3.
* **Allocation.** If a way that is not empty already holds the tag, nothing
  changes. Otherwise
  the lowest way whose useful bits are 0 receives the tag, counter 4 if taken
  else 3, and useful bits 0. If every way has useful bits above 0, each way's
  useful bits are decremented instead.

The handover check is made once, when the update reaches the head of its
bank's queue, and the update is then applied before any later prefetch reads a
hot row. A write that would change nothing is skipped. When no lookup takes the
bank's macros, an update is applied within 8 cycles of reaching the head of
its bank's queue. An update accepted in cycle 0 is at the head of its bank's
empty queue in cycle 4. A lookup that reads a row while an
update of that row is in flight sees the row before or after the update; the
order is free.

Regions, groups and chunks
--------------------------

The region tracker follows 32 regions. Each tracked region has a slot (0 to
31) and an 8-bit generation that advances each time the slot is given to a
new region. The tagged tables of all banks are shared out in the 18 groups,
and a resident region owns one group, the same group in every table of every
bank. A request whose region owns no group gets rows 127: its prediction comes
from the bimodal table and its updates allocate nothing.

In each bank every slot owns 16 chunks of the second-level store: store A
holds tables 1 and 2 and store B tables 3 and 4, four chunks per table, at
store row ``8 * slot + 4 * ((t - 1) mod 2) + k`` for chunk ``k``. A table's 28
group entries are laid out in row order, entry ``e = 4r + w`` for row ``r``
(0 to 6) and way ``w``, so chunk ``k`` holds entries ``7k`` to ``7k + 6`` at
bits ``[16j+15:16j]`` for ``j = e - 7k``. The header, bits 127 to 112, is
``{valid, 7'b0, generation[7:0]}``. A chunk whose header is not valid or whose
generation is not the slot's current one is treated as seven empty entries.

Tracker
~~~~~~~

For each accepted request, in cycle 1, the tracker looks up the region.

* **Hit.** The request takes its slot's group, if the slot owns one.
* **Miss.** The region takes the slot at the replacement pointer, which then
  advances by one (round robin over 0 to 31). The slot's generation advances,
  its successor is cleared, and it owns no group. A group that the slot owned
  keeps its rows, and since its owner's generation is now stale, its entries
  are dropped when the group is next handed over.
* **Successor.** When the request's region differs from the previous
  request's, the previous region learns this one's slot as its successor. A
  successor is forgotten when its slot is given to a new region, and a miss
  that takes the previous region's own slot learns nothing.

Groups are kept in least-recently-used order, groups 0 to 17, from least to
most recent, after a core reset. A request that owns a group marks it as
used, and so does a handover. A request marks its group in its cycle 2, in
the same cycle as its own handover, so a handover made in its cycle 1 for the
request before it does not see the mark. When both mark a group in one cycle,
the handed-over group becomes the most recent.

Handover
~~~~~~~~

In the cycle after a request's lookup, the tracker starts a handover for one
candidate region that owns no group, while fills are enabled and no handover
is in progress:

1. the request's own region, when it owns no group (a demand fill);
2. otherwise, when the request entered a new region, that region's successor.

The least recently used group ``g`` passes to the candidate. The old owner
loses it, the group's 3-bit handover count advances, and the tracker
broadcasts a prefetch to all banks: the group, its new handover count, the new
slot and generation, and the old owner's slot and generation with a valid bit.
The old owner is valid when the slot recorded for the group still has the
recorded generation. A handover is in progress from the broadcast until every
bank has reported the end of its fill, and no other handover starts meanwhile.
A candidate that finds a handover in progress is not kept. The prefetch is at
the bank ports in cycle 3 of the request that caused the handover, before any
lookup of the new owner reaches a bank. A miss in the handover's cycle that
takes the candidate's slot does not stop the handover, and the region that
then holds the slot owns no group.

Fill
~~~~

On a prefetch a bank records the group's new handover count, clears its
merged flags (one per row per table) and fills the four tables through a
buffer of ``FILL_DEPTH`` chunks. With a depth of 4 or more, one table of each
store runs at once (1 then 2 on store A, 3 then 4 on store B), with
``ceil(FILL_DEPTH / 2)`` chunks for store A and the rest for store B, and the
two stores do not wait for each other. With a depth of 2 or 3 the tables run
one at a time, in the order 1, 2, 3, 4.

For each table, the bank reads the new slot's four chunks into the buffer.
Once a row's four entries are in, it reads the hot row ``7g + r`` and merges
it way by way. If the incoming entry and the hot entry are both not empty and
have the same tag, the hot entry stays. Otherwise the incoming entry is
written. The hot entry always goes into the buffer in place of the incoming
one, so the chunk that is written back holds exactly the old owner's entries
(in the same-tag case the old owner keeps a copy). The merged row is written
and its merged flag set. Once every
row of a chunk is merged, the chunk holds the old owner's entries. It is
written back under the old owner's slot with header ``{1, 7'b0, old
generation}``, or dropped when the old owner is not valid, and its buffer place
is freed.

When all four tables are merged and written back, the bank reports the end of
its fill with a one-cycle pulse. Each hot row is read and written once.

Landing time
~~~~~~~~~~~~

The landing time is counted from the cycle in which the prefetch reaches the
bank ports to the cycle in which the last bank reports the end of its fill. It
saturates at 65535. The tracker keeps it for the AXI register
``LANDING_CYCLES``. A table needs 4 chunk reads and 4 chunk writes on its
store, and 7 reads and 7 writes on its hot macro. With lookups spread over the
banks, a bank's macros lose about one cycle in eight to lookups.

.. list-table::
   :header-rows: 1

   * - ``FILL_DEPTH``
     - Tables at once
     - Estimated landing (cycles)
   * - 2, 3
     - one
     - 4 x 19 + 5, about 80
   * - 4, 5, 6
     - two
     - 2 x 19 + 5, about 45

A fill does not read a table's chunks before the previous table on its store
has finished, which costs two or three cycles per table. With every lookup on
one bank, that bank's fill advances only in the free cycles of the starvation
bound and takes several hundred cycles.

The limit is 128 cycles at every depth. The workload run measures the figure
at the chosen depth.

Starvation bound
~~~~~~~~~~~~~~~~

Each access of an update or a fill to a hot macro counts the cycles it waits.
On its 16th waiting cycle, and every 16 cycles after while it still waits, the
bank raises a starvation request. ``stall_req`` is high in the cycle after the
16th waiting cycle, and an update at an empty queue starts waiting in the
third cycle after ``up_valid`` is high. The top then lowers ``fetch_ready`` for one
cycle, so a cycle without a lookup reaches every bank, and requests from
several banks in one cycle cost one cycle in all. The bank gives that free
cycle to the starved access, ahead of any update or fill that is not starved,
but never ahead of a lookup, and the claim holds until the access is granted.
When an update and a fill are both starved on one macro, the update goes
first. Each access of a read-modify-write is one claim. Store accesses never
wait, because lookups do not use the stores.

Within a bank, a macro is given to one requester per cycle in the order
initialization, lookup, starved claim, update, fill. A lookup claims the
bimodal table and only those tagged tables that take part in it, so the others
are free for updates and fills in that cycle.

A loop of one fetch block sends every lookup to one bank. While its updates
are dropped at the top, it predicts once per cycle. While every update changes
a table, each update needs two starved accesses, and the loop predicts at
16/17 of the cycles or better.

Table initialization
--------------------

A core reset clears every register of the predictor, the tracker included.
When it ends, every bank writes every row of its seven SRAMs once: bimodal
rows to all counters 1, tagged rows and chunks to zero. This takes 256 cycles.
``fetch_ready`` and ``upd_ready`` stay low until every bank has finished.
``upd_ready`` is high in a cycle when every bank holds at least one free place
in its queue after this cycle's updates and returns, and the bank of an update
accepted in the cycle before holds two. An update is counted against its bank
before the top decides whether to drop it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in ``func``
     - Period in ``shift``
   * - ``clk``
     - port, south center
     - 1.176 ns
     - 10 ns
   * - ``axi_clk``
     - clock gate of the divider, from ``clk``
     - 2.352 ns
     - same gate, with test enable

``axi_clk`` passes every second edge of ``clk``. ``axi_phase`` is high during
exactly those core cycles that end on an AXI edge, so a master outside can gate
its own copy of the core clock to the same edges. The AXI4-Lite ports are timed
against ``axi_clk``.

Both resets are synchronous and active low. Each is registered on ``clk`` at
its port and reaches the logic through registered stages, so it acts a few
cycles after the port changes. ``axi_rst_n`` is sampled on ``clk`` because
``axi_clk`` itself depends on it.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - both resets asserted
     - the divider passes every core edge, so the AXI logic sees edges in
       reset; ``axi_phase`` is high
   * - both released
     - the divider runs at half rate; the AXI logic leaves reset only after
       two AXI cycles at half rate
   * - ``rst_n`` alone
     - the predictor resets and initializes; the AXI clock stays at half rate;
       the AXI slave completes every access it accepted; core-driven register
       fields read their reset values until initialization ends
   * - ``axi_rst_n`` alone
     - the AXI slave and its registers, the sensor configuration included,
       reset; the AXI ready outputs stay low until two AXI cycles after the
       reset ends; the predictor is unaffected. The slave and its registers
       reset at the AXI edge that ends core cycle 5, counting the first cycle
       in which ``axi_rst_n`` is low at the port as cycle 0, and the tracker
       sees ``fill_enable`` at 1 from cycle 7.

No port accepts a transfer while the logic behind it is in reset or
initializing.

A core reset acts at the top in the third cycle after the first cycle in which
``rst_n`` is low, and in the banks one cycle later. ``fetch_ready`` is low from
the cycle in which it acts at the top. Every update accepted before that cycle
is discarded, and so is every request whose prediction has not left by then.
``pred_valid`` is low from that cycle until the first request accepted after
the initialization returns, whatever the length of the reset. A lookup that
is in a bank's compare stage when the reset acts at the top still completes
in the bank, which resets one cycle later, but the top's output register
takes a bank's result only while its request is in the top's own stages, so
no prediction of a discarded request leaves the block.

AXI4-Lite registers
-------------------

The address is 12 bits and the data 32 bits. The slave takes one write
(address and data together) and one read at a time. An address that is not
listed exactly (an unaligned one included) answers SLVERR with zero data. A
write to a read-only register or field is ignored and answers OKAY. Every
writable field lies in byte 0, so only strobe bit 0 matters. Bits outside the
fields read as zero (in ``STATUS``, bits 31:3 in release 1.4 and bits 31:4 in
release 1.5). ``CONTROL`` reaches the tracker two core cycles after its AXI
edge, and clearing ``fill_enable`` does not stop a fill that has started.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4A425055
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``fill_enable``: handovers and fills are started
   * - 0x008
     - ``STATUS``
     - RO, bit 3 W1C in release 1.5
     - 0x0
     - bit 0 ``ready`` (out of reset and initialized), bit 1 ``fill_busy``,
       bit 2 ``alarm`` (the registered sensor alarm, once initialized), and
       in release 1.5 bit 3 ``alarm_held`` (see `Held alarm`_)
   * - 0x00C
     - ``SENSOR_CONFIG``
     - RW
     - 0x8
     - bits 3:0, the sensor's configuration
   * - 0x010
     - ``LANDING_CYCLES``
     - RO
     - 0x0
     - bits 15:0, the landing time of the last completed handover
   * - 0x014
     - ``HANDOVER_COUNT``
     - RO
     - 0x0
     - bits 31:0, handovers since the core reset

``STATUS``, ``LANDING_CYCLES`` and ``HANDOVER_COUNT`` are driven by the core
and read their reset values during a core reset and the initialization.

Held alarm
~~~~~~~~~~

Release 1.5 adds bit 3 of ``STATUS``, ``alarm_held``, which is set by the
alarm and stays set until software clears it. Bit 2 shows the alarm only as
it stood at an AXI edge, so software that polls ``STATUS`` misses nearly every
droop. An alarm that is high for one core cycle, the one that ends at the core
edge inside an AXI cycle, is never copied into bit 2 at all.

The alarm behind both bits is the core-clock register ``status_alarm``. It
loads the sensor alarm ANDed with the initialized flag at every core edge and
is cleared by the core reset. In the table, E0 is the AXI edge that accepts a
clear, c1 is the core edge inside the AXI cycle after E0, and c2 is the next
AXI edge E1.

.. list-table::
   :header-rows: 1

   * - Event
     - Behaviour in release 1.5
   * - set
     - ``alarm_held`` becomes 1 at every core edge that ends a core cycle in
       which ``status_alarm`` is high
   * - clear
     - a write to 0x008 with ``wstrb[0]`` and ``wdata[3]`` both 1, accepted
       at E0, clears the bit at c1 and at no other edge
   * - set and clear at c1
     - the set wins. A ``status_alarm`` loaded high at E0 keeps the bit at 1
       at c1, and one loaded high at c1 sets it at c2.
   * - other writes to ``STATUS``
     - a write with ``wdata[3]`` or ``wstrb[0]`` at 0 changes nothing. Bits 0
       to 2 are read-only, and every write to ``STATUS`` answers OKAY.
   * - read
     - a read accepted at AXI edge E returns in bit 3 the value that
       ``alarm_held`` has just before E
   * - core reset
     - clears the bit, which reads 0 during the reset and the initialization,
       because ``status_alarm`` stays low until the tables are initialized
   * - AXI reset alone
     - keeps the bit, and alarms still set it. No write is taken at an AXI
       edge at which the AXI reset acts, so nothing clears it.
   * - power-on
     - the bit is 0 after the resets

While the core reset acts, ``alarm_held`` is loaded with 0. Otherwise its next
state is::

   alarm_held <= status_alarm | (alarm_held & ~(alarm_clear & ~alarm_clear_seen))

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Content
   * - ``alarm_clear``
     - ``axi_clk``
     - AXI reset
     - clear request, loaded at E0 and high for the AXI cycle after it
   * - ``alarm_clear_seen``
     - ``clk``
     - none
     - ``alarm_clear`` one core edge late
   * - ``alarm_held``
     - ``clk``
     - core reset
     - ``STATUS`` bit 3

``alarm_clear`` is high before both core edges of the AXI cycle after E0.
``alarm_clear_seen`` masks the second one, so the bit is cleared at a core
edge only where ``alarm_clear`` is high and ``alarm_clear_seen`` is low:

.. list-table::
   :header-rows: 1

   * - Core edge
     - ``alarm_clear`` before the edge
     - ``alarm_clear_seen`` before the edge
     - Clear at the edge
   * - c0 (E0, write accepted)
     - 0
     - 0
     - no
   * - c1
     - 1
     - 0
     - yes
   * - c2 (E1)
     - 1
     - 1
     - no
   * - c3
     - 0
     - 1
     - no

A clear that also acted at c2 would erase an alarm that ended at c1 before
software could read it. The first edge is picked with ``alarm_clear_seen``
rather than with the register that launches ``axi_phase``, because that
register has only 171 ps inside the block at 900 MHz and takes no more load.

Bit 3 is read straight from ``alarm_held``, without a copy at an AXI edge, on
a path of one core period from the core edge before E. Bits 0 to 2,
``LANDING_CYCLES`` and ``HANDOVER_COUNT`` keep release 1.4's copy at every AXI
edge, so a read accepted at E returns them as they were copied at the AXI edge
before E. A read accepted at E0 returns the
bit before the clear.

The RTL in ``rtl/`` is release 1.4's, and ``eco/rtl.patch`` turns it into
release 1.5's. ``make eco-sources`` copies ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` to ``build/eco/src`` and applies the patch there. The
reference model follows the RTL: the model and the testbench of release 1.5
are release 1.4's with ``eco/tests.patch`` applied, in the same copy. Release
1.5 is made as a metal-only change of release 1.4's routed top from the top's
spare cells (see `Spare cells`_), and the bank does not change.

Sensor
------

``u_sensor`` is a 24 x 24 um macro at the center of the top. It samples its
4-bit configuration on ``clk`` with 150 ps of setup, and its alarm is valid
280 ps after the clock edge. The alarm is registered once on ``clk`` before
``sensor_alarm``, and that register is cleared by the core reset. The project writes its abstract, its timing views for the
three corners and its simulation model from these figures, and every figure
that rests on them is an estimate.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``clk``
     - in
     - 1
     -
     - south
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
   * - ``fetch_valid``, ``fetch_addr``
     - in
     - 1, 50
     - ``clk``
     - west
   * - ``fetch_ready``
     - out
     - 1
     - ``clk``
     - west
   * - ``pred_valid``, ``pred_taken``, ``pred_meta``
     - out
     - 1, 8, 176
     - ``clk``
     - west
   * - ``upd_valid``, ``upd_data``
     - in
     - 1, 72
     - ``clk``
     - west
   * - ``upd_ready``
     - out
     - 1
     - ``clk``
     - west
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - south
   * - ``axi_awvalid``, ``axi_awaddr``
     - in
     - 1, 12
     - ``axi_clk``
     - south
   * - ``axi_awready``
     - out
     - 1
     - ``axi_clk``
     - south
   * - ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``
     - in
     - 1, 32, 4
     - ``axi_clk``
     - south
   * - ``axi_wready``
     - out
     - 1
     - ``axi_clk``
     - south
   * - ``axi_bvalid``, ``axi_bresp``
     - out
     - 1, 2
     - ``axi_clk``
     - south
   * - ``axi_bready``
     - in
     - 1
     - ``axi_clk``
     - south
   * - ``axi_arvalid``, ``axi_araddr``
     - in
     - 1, 12
     - ``axi_clk``
     - south
   * - ``axi_arready``
     - out
     - 1
     - ``axi_clk``
     - south
   * - ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - out
     - 1, 32, 2
     - ``axi_clk``
     - south
   * - ``axi_rready``
     - in
     - 1
     - ``axi_clk``
     - south
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - south
   * - ``sensor_alarm``
     - out
     - 1
     - ``clk``
     - south
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 16
     - ``clk``
     - south
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - south

Bank ports
~~~~~~~~~~

Every bank port is registered inside the bank, and every bank output comes
from a register. Result and metadata outputs are zero while their valid bit is
low. A reset at ``rst_n`` acts one cycle later: a result due in the cycle
after ``rst_n`` falls still leaves, and none due later.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, registered core reset from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - two scan chains
   * - ``lk_valid``, ``lk_bim_index``, ``lk_row``, ``lk_tag``
     - in
     - 1, 10, 28, 44
     - lookup: bimodal index, rows and tags of tables 1 to 4 (table 1 in the
       low bits)
   * - ``rs_valid``, ``rs_taken``, ``rs_meta``
     - out
     - 1, 8, 88
     - result: directions and slot metadata, four cycles after ``lk_valid``
       at the bank pin
   * - ``up_valid``, ``up_data``
     - in
     - 1, 60
     - update, laid out below
   * - ``up_credit``
     - out
     - 1
     - one pulse for each update that leaves the bank's queue of 4
   * - ``pf_valid``, ``pf_group``, ``pf_hcount``
     - in
     - 1, 5, 3
     - prefetch: group and its new handover count
   * - ``pf_new_slot``, ``pf_new_gen``
     - in
     - 5, 8
     - new owner
   * - ``pf_old_valid``, ``pf_old_slot``, ``pf_old_gen``
     - in
     - 1, 5, 8
     - old owner
   * - ``fill_done``
     - out
     - 1
     - one pulse at the end of a fill
   * - ``stall_req``
     - out
     - 1
     - one pulse for each starvation request
   * - ``init_done``
     - out
     - 1
     - high once the tables are initialized

``up_data`` from bit 0: slot (3), taken (1), alternate direction (1), bimodal
index (10), provider component (3), provider row (7), provider tag (11),
allocation component (3), allocation row (7), allocation tag (11), handover
count (3). The top sends allocation component 0 when no allocation is
requested.

Implementation targets
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - core clock
     - 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, with 5% on-chip variation,
       and hold also at FF
   * - AXI clock and scan shift
     - 425 MHz (divided synchronously from the core clock), 100 MHz
   * - clock uncertainty
     - 35 ps for setup, 8 ps for hold
   * - modes
     - ``func`` and ``shift``, with full scan and clock gating
   * - input and output delays in ``func``
     - fetch request in 530 ps, prediction out 590 ps, update 650 ps both
       ways, AXI4-Lite and ``axi_phase`` 940 ps both ways, sensor alarm out
       410 ps, every other port 530 ps in and 590 ps out
   * - threshold voltage
     - at most 28% of the cells SLVT, LVT free
   * - static IR drop
     - 2.5% per rail in all, 0.5% in a bank and 2.0% at the top, and 1% at
       the sensor's pins
   * - bank utilization and channels
     - 52%, and plain channels between banks of at most 12 um
   * - routing layers
     - banks on M1 to M6 with a third of the M6 tracks free, the top up to M7,
       M8 and M9 for power

Speed grades
------------

The same layout of each level is signed off at two speed grades. The figures
above are those of the 850 MHz grade. The 900 MHz grade runs ``clk`` at
1.111 ns and ``axi_clk`` at 2.222 ns.

Every external figure stays in picoseconds at 900 MHz: the uncertainty of
35 ps for setup and 8 ps for hold, the 5% derates, the port budgets and the
10 ns scan shift clock. The part of the cycle left inside the block at each
core-clock port therefore shrinks by 65 ps, and at the AXI4-Lite ports by
130 ps. The setup uncertainty is taken from these shares.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget (ps)
     - Inside at 850 MHz (ps)
     - Inside at 900 MHz (ps)
   * - fetch request in
     - 530
     - 646
     - 581
   * - prediction out
     - 590
     - 586
     - 521
   * - update, both ways
     - 650
     - 526
     - 461
   * - core reset in
     - 530
     - 646
     - 581
   * - sensor alarm out
     - 410
     - 766
     - 701
   * - ``axi_phase`` out
     - 940
     - 236
     - 171
   * - ``axi_rst_n`` in, captured on ``clk``
     - 940
     - 236
     - 171
   * - other AXI4-Lite ports, on ``axi_clk``
     - 940
     - 1,412
     - 1,282

``axi_rst_n`` is sampled on ``clk`` at both grades, by a register beside its
pin, because its power-on release is launched and captured one core cycle
apart. The assumed macro powers scale with the clock, to 3.71 mW per 256x128,
2.12 mW per 256x64, 1.27 mW per 128x64 and 1.06 mW for the sensor. Latency,
throughput and the landing limit are counted in cycles and stay as stated.

Floorplan
---------

The top is at most 588.4 x 294.0 um (173,900 um2), and a bank is
127.5 x 110.4 um. The banks stand in two rows of four, banks 0 to 3 in the
north row and 4 to 7 in the south row, west to east. The north row
is placed R0 and the south row MX, so every bank's pins face the spine between
the rows. The columns are 12 um apart. The spine, about 40 um, holds the top's
logic and the sensor at its center, with a 4 um halo and an M1 to M4 blockage.
A strip of about 25 um along the west edge holds the fetch, prediction and
update port registers. ``axi_phase`` and ``sensor_alarm`` are launched by
registers beside their pins on the south edge.

A bank is sized from its first synthesis so that its cells and macros fill
52% of its core. Its pins are on its spine-facing edge on M5. Each wall column
holds one second-level store with one tagged table below it, with the pin
edges facing the center, and the other two tagged tables stand beside the
bimodal table at the far edge. Banks route on M1 to M6 and leave a third of
their M6 tracks free for the core's fetch-to-decode bus. The top routes on M1
to M7 and keeps M8 and M9 for power.

Power
-----

Each bank has M1 and M2 rails and M5 and M6 straps, with its power pins on
M6. The top has M7 straps down to the bank pins and an M8 and M9 mesh. Bumps
are modeled as 16 um pads with feed points along the M9 straps under each pad,
each rail on a 50 um pitch and the two rails offset by 25 um. The static drop
limit of 2.5% per rail is shared as 0.5% in a bank and 2.0% at the top. The
sensor's 1% at its M4 pins is shared as 0.7% in the mesh and 0.3% in its local
via stacks, with a VDD and a VSS pad on either side of it.

The assumed macro powers are 3.5 mW per 256x128, 2.0 mW per 256x64, 1.2 mW
per 128x64 and 1 mW for the sensor.

Size
----

The specification's estimates are 24,000 cells and seven SRAMs per bank and
14,000 cells at the top, about 206,000 cells and 56 SRAMs in all, with
``FILL_DEPTH`` as the parameter that moves the bank's size most. The first
synthesis at the slow corner counted about 9,100 logic cells per bank at a
depth of 2, 11,100 at 4 and 12,100 at 6, and 14,600 at the top (the table in
``runs/synthesis_count.rst``). ``FILL_DEPTH`` is set to 6, the depth nearest
the estimate. The design is still about half the estimate: the corrected size
is about 12,100 logic cells per bank and 111,000 in all, with 56 SRAMs. The
logic was neither padded nor cut to meet the estimate, and scan, clock tree,
tap and repair cells come on top of these counts, as do the spare cells.

Spare cells
-----------

Each level carries spare modules for metal-only changes, placed and fixed in
the floorplan before its logic. A module holds two 2-input NAND gates, two
2-input NOR gates, two inverters, an AOI22, an OAI22, a buffer and a scan
flop, with every input tied low through the module's tie cell and every gate
output open. The flop's data input is tied low, its scan enable is
``scan_en``, its clock comes from the clock tree, and it lies on a scan chain.
The modules stand on a grid over each level's rows so that every logic cell is
within 20 um of a spare cell, and the grid sets their count. The modules are
named ``spare_<k>_<cell>`` and are left out of the design's size.

The held alarm of release 1.5 is wired from the top's spare modules (see
`Held alarm`_).
