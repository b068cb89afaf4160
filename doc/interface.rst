bpu interface
=============

You drive ``bpu`` through three interfaces on the core clock ``clk`` at its
west edge: fetch requests, predictions and updates. An AXI4-Lite slave, the
``axi_phase`` output, the sensor alarm and the scan ports are on the south
edge. The table layouts, the field positions and the prediction algorithm are
given in the specification, and this guide refers to its sections by title.

Cycles are core cycles. Cycle 0 of a request or an update is the cycle in
which it is accepted.

Ports
-----

Fetch request
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``fetch_valid``
     - in
     - 1
     - ``clk``
     - a request is offered
   * - ``fetch_addr``
     - in
     - 50
     - ``clk``
     - fetch-block number (byte address divided by 32)
   * - ``fetch_ready``
     - out
     - 1
     - ``clk``
     - a request can be accepted

A request is accepted in a cycle where ``fetch_valid`` and ``fetch_ready``
are both high. ``fetch_ready`` does not depend on ``fetch_valid``. A request
that was not accepted has no effect, so you can hold it, change it or withdraw
it. ``fetch_addr`` is sampled only in a cycle of acceptance.

Prediction
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``pred_valid``
     - out
     - 1
     - ``clk``
     - a prediction is shown
   * - ``pred_taken``
     - out
     - 8
     - ``clk``
     - predicted direction, bit ``s`` for slot ``s``
   * - ``pred_meta``
     - out
     - 176
     - ``clk``
     - prediction metadata

``pred_valid`` is high for one cycle for each accepted request, in cycle 7 of
that request, and predictions come back in request order. There is no ready
signal. You must take every prediction in the cycle in which it is shown.
``pred_taken`` and ``pred_meta`` are zero while ``pred_valid`` is low.

The layout of ``pred_meta`` and of the 11 bits of slot metadata in it are the
two tables of the specification's section "Lookup". The bank field equals
``fetch_addr[2:0]`` and the bimodal index equals ``fetch_addr[12:3]`` of the
request. The rows are those of the section "Hash", so they are 127 when the
region owns no group. A row of a group under fill is reported even while that
row does not take part in the lookup.

Update
~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``upd_valid``
     - in
     - 1
     - ``clk``
     - an update is offered
   * - ``upd_data``
     - in
     - 72
     - ``clk``
     - one resolved branch
   * - ``upd_ready``
     - out
     - 1
     - ``clk``
     - an update can be accepted

An update is accepted in a cycle where ``upd_valid`` and ``upd_ready`` are
both high, and ``upd_ready`` does not depend on ``upd_valid``. You send at
most one update per cycle, in program order. Every update, including one
without its conditional bit, needs ``upd_ready`` to be accepted.

The layout of ``upd_data`` is the table of the specification's section
"Update". You build each update from the ``pred_meta`` of its own prediction:

.. list-table::
   :header-rows: 1

   * - Update field
     - Source
   * - bank, bimodal index, handover count
     - the fields of the same name in ``pred_meta``
   * - slot, conditional, taken, mispredict
     - the branch unit
   * - alternate direction, bimodal counter, provider component, provider
       counter, provider useful bits
     - the slot metadata of the branch's slot
   * - provider row and tag
     - the row and tag in ``pred_meta`` of the provider component's table
   * - allocation component
     - the branch unit's choice, 0 for none
   * - allocation row and tag
     - the row and tag in ``pred_meta`` of the allocation component's table

A row field whose component is 0 is not used, and you can send 127 in it.
The mispredict bit is taken as sent and is not checked against the taken bit
or ``pred_taken``.

AXI4-Lite
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
   * - ``axi_awvalid``, ``axi_awaddr``
     - in
     - 1, 12
     - ``axi_clk``
   * - ``axi_awready``
     - out
     - 1
     - ``axi_clk``
   * - ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``
     - in
     - 1, 32, 4
     - ``axi_clk``
   * - ``axi_wready``
     - out
     - 1
     - ``axi_clk``
   * - ``axi_bvalid``, ``axi_bresp``
     - out
     - 1, 2
     - ``axi_clk``
   * - ``axi_bready``
     - in
     - 1
     - ``axi_clk``
   * - ``axi_arvalid``, ``axi_araddr``
     - in
     - 1, 12
     - ``axi_clk``
   * - ``axi_arready``
     - out
     - 1
     - ``axi_clk``
   * - ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - out
     - 1, 32, 2
     - ``axi_clk``
   * - ``axi_rready``
     - in
     - 1
     - ``axi_clk``

