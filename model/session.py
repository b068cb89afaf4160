"""Stimulus and expected results of one testbench run."""

import copy

from bpu_model import (
    AmbiguousCase, Predictor, Registers, build_update, steer_update, unpack_update,
    region_of, pack_update, REQUEST_SIDE_MASK, GROUP_ROWS, TABLES,
    REGISTER_STATUS, REGISTER_LANDING_CYCLES, REGISTER_HANDOVER_COUNT, REGISTER_CONTROL,
    CORE_RESET_ACT_CYCLES, answered_across_reset,
)

# Main stream operations
OP_END = 0
OP_REQUEST = 1
OP_UPDATE_RAW = 2
OP_UPDATE_PRED = 3
OP_IDLE = 4
OP_BARRIER = 5
OP_MARK = 6
OP_DECOUPLE = 7
OP_RESET_ASSERT = 8
OP_RESET_RELEASE = 9
OP_WAIT_READY = 10
OP_DROOP = 11
OP_CHECK_ALARM = 12
OP_WAIT_PREDICTIONS = 13
OP_RESET_PULSE = 14

# AXI stream operations
AXI_END = 0
AXI_WRITE = 1
AXI_READ = 2
AXI_WAIT_MAIN = 3
AXI_POLL_IDLE = 4
AXI_RESET = 5
AXI_IDLE = 6
AXI_WAIT_OUTSTANDING = 7

VARIANT_GAP = 1
VARIANT_PARITY = 2

MARK_COUNT_UPDATES = 1
MARK_RATE_START = 2
MARK_RATE_STOP = 4
MARK_RATE_FIGURE = 8
MARK_GAP_START = 1 << 36
MARK_GAP_STOP = 1 << 37
MARK_QUIET_START = 1 << 56
MARK_QUIET_STOP = 1 << 57

META_BITS = 176
FULL_META = (1 << META_BITS) - 1
ALLOCATION_CODES = {"next": 7, 0: 0, 1: 1, 2: 2, 3: 3, 4: 4}
MISPREDICT_CODES = {None: 0, 1: 1, 0: 2}

# Cycles after the trigger request before STATUS can show its fill
POLL_DELAY = 12
# Idle cycles that let every queued update land
DRAIN_CYCLES = 64
# Cycles after the trigger request in which no row of a store's second table can be
# merged yet: the first table's 7 reads and 7 writes come first, on one macro, after
# the prefetch has reached the bank
SECOND_TABLE_CYCLES = 10
SECOND_TABLES = (1, 3)
MAX_WORLDS = 64


class Request:
    """A request as the generator sent it. Its predictions are kept by each table state."""

    def __init__(self, address, group, uncertain, op):
        self.address = address
        self.group = group
        self.uncertain = uncertain
        self.op = op


