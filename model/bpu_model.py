"""Jannu-BPU reference model."""

import copy

HISTORY_BITS = 256
HISTORY_LENGTHS = (8, 21, 54, 140)
TABLES = 4
BANKS = 8
SLOTS = 8
WAYS = 4
GROUPS = 18
GROUP_ROWS = 7
NO_GROUP_ROW = 127
FIRST_UNUSED_ROW = 126
TRACKER_SLOTS = 32
HANDOVER_COUNT_MASK = 7
GENERATION_MASK = 0xFF

ID_VALUE = 0x4A425055
REGISTER_ID = 0x000
REGISTER_CONTROL = 0x004
REGISTER_STATUS = 0x008
REGISTER_SENSOR_CONFIG = 0x00C
REGISTER_LANDING_CYCLES = 0x010
REGISTER_HANDOVER_COUNT = 0x014
RESPONSE_OKAY = 0
RESPONSE_SLVERR = 2


class AmbiguousCase(Exception):
    """The specification leaves the outcome of this stimulus open."""


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def fold(history, length, width):
    result = 0
    for i in range(length):
        if (history >> i) & 1:
            result ^= 1 << (i % width)
    return result


def region_of(address):
    return address >> 11


def bank_of(address):
    return address & 7


# Entries and chunks

def make_entry(tag, counter, useful):
    return (tag << 5) | (counter << 2) | useful


def entry_tag(entry):
    return entry >> 5


def entry_counter(entry):
    return (entry >> 2) & 7


def entry_useful(entry):
    return entry & 3


def chunk_entries(chunk, generation):
    header = chunk >> 112
    if not (header >> 15) & 1 or (header & GENERATION_MASK) != generation:
        return [0] * 7
    return [(chunk >> (16 * j)) & 0xFFFF for j in range(7)]


def make_chunk(entries, generation):
    chunk = ((1 << 15) | generation) << 112
    for j, entry in enumerate(entries):
        chunk |= entry << (16 * j)
    return chunk


# Hash

def hash_request(address, history, group):
    index_base = field(address, 10, 3)
    tag_base = field(address, 13, 3)
    rows = []
    tags = []
    for length in HISTORY_LENGTHS:
        index_fold = fold(history, length, 8)
        tag_fold = fold(history, length, 11)
        tag_fold2 = fold(history, length, 10)
        offset = (index_base ^ index_fold) % GROUP_ROWS
        rows.append(NO_GROUP_ROW if group is None else GROUP_ROWS * group + offset)
        tags.append((tag_base ^ tag_fold ^ (tag_fold2 << 1)) & 0x7FF)
    return rows, tags


def pack_meta(bank, bimodal_index, rows, tags, handover_count, slot_meta):
    meta = bank | (bimodal_index << 3) | (handover_count << 85)
    for t in range(TABLES):
        meta |= rows[t] << (13 + 7 * t)
        meta |= tags[t] << (41 + 11 * t)
    for slot in range(SLOTS):
        meta |= slot_meta[slot] << (88 + 11 * slot)
    return meta


def unpack_meta(meta):
    return {
        "bank": field(meta, 2, 0),
        "bimodal_index": field(meta, 12, 3),
        "rows": [field(meta, 19 + 7 * t, 13 + 7 * t) for t in range(TABLES)],
        "tags": [field(meta, 51 + 11 * t, 41 + 11 * t) for t in range(TABLES)],
        "handover_count": field(meta, 87, 85),
        "slot_meta": [field(meta, 98 + 11 * s, 88 + 11 * s) for s in range(SLOTS)],
    }


REQUEST_SIDE_MASK = (1 << 88) - 1


def slot_mask(slot):
    return 0x7FF << (88 + 11 * slot)


# Update word

UPDATE_FIELDS = (
    ("bank", 0, 3), ("slot", 3, 3), ("conditional", 6, 1), ("taken", 7, 1),
    ("mispredict", 8, 1), ("alternate", 9, 1), ("bimodal_index", 10, 10),
    ("bimodal_counter", 20, 2), ("provider", 22, 3), ("provider_row", 25, 7),
    ("provider_tag", 32, 11), ("provider_counter", 43, 3), ("provider_useful", 46, 2),
    ("allocation", 48, 3), ("allocation_row", 51, 7), ("allocation_tag", 58, 11),
    ("handover_count", 69, 3),
)


