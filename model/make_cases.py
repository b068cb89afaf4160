#!/usr/bin/env python3
"""Jannu-BPU testbench cases."""

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bpu_model import (  # noqa: E402
    GROUP_ROWS, pack_update, unpack_meta, slot_mask, REGISTER_ID, REGISTER_CONTROL,
    REGISTER_STATUS, REGISTER_SENSOR_CONFIG, REGISTER_LANDING_CYCLES, REGISTER_HANDOVER_COUNT,
    LATENCY, CORE_RESET_ACT_CYCLES, field,
)
from session import (  # noqa: E402
    Session, FULL_META, OP_DROOP, OP_CHECK_ALARM, OP_IDLE, OP_WAIT_READY, OP_MARK,
    MARK_RATE_START, AXI_WAIT_MAIN, AXI_WAIT_OUTSTANDING, SECOND_TABLE_CYCLES,
)

GENERATOR = "model/make_cases.py"
DROP_GAP_MIN = 16
DROP_COUNT_MIN = 3
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def address(region, block):
    return (region << 11) | block


# Common steps

def power_on(s):
    """AXI accesses from the first AXI cycle after both resets, then wait for the tables."""
    s.write(REGISTER_SENSOR_CONFIG, 0xA, nowait=True)
    s.read(REGISTER_ID)
    s.read(REGISTER_SENSOR_CONFIG)
    s.read(REGISTER_STATUS, 0)
    s.read(REGISTER_HANDOVER_COUNT)
    s.write(REGISTER_SENSOR_CONFIG, 0x8)
    s.main_op(OP_WAIT_READY)
    s.sync_axi()
    s.read_status()


def outcome(behavior, occurrence, rng_bits):
    if behavior == "taken":
        return 1
    if behavior == "not":
        return 0
    if behavior == "alternate":
        return occurrence % 2
    if behavior == "period3":
        return int(occurrence % 3 != 2)
    return rng_bits[occurrence % len(rng_bits)]


class Program:
    """Blocks of one region with their branches, trained in rounds."""

    def __init__(self, region, blocks, rng, behaviors=None):
        self.region = region
        self.blocks = blocks
        self.branches = []
        kinds = behaviors or ["taken", "not", "alternate", "period3", "random"]
        for block in blocks:
            slots = rng.sample(range(8), rng.choice((1, 2, 2, 3)))
            for slot in sorted(slots):
                kind = rng.choice(kinds)
                bits = [rng.randint(0, 1) for _ in range(5)]
                self.branches.append([block, slot, kind, bits, 0])

    def round(self, s, rng, force_mispredict=0.0, conditional_off=0.0):
        indices = {}
        for block in self.blocks:
            indices[block] = s.request(address(self.region, block))
        for branch in self.branches:
            block, slot, kind, bits, occurrence = branch
            taken = outcome(kind, occurrence, bits)
            branch[4] += 1
            mispredict = 1 if rng.random() < force_mispredict else None
            conditional = 0 if rng.random() < conditional_off else 1
            s.update(indices[block], slot, taken, conditional=conditional, mispredict=mispredict)
        s.drain()
        return indices


# Table contents at known places

PROBE_HISTORY = [0] * 140
SPARE_INDEX = 0x2A9
RECIPE_PAIRS = (((1, 1), (6, 2)), ((1, 2), (6, 1)), ((2, 1), (5, 2)), ((2, 2), (5, 1)),
                ((0, 1), (7, 2)), ((0, 2), (7, 1)), ((0, 3), (7, 0)), ((0, 0), (7, 3)))


def step_entry(counter, useful, taken, alternate):
    direction = counter >> 2
    counter = min(7, counter + 1) if taken else max(0, counter - 1)
    if direction != alternate:
        useful = min(3, useful + 1) if direction == taken else max(0, useful - 1)
    return counter, useful


def recipes(held):
    """Shortest update sequences to each counter and useful value.

    A held entry must show useful bits above 0 after its first step, so that the
    next allocation in its row takes the next way.
    """
    if held:
        starts = [((5, 1), [1, (1, 0)]), ((2, 1), [0, (0, 1)])]
    else:
        starts = [((4, 0), [1]), ((3, 0), [0])]
    paths = dict(starts)
    queue = [state for state, _ in starts]
    for state in queue:
        for taken in (0, 1):
            for alternate in (0, 1):
                following = step_entry(*state, taken, alternate)
                if following not in paths:
                    paths[following] = paths[state] + [(taken, alternate)]
                    queue.append(following)
    return paths


RECIPES = {True: recipes(True), False: recipes(False)}


def probe_points(rng):
    """Two blocks for each bank and row offset, whose tags differ in as many bits as possible."""
    points = {}
    for bank in range(8):
        for row in range(7):
            choices = [x for x in range(256) if x % 7 == row]
            best = max(bin(a ^ b).count("1") for a in choices for b in choices)
            pairs = [(a, b) for a in choices for b in choices
                     if a != b and bin(a ^ b).count("1") == best]
            points[bank, row] = rng.choice(pairs)
    return points


def way_place(table, way, bank, row):
    """Probe block (0 or 1) and slot of a way.

    The two tables read from one block take opposite halves of the slots, and the two
    tables of a store take complementary slots. The slot order turns from row to row,
    so every way of a bank meets most slots.
    """
    half, turn = divmod((row + bank) % 8, 4)
    if table in (3, 4):
        turn = (turn + 1 + bank) % 4
    slot = (way + turn) % 4 + 4 * half
    return probe_block(table), slot if table in (1, 4) else 7 - slot


def probe_block(table):
    return 0 if table in (2, 4) else 1


def probe_address(region, bank, point):
    return address(region, (point << 3) | bank)


def table_tag(region, point):
    return ((region & 7) << 8) | point