The channels follow the AXI4-Lite valid and ready rules. ``axi_clk`` is made
inside ``bpu`` from ``clk`` and is not a port, so a transfer can take place
only at a core edge that ends a cycle with ``axi_phase`` high. You clock the
master from your own copy of ``clk``, gated with ``axi_phase``. The rules of
this slave are given under `Registers`_.

axi_phase
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - high in a core cycle that ends on an AXI edge

While both resets are asserted, ``axi_phase`` is high in every cycle. With
either reset released it is high in every second cycle, and a reset of one
domain alone does not change its rhythm. A high scan enable opens the divider
too, so ``scan_en`` must stay low in functional operation.

Sensor alarm
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``sensor_alarm``
     - out
     - 1
     - ``clk``
     - the sensor's alarm, registered once

``sensor_alarm`` follows the sensor one core cycle late. It is low while the
core reset acts, because the core reset clears its register.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - shift enable and test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - chain outputs

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. In mode ``shift``
both clocks run at the scan clock, because the divider gate is open. The
chain lengths are those of the netlist after scan insertion.

Clock and resets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - AXI reset, synchronous, active low

Each reset is registered at its port and passes through further register
stages, so it acts a few cycles after the port changes. Hold ``rst_n`` low
over at least one core edge, and ``axi_rst_n`` over at least one AXI edge
(two core cycles with either reset released).

The input and output delays of every port in modes ``func`` and ``shift``
are the specification's limits for the top, kept in
``signoff/bpu.limits.toml``.

Registers
---------

The offsets, reset values and fields are those of the table in the
specification's section "AXI4-Lite registers". The two resets act on
different registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Access
     - Reset by
     - During a core reset and the initialization
   * - ``ID``
     - RO
     - constant
     - reads its value
   * - ``CONTROL``
     - RW
     - ``axi_rst_n``
     - keeps its value and takes writes
   * - ``STATUS``
     - RO, bit 3 W1C in release 1.5
     - ``rst_n``
     - reads its reset value, ``alarm`` and ``alarm_held`` included
   * - ``SENSOR_CONFIG``
     - RW
     - ``axi_rst_n``
     - keeps its value and takes writes
   * - ``LANDING_CYCLES``
     - RO
     - ``rst_n``
     - reads its reset value
   * - ``HANDOVER_COUNT``
     - RO
     - ``rst_n``
     - reads its reset value

Accesses
~~~~~~~~

The slave takes one write and one read at a time, and the two directions run
independently. It accepts a write only with its address and data together.
``axi_awready`` and ``axi_wready`` are high in the same cycles, and a write is
accepted at an AXI edge where both valids and both readies are high. After
that the write readies stay low until the response has been taken
(``axi_bvalid`` and ``axi_bready`` both high). In the same way ``axi_arready``
stays low from an accepted read until its data has been taken. The
specification sets no response latency, so a testbench must accept any number
of AXI cycles.

The response is SLVERR for an address that the table does not list, for reads
and for writes. This includes an address whose two low bits are not zero. A
read with SLVERR returns zero data. Every other access answers OKAY.

A write changes only the bytes whose strobe is set. A write to a read-only
register or field or to a bit outside a field is ignored and answers OKAY.
Bits outside the fields read as zero.

A write takes effect at the AXI edge at which it is accepted. A read returns
the register as it stood at the AXI edge at which the read is accepted, except
``STATUS`` bits 0 to 2, ``LANDING_CYCLES`` and ``HANDOVER_COUNT``. These are
copied from the core at every AXI edge, and a read returns them as they were
copied at the AXI edge before the one that accepts it. The clear of
``STATUS.alarm_held`` in release 1.5 acts one core edge later, as given under
`Held alarm`_.

Fields
~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Behaviour
   * - ``CONTROL.fill_enable``
     - While it is low, no handover starts. A handover already in progress
       runs to its end.
   * - ``STATUS.ready``
     - High from the cycle before the one in which ``fetch_ready`` first
       rises after a core reset, when every bank has initialized
   * - ``STATUS.fill_busy``
     - High from cycle 3 of the request that caused the handover to the cycle
       in which the last bank reports the end of its fill
   * - ``STATUS.alarm``
     - The same registered alarm as ``sensor_alarm``, once the tables are
       initialized
   * - ``STATUS.alarm_held``
     - Release 1.5. Set by every core cycle of the registered alarm and kept
       until you write 1 to it. Release 1.4 has no bit 3, and it reads 0.
   * - ``SENSOR_CONFIG``
     - Drives the sensor's 4-bit configuration. The sensor samples it on
       ``clk``.
   * - ``LANDING_CYCLES``
     - Core cycles from the cycle in which the prefetch is at the bank ports
       to the cycle in which the last bank reported the end of its fill, for
       the last completed handover. It keeps its reset value until the first
       handover completes.
   * - ``HANDOVER_COUNT``
     - Advances by one at each handover broadcast and wraps at 2^32