def pack_update(fields):
    word = 0
    for name, low, width in UPDATE_FIELDS:
        value = fields.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word |= value << low
    return word


def unpack_update(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in UPDATE_FIELDS}


def build_update(meta, taken_vector, slot, conditional, taken, allocation="next",
                 mispredict=None):
    """Build the update of one branch from its prediction, as a branch unit does."""
    fields = unpack_meta(meta)
    slot_meta = fields["slot_meta"][slot]
    provider = slot_meta & 7
    if mispredict is None:
        mispredict = int(((taken_vector >> slot) & 1) != taken)
    if allocation == "next":
        allocation = provider + 1 if provider < TABLES else 0
    tagged_provider = 1 <= provider <= TABLES
    tagged_allocation = 1 <= allocation <= TABLES
    return pack_update({
        "bank": fields["bank"],
        "slot": slot,
        "conditional": conditional,
        "taken": taken,
        "mispredict": mispredict,
        "alternate": (slot_meta >> 10) & 1,
        "bimodal_index": fields["bimodal_index"],
        "bimodal_counter": (slot_meta >> 8) & 3,
        "provider": provider,
        "provider_row": fields["rows"][provider - 1] if tagged_provider else NO_GROUP_ROW,
        "provider_tag": fields["tags"][provider - 1] if tagged_provider else 0,
        "provider_counter": (slot_meta >> 3) & 7,
        "provider_useful": (slot_meta >> 6) & 3,
        "allocation": allocation,
        "allocation_row": fields["rows"][allocation - 1] if tagged_allocation else NO_GROUP_ROW,
        "allocation_tag": fields["tags"][allocation - 1] if tagged_allocation else 0,
        "handover_count": fields["handover_count"],
    })


def steer_update(word):
    """Apply the top's drop rule. Return the bank update, or None when dropped."""
    u = unpack_update(word)
    if not u["conditional"]:
        return None
    tagged = 1 <= u["provider"] <= TABLES and u["provider_row"] < FIRST_UNUSED_ROW
    allocate = (u["mispredict"] and 1 <= u["allocation"] <= TABLES
                and not (tagged and u["allocation"] == u["provider"])
                and u["allocation_row"] < FIRST_UNUSED_ROW)
    taken = u["taken"]
    if not allocate:
        if tagged:
            counter = u["provider_counter"]
            direction = counter >> 2
            saturated = counter == (7 if taken else 0)
            useful = u["provider_useful"]
            steady = (direction == u["alternate"]
                      or (direction == taken and useful == 3)
                      or (direction != taken and useful == 0))
            if saturated and steady:
                return None
        elif u["bimodal_counter"] == (3 if taken else 0):
            return None
    return {
        "bank": u["bank"],
        "slot": u["slot"],
        "taken": taken,
        "alternate": u["alternate"],
        "bimodal_index": u["bimodal_index"],
        "provider": u["provider"] if tagged else 0,
        "provider_row": u["provider_row"],
        "provider_tag": u["provider_tag"],
        "allocation": u["allocation"] if allocate else 0,
        "allocation_row": u["allocation_row"],
        "allocation_tag": u["allocation_tag"],
        "handover_count": u["handover_count"],
    }


# Bank