class Contents:
    """Entries that one region writes into its group, and the lookups that read them."""

    def __init__(self, region, points):
        self.region = region
        self.points = points
        self.entries = []

    def add(self, bank, row, table, way, state, tag_way=None):
        """Place an entry at a way, with the tag that the layout gives to tag_way."""
        self.entries.append((bank, row, table, way, state, way if tag_way is None else tag_way))

    def fill_all(self, rng):
        """An entry at every place, the two tables of a store with complementary values."""
        for bank in range(8):
            for row in range(7):
                for way in range(4):
                    for pair in ((1, 2), (3, 4)):
                        states = list(rng.choice(RECIPE_PAIRS))
                        rng.shuffle(states)
                        for table, state in zip(pair, states):
                            self.add(bank, row, table, way, state)

    def write(self, s, group):
        """Allocate and train every entry with updates forged for the group's rows.

        Consecutive updates go to different banks where the order allows it, so the
        banks apply them side by side.
        """
        steps = {}
        rounds = {}
        for entry in self.entries:
            bank, row, table, way, state, _ = entry
            held = any(e[:3] == (bank, row, table) and e[3] > way for e in self.entries)
            path = RECIPES[held][state]
            trained = self.provider_fields(s, entry, group)
            first = [dict(trained, taken=path[0], mispredict=1, provider=0, provider_row=127,
                          allocation=table, allocation_row=trained["provider_row"],
                          allocation_tag=trained["provider_tag"])]
            later = list(path[1:])
            if held:
                taken, alternate = later.pop(0)
                first.append(dict(trained, taken=taken, alternate=alternate))
            if state[0] in (0, 7):
                later.append((state[0] >> 2, state[0] >> 2))
            rounds.setdefault((row, way, table), []).append((bank, first))
            if later:
                steps[row, table, way, bank] = (trained, later)

        # Allocate way by way, each bank in turn
        for key in sorted(rounds):
            for position in range(2):
                for bank, first in sorted(rounds[key], key=lambda item: item[0]):
                    if position < len(first):
                        s.update_raw(pack_update(first[position]))

        # Take the remaining steps once every way of the row is allocated
        while steps:
            for key in sorted(steps):
                trained, later = steps[key]
                taken, alternate = later.pop(0)
                s.update_raw(pack_update(dict(trained, taken=taken, alternate=alternate)))
                if not later:
                    del steps[key]
        s.drain()

    def provider_fields(self, s, entry, group):
        """Update fields that find the entry as a tagged provider, kept at the top."""
        bank, row, table, _, _, tag_way = entry
        block, slot = way_place(table, tag_way, bank, row)
        return dict(bank=bank, slot=slot, conditional=1, bimodal_index=SPARE_INDEX,
                    bimodal_counter=1, provider=table, provider_row=GROUP_ROWS * group + row,
                    provider_tag=table_tag(self.region, self.points[bank, row][block]),
                    provider_counter=3, allocation_row=127,
                    handover_count=s.model.tracker.handover_count[group])

    def probe(self, s):
        """Look up every row that holds an entry, from its blocks, on the probe history."""
        if s.model.history & ((1 << len(PROBE_HISTORY)) - 1):
            s.history_preload(PROBE_HISTORY)
        wanted = sorted({(row, bank, probe_block(table))
                         for bank, row, table, way, _, _ in self.entries})
        for row, bank, block in wanted:
            s.request(probe_address(self.region, bank, self.points[bank, row][block]))
        s.drain(16)


def fresh_region(s, region, check=True):
    """Give a new region its group on demand, then look it up once more."""
    s.request(address(region, 0x6A8 | (region & 7)))
    s.barrier()
    if check:
        s.request(address(region, 0x5D0 | ((region >> 3) & 7)))
        s.drain(12)


def slot_of(s, region):
    return s.model.tracker.slot_of(region)


def group_of(s, region):
    slot = slot_of(s, region)
    return None if slot is None else s.model.tracker.group_of[slot]


def starts_handover(tracker, region):
    probe = copy.deepcopy(tracker)
    candidate = probe.lookup(region, 0)[3]
    return probe.handover(candidate, 1) is not None


# Runs

def train_case():
    """Training, allocation and provider override in one region, then a region without a group."""
    s = Session("train")
    rng = random.Random(11)
    power_on(s)

    # Fill the first region on demand
    region = 0x2A5
    program = Program(region, [0x013 + 0x45 * i for i in range(10)], rng)
    s.request(address(region, 0x7F0))
    s.barrier()

    # Train in rounds
    for number in range(24):
        program.round(s, rng, force_mispredict=0.08, conditional_off=0.05)

    # Fill one table 1 row with useful entries, then age it
    history = [0, 1, 1, 0, 1, 0, 0, 1]
    block = address(region, 0x0A9)

    def predict_again():
        s.history_preload(history)
        index = s.request(block)
        s.drain(12)
        return index

    for slot in range(4):
        s.update(predict_again(), slot, 1, mispredict=1, allocation=1)
        s.drain()
        s.update_forged(predict_again(), slot, 1, alternate=0)
        s.drain()
    index = predict_again()
    s.update(index, 4, 1, mispredict=1, allocation=1)
    s.update(index, 5, 0, mispredict=1, allocation=1)
    s.drain()
    index = predict_again()
    meta = unpack_meta(s.model.predictions[index][0])
    present = [slot for slot in range(8) if meta["slot_meta"][slot] & 7 == 1][-1]
    s.update_forged(index, present, 0, provider=0, provider_row=127, mispredict=1, allocation=1,
                    allocation_row=meta["rows"][0], allocation_tag=meta["tags"][0])
    s.update(index, 0, 0)
    s.update(index, 6, 1, mispredict=1, allocation=1)
    s.drain()
    predict_again()

    # Train a region without a group, bimodal counters only
    s.set_fill_enable(False)
    region_b = 0x3C1
    block = 0x1B2
    first = s.request(address(region_b, block))
    s.request(address(region_b, block + 8))
    s.drain(12)
    s.update(first, 0, 1)
    s.update(first, 1, 0, mispredict=1, allocation=2)
    s.drain()
    second = s.request(address(region_b, block))
    s.drain(12)
    fields = dict(bank=block & 7, slot=2, conditional=1, taken=1, mispredict=1,
                  bimodal_index=((region_b & 3) << 8) | (block >> 3), bimodal_counter=1,
                  provider=1, provider_row=127, provider_tag=0x155, provider_counter=3,
                  allocation=2, allocation_row=127, allocation_tag=0x2AA, handover_count=5)
    s.update_raw(pack_update(fields))
    fields.update(slot=3, provider=2, provider_row=126, handover_count=0, taken=0)
    s.update_raw(pack_update(fields))
    fields.update(slot=4, provider=0, provider_row=0, allocation=0, handover_count=3, taken=1)
    s.update_raw(pack_update(fields))
    fields.update(slot=6, conditional=0, provider=0, handover_count=0, taken=1)
    s.update_raw(pack_update(fields))
    s.drain()
    s.request(address(region_b, block))
    s.update(second, 0, 1)
    s.drain()
    s.request(address(region_b, block))
    s.drain()
    s.set_fill_enable(True)

    # Give region B its group with a later request
    s.request(address(region_b, block))
    s.barrier()
    s.request(address(region_b, block))
    s.finish()
    return s