Held alarm
~~~~~~~~~~

``STATUS.alarm`` shows the alarm only as it stood at an AXI edge, so polling
it misses nearly every droop. In release 1.5 you poll ``STATUS.alarm_held``
instead, which records every alarm since you last cleared it. To clear it,
you write ``STATUS`` with bit 3 and strobe bit 0 set. Bits 0 to 2 are
read-only and do not change. A write to ``STATUS`` with bit 3 at 0 or strobe
bit 0 at 0 changes nothing, and every write to ``STATUS`` answers OKAY.

The clear acts at exactly one core edge, the first after the AXI edge that
accepts the write. When an alarm sets the bit at that edge, the set wins, and
an alarm in the next core cycle sets the bit again at the following edge, so
neither is lost. The core edges are given in the specification's section
"Held alarm".

A read accepted at an AXI edge returns in bit 3 the value that the bit has
just before that edge, read straight from its core-clock register, while bits
0 to 2 keep their copy at every AXI edge. A read accepted at the same edge as
the clear returns the bit before the clear. A read accepted at a later edge
returns 0 unless an alarm has set the bit again.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Behaviour
   * - prediction latency
     - ``pred_valid`` in cycle 7 of the request, whatever the bank and the
       traffic
   * - request rate
     - one request per cycle while ``fetch_ready`` is high
   * - update rate
     - one update per cycle while ``upd_ready`` is high
   * - ``fetch_ready`` low
     - while the core reset acts, during the table initialization, and for
       one cycle for the starvation requests of the banks in one cycle
   * - ``upd_ready`` low
     - while the core reset acts, during the table initialization, and while
       the queue of some bank is full, counting the updates on their way to
       it

``fetch_ready`` falls for no other reason. Note that a full queue in one bank
stops every update, including those for other banks and those that the top
will drop, because ``upd_ready`` is decided before the update is read. An update
dropped at the top takes no place in a queue. The rate of a loop of one fetch
block is given in the specification's section "Starvation bound".

If you offer a transfer from the first cycle after a reset is released and
hold it, it is accepted in the cycle given here.

.. list-table::
   :header-rows: 1

   * - Reset
     - Fetch and update ports
     - AXI4-Lite ports
   * - both resets (power-on)
     - ``fetch_ready`` and ``upd_ready`` rise together in the first cycle
       after every bank has initialized
     - at the AXI edge that ends core cycle 9, counting the first cycle in
       which ``axi_rst_n`` is high at the port as cycle 0, when ``rst_n`` was
       already high at the port. At the end of cycle 10 when ``rst_n`` rises
       in the same cycle or later.
   * - ``rst_n`` alone
     - as at power-on
     - not affected, accesses are accepted in every AXI cycle
   * - ``axi_rst_n`` alone
     - not affected
     - at the AXI edge that ends core cycle 9, counted as at power-on

The initialization takes the time given in the specification's section
"Table initialization", counted from the cycle in which the reset ends at the
banks. Between the port's release and that cycle lie the reset stages.

A core reset discards the updates and the requests that are in flight when it
acts, and ``pred_valid`` stays low from the cycle in which it acts at the top
until the first request accepted after the initialization returns, for a
reset of any length. That cycle is given in the specification's section
"Clocks and resets". An AXI reset discards every outstanding access, which
then gets no response, and holds ``axi_bvalid`` and ``axi_rvalid`` low.

Ordering
--------

Macros and rows of a bank
~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro serves one access per cycle. When a lookup, an update access and a
fill access want one macro in one cycle, the lookup takes it. The update
access goes before the fill access in the next free cycle, unless one of
them holds a starvation claim. A starved access is served first in the
free cycle, and its claim holds until it is granted. When an update access and
a fill access both hold a claim on one macro, the update is served first.

The lookup reads the row as it stands in its read cycle. A row that an update
has read but not yet written is read without that update.

Two updates of one row are applied in the order of acceptance, each on the
row as the one before left it. This also holds when the first allocated the
entry that the second finds as its provider. Updates of different banks are
applied in no fixed order relative to each other.

An update and a lookup of one row are not ordered while the update is in
flight. The lookup can see the row before or after the update, and a later
lookup never sees an older row than an earlier one. Rows are independent, so a
lookup can see one part of an update (its provider or its allocation) and not
the other. The ports show no cycle by which an accepted update must be
visible. When no lookup reaches the bank, the bound of the specification's
section "In the bank" applies once the update reaches the head of its queue.