class Bank:
    def __init__(self):
        self.bimodal = [[1] * 32 for _ in range(256)]
        self.tagged = [[[0] * WAYS for _ in range(128)] for _ in range(TABLES)]
        self.store = [[0] * 256 for _ in range(2)]
        self.handover_count = [0] * GROUPS
        self.events = {}

    def count(self, name):
        self.events[name] = self.events.get(name, 0) + 1

    def find(self, table, row, tag):
        for way, entry in enumerate(self.tagged[table][row]):
            if entry and entry_tag(entry) == tag:
                return way
        return None

    def lookup(self, bimodal_index, rows, tags, excluded=()):
        """Return (taken vector, list of eight 11-bit slot metadata)."""
        bimodal_row = self.bimodal[bimodal_index >> 2]
        quarter = bimodal_index & 3
        taken_vector = 0
        slot_meta = []
        for slot in range(SLOTS):
            bimodal = bimodal_row[8 * quarter + slot]
            hits = []
            for t in range(TABLES):
                if rows[t] >= FIRST_UNUSED_ROW or t in excluded:
                    continue
                way = self.find(t, rows[t], tags[t] ^ (slot << 8))
                if way is not None:
                    hits.append(self.tagged[t][rows[t]][way] | ((t + 1) << 16))
            if hits:
                provider = hits[-1]
                counter = entry_counter(provider)
                direction = counter >> 2
                if len(hits) > 1:
                    alternate = entry_counter(hits[-2]) >> 2
                else:
                    alternate = bimodal >> 1
                meta = ((provider >> 16) | (counter << 3) | (entry_useful(provider) << 6)
                        | (bimodal << 8) | (alternate << 10))
            else:
                direction = bimodal >> 1
                meta = (bimodal << 8) | (direction << 10)
            taken_vector |= direction << slot
            slot_meta.append(meta)
        return taken_vector, slot_meta

    def passes_handover_check(self, row, handover_count):
        return self.handover_count[row // GROUP_ROWS] == handover_count

    def apply_provider(self, u):
        table = u["provider"] - 1
        row = self.tagged[table][u["provider_row"]]
        way = self.find(table, u["provider_row"], u["provider_tag"] ^ (u["slot"] << 8))
        if way is None:
            self.count("provider_missing")
            return
        entry = row[way]
        counter = entry_counter(entry)
        useful = entry_useful(entry)
        direction = counter >> 2
        taken = u["taken"]
        counter = min(7, counter + 1) if taken else max(0, counter - 1)
        if direction != u["alternate"]:
            if direction == taken:
                useful = min(3, useful + 1)
                self.count("useful_up")
            else:
                useful = max(0, useful - 1)
                self.count("useful_down")
        row[way] = make_entry(entry_tag(entry), counter, useful)
        self.count("provider_trained")

    def apply_bimodal(self, u):
        row = self.bimodal[u["bimodal_index"] >> 2]
        index = 8 * (u["bimodal_index"] & 3) + u["slot"]
        if u["taken"]:
            row[index] = min(3, row[index] + 1)
        else:
            row[index] = max(0, row[index] - 1)
        self.count("bimodal_trained")

    def apply_allocation(self, u):
        table = u["allocation"] - 1
        row = self.tagged[table][u["allocation_row"]]
        tag = u["allocation_tag"] ^ (u["slot"] << 8)
        if self.find(table, u["allocation_row"], tag) is not None:
            self.count("allocation_present")
            return
        for way in range(WAYS):
            if entry_useful(row[way]) == 0:
                row[way] = make_entry(tag, 4 if u["taken"] else 3, 0)
                self.count("allocation_written")
                return
        for way in range(WAYS):
            row[way] -= 1
        self.count("allocation_aged")

    def apply_update(self, u, provider_part=True, allocation_part=True):
        if u["provider"]:
            if not self.passes_handover_check(u["provider_row"], u["handover_count"]):
                self.count("provider_stale")
            elif provider_part:
                self.apply_provider(u)
        else:
            self.apply_bimodal(u)
        if u["allocation"]:
            if not self.passes_handover_check(u["allocation_row"], u["handover_count"]):
                self.count("allocation_stale")
            elif allocation_part:
                self.apply_allocation(u)

    def fill(self, prefetch):
        """Apply a whole fill. Return the number of same-tag merges seen."""
        group = prefetch["group"]
        self.handover_count[group] = prefetch["handover_count"]
        same_tag = 0
        for t in range(TABLES):
            store = self.store[t // 2]
            new_base = 8 * prefetch["new_slot"] + 4 * (t % 2)
            incoming = []
            for k in range(4):
                incoming += chunk_entries(store[new_base + k], prefetch["new_generation"])
            buffer = list(incoming)
            for r in range(GROUP_ROWS):
                hot = self.tagged[t][GROUP_ROWS * group + r]
                for w in range(WAYS):
                    e = 4 * r + w
                    buffer[e] = hot[w]
                    if incoming[e] and hot[w] and entry_tag(incoming[e]) == entry_tag(hot[w]):
                        same_tag += 1
                    else:
                        hot[w] = incoming[e]
            if prefetch["old_valid"]:
                old_base = 8 * prefetch["old_slot"] + 4 * (t % 2)
                for k in range(4):
                    store[old_base + k] = make_chunk(buffer[7 * k:7 * k + 7],
                                                     prefetch["old_generation"])
        if same_tag:
            self.count("same_tag_merge")
        return same_tag


# Region tracker

class Tracker:
    def __init__(self):
        self.region = [None] * TRACKER_SLOTS
        self.generation = [0] * TRACKER_SLOTS
        self.successor = [None] * TRACKER_SLOTS
        self.group_of = [None] * TRACKER_SLOTS
        self.pointer = 0
        self.owner = [(0, 0)] * GROUPS
        self.handover_count = [0] * GROUPS
        # Order the groups by index after reset, so group 0 is handed over first.
        self.stamp = [g - 1000 for g in range(GROUPS)]
        self.simultaneous = set()
        self.previous_region = None
        self.in_progress = False
        self.fill_enable = True
        self.handovers = 0

    def slot_of(self, region):
        for slot in range(TRACKER_SLOTS):
            if self.region[slot] == region:
                return slot
        return None

    def mark(self, group, stamp):
        self.simultaneous = {pair for pair in self.simultaneous if group not in pair}
        self.stamp[group] = stamp

    def lookup(self, region, stamp):
        """Look up one request. Return (slot, group, handover count, candidate slot)."""
        assert region not in (None, 0)
        slot = self.slot_of(region)
        entered = region != self.previous_region
        previous_slot = self.slot_of(self.previous_region) if self.previous_region else None
        if slot is None:
            slot = self.pointer
            self.pointer = (self.pointer + 1) % TRACKER_SLOTS
            self.region[slot] = region
            self.generation[slot] = (self.generation[slot] + 1) & GENERATION_MASK
            self.successor[slot] = None
            self.group_of[slot] = None
            if previous_slot == slot:
                previous_slot = None
        if entered and previous_slot is not None:
            self.successor[previous_slot] = (slot, self.generation[slot])
        self.previous_region = region
        group = self.group_of[slot]
        if group is not None:
            self.mark(group, stamp)
        candidate = None
        if group is None:
            candidate = (slot, self.generation[slot])
        elif entered and self.successor[slot] is not None:
            candidate = self.successor[slot]
        count = 0 if group is None else self.handover_count[group]
        return slot, group, count, candidate

    def least_recent_group(self):
        order = sorted(range(GROUPS), key=lambda g: self.stamp[g])
        first, second = order[0], order[1]
        if (self.stamp[first] == self.stamp[second]
                or frozenset((first, second)) in self.simultaneous):
            raise AmbiguousCase("groups %d and %d were used in one cycle" % (first, second))
        return first

    def handover(self, candidate, stamp, lookup_stamp=None):
        """Start a handover for a candidate (slot, generation). Return the prefetch or None."""
        if candidate is None or not self.fill_enable or self.in_progress:
            return None
        slot, generation = candidate
        if self.generation[slot] != generation or self.group_of[slot] is not None:
            return None
        group = self.least_recent_group()
        old_slot, old_generation = self.owner[group]
        old_valid = self.generation[old_slot] == old_generation
        if old_valid and self.group_of[old_slot] == group:
            self.group_of[old_slot] = None
        self.handover_count[group] = (self.handover_count[group] + 1) & HANDOVER_COUNT_MASK
        self.owner[group] = (slot, generation)
        self.group_of[slot] = group
        self.mark(group, stamp)
        self.in_progress = True
        self.handovers += 1
        return {
            "group": group,
            "handover_count": self.handover_count[group],
            "new_slot": slot,
            "new_generation": generation,
            "old_valid": int(old_valid),
            "old_slot": old_slot,
            "old_generation": old_generation,
        }


# Predictor

# Core reset among lookups. Whatever its length, the reset acts at the top in the third cycle
# after the first cycle with rst_n low and discards every request whose prediction has not
# left by then. No prediction leaves from that cycle until the first request accepted after
# the initialization is answered.
LATENCY = 7
CORE_RESET_ACT_CYCLES = 3


def answered_across_reset(accept_cycle, assert_cycle):
    """Whether a request accepted in accept_cycle is answered when rst_n falls in assert_cycle."""
    return accept_cycle + LATENCY < assert_cycle + CORE_RESET_ACT_CYCLES


class Predictor:
    """One possible state of the whole predictor."""

    def __init__(self):
        self.history = 0
        self.tracker = Tracker()
        self.banks = [Bank() for _ in range(BANKS)]
        self.predictions = {}

    def core_reset(self):
        fill_enable = self.tracker.fill_enable
        self.__init__()
        self.tracker.fill_enable = fill_enable

    def clone(self):
        return copy.deepcopy(self)

    def table_key(self):
        parts = []
        for bank in self.banks:
            parts.append(tuple(tuple(row) for row in bank.bimodal))
            parts.append(tuple(tuple(tuple(row) for row in table) for table in bank.tagged))
            parts.append(tuple(tuple(store) for store in bank.store))
            parts.append(tuple(bank.handover_count))
        parts.append(tuple(sorted(self.predictions.items())))
        return hash(tuple(parts))

    def shift_history(self, taken):
        self.history = ((self.history << 1) | taken) & ((1 << HISTORY_BITS) - 1)

    def request_fields(self, address, group, handover_count):
        rows, tags = hash_request(address, self.history, group)
        return bank_of(address), field(address, 12, 3), rows, tags, handover_count

    def predict(self, fields, excluded=()):
        bank, bimodal_index, rows, tags, handover_count = fields
        taken_vector, slot_meta = self.banks[bank].lookup(bimodal_index, rows, tags, excluded)
        return pack_meta(bank, bimodal_index, rows, tags, handover_count, slot_meta), taken_vector

    def fill(self, prefetch):
        same_tag = 0
        for bank in self.banks:
            same_tag += bank.fill(prefetch)
        return same_tag


# Registers

class Registers:
    """AXI register file as seen by a master."""

    def __init__(self):
        self.axi_reset()
        self.core_reset()

    def axi_reset(self):
        self.control = 1
        self.sensor_config = 8

    def core_reset(self):
        self.handovers = 0
        self.landing = 0

    @staticmethod
    def merge(old, data, strobe, width_mask):
        for byte in range(4):
            if (strobe >> byte) & 1:
                old = (old & ~(0xFF << (8 * byte))) | (data & (0xFF << (8 * byte)))
        return old & width_mask

    def write(self, address, data, strobe):
        if address == REGISTER_CONTROL:
            self.control = self.merge(self.control, data, strobe, 0x1)
        elif address == REGISTER_SENSOR_CONFIG:
            self.sensor_config = self.merge(self.sensor_config, data, strobe, 0xF)
        elif address not in (REGISTER_ID, REGISTER_STATUS, REGISTER_LANDING_CYCLES,
                             REGISTER_HANDOVER_COUNT):
            return RESPONSE_SLVERR
        return RESPONSE_OKAY

    def read(self, address, ready=1, fill_busy=0, alarm=0):
        values = {
            REGISTER_ID: ID_VALUE,
            REGISTER_CONTROL: self.control,
            REGISTER_STATUS: ready | (fill_busy << 1) | (alarm << 2),
            REGISTER_SENSOR_CONFIG: self.sensor_config,
            REGISTER_LANDING_CYCLES: self.landing,
            REGISTER_HANDOVER_COUNT: self.handovers,
        }
        if address not in values:
            return 0, RESPONSE_SLVERR
        return values[address], RESPONSE_OKAY