def regions_case():
    """Fills, merges, write-back, LRU order, stale owners, late updates and back-to-back entries."""
    s = Session("regions")
    rng = random.Random(23)
    power_on(s)
    alias_history = [1, 0, 1, 1, 0, 0, 1, 0]

    # Train two regions
    region_x = 0x4A3
    region_z = 0x5B6
    blocks = [0x031 + 0x53 * i for i in range(8)]
    program_x = Program(region_x, blocks, rng)
    program_z = Program(region_z, blocks[::-1], rng)
    s.request(address(region_x, 0x700))
    s.barrier()
    s.request(address(region_z, 0x700))
    s.barrier()
    for number in range(8):
        program_x.round(s, rng, force_mispredict=0.1)
        program_z.round(s, rng, force_mispredict=0.1)

    # Hold back a prediction of region X
    s.history_preload(alias_history)
    held_block = blocks[2]
    held = s.request(address(region_x, held_block))
    s.drain(12)
    program_z.round(s, rng)

    # Hand the other sixteen groups to new regions
    for number in range(16):
        s.request(address(0x600 + 8 * number + 1, 0x155))
        s.barrier()

    # Hand X's group to its alias Y, which allocates during the fill
    region_y = region_x + 0x100
    s.history_preload(alias_history)
    s.request(address(region_y, held_block))
    s.idle(2)
    during = [s.request(address(region_y, block)) for block in blocks[:2]]
    for index in during:
        s.update(index, rng.randrange(8), 1, mispredict=1, allocation=1)
    s.barrier()
    s.drain()

    # Send the held updates, whose tagged parts are stale
    s.update(held, 1, 1, mispredict=1, allocation=1)
    s.update(held, 5, 0, mispredict=1, allocation=2)
    s.drain()
    s.history_preload(alias_history)
    for block in blocks:
        s.request(address(region_y, block))
    s.drain()

    # Merge X into Z's group and look for Y's entries under the same history
    s.request(address(region_x, 0x700))
    s.barrier()
    s.history_preload(alias_history)
    for block in blocks:
        s.request(address(region_x, block))
    s.drain()
    program_x.round(s, rng)
    program_x.round(s, rng)

    # Bring Z back into the next group
    s.request(address(region_z, 0x700))
    s.barrier()
    program_z.round(s, rng)

    # Enter new regions until X's tracker slot is taken
    for number in range(14):
        s.request(address(0x700 + 8 * number + 3, 0x2AA))
        s.barrier()
        s.request(address(region_x, blocks[0]))
        s.drain(8)
    s.request(address(region_x, 0x700))
    s.barrier()
    program_x.round(s, rng)
    s.request(address(region_z, 0x700))
    s.barrier()
    program_z.round(s, rng)

    # Enter two regions in consecutive cycles
    s.set_fill_enable(False)
    region_b, region_c, region_d, region_e = 0x7A1, 0x7B2, 0x7C3, 0x7D4
    for region in (region_b, region_d, region_c, region_e):
        s.request(address(region, 0x011))
        s.idle(4)
    s.set_fill_enable(True)
    s.request(address(region_x, 0x700))
    s.idle(4)
    s.request(address(region_b, 0x022))
    s.request(address(region_c, 0x033))
    s.request(address(region_c, 0x044))
    s.barrier()
    s.request(address(region_d, 0x055))
    s.request(address(region_e, 0x066))
    s.barrier()
    s.request(address(region_e, 0x077))
    s.finish()
    return s


def loop_case():
    """A one-block loop with dropped updates and with updates that change a table."""
    s = Session("loop")
    power_on(s)
    s.set_fill_enable(False)
    loop = address(0x1D3, 0x0B3)

    # Saturate slot 0 on an all-taken history
    s.history_preload([1] * 256)
    for number in range(2):
        index = s.request(loop)
        s.drain(12)
        s.update(index, 0, 1)
        s.drain()

    # Loop with updates that the top drops
    s.begin_decoupled([1], rate=True)
    first = s.request(loop)
    for number in range(399):
        s.request(loop)
    for number in range(300):
        s.decoupled_update(first, 0)
    s.end_decoupled(rate_minimum=1.0)
    s.drain()

    # Loop with updates that change the bimodal counter of slot 1
    s.history_preload([1, 0] * 128)
    s.gap_start(DROP_GAP_MIN, DROP_COUNT_MIN)
    s.begin_decoupled([1, 0], meta_mask=FULL_META & ~slot_mask(1), taken_mask=0xFD, rate=True)
    first = s.request(loop)
    for number in range(1199):
        s.request(loop)
    for number in range(31):
        s.decoupled_update(first, 1)
    s.end_decoupled(rate_minimum=16 / 17, updates_first=True)
    s.gap_stop()
    s.drain(200)

    # Check that every update has landed
    s.request(loop)
    s.drain()
    s.finish()
    return s