The read and the write of a read-modify-write are not interleaved with another
read-modify-write of the same row. An update that has passed its handover
check therefore completes before a fill reads that row, and its change goes
with the row into the merge.

Handovers and fills
~~~~~~~~~~~~~~~~~~~

An update whose handover count differs from the bank's count of its group
loses its tagged parts, provider and allocation. Its bimodal part is applied.
This holds for every update that was predicted before the handover of its
group and reaches the bank after the prefetch. The count has three bits, so
an update held back across a multiple of eight handovers of its group passes
the check. An update whose rows are 127 has no group, skips the check and
trains only its bimodal counter.

During a fill the count already matches for updates of predictions made after
the handover. For each table separately, a tagged part whose row is not merged
yet is dropped, and one whose row is merged is applied to the merged row and
stays with the new owner. Lookups treat the rows in the same way. A table
whose row is not merged takes no part, and a merged row takes part with its
merged contents. Banks fill independently, so the same row can be merged in
one bank and not in another.

A prefetch never reaches a bank while a fill runs. A handover is in progress
from its broadcast until the last bank has reported the end of its fill, and
a candidate that finds one in progress is discarded. Its region stays without
a group and becomes a candidate again with a later request.

The tracker looks up each request in its cycle 1 and makes the request's
handover in its cycle 2. A request accepted one cycle after the request that
caused a handover is therefore looked up before the handover takes effect.
The cycles below are counted from the request that caused the handover:

* A request of the candidate region accepted in cycle 1 still gets rows 127.
  From cycle 2 on, the region's requests get the new group and its new count.
* A request of the old owner accepted in cycle 1 gets the group with the old
  count. Its lookup can use the group's rows or find them not yet merged, and
  the tagged parts of its updates are dropped.

Region tracker
~~~~~~~~~~~~~~

Each request is looked up on the tracker as left by every earlier request.
Two requests of one new region in consecutive cycles take one slot, and the
second is a hit.

When a miss takes a slot whose region owns a group, the region loses its
slot and the group loses its owner. The group's rows keep their entries, but
no request reaches them. The slot's chunks are stale from then on, and when
the group is next handed over its entries are dropped instead of written back.
A later request of the old region misses and takes a new slot. When the slot
is the new owner of a fill in progress, the fill completes and leaves the
group without an owner. When it is the old owner, the victims are still
written under the generation of the broadcast, which is stale for the region
that now holds the slot.

When two requests in consecutive cycles each enter a new region (A to B, then
B to C), A learns B and B learns C as successors. The first request's
candidate is examined in its cycle 2. If it starts a handover, the second
request's candidate finds the handover in progress and is discarded. If it
starts none, the second request's candidate can start one.

A region learns a successor only while it is still tracked. When the
request's miss took the previous region's slot, no successor is recorded. A
successor whose slot has since been given to another region is not a
candidate.

Global history
~~~~~~~~~~~~~~

A request uses the history of every update accepted before its own cycle 0,
and not of an update accepted in the same cycle. An update with its
conditional bit shifts the history at acceptance, whether the top keeps it,
drops it, or it later changes no table. The history does not wait for
``fetch_ready`` or for the bank.

Registers and resets
~~~~~~~~~~~~~~~~~~~~

During a core reset the AXI slave keeps running and completes every access
that it accepted. A read of a core-driven register returns the live value
before the reset acts and the reset value after that, so either value is
correct for a read accepted while the reset passes through its stages. From
then until the initialization ends, these registers read their reset
values. In the first AXI cycle after the core reset, and in every later
one, accesses are accepted as before.

During an AXI reset every AXI ready output is low, ``CONTROL`` and
``SENSOR_CONFIG`` hold their reset values, and the sensor samples the reset
configuration. Handovers can start during an AXI reset, because
``fill_enable`` resets high. The
first access after the reset is accepted as given in `Timing at the ports`_.

``STATUS.alarm_held`` (release 1.5) is cleared by the core reset only. It
reads 0 while the core reset acts and during the initialization, so a read in
the first AXI cycle after the core reset returns 0 in bit 3, as in bits 0 to
2. An AXI reset alone keeps the bit, and alarms during it still set it. No
write is accepted while the AXI reset acts, so nothing clears the bit then.
No read is accepted in the first AXI cycle after an AXI reset, and the first
read that is accepted returns the kept bit with every alarm since the last
clear. After power-on the bit is 0 until the first alarm after the
initialization.

When a write and a read of one register are accepted at the same AXI edge,
the read returns the value before the write. A read accepted at any later
edge returns the written value. A write to ``CONTROL`` is seen by the tracker
from the second core cycle after the AXI edge of the write. A handover examined in an
earlier cycle uses the old value.