class Session:
    """Build one run: a main stream, an AXI stream and the expected predictions."""

    def __init__(self, name):
        self.name = name
        self.main = []
        self.axi = []
        self.records = []
        self.record_index = {}
        self.worlds = [Predictor()]
        self.registers = Registers()
        self.requests = []
        self.pending_candidate = None
        self.pending_trigger = None
        self.adjacent_possible = False
        self.dirty_rows = set()
        self.fill_group = None
        self.fill_trigger = None
        self.exact = True
        self.assume_busy = False
        self.decoupled = None
        self.alarm = 0
        self.events = {}
        self.last_pause = -1
        self.pulse = None

    @property
    def model(self):
        return self.worlds[0]

    def count(self, name, amount=1):
        self.events[name] = self.events.get(name, 0) + amount

    def main_op(self, code, payload=0):
        if code not in (OP_REQUEST, OP_UPDATE_RAW):
            self.last_pause = len(self.main)
        self.main.append((code << 124) | payload)
        return len(self.main) - 1

    def axi_op(self, code, payload=0):
        self.axi.append((code << 124) | payload)
        return len(self.axi) - 1

    @staticmethod
    def pack_record(meta, meta_mask, taken, taken_mask):
        return meta | (meta_mask << 176) | (taken << 352) | (taken_mask << 360)

    def add_records(self, group):
        """Store consecutive records, or find the same ones stored before. Return the first index."""
        key = tuple(group)
        if key not in self.record_index:
            self.record_index[key] = len(self.records)
            self.records += group
        return self.record_index[key]

    def set_trackers(self, name, value):
        for world in self.worlds:
            setattr(world.tracker, name, value)

    # Handovers

    def handover_can_start(self, candidate):
        tracker = self.model.tracker
        if candidate is None or not tracker.fill_enable:
            return False
        slot, generation = candidate
        return tracker.generation[slot] == generation and tracker.group_of[slot] is None

    def start_pending_handover(self):
        """Start the handover of the last request's candidate, if the tracker takes it."""
        candidate = self.pending_candidate
        self.pending_candidate = None
        if candidate is None:
            return None
        prefetches = [w.tracker.handover(candidate, 2 * self.pending_trigger + 1)
                      for w in self.worlds]
        prefetch = prefetches[0]
        assert all(p == prefetch for p in prefetches)
        if prefetch is None:
            if self.handover_can_start(candidate):
                self.count("candidate_discarded")
            return None
        self.count("handover")
        if prefetch["old_valid"]:
            self.count("handover_with_owner")
        self.fill_group = prefetch["group"]
        self.fill_trigger = self.pending_trigger
        if self.exact:
            self.check_no_pending_updates(prefetch["group"])
            for world in self.worlds:
                same_tag = world.fill(prefetch)
                if same_tag:
                    self.count("same_tag_merge", same_tag)
            self.check_worlds()
        return prefetch

    def check_worlds(self):
        if len(self.worlds) > 1:
            unique = {}
            for world in self.worlds:
                unique.setdefault(world.table_key(), world)
            self.worlds = list(unique.values())
        if len(self.worlds) > MAX_WORLDS:
            raise AmbiguousCase("too many possible table states")

    def check_no_pending_updates(self, group):
        if "all" in self.dirty_rows:
            raise AmbiguousCase("a handover starts before a decoupled phase has drained")
        for key in self.dirty_rows:
            if key[1] != "bimodal" and key[2] // GROUP_ROWS == group:
                raise AmbiguousCase("a handover starts while an update of its group is queued")

    def fill_surely_running(self, index):
        if self.assume_busy:
            return True
        return index == self.fill_trigger + 1 and self.adjacent_possible

    def guard_candidate(self, address, index):
        """Put a barrier before a request whose candidate could meet the end of a fill."""
        tracker = self.model.tracker
        if not tracker.in_progress:
            return
        probe = copy.deepcopy(tracker)
        if self.pending_candidate is not None:
            probe.handover(self.pending_candidate, 2 * self.pending_trigger + 1)
        candidate = probe.lookup(region_of(address), 2 * index)[3]
        probe.in_progress = False
        if not probe.fill_enable or probe.handover(candidate, 2 * index + 1) is None:
            return
        if self.fill_surely_running(index):
            return
        if self.decoupled is not None:
            raise AmbiguousCase("a candidate in a decoupled phase may meet the end of a fill")
        self.barrier()

    # Requests

    def request(self, address, pair_update=False, meta_mask=None, taken_mask=None,
                after_reset=False):
        """Send one request. Return its request index.

        With after_reset, the bench offers it only from the cycle in which a core reset acts.
        """
        index = len(self.requests)
        self.guard_candidate(address, index)
        adjacent = self.adjacent_possible
        variant_a = None
        if self.pending_candidate is not None:
            tracker_before = copy.deepcopy(self.model.tracker)
            prefetch = self.start_pending_handover()
            if prefetch is not None:
                variant_a = self.variant_before_handover(tracker_before, address, index,
                                                         prefetch, adjacent)
        slot, group, handover_count, candidate = self.lookup_all(address, 2 * index)
        if variant_a is not None:
            self.note_simultaneous(prefetch["group"], group)
        self.pending_candidate = candidate
        self.pending_trigger = index
        fields = self.model.request_fields(address, group, handover_count)
        if self.decoupled is not None:
            record, variant = self.decoupled_records(address, group, handover_count,
                                                     meta_mask, taken_mask)
            uncertain = True
        else:
            packed, uncertain = self.exact_record(fields, group, meta_mask, taken_mask)
            group_records = [packed]
            variant = 0
            if variant_a is not None:
                group_records.append(self.pack_record(*variant_a))
                variant = VARIANT_GAP
                uncertain = True
                self.count("gap_variant")
            record = self.add_records(group_records)
        op = self.main_op(OP_REQUEST, address | (record << 50) | (variant << 66)
                          | (int(pair_update) << 68) | (int(after_reset) << 69))
        self.requests.append(Request(address, group, uncertain, op))
        self.adjacent_possible = True
        self.count("request")
        if group is not None:
            self.count("request_with_group")
        return index

    def lookup_all(self, address, stamp):
        results = [w.tracker.lookup(region_of(address), stamp) for w in self.worlds]
        assert all(r == results[0] for r in results)
        return results[0]

    def exact_record(self, fields, group, meta_mask, taken_mask):
        """Record of a request; also tell whether its lookup timing can change its result."""
        index = len(self.requests)
        subsets = [0]
        if group is not None and group == self.fill_group:
            subsets = list(range(1 << TABLES))
            if self.second_tables_unmerged():
                subsets = [subset for subset in subsets
                           if all((subset >> t) & 1 for t in SECOND_TABLES)]
                self.count("second_tables_unmerged")
        choices = [[t for t in range(TABLES) if (subset >> t) & 1] for subset in subsets]
        base_meta, base_taken = self.model.predict(fields, choices[0])
        differ_meta = 0
        differ_taken = 0
        uncertain = False
        for world in self.worlds:
            outcomes = [world.predict(fields, excluded) for excluded in choices]
            world.predictions[index] = outcomes[0]
            for other_meta, other_taken in outcomes:
                if (other_meta, other_taken) != outcomes[0]:
                    uncertain = True
                differ_meta |= other_meta ^ base_meta
                differ_taken |= other_taken ^ base_taken
        if not self.exact or self.touches_dirty(fields):
            differ_meta = FULL_META & ~REQUEST_SIDE_MASK
            differ_taken = 0xFF
            uncertain = True
        assert differ_meta & REQUEST_SIDE_MASK == 0
        mask = FULL_META & ~differ_meta
        tmask = 0xFF & ~differ_taken
        if meta_mask is not None:
            mask &= meta_mask
        if taken_mask is not None:
            tmask &= taken_mask
        if differ_meta and self.exact:
            self.count("masked_prediction")
        if any((base_meta >> (88 + 11 * s)) & 7 for s in range(8)):
            self.count("tagged_prediction")
        return self.pack_record(base_meta, mask, base_taken, tmask), uncertain

    def second_tables_unmerged(self):
        """The next request falls in the first cycles of a fill that a request started.

        Requests and raw updates each take one cycle here, and nothing else lies between.
        """
        trigger = self.requests[self.fill_trigger].op
        return self.last_pause < trigger and len(self.main) - trigger <= SECOND_TABLE_CYCLES

    def variant_before_handover(self, tracker, address, index, prefetch, adjacent):
        """Record of a request looked up in the cycle in which the handover starts.

        Return None when it equals that of a later lookup or cannot happen.
        """
        after = copy.deepcopy(self.model.tracker)
        slot, group, handover_count, candidate = tracker.lookup(region_of(address), 2 * index)
        late = after.lookup(region_of(address), 2 * index)
        if (group, handover_count) == (late[1], late[2]) or not adjacent:
            return None
        if self.decoupled is not None:
            raise AmbiguousCase("a request of the handover's regions follows its trigger")
        world = self.model
        fields = world.request_fields(address, group, handover_count)
        meta, taken = world.predict(fields)
        if group == prefetch["group"] or not self.exact or self.touches_dirty(fields):
            return meta, REQUEST_SIDE_MASK, taken, 0
        differ_meta = 0
        differ_taken = 0
        for other in self.worlds[1:]:
            other_meta, other_taken = other.predict(fields)
            differ_meta |= other_meta ^ meta
            differ_taken |= other_taken ^ taken
        return meta, FULL_META & ~differ_meta, taken, 0xFF & ~differ_taken

    def note_simultaneous(self, handover_group, lookup_group):
        """The lookup and the handover may mark their groups in one cycle."""
        if lookup_group is None or lookup_group == handover_group:
            return
        for world in self.worlds:
            world.tracker.simultaneous.add(frozenset((handover_group, lookup_group)))

    def touches_dirty(self, fields):
        bank, bimodal_index, rows, tags, handover_count = fields
        if "all" in self.dirty_rows:
            return True
        if (bank, "bimodal", bimodal_index >> 2) in self.dirty_rows:
            return True
        return any((bank, t, rows[t]) in self.dirty_rows for t in range(TABLES))

    # Decoupled phases

    def begin_decoupled(self, pattern, meta_mask=None, taken_mask=None, rate=False):
        """Start a phase in which requests and updates flow independently.

        The update outcomes repeat with the pattern, and the history must repeat with
        it too, so a request's fields depend only on the count of updates accepted
        before it, modulo the pattern's length.
        """
        self.flush_pending()
        period = len(pattern)
        histories = []
        history = self.model.history
        for taken in pattern:
            histories.append(history)
            history = ((history << 1) | taken) & ((1 << 256) - 1)
        if history != histories[0]:
            raise AmbiguousCase("the history does not repeat with the pattern")
        self.main_op(OP_MARK, MARK_COUNT_UPDATES | (MARK_RATE_START if rate else 0))
        self.decoupled = {
            "start": self.main_op(OP_DECOUPLE),
            "pattern": pattern,
            "histories": histories,
            "updates": 0,
            "meta_mask": meta_mask,
            "taken_mask": taken_mask,
        }

    def decoupled_records(self, address, group, handover_count, meta_mask, taken_mask):
        phase = self.decoupled
        group_records = []
        saved = self.model.history
        for history in phase["histories"]:
            self.model.history = history
            meta, taken = self.model.predict(self.model.request_fields(address, group,
                                                                       handover_count))
            mask = FULL_META if meta_mask is None else meta_mask
            tmask = 0xFF if taken_mask is None else taken_mask
            if phase["meta_mask"] is not None:
                mask &= phase["meta_mask"]
            if phase["taken_mask"] is not None:
                tmask &= phase["taken_mask"]
            if not self.exact:
                mask &= REQUEST_SIDE_MASK
                tmask = 0
            group_records.append(self.pack_record(meta, mask, taken, tmask))
        self.model.history = saved
        return self.add_records(group_records), VARIANT_PARITY if len(phase["histories"]) > 1 else 0

    def decoupled_taken(self):
        phase = self.decoupled
        taken = phase["pattern"][phase["updates"] % len(phase["pattern"])]
        phase["updates"] += 1
        return taken

    def decoupled_update(self, reference, slot, allocation="next"):
        """An update built from the latest prediction of the reference request's address.

        The tables follow the update as built from the prediction of the tables as
        they stand, which is exact only where the order of lookups and updates
        cannot change the outcome.
        """
        taken = self.decoupled_taken()
        self.main_op(OP_UPDATE_PRED, reference | (slot << 16) | (1 << 19) | (taken << 20)
                     | (ALLOCATION_CODES[allocation] << 21) | (1 << 26))
        self.count("update")
        prediction = self.requests[reference]
        for world in self.worlds:
            if self.exact:
                group = prediction.group
                count = world.tracker.handover_count[group] if group is not None else 0
                fields = world.request_fields(prediction.address, group, count)
                meta, taken_vector = world.predict(fields)
                u = steer_update(build_update(meta, taken_vector, slot, 1, taken, allocation))
                if u is not None:
                    world.banks[u["bank"]].apply_update(u)
            world.shift_history(taken)
        return taken

    def decoupled_raw(self, make_word):
        taken = self.decoupled_taken()
        word = make_word(taken)
        assert not self.exact
        assert unpack_update(word)["taken"] == taken and unpack_update(word)["conditional"]
        self.main_op(OP_UPDATE_RAW, word)
        self.count("update")
        for world in self.worlds:
            world.shift_history(taken)

    def end_decoupled(self, rate_minimum=None, figure=False, updates_first=False):
        """Close the phase; with updates_first, every update must be taken before the last request."""
        phase = self.decoupled
        self.main[phase["start"]] |= (len(self.main) - phase["start"] - 1) | (int(updates_first) << 16)
        self.decoupled = None
        self.adjacent_possible = False
        self.dirty_rows = {"all"}
        if rate_minimum is not None or figure:
            self.rate_stop(rate_minimum, figure)
        return phase["start"]

    def gap_start(self, least, drops):
        """Time the falls of fetch_ready: at least `least` cycles apart, `drops` of them in all."""
        self.main_op(OP_MARK, MARK_GAP_START | (least << 40) | (drops << 48))

    def gap_stop(self):
        self.main_op(OP_MARK, MARK_GAP_STOP)

    def rate_stop(self, minimum=None, figure=False):
        ppm = 0 if minimum is None else int(round(minimum * 1e6))
        self.main_op(OP_MARK, MARK_RATE_STOP | (MARK_RATE_FIGURE if figure else 0) | (ppm << 4))

    # Updates

    def update(self, reference, slot, taken, conditional=1, allocation="next",
               mispredict=None, pair=False):
        """An update built from the prediction of an earlier request."""
        assert self.decoupled is None
        prediction = self.requests[reference]
        if prediction.uncertain and self.exact:
            raise AmbiguousCase("update built from a prediction that is not known exactly")
        payload = (reference | (slot << 16) | (conditional << 19) | (taken << 20)
                   | (ALLOCATION_CODES[allocation] << 21) | (MISPREDICT_CODES[mispredict] << 24))
        self.main_op(OP_UPDATE_PRED, payload)
        if not self.exact:
            words = [build_update(0, 0, slot, conditional, taken, allocation, mispredict)]
            words *= len(self.worlds)
        else:
            words = [build_update(*world.predictions[reference], slot, conditional,
                                  taken, allocation, mispredict)
                     for world in self.worlds]
        self.apply_updates(words, pair)
        return words[0]

    def update_forged(self, reference, slot, taken, **overrides):
        """A raw update built from an exact prediction with some fields changed."""
        if len(self.worlds) != 1 or self.requests[reference].uncertain:
            raise AmbiguousCase("forged update from a prediction that is not known exactly")
        fields = unpack_update(build_update(*self.model.predictions[reference], slot, 1, taken))
        fields.update(overrides)
        word = pack_update(fields)
        self.update_raw(word)
        return word

    def update_raw(self, word, pair=False):
        assert self.decoupled is None
        self.main_op(OP_UPDATE_RAW, word)
        self.apply_updates([word] * len(self.worlds), pair)

    def apply_updates(self, words, pair):
        if not pair:
            self.adjacent_possible = False
        u = unpack_update(words[0])
        if u["conditional"]:
            for world in self.worlds:
                world.shift_history(u["taken"])
        self.count("update")
        if not self.exact:
            return
        worlds = []
        for world, word in zip(self.worlds, words):
            steered = steer_update(word)
            if steered is None:
                self.count("update_dropped_at_top")
                worlds.append(world)
                continue
            self.mark_dirty(steered)
            worlds += self.apply_in_bank(world, steered)
        self.worlds = worlds
        self.check_worlds()

    def mark_dirty(self, u):
        bank = u["bank"]
        self.dirty_rows.add((bank, "bimodal", u["bimodal_index"] >> 2))
        if u["provider"]:
            self.dirty_rows.add((bank, u["provider"] - 1, u["provider_row"]))
        if u["allocation"]:
            self.dirty_rows.add((bank, u["allocation"] - 1, u["allocation_row"]))

    def apply_in_bank(self, world, u):
        bank = world.banks[u["bank"]]
        group = self.fill_group
        uncertain = []
        for part, row_name in (("provider", "provider_row"), ("allocation", "allocation_row")):
            if u[part] and group is not None and u[row_name] // GROUP_ROWS == group:
                if u["handover_count"] != world.tracker.handover_count[group]:
                    raise AmbiguousCase("an update of the old owner meets the fill")
                uncertain.append(part)
        if not uncertain:
            bank.apply_update(u)
            return [world]
        self.count("update_meets_fill")
        results = []
        for choice in range(1 << len(uncertain)):
            flags = {part: bool((choice >> i) & 1) for i, part in enumerate(uncertain)}
            variant = world.clone()
            variant.banks[u["bank"]].apply_update(u, flags.get("provider", True),
                                                  flags.get("allocation", True))
            results.append(variant)
        return results

    def history_preload(self, bits):
        """Set the newest history bits with updates that the top drops."""
        for taken in bits:
            self.update_raw((1 << 6) | (taken << 7) | ((3 if taken else 0) << 20)
                            | (127 << 25) | (127 << 51))

    # Waiting

    def flush_pending(self):
        if self.pending_candidate is not None:
            self.start_pending_handover()

    def idle(self, cycles):
        self.flush_pending()
        self.main_op(OP_IDLE, cycles)
        self.adjacent_possible = False

    def quiet(self, cycles):
        """Idle cycles in which no table may read, after every update has landed."""
        self.barrier()
        self.drain()
        self.main_op(OP_MARK, MARK_QUIET_START)
        self.main_op(OP_IDLE, cycles)
        self.main_op(OP_MARK, MARK_QUIET_STOP)

    def drain(self, cycles=DRAIN_CYCLES):
        self.idle(cycles)
        self.dirty_rows = set()

    def wait_predictions(self):
        self.flush_pending()
        self.main_op(OP_WAIT_PREDICTIONS)
        self.adjacent_possible = False

    def poll_idle(self, deadline=None):
        """Poll STATUS until the fill of the last handover has ended."""
        payload = (self.requests[self.fill_trigger].op | (POLL_DELAY << 16)
                   | (self.alarm << 33))
        if deadline is not None:
            payload |= (deadline + 1) << 34
        self.axi_op(AXI_POLL_IDLE, payload)
        self.axi_op(AXI_READ, REGISTER_LANDING_CYCLES | (0xFFFF0000 << 44) | (1 << 87))
        self.set_trackers("in_progress", False)
        self.fill_group = None
        self.registers.handovers = self.model.tracker.handovers

    def barrier(self):
        """Wait until the fill in progress, if any, has ended."""
        self.flush_pending()
        if not self.model.tracker.in_progress:
            return
        self.poll_idle()
        self.read(REGISTER_HANDOVER_COUNT, self.model.tracker.handovers)
        self.main_op(OP_BARRIER, len(self.axi) - 1)
        self.adjacent_possible = False
        self.count("barrier")

    def sync_axi(self, delay=4):
        """Let the AXI stream wait for the main stream."""
        self.flush_pending()
        self.axi_op(AXI_WAIT_MAIN, (len(self.main) - 1) | (delay << 16))

    def join_axi(self, delay=4):
        """Let the main stream wait for the AXI stream."""
        self.main_op(OP_BARRIER, (len(self.axi) - 1) | (delay << 16))
        self.adjacent_possible = False

    # AXI

    def write(self, address, data, strobe=0xF, nowait=False, bready_delay=0):
        response = self.registers.write(address, data, strobe)
        return self.axi_op(AXI_WRITE, address | (data << 12) | (strobe << 44) | (response << 48)
                           | (int(nowait) << 50) | (bready_delay << 51))

    def read(self, address, data=None, mask=0xFFFFFFFF, nowait=False, rready_delay=0):
        expected, response = self.registers.read(address, alarm=self.alarm)
        if data is None:
            data = expected
        return self.axi_op(AXI_READ, address | (data << 12) | (mask << 44) | (response << 76)
                           | (int(nowait) << 78) | (rready_delay << 79))

    def read_status(self, ready=1, fill_busy=None):
        mask = 0xFFFFFFFF if fill_busy is not None else 0xFFFFFFFD
        value = ready | ((fill_busy or 0) << 1) | (self.alarm << 2)
        return self.read(REGISTER_STATUS, value, mask=mask)

    def check_status(self, fill_busy=None):
        """Read STATUS at this point of the main stream."""
        self.sync_axi()
        self.read_status(fill_busy=fill_busy)
        self.join_axi()

    def set_fill_enable(self, enable):
        self.sync_axi()
        self.write(REGISTER_CONTROL, int(enable))
        self.join_axi()
        self.set_trackers("fill_enable", bool(enable))

    def axi_reset(self, cycles):
        self.axi_op(AXI_RESET, cycles)
        self.registers.axi_reset()

    # Core reset

    def reset_assert(self):
        self.flush_pending()
        self.main_op(OP_WAIT_PREDICTIONS)
        return self.main_op(OP_RESET_ASSERT)

    def reset_release(self):
        op = self.main_op(OP_RESET_RELEASE)
        self.reset_state()
        return op

    def reset_pulse(self, length):
        """Hold rst_n low for `length` cycles from here on, while the streams go on.

        Requests and updates may follow until the reset acts, which reset_acts then marks.
        """
        self.flush_pending()
        self.pulse = self.main_op(OP_RESET_PULSE, CORE_RESET_ACT_CYCLES | (length << 8))
        return self.pulse

    def reset_acts(self):
        """The core reset acts: the requests in flight are discarded and the state is initial."""
        self.main[self.pulse] |= self.requests_in_flight(self.pulse) << 16
        self.pulse = None
        self.reset_state()

    def op_cycles(self, index):
        """Cycles that a main operation takes when nothing holds it up, or None when unknown."""
        code = self.main[index] >> 124
        if code == OP_REQUEST:
            if not (self.main[index] >> 68) & 1:
                return 1
            # A paired update built from a prediction can hold its request up
            if index + 1 < len(self.main) and self.main[index + 1] >> 124 == OP_UPDATE_RAW:
                return 1
            return None
        if code == OP_UPDATE_RAW:
            previous = self.main[index - 1] if index > 0 else 0
            return 0 if previous >> 124 == OP_REQUEST and (previous >> 68) & 1 else 1
        if code == OP_IDLE:
            return self.main[index] & 0xFFFFFFFF
        if code == OP_MARK:
            return 0
        return None

    def requests_in_flight(self, pulse):
        """Count the requests that the reset asserted at operation `pulse` discards.

        Cycles are counted from the first cycle with rst_n low. Every operation from the
        last answered request on must have a known length.
        """
        accepted = []
        offset = 0
        for index in range(pulse + 1, len(self.main)):
            cycles = self.op_cycles(index)
            if cycles is None:
                raise AmbiguousCase("an operation of unknown length before a core reset acts")
            if self.main[index] >> 124 == OP_REQUEST:
                assert offset < CORE_RESET_ACT_CYCLES, "a request after the core reset acts"
                accepted.append(offset)
            offset += cycles
        offset = 0
        for index in range(pulse - 1, -1, -1):
            if answered_across_reset(-offset - 1, 0):
                break
            cycles = self.op_cycles(index)
            if cycles is None:
                raise AmbiguousCase("an operation of unknown length while requests may be in flight")
            offset += cycles
            if self.main[index] >> 124 == OP_REQUEST:
                accepted.append(-offset)
        return sum(1 for cycle in accepted if not answered_across_reset(cycle, 0))

    def reset_state(self):
        self.worlds = [self.model]
        self.model.core_reset()
        self.registers.core_reset()
        self.pending_candidate = None
        self.dirty_rows = set()
        self.fill_group = None
        self.exact = True
        self.adjacent_possible = False

    def wait_ready(self):
        self.main_op(OP_WAIT_READY)
        self.adjacent_possible = False

    def finish(self):
        self.flush_pending()
        self.main_op(OP_WAIT_PREDICTIONS)
        self.axi_op(AXI_WAIT_MAIN, (len(self.main) - 1) | (4 << 16))
        self.read(REGISTER_HANDOVER_COUNT, self.model.tracker.handovers)
        self.axi_op(AXI_WAIT_OUTSTANDING)
        self.axi_op(AXI_END)
        self.main_op(OP_BARRIER, len(self.axi) - 1)
        self.main_op(OP_END)