def hot_bank_case():
    """One hot bank with region changes during a starved fill and steady updates."""
    s = Session("hot_bank")
    rng = random.Random(47)
    power_on(s)
    region_a = 0x2D1
    region_p = 0x2E2
    region_q = 0x2F3
    hot = 0x2A2
    loop = address(region_a, hot)

    # Give region A a table 1 entry for the loop block
    s.request(address(region_a, 0x702))
    s.barrier()
    s.history_preload([1, 0] * 4)
    index = s.request(loop)
    s.drain(12)
    s.update(index, 3, 1, mispredict=1, allocation=1)
    s.drain()
    group = s.requests[index].group

    # Learn successors A to P and P to Q without groups
    s.set_fill_enable(False)
    s.request(address(region_p, 0x012))
    s.idle(4)
    s.request(address(region_q, 0x022))
    s.idle(4)
    s.request(loop)
    s.idle(4)
    s.set_fill_enable(True)

    # Loop on the hot bank with steady updates of table 1 and 2 rows
    s.exact = False
    s.history_preload([1, 0] * 128)
    s.begin_decoupled([1, 0])
    for number in range(40):
        s.request(loop)
    trigger = s.request(address(region_p, 0x032))
    s.assume_busy = True
    for number in range(40):
        s.request(loop)
    s.request(address(region_q, 0x042))
    for number in range(40):
        s.request(loop)
    check_point = len(s.main) - 1
    s.assume_busy = False
    for number in range(2400):
        s.request(loop)
    handover_count = s.model.tracker.handover_count[group]
    for number in range(120):
        s.decoupled_raw(lambda taken, n=number: pack_update(dict(
            bank=hot & 7, slot=3, conditional=1, taken=taken, mispredict=1,
            bimodal_index=((region_a & 3) << 8) | (hot >> 3), bimodal_counter=1,
            provider=1, provider_row=7 * group + n % 7, provider_tag=rng.randrange(2048),
            provider_counter=3, allocation=2, allocation_row=7 * group + (3 * n) % 7,
            allocation_tag=rng.randrange(2048), handover_count=handover_count)))
    decouple = s.end_decoupled()

    # Check that the fill ends in the loop and the later candidates were discarded
    s.axi_op(AXI_WAIT_MAIN, check_point | (8 << 16))
    s.read_status(fill_busy=1)
    s.read(REGISTER_HANDOVER_COUNT, s.model.tracker.handovers)
    s.fill_trigger = trigger
    s.poll_idle(deadline=decouple)
    s.join_axi()
    s.drain()

    # Let Q become a candidate again
    s.request(address(region_q, 0x052))
    s.barrier()
    s.request(address(region_q, 0x062))
    s.finish()
    return s


def core_reset_case():
    """Core reset alone during AXI reads and writes, and accesses right after it."""
    s = Session("core_reset")
    rng = random.Random(53)
    power_on(s)
    region = 0x355
    program = Program(region, [0x021 + 0x33 * i for i in range(6)], rng)
    s.request(address(region, 0x700))
    s.barrier()
    for number in range(3):
        program.round(s, rng)

    # Raise the alarm before the reset
    s.main_op(OP_DROOP, 12)
    s.idle(6)
    s.main_op(OP_CHECK_ALARM, 1)
    s.alarm = 1
    s.check_status()

    # Keep AXI traffic going across the reset
    s.wait_predictions()
    s.sync_axi(0)
    s.main_op(OP_IDLE, 4)
    for value in (0x3, 0x5, 0xC):
        s.write(REGISTER_SENSOR_CONFIG, value, nowait=True)
        s.read(REGISTER_ID, nowait=True)
        s.read(REGISTER_STATUS, 0, mask=0xFFFFFFF8, nowait=True)
        s.read(REGISTER_HANDOVER_COUNT, 0, mask=0xFFFFFFFE, nowait=True)
        s.read(REGISTER_SENSOR_CONFIG, nowait=True)
    reset_op = s.reset_assert()
    s.main_op(OP_IDLE, 30)
    s.main_op(OP_CHECK_ALARM, 0)
    s.alarm = 0
    s.axi_op(AXI_WAIT_MAIN, reset_op | (16 << 16))
    s.registers.core_reset()
    s.read(REGISTER_STATUS, 0)
    s.read(REGISTER_LANDING_CYCLES, 0)
    s.read(REGISTER_HANDOVER_COUNT, 0)
    s.read(REGISTER_SENSOR_CONFIG)
    s.write(REGISTER_SENSOR_CONFIG, 0x8, nowait=True)
    s.read(REGISTER_CONTROL)
    s.axi_op(AXI_WAIT_OUTSTANDING)
    s.join_axi(0)
    release_op = s.reset_release()
    s.alarm = 1

    # Offer requests and AXI accesses from the first cycle after the reset
    s.axi_op(AXI_WAIT_MAIN, release_op)
    s.read(REGISTER_ID)
    s.read(REGISTER_STATUS, 0)
    s.read(REGISTER_HANDOVER_COUNT, 0)
    s.request(address(region, 0x021), pair_update=True)
    s.update_raw(pack_update(dict(bank=1, slot=0, conditional=1, taken=1, bimodal_counter=3,
                                  provider_row=127, allocation_row=127)), pair=True)
    s.request(address(region, 0x021))
    s.barrier()
    s.main_op(OP_CHECK_ALARM, 1)
    s.check_status()
    s.main_op(OP_DROOP, 0)
    s.idle(6)
    s.main_op(OP_CHECK_ALARM, 0)
    s.alarm = 0
    for number in range(3):
        program.round(s, rng)

    # Keep the tables' read-data clocks still while nothing reads
    s.quiet(40)

    # Reset for one cycle among lookups of bank 0
    for number in range(8):
        s.request(address(region, 0x040 + 8 * number))
    s.reset_pulse(1)
    for number in range(3):
        s.request(address(region, 0x0C0 + 8 * number))
    s.reset_acts()
    s.wait_ready()
    s.request(address(region, 0x021))
    s.barrier()

    reset_stages(s, random.Random(67), 0x2C7, address(region, 0x021))
    s.barrier()
    for number in range(2):
        program.round(s, rng)
    s.finish()
    return s


def kept_update(block_address, slot, taken):
    """A bimodal update that the top keeps, built without a prediction."""
    return pack_update(dict(bank=block_address & 7, slot=slot, conditional=1, taken=taken,
                            bimodal_index=field(block_address, 12, 3), bimodal_counter=1,
                            provider_row=127, allocation_row=127))


def reset_stages(s, rng, region, resume):
    """Short core resets amid requests and updates, with the last request at each stage.

    Requests come back to back with an update in every cycle, up to the cycle that puts the
    last request at the chosen distance from the cycle in which the reset acts. Distance 1 is
    the request register and LATENCY + 1 a prediction that leaves just before the reset acts.
    Updates go on until the reset acts and write the rows that the next block of traffic
    reads, so those reads show that the updates were discarded. The first request after each
    reset is offered from the cycle in which it acts, and is taken when fetch_ready rises. The
    last of them goes to `resume`.
    """
    banks = list(range(8))
    rows = rng.sample(range(32), 16)
    blocks = [[address(region, 32 * rows[8 * half + bank] + 8 * rng.randrange(4) + bank)
               for bank in banks] for half in range(2)]
    traffic = 10
    first = True
    for length in (1, 2, 3):
        for distance in range(1, LATENCY + 2):
            read, written = blocks[0], blocks[1]
            blocks.reverse()

            # Offer the first request after the last reset, and let every other reset fall in its fill
            s.request(read[0], after_reset=not first)
            first = False
            if distance % 2:
                s.barrier()
            rng.shuffle(read)
            updates = [kept_update(block, rng.randrange(8), rng.randrange(2))
                       for block in written]

            # Send requests with an update in every cycle, then updates alone
            after = max(0, CORE_RESET_ACT_CYCLES + 1 - distance)
            gap = max(0, distance - CORE_RESET_ACT_CYCLES - 1)
            for number in range(traffic):
                s.request(read[number % 8], pair_update=True)
                s.update_raw(updates[number % 8], pair=True)
            for number in range(gap):
                s.update_raw(updates[number % 8])

            # Assert the reset and keep up the traffic until it acts
            s.reset_pulse(length)
            for number in range(CORE_RESET_ACT_CYCLES):
                if number < after:
                    s.request(read[(traffic + number) % 8], pair_update=True)
                    s.update_raw(updates[(traffic + number) % 8], pair=True)
                else:
                    s.update_raw(updates[(gap + number) % 8])
            s.reset_acts()
    s.request(resume, after_reset=True)


def axi_reset_case():
    """AXI reset alone during lookups and updates, and accesses right after it."""
    s = Session("axi_reset")
    rng = random.Random(59)
    power_on(s)
    region = 0x366
    program = Program(region, [0x041 + 0x2F * i for i in range(8)], rng)
    s.request(address(region, 0x700))
    s.barrier()
    for number in range(3):
        program.round(s, rng)

    # Move the registers away from their reset values
    s.sync_axi()
    s.write(REGISTER_SENSOR_CONFIG, 0xC)
    s.write(REGISTER_CONTROL, 0)
    s.read(REGISTER_CONTROL)
    s.join_axi()
    s.set_trackers("fill_enable", False)
    s.main_op(OP_DROOP, 10)

    # Reset the AXI side while the core runs
    s.sync_axi()
    s.axi_reset(10)
    s.read(REGISTER_SENSOR_CONFIG)
    s.write(REGISTER_SENSOR_CONFIG, 0x9, nowait=True)
    s.read(REGISTER_CONTROL)
    s.read(REGISTER_SENSOR_CONFIG)
    s.read(REGISTER_HANDOVER_COUNT, s.model.tracker.handovers)
    for number in range(5):
        program.round(s, rng)
    s.join_axi()
    s.set_trackers("fill_enable", True)
    s.main_op(OP_CHECK_ALARM, 1)
    s.alarm = 1
    s.check_status()

    # Reset it again in the middle of a round
    s.sync_axi(0)
    s.axi_reset(4)
    s.write(REGISTER_SENSOR_CONFIG, 0x7, nowait=True)
    s.read(REGISTER_ID)
    program.round(s, rng)
    program.round(s, rng)
    s.join_axi()
    s.check_status()

    # Check that handovers start again
    s.request(address(0x377, 0x123))
    s.barrier()
    s.request(address(0x377, 0x123))
    s.main_op(OP_DROOP, 0)
    s.idle(6)
    s.main_op(OP_CHECK_ALARM, 0)
    s.alarm = 0
    s.finish()
    return s


def registers_case():
    """Register map, strobes, errors, back-pressure, fill enable and the sensor alarm."""
    s = Session("registers")
    power_on(s)
    s.sync_axi()

    # Write the read-only registers
    s.read(REGISTER_ID)
    for register in (REGISTER_ID, REGISTER_LANDING_CYCLES, REGISTER_HANDOVER_COUNT):
        s.write(register, 0xFFFFFFFF)
        s.read(register)
    s.write(REGISTER_STATUS, 0xFFFFFFFF)
    s.read_status(fill_busy=0)

    # Write CONTROL with strobes
    s.read(REGISTER_CONTROL)
    s.write(REGISTER_CONTROL, 0x0, strobe=0x0)
    s.read(REGISTER_CONTROL)
    s.write(REGISTER_CONTROL, 0xFFFFFFFE, strobe=0xE)
    s.read(REGISTER_CONTROL)
    s.write(REGISTER_CONTROL, 0xFFFFFFFE, strobe=0x1)
    s.read(REGISTER_CONTROL)
    s.write(REGISTER_CONTROL, 0xFFFFFFFF)
    s.read(REGISTER_CONTROL)

    # Write SENSOR_CONFIG with strobes
    s.read(REGISTER_SENSOR_CONFIG)
    s.write(REGISTER_SENSOR_CONFIG, 0x5A, strobe=0x1)
    s.read(REGISTER_SENSOR_CONFIG)
    s.write(REGISTER_SENSOR_CONFIG, 0xF3, strobe=0xE)
    s.read(REGISTER_SENSOR_CONFIG)
    s.write(REGISTER_SENSOR_CONFIG, 0xFFFFFFF7)
    s.read(REGISTER_SENSOR_CONFIG)
    s.write(REGISTER_SENSOR_CONFIG, 0x8)

    # Access addresses that are not listed
    for register in (0x018, 0x01C, 0x020, 0x100, 0x7FC, 0x804, 0xFFC, 0x001, 0x006, 0x00F):
        s.write(register, 0xFFFFFFFF)
        s.read(register)
    s.read(REGISTER_CONTROL)
    s.read(REGISTER_SENSOR_CONFIG)

    # Hold the responses back, with reads and writes side by side
    s.write(REGISTER_SENSOR_CONFIG, 0x4, bready_delay=5)
    s.read(REGISTER_SENSOR_CONFIG, rready_delay=6)
    s.read(REGISTER_ID, rready_delay=3, nowait=True)
    s.write(REGISTER_SENSOR_CONFIG, 0x8, nowait=True, bready_delay=2)
    s.read(0x030, rready_delay=4, nowait=True)
    s.write(0x02C, 0x1, nowait=True)
    s.read(REGISTER_CONTROL, nowait=True)
    s.axi_op(AXI_WAIT_OUTSTANDING)
    s.read(REGISTER_SENSOR_CONFIG)
    s.join_axi()

    # Disable and enable fills
    region_a = 0x1A1
    region_b = 0x1B2
    region_c = 0x1C3
    s.set_fill_enable(False)
    s.request(address(region_a, 0x101))
    s.request(address(region_a, 0x102))
    s.idle(8)
    s.request(address(region_a, 0x103))
    s.drain(16)
    s.set_fill_enable(True)
    s.request(address(region_a, 0x104))
    s.request(address(region_a, 0x105))
    s.barrier()
    s.request(address(region_a, 0x106))

    # Disable fills while a handover runs
    s.request(address(region_b, 0x101))
    s.sync_axi()
    s.write(REGISTER_CONTROL, 0)
    s.read(REGISTER_CONTROL)
    s.join_axi()
    s.set_trackers("fill_enable", False)
    s.barrier()
    s.request(address(region_c, 0x101))
    s.request(address(region_b, 0x102))
    s.drain(16)
    s.set_fill_enable(True)
    s.request(address(region_c, 0x102))
    s.barrier()
    s.request(address(region_c, 0x103))

    # Compare the alarm with the configuration
    for droop, config, alarm in ((9, 0x8, 1), (9, 0xC, 0), (13, 0xC, 1), (13, 0xF, 0),
                                 (0, 0xF, 0), (1, 0x0, 1), (0, 0x0, 0)):
        s.main_op(OP_DROOP, droop)
        s.sync_axi()
        s.write(REGISTER_SENSOR_CONFIG, config)
        s.join_axi(6)
        s.main_op(OP_CHECK_ALARM, alarm)
        s.alarm = alarm
        s.check_status()
    s.sync_axi()
    s.write(REGISTER_SENSOR_CONFIG, 0x8)
    s.join_axi()
    s.finish()
    return s


def workload_case():
    """Sustained lookups spread over the banks, with region changes and paired updates."""
    s = Session("workload")
    rng = random.Random(61)
    power_on(s)
    s.exact = False
    regions = [0x0C00 + 0x11 * i + 1 for i in range(24)]
    bodies = {}
    for region in regions:
        blocks = [rng.randrange(256) * 8 + bank for bank in range(8)]
        blocks += [rng.randrange(2048) for _ in range(4)]
        rng.shuffle(blocks)
        bodies[region] = blocks
    bias = {}
    s.main_op(OP_MARK, MARK_RATE_START)
    visit = 150
    for lap in range(2):
        for region in regions:
            body = bodies[region]
            for step in range(visit):
                paired = step >= 16 and step % 4 == 0
                reference = len(s.requests) - 16
                s.request(address(region, body[step % len(body)]), pair_update=paired)
                if paired:
                    old = s.requests[reference].address
                    slot = (old * 7 + lap) % 8
                    chance = bias.setdefault((old, slot), rng.random())
                    s.update(reference, slot, int(rng.random() < chance), pair=True)
    s.rate_stop(figure=True)
    s.barrier()
    s.finish()
    return s


def fills_case():
    """Complete groups handed over and back, merges with equal tags, lookups during a fill."""
    s = Session("fills")
    rng = random.Random(71)
    power_on(s)
    points = probe_points(rng)
    region_r = 0x4C5
    region_f = 0x4D5
    fillers = [0x5100 + 0x11 * i for i in range(16)]
    region_s = 0x5F03

    # Fill every place of region R's group and read it back
    s.request(address(region_r, 0x700))
    s.barrier()
    group = group_of(s, region_r)
    contents_r = Contents(region_r, points)
    contents_r.fill_all(rng)
    contents_r.write(s, group)
    contents_r.probe(s)

    # Allocate once more into every row, which takes a way or ages the row
    count = s.model.tracker.handover_count[group]
    for row in range(7):
        for table in range(1, 5):
            for bank in range(8):
                block, slot = way_place(table, row % 4, bank, row)
                s.update_raw(pack_update(dict(
                    bank=bank, slot=slot ^ 4, conditional=1, taken=row & 1, mispredict=1,
                    bimodal_index=SPARE_INDEX, bimodal_counter=1, provider_row=127,
                    allocation=table, allocation_row=GROUP_ROWS * group + row,
                    allocation_tag=table_tag(region_r, points[bank, row][block]),
                    handover_count=count)))
    s.drain()
    contents_r.probe(s)

    # Read R's group while F's group is filled
    s.request(address(region_f, 0x700))
    contents_r.probe(s)
    s.barrier()

    # Give F entries with R's tag at way 0 and another of R's tags at way 1
    contents_f = Contents(region_f, points)
    for bank in range(8):
        for row in (0, 3, 6):
            for table in range(1, 5):
                contents_f.add(bank, row, table, 0, rng.choice(RECIPE_PAIRS)[0])
                contents_f.add(bank, row, table, 1, rng.choice(RECIPE_PAIRS)[1], tag_way=3)
    contents_f.write(s, group_of(s, region_f))
    contents_f.probe(s)

    # Use the other groups, so R's group is the least recent
    for region in fillers:
        fresh_region(s, region, check=False)

    # Hand R's group to S, which writes R's entries back while updates of F's rows
    # take the same macros
    s.request(address(region_s, 0x6A8))
    for number in range(8):
        for bank in range(8):
            table = (1, 3, 2, 4)[number % 4]
            entry = rng.choice([e for e in contents_f.entries if e[0] == bank and e[2] == table])
            fields = contents_f.provider_fields(s, entry, group_of(s, region_f))
            s.update_raw(pack_update(dict(fields, taken=rng.randint(0, 1),
                                          alternate=rng.randint(0, 1))))
    s.barrier()
    s.request(address(region_s, 0x5D0))
    s.drain()

    # Bring R back into F's group, which merges and writes F's entries back. The
    # first lookups find the second table of each store not merged yet.
    s.history_preload(PROBE_HISTORY)
    s.request(address(region_r, 0x701))
    for number in range(SECOND_TABLE_CYCLES):
        bank = number % 8
        row = (0, 3, 6)[number % 3]
        s.request(probe_address(region_r, bank, points[bank, row][probe_block(2)]))
    s.barrier()
    contents_r.probe(s)

    # Bring F back and read its entries
    s.request(address(region_f, 0x701))
    s.barrier()
    contents_f.probe(s)
    s.finish()
    return s


def tracker_case():
    """Every tracker slot, generations that differ in every bit, successors of renewed slots."""
    s = Session("tracker")
    rng = random.Random(79)
    power_on(s)
    points = probe_points(rng)
    tracker = s.model.tracker

    # Renew every slot 127 times without fills, reading each bimodal row of each bank twice
    s.set_fill_enable(False)
    for number in range(32 * 127 - 1):
        combo = number % 2048
        bank, row = combo & 7, combo >> 3
        quarter = (combo + (number >> 11)) & 3
        region = ((0x400 + number) << 2) | (row >> 6)
        s.request(address(region, ((row & 63) << 5) | (quarter << 3) | bank))
    s.drain(12)
    s.set_fill_enable(True)

    # Give generations 0x7F and 0x80 to two regions with entries in every bank and table
    returning = []
    for region in (0x61D, 0x62E):
        fresh_region(s, region)
        contents = Contents(region, points)
        for bank in range(8):
            for table in range(1, 5):
                state = rng.choice(RECIPE_PAIRS)[table % 2]
                contents.add(bank, (bank + table) % 7, table, 0, state)
        contents.write(s, group_of(s, region))
        contents.probe(s)
        returning.append(contents)
    assert [tracker.generation[slot_of(s, c.region)] for c in returning] == [0x7F, 0x80]

    # Fill the other slots, which takes both groups and writes their entries back
    newcomers = [0x7000 + 0x23 * i for i in range(62)]
    for region in newcomers[:18]:
        fresh_region(s, region)
    assert all(group_of(s, c.region) is None for c in returning)
    for contents in returning:
        s.request(address(contents.region, 0x702))
        s.barrier()
        contents.probe(s)
    for region in newcomers[18:30]:
        fresh_region(s, region)

    # Around every slot: the oldest region keeps its slot after a hit of another
    # region, and a successor whose slot is renewed in the next cycle is forgotten
    for region in newcomers[30:]:
        owner = tracker.region[(tracker.pointer - 1) % 32]
        oldest = tracker.region[tracker.pointer]
        if group_of(s, oldest) is None:
            s.request(address(oldest, 0x703))
            s.barrier()
        s.set_fill_enable(False)
        s.request(address(owner, 0x704))
        s.request(address(oldest, 0x705))
        s.request(address(region, 0x706))
        s.idle(4)
        s.set_fill_enable(True)

        # Enter the owner again, which must start no handover
        entry = next(other for other in newcomers
                     if group_of(s, other) is not None and other not in (owner, oldest)
                     and not starts_handover(tracker, other))
        s.request(address(entry, 0x707))
        s.idle(4)
        s.request(address(owner, 0x708))
        s.idle(4)
        assert not tracker.in_progress and group_of(s, region) is None
        s.request(address(region, 0x709))
        s.barrier()
        s.request(address(region, 0x70A))
        s.drain(12)
    s.finish()
    return s


def groups_case():
    """Updates of every group in every bank, with the current and a stale handover count.

    Each group and bank also gets an update that names an allocation without a
    mispredict, which must allocate nothing.
    """
    s = Session("groups")
    rng = random.Random(83)
    power_on(s)
    points = probe_points(rng)
    tracker = s.model.tracker

    # Hand over every group once and half of them twice
    for number in range(27):
        fresh_region(s, 0x3100 + 0x19 * number, check=False)
    counts = tracker.handover_count
    assert sorted(set(counts)) == [1, 2]
    owners = {tracker.group_of[slot]: tracker.region[slot] for slot in range(32)
              if tracker.group_of[slot] is not None}

    # Allocate and train one entry per group and bank, then repeat both with a stale count
    places = {}
    for group in range(18):
        for bank in range(8):
            row = (group + bank) % 7
            table = (group + 3 * bank) % 4 + 1
            slot = (group + bank) % 8
            point = points[bank, row][0]
            places[group, bank] = point
            taken = rng.randint(0, 1)
            fields = dict(bank=bank, slot=slot, conditional=1, taken=taken, mispredict=1,
                          bimodal_index=SPARE_INDEX, bimodal_counter=1, provider_row=127,
                          allocation=table, allocation_row=GROUP_ROWS * group + row,
                          allocation_tag=table_tag(owners[group], point),
                          handover_count=counts[group])
            step = dict(fields, mispredict=0, allocation=0, allocation_row=127, taken=1 - taken,
                        alternate=taken, provider=table, provider_row=GROUP_ROWS * group + row,
                        provider_tag=table_tag(owners[group], point), provider_counter=3)
            stale = 3 - counts[group]
            for word in (fields, step, dict(fields, slot=slot ^ 4, handover_count=stale),
                         dict(step, taken=taken, handover_count=stale),
                         dict(fields, slot=slot ^ 2, mispredict=0)):
                s.update_raw(pack_update(word))
    s.drain()

    # Read every entry back, without a handover on the way
    handovers = tracker.handovers
    s.history_preload(PROBE_HISTORY)
    for group in range(18):
        for bank in range(8):
            s.request(probe_address(owners[group], bank, places[group, bank]))
    s.drain()
    assert tracker.handovers == handovers
    s.finish()
    return s


def starve_case():
    """A fill starved by a one-block loop on each bank, timed against the starvation bound."""
    s = Session("starve")
    power_on(s)
    region = 0x2B7
    s.request(address(region, 0x700))
    s.barrier()
    for bank in range(8):
        loop = address(region, 0x150 | bank)
        s.gap_start(DROP_GAP_MIN, DROP_COUNT_MIN)
        s.begin_decoupled([0])
        for number in range(24):
            s.request(loop)
        s.request(address(0x2C00 + bank, 0x150 | ((bank + 1) % 8)))
        for number in range(200):
            s.request(loop)
        s.end_decoupled()
        s.gap_stop()
        s.barrier()
        s.drain()

    # Starve the bimodal updates of a region without a group on each bank
    s.set_fill_enable(False)
    region_b = 0x2E6
    s.history_preload([1, 0] * 128)
    for bank in range(8):
        loop = address(region_b, 0x0A0 | bank)
        s.gap_start(DROP_GAP_MIN, DROP_COUNT_MIN)
        s.begin_decoupled([1, 0], meta_mask=FULL_META & ~slot_mask(1), taken_mask=0xFD)
        first = s.request(loop)
        for number in range(299):
            s.request(loop)
        for number in range(8):
            s.decoupled_update(first, 1)
        s.end_decoupled(updates_first=True)
        s.gap_stop()
        s.drain()
    s.set_fill_enable(True)

    # Starve updates that also allocate in the looping region's group, once the fill
    # for its successor has ended
    s.request(address(region, 0x0C0))
    s.barrier()
    s.exact = False
    group = group_of(s, region)
    count = s.model.tracker.handover_count[group]
    for bank in range(8):
        loop = address(region, 0x0C0 | bank)
        s.gap_start(DROP_GAP_MIN, DROP_COUNT_MIN)
        s.begin_decoupled([1, 0])
        for number in range(300):
            s.request(loop)
        for number in range(8):
            s.decoupled_raw(lambda taken, n=number, b=bank: pack_update(dict(
                bank=b, slot=n, conditional=1, taken=taken, mispredict=1,
                bimodal_index=SPARE_INDEX, bimodal_counter=1, provider_row=127,
                allocation=(b + n) % 4 + 1, allocation_row=GROUP_ROWS * group + n % 7,
                allocation_tag=0x155 ^ (n << 4) ^ b, handover_count=count)))
        s.end_decoupled(updates_first=True)
        s.gap_stop()
        s.drain()
    s.finish()
    return s


RUNS = {
    "workload": workload_case,
    "train": train_case,
    "regions": regions_case,
    "loop": loop_case,
    "hot_bank": hot_bank_case,
    "core_reset": core_reset_case,
    "axi_reset": axi_reset_case,
    "registers": registers_case,
    "fills": fills_case,
    "tracker": tracker_case,
    "groups": groups_case,
    "starve": starve_case,
}


def checksum(words, width, value=0):
    for word in words:
        folded = 0
        for low in range(0, width, 32):
            folded ^= (word >> low) & 0xFFFFFFFF
        value = (value * 31 + folded) & 0xFFFFFFFF
    return value


def seal(session):
    """Put the lengths and checksums of the three files into the final operation."""
    main, axi, records = session.main, session.axi, session.records or [0]
    assert main[-1] >> 124 == 0 and axi[-1] >> 124 == 0
    streams = checksum(axi[:-1], 128, checksum(main[:-1], 128))
    main[-1] |= ((len(main) - 1) | ((len(axi) - 1) << 16) | (len(records) << 32)
                 | (streams << 48) | (checksum(records, 368) << 80))


def write_hex(path, words, width, what):
    digits = width // 4
    with open(path, "w") as out:
        out.write("// Generated by %s (%s); regenerate with: python3 %s\n"
                  % (GENERATOR, what, GENERATOR))
        for word in words:
            out.write("%0*x\n" % (digits, word))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=CASES, help="output folder")
    parser.add_argument("--events", action="store_true", help="print model event counts")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.runs or list(RUNS):
        print("case %s: building" % name, flush=True)
        session = RUNS[name]()
        seal(session)
        base = os.path.join(arguments.out, name)
        write_hex(base + ".main.hex", session.main, 128, "main stream of run " + name)
        write_hex(base + ".axi.hex", session.axi, 128, "AXI stream of run " + name)
        write_hex(base + ".expect.hex", session.records or [0], 368,
                  "expected predictions of run " + name)
        print("case %s: %d main operations, %d AXI operations, %d expected predictions, "
              "%d table states" % (name, len(session.main), len(session.axi),
                                   len(session.records), len(session.worlds)), flush=True)
        if arguments.events:
            bank_events = {}
            for bank in session.model.banks:
                for key, value in bank.events.items():
                    bank_events[key] = bank_events.get(key, 0) + value
            print("  session:", dict(sorted(session.events.items())))
            print("  banks:  ", dict(sorted(bank_events.items())))


if __name__ == "__main__":
    main()
