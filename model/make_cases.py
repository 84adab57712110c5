#!/usr/bin/env python3
"""Zurna-HAG test cases"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from zurna_model import (  # noqa: E402
    LONE_LATENCY, BURST, CHAINS, REORDER_DEPTH, TIME_MASK, IN_ORDER, MAY_DROP, MAY_VANISH, Case, CaseError,
    LANE_LATENCY, TYPE_CONFIG,
    COUNTERS, PACKETS, CONFIG_REPLIES, ERRORS, MASKED, TIME_FAULTS, LANE_DROPS, REORDER_DROPS,
    ID, CHAIN_ENABLE, REORDER_WINDOW, LATENESS_LIMIT, IDLE_TIMEOUT,
    DRIFT_MIN, DEPTH_FACTOR, STATUS, OUTPUT_PEAK, OUTPUT_STAGE_DEPTH, SETTINGS,
    counter_address, table_address, pixel_id, table_word,
)

ALL_CHAINS = (1 << CHAINS) - 1

# figures the testbench prints
FIGURE_THROUGHPUT = 1
FIGURE_LATENCY = 2
FIGURE_LOST = 4


# common steps of the cases
def choose_pixels(rng, count):
    pixels = []
    for chain in range(CHAINS):
        chosen = set()
        while len(chosen) < count:
            chosen.add((rng.randrange(4), rng.randrange(64)))
        pixels.append(sorted(chosen))
    return pixels


def plain_word(rng):
    return table_word(rng.randrange(0, 40), rng.randrange(0x08, 0x60), spare=rng.randrange(128))


def load_table(case, words):
    case.message(f"loading {len(words)} table words")
    for pixel in sorted(words):
        case.write(table_address(pixel), words[pixel])
    case.quiet()


def load_pixels(case, rng, pixels):
    words = {}
    for chain in range(CHAINS):
        for chip, channel in pixels[chain]:
            words[pixel_id(chain, chip, channel)] = plain_word(rng)
    load_table(case, words)
    return words


def settings(case, **values):
    names = {entry[0]: address for address, entry in SETTINGS.items()}
    for name, value in values.items():
        case.write(names[name], value)
    case.quiet()


def stamp_for(case, chain, time):
    reference = case.references[chain]
    if reference is None:
        return time & 0xFFFFFF
    local, reference_time = reference[0], reference[1]
    return (local + ((time - reference_time) & TIME_MASK)) & 0xFFFFFF


def hit(case, chain, time, adc, pixel):
    chip, channel = pixel
    return case.packet(chain, chip, channel, stamp_for(case, chain, time), adc)


def free_pixel(case, rng, chain, time, choices):
    """A pixel of the chain with no hit at this time yet"""
    for pixel in rng.sample(choices, len(choices)):
        if (pixel_id(chain, *pixel), time & TIME_MASK) not in case.keys:
            return pixel
    raise ValueError("no free pixel")


def sync_all(case, rng, time, chains=ALL_CHAINS):
    """Sync the given chains in groups of four, each group with its own local phase"""
    for first in range(0, CHAINS, 4):
        mask = chains & (0xF << first)
        if mask:
            case.sync(mask, rng.randrange(1 << 24), time + case.cycle)
            case.wait(1)


def tile_clock(base, case):
    return (base + case.cycle) & TIME_MASK


# sustained workload
def workload():
    rng = random.Random(11)
    case = Case("workload", drain=2000, seed=11)
    pixels = choose_pixels(rng, 6)
    load_pixels(case, rng, pixels)
    base = 0x0012_3400_0000 - 300

    case.message("sync of all chains")
    sync_all(case, rng, base)
    case.wait(20)

    start = case.cycle
    rounds = 500
    window_start = start + 1500
    window_end = start + 16 * rounds - 200
    case.option("window", window_start, window_end)
    case.option("figures", FIGURE_THROUGHPUT | FIGURE_LOST)
    case.message("every chain at one packet per 16 cycles")
    next_trigger = start + 40
    for index in range(16 * rounds):
        chain = index % 16
        now = tile_clock(base, case)
        if case.cycle >= next_trigger:
            case.trigger(now - 110 - rng.randrange(20))
            next_trigger += 256
        time = now - 300
        if rng.randrange(40) == 0:
            time -= rng.randrange(1, 40)
        hit(case, chain, time, rng.randrange(256), free_pixel(case, rng, chain, time, pixels[chain]))
        if index % 2000 == 1999:
            case.message(f"{index + 1} packets sent")
        case.wait(1)
    case.finish()
    return case


# latency with no chain holding the merge
def latency():
    rng = random.Random(12)
    case = Case("latency", drain=1000, seed=12)
    pixels = choose_pixels(rng, 5)
    load_pixels(case, rng, pixels)
    settings(case, chain_enable=0)
    base = 0x0000_4000_0000
    sync_all(case, rng, base)
    case.wait(20)
    case.option("figures", FIGURE_LATENCY | FIGURE_LOST)

    # Table reads of the same lane run beside the hits, which they must never delay.
    case.message("lone hits, 15 cycles each, with table reads in their lanes")
    case.latency = (15, 15)
    for index in range(3 * CHAINS):
        chain = index % CHAINS
        case.read(table_address(pixel_id(chain ^ 1, *pixels[chain ^ 1][1 + index // CHAINS])))
        case.wait(4 + index % 9)
        hit(case, chain, tile_clock(base, case), rng.randrange(256), pixels[chain][index // CHAINS])
        case.wait(64)

    case.message("both chains of each lane bursting five packets")
    case.latency = (15, 20)
    for lane in range(8):
        for offset in (0, 2, 1):
            first, second = 2 * lane, 2 * lane + 1
            if offset == 1:
                first, second = second, first
            case.read(table_address(pixel_id(first, *pixels[first][4])))
            case.wait(rng.randrange(0, 5))
            for step in range(5 + offset):
                time = tile_clock(base, case)
                if step < 5:
                    hit(case, first, time, rng.randrange(256), pixels[first][step])
                if step >= offset:
                    hit(case, second, time, rng.randrange(256), pixels[second][step - offset])
                case.wait(1)
            case.wait(100)

    case.message("every lane bursting at once")
    case.latency = (0, 0)
    for step in range(5):
        time = tile_clock(base, case)
        for chain in range(CHAINS):
            hit(case, chain, time, rng.randrange(256), pixels[chain][step])
        case.wait(1)
    case.wait(100)

    case.message("bursts at the contract's rate")
    for round_index in range(4):
        for step in range(5):
            time = tile_clock(base, case)
            for chain in range(CHAINS):
                hit(case, chain, time, rng.randrange(256), pixels[chain][step])
            case.wait(1)
        for step in range(3):
            case.wait(15)
            time = tile_clock(base, case)
            for chain in range(CHAINS):
                hit(case, chain, time, rng.randrange(256), pixels[chain][step])
        case.wait(80)
    case.finish()
    return case


def contract_schedule(count, start=0):
    """Earliest cycles at which a chain can send count packets within the input contract"""
    cycles = []
    cycle = start
    while len(cycles) < count:
        if all(len(cycles) - first + 1 <= BURST + (cycle - cycles[first] + 1) // 16
               for first in range(len(cycles))):
            cycles.append(cycle)
        cycle += 1
    return cycles


def contend(case, rng, pixels, plan):
    """Send each chain's planned packets, given as cycle from now and time, then drain"""
    # Wait first, because the contract counts over case cycles, which stop
    # during the drain before.
    case.wait(100)
    case.contended = True
    last = max(cycle for packets in plan.values() for cycle, _ in packets)
    for offset in range(last + 1):
        for chain in sorted(plan):
            for step, (cycle, time) in enumerate(plan[chain]):
                if cycle == offset:
                    hit(case, chain, time, rng.randrange(256), pixels[chain][step % len(pixels[chain])])
        case.wait(1)
    case.contended = False
    case.drain()


# latency bound of 20 + k, with k counted by the testbench at the output
def contention():
    rng = random.Random(20)
    case = Case("contention", drain=1000, seed=20)
    pixels = choose_pixels(rng, 6)
    load_pixels(case, rng, pixels)
    settings(case, chain_enable=0)
    base = 0x0000_A000_0000
    sync_all(case, rng, base)
    case.trigger(tile_clock(base, case) - 100)
    case.wait(20)
    case.hold = 300

    # Serve each chain alone first, so that every lane next takes its even
    # chain first whatever its turn after the reset.
    case.message("one lone hit on every chain")
    case.latency = (15, 15)
    for chain in range(CHAINS):
        hit(case, chain, tile_clock(base, case), rng.randrange(256), pixels[chain][0])
        case.wait(30)
    case.drain()

    case.message("sixteen chains in one cycle at equal times, even chains first in each lane")
    now = tile_clock(base, case) + 100
    contend(case, rng, pixels, {chain: [(0, now)] for chain in range(CHAINS)})

    case.message("lone hits on the even chains, then sixteen chains at equal times, odd chains first")
    for chain in range(0, CHAINS, 2):
        hit(case, chain, tile_clock(base, case), rng.randrange(256), pixels[chain][1])
        case.wait(30)
    case.drain()
    now = tile_clock(base, case) + 100
    contend(case, rng, pixels, {chain: [(0, now)] for chain in range(CHAINS)})
    case.latency = (0, 0)

    case.message("every chain at the contract's limit, equal times")
    now = tile_clock(base, case) + 100
    contend(case, rng, pixels, {chain: [(cycle, now + cycle) for cycle in contract_schedule(12)]
                                for chain in range(CHAINS)})

    # Chains that start late or carry later times wait at the merge, where a
    # full buffer may drop a hit as a reorder drop.
    case.message("every chain at the contract's limit, chain 15 starting first")
    case.flags = MAY_DROP
    now = tile_clock(base, case) + 100
    contend(case, rng, pixels, {chain: [(cycle, now + cycle)
                                        for cycle in contract_schedule(8, 2 * (CHAINS - 1 - chain))]
                                for chain in range(CHAINS)})

    case.message("every chain at the contract's limit, times staggered within each cycle")
    now = tile_clock(base, case) + 100
    ranks = rng.sample(range(CHAINS), CHAINS)
    contend(case, rng, pixels, {chain: [(cycle, now + CHAINS * cycle + ranks[chain])
                                        for cycle in contract_schedule(8)]
                                for chain in range(CHAINS)})
    base += CHAINS * contract_schedule(8)[-1]

    case.message("both chains of every lane at the contract's limit, one behind the other")
    now = tile_clock(base, case) + 100
    plan = {}
    for lane in range(CHAINS // 2):
        leader = 2 * lane + lane % 2
        plan[leader] = [(cycle, now + cycle) for cycle in contract_schedule(8)]
        plan[leader ^ 1] = [(cycle, now + cycle) for cycle in contract_schedule(8, 1 + lane % 4)]
    contend(case, rng, pixels, plan)
    case.flags = 0

    case.message("every chain at the contract's limit for 400 cycles, equal times")
    now = tile_clock(base, case) + 100
    contend(case, rng, pixels, {chain: [(cycle, now + cycle) for cycle in contract_schedule(30)]
                                for chain in range(CHAINS)})
    case.finish()
    return case


def lateness(order):
    """Largest number of places a hit arrives after a later hit"""
    worst = 0
    for position, value in enumerate(order):
        for earlier in range(position):
            if order[earlier] > value:
                worst = max(worst, position - earlier)
                break
    return worst


def late_order(rng, count, depth):
    """Arrival order of count sorted hits, none more than depth places late"""
    order = list(range(count))
    position = 2
    while position + 2 * depth + 3 <= count:
        span = rng.randrange(2, depth + 2)
        segment = order[position:position + span]
        style = rng.randrange(3)
        if style == 0:
            segment = segment[1:] + segment[:1]
        elif style == 1:
            segment = segment[::-1]
        else:
            rng.shuffle(segment)
        order[position:position + span] = segment
        position += span + rng.randrange(0, 4)
    start = count - depth - 2
    order[start:start + depth + 1] = order[start + 1:start + depth + 1] + [order[start]]
    if lateness(order) != depth:
        raise ValueError("late order construction")
    return order


# ordering rule, DR-1 and DR-2, merge deadlock, rates and time wrap
def ordering():
    rng = random.Random(13)
    case = Case("ordering", drain=3000, seed=13)
    pixels = choose_pixels(rng, 6)
    load_pixels(case, rng, pixels)

    # Start every chain's hold before any point has left since the reset, so
    # that no start term is valid yet. The times lie in the upper half of the
    # time range, which is before 0, so a term left over from reset would
    # release every head at once.
    case.message("every chain starts to hold before the first point leaves")
    base_r = 0x88_0000_0000
    settings(case, reorder_window=100, lateness_limit=0xFFFFFFFF, idle_timeout=1000)
    case.sync(ALL_CHAINS, 0x234567, base_r)
    case.wait(10)
    case.hold = 2000
    case.flags = IN_ORDER
    for chain in range(CHAINS):
        time = base_r + 20000 - 1000 * chain
        hit(case, chain, time, rng.randrange(256), pixels[chain][0])
        case.wait(20)
        hit(case, chain, time - 10, rng.randrange(256), pixels[chain][1])
        case.wait(20)
    for chain in range(CHAINS):
        hit(case, chain, base_r + 50000 + chain, rng.randrange(256), pixels[chain][2])
        case.wait(1)
    case.drain()

    base_a = 0x90_0000_0000
    settings(case, reorder_window=0xFFFFFFFF, lateness_limit=0xFFFFFFFF, idle_timeout=64)
    case.sync(ALL_CHAINS, 0x123456, base_a)
    case.wait(10)
    case.hold = 2000
    case.flags = IN_ORDER
    for chain in range(CHAINS):
        count = 80 if chain == 0 else 24
        case.message(f"chain {chain}, hits up to {REORDER_DEPTH} places late")
        order = late_order(rng, count, REORDER_DEPTH)
        first = base_a + 1000 + 4000 * chain
        for index, rank in enumerate(order):
            hit(case, chain, first + 37 * rank, rng.randrange(256), pixels[chain][index % 6])
            case.wait((4, 28, 16, 16, 16, 16, 16)[index % 7])
        case.wait(80)
    case.drain()

    case.message("two chains whose bounds move only by pushes")
    base_a2 = base_a + 0x100000
    case.sync(0x0003, 0x654321, base_a2)
    case.wait(10)
    for index in range(40):
        hit(case, 0, base_a2 + 16 * index, rng.randrange(256), pixels[0][index % 6])
        case.wait(8)
        hit(case, 1, base_a2 + 16 * index + 8, rng.randrange(256), pixels[1][index % 6])
        case.wait(8)
    case.drain()

    # Each chain's pushed hit waits for the next push of the chain before it,
    # which comes a sixteenth of a period before the chain's own next push.
    case.message("sixteen chains whose bounds move only by pushes")
    settings(case, idle_timeout=400)
    base_p = (base_a2 + 0x1000000) | 0xFFC000
    case.sync(ALL_CHAINS, 0x0F0F0F, base_p)
    case.wait(10)
    for index in range(16 * 12):
        chain = index % 16
        hit(case, chain, base_p + 16 * index, rng.randrange(256), pixels[chain][index // 16 % 6])
        case.wait(16)
    case.drain()

    case.message("slow chain frees hits at two merge levels")
    base_b = 0xD0_0000_1000
    settings(case, reorder_window=150, idle_timeout=256)
    case.sync(0x000F, 0x000100, base_b)
    case.wait(10)
    schedule = [(0, 50), (1, 40), (2, 60), (3, 30), (2, 100), (2, 300), (0, 200), (0, 400),
                (1, 380), (3, 240), (3, 400)]
    for chain, time in schedule:
        hit(case, chain, base_b + time, rng.randrange(256), pixels[chain][0 if time < 200 else 1])
        case.wait(10)
    case.drain()

    case.message("slow chain frees hits at every merge level")
    base_c = base_b + 0x10000
    case.sync(ALL_CHAINS, 0x400000, base_c)
    case.wait(4)
    for chain in range(CHAINS):
        hit(case, chain, base_c + chain, rng.randrange(256), pixels[chain][0])
        case.wait(1)
    for step in range(3):
        for chain in range(CHAINS - 1):
            time = base_c + 100 + 13 * chain + 110 * step
            hit(case, chain, time, rng.randrange(256), pixels[chain][1 + step])
            case.wait(1)
        case.wait(1)
    for chain in range(CHAINS - 1):
        hit(case, chain, base_c + 600 + chain, rng.randrange(256), pixels[chain][4])
        case.wait(1)
    case.wait(40)
    hit(case, 15, base_c + 1000, rng.randrange(256), pixels[15][1])
    case.drain()

    case.message("merge must not stop on a late waking chain")
    base_d = base_c + 0x10000
    settings(case, reorder_window=0, lateness_limit=0xFFFFFFFF, chain_enable=0x000F)
    case.sync(0x000F, 0x000800, base_d)
    case.wait(10)
    hit(case, 2, base_d + 5, rng.randrange(256), pixels[2][2])
    case.wait(20)
    hit(case, 0, base_d + 11, rng.randrange(256), pixels[0][2])
    case.wait(16)
    hit(case, 0, base_d + 12, rng.randrange(256), pixels[0][3])
    case.wait(24)
    case.flags = 0
    hit(case, 1, base_d + 9, rng.randrange(256), pixels[1][2])
    case.flags = IN_ORDER
    case.wait(20)
    hit(case, 2, base_d + 10, rng.randrange(256), pixels[2][3])
    case.drain()

    case.wait(1100)
    # keep a chain's backlog within lateness_limit below the buffer depth, so nothing is pushed
    case.message("chains at different rates, lateness_limit 40")
    base_e = base_d + 0x10000
    settings(case, reorder_window=100000, lateness_limit=40, idle_timeout=1000, chain_enable=0x0003)
    case.sync(0x0003, 0x7FFFF0, base_e)
    case.wait(10)
    start = case.cycle
    for index in range(200):
        now = base_e + case.cycle - start
        hit(case, 0, now, rng.randrange(256), pixels[0][index % 6])
        if index % 10 == 5:
            case.wait(3)
            hit(case, 1, now + 3 - rng.randrange(12), rng.randrange(256), pixels[1][index % 6])
            case.wait(13)
        else:
            case.wait(16)
    case.drain()

    case.message("tile time wraps during traffic")
    base_f = 0xFF_FFFF_FE00
    settings(case, reorder_window=0, lateness_limit=0, idle_timeout=256, chain_enable=ALL_CHAINS)
    case.hold = 64
    sync_all(case, rng, base_f - case.cycle)
    case.wait(8)
    start = case.cycle
    for index in range(640):
        time = (base_f + 2 * index) & TIME_MASK
        if index % 48 == 0:
            case.trigger(time + 40)
        hit(case, index % 16, time, rng.randrange(256), rng.choice(pixels[index % 16]))
        case.wait(1)
    case.drain()

    merge_floors(case, rng, pixels, 0x08_0000_0000)
    case.drain()

    # Give the chains their first hits from chain 15 down, each later than
    # all before, so that every node of the newest-time tree sees a left side
    # with no hit yet. The times lie before 0, the reset value of a newest
    # time, so a left side taken as valid would become the latest of all.
    case.message("first hits from chain 15 down after a reset, lateness term only")
    case.reset_core(200)
    base_n = 0xA0_0000_0000
    settings(case, reorder_window=0xFFFFFFFF, lateness_limit=100, idle_timeout=1000)
    case.sync(ALL_CHAINS, 0x3C3C3C, base_n)
    case.wait(10)
    case.flags = IN_ORDER

    # Each chain's hits leave once the next chain's first hit moves the
    # lateness term past them.
    case.latency = (15, 100)
    for step, chain in enumerate(range(CHAINS - 1, -1, -1)):
        time = base_n + 1000 * (step + 1)
        hit(case, chain, time, rng.randrange(256), pixels[chain][0])
        case.wait(20)
        hit(case, chain, time - 10, rng.randrange(256), pixels[chain][1])
        case.wait(40)
    case.latency = (0, 0)
    hit(case, CHAINS - 1, base_n + 1000 * (CHAINS + 2), rng.randrange(256), pixels[CHAINS - 1][2])
    case.flags = 0
    case.finish()
    return case


# references, lifetime and rebase
def references():
    rng = random.Random(14)
    case = Case("references", drain=2000, seed=14)
    pixels = choose_pixels(rng, 4)
    load_pixels(case, rng, pixels)

    case.message("chains 8 to 15 enabled before their first sync")
    base = 0x0000_2000_0000
    settings(case, reorder_window=0xFFFFFFFF, lateness_limit=40)
    case.sync(0x00FF, 0x345678, base + case.cycle)
    case.wait(10)
    local = [rng.randrange(1 << 24) for _ in range(CHAINS)]
    case.flags = IN_ORDER
    for index in range(16 * 150):
        chain = index % 16
        if index == 16 * 100:
            case.sync(0xFF00, 0x00FFF0, base + case.cycle)
        time = base + case.cycle
        if case.references[chain] is None:
            case.packet(chain, *pixels[chain][index % 4], (local[chain] + case.cycle) & 0xFFFFFF,
                        rng.randrange(256))
        else:
            hit(case, chain, time, rng.randrange(256), pixels[chain][index % 4])
        case.wait(1)
    case.flags = 0
    case.drain()
    case.check_counters()
    case.quiet()

    # Sync the chains one cycle apart, so that each chain meets its own
    # lifetime in its own three cycles.
    case.message("reference_lifetime less one, exactly and plus one, on every chain")
    lifetime = 1000
    settings(case, reorder_window=0, lateness_limit=0, reference_lifetime=lifetime)
    base = 0x0000_3000_0000
    synced = case.cycle
    for chain in range(CHAINS):
        case.sync(1 << chain, 0x100000 + 0x1111 * chain, base + case.cycle)
        case.wait(1)
    case.wait(synced + lifetime - 1 - case.cycle)
    for _ in range(CHAINS + 2):
        for chain in range(CHAINS):
            step = case.cycle - synced - chain - (lifetime - 1)
            if 0 <= step < 3:
                hit(case, chain, base + case.cycle + 500, rng.randrange(256), pixels[chain][step])
        case.wait(1)
    case.wait(40)
    sync_all(case, rng, base)
    for chain in range(CHAINS):
        hit(case, chain, base + case.cycle + 500, rng.randrange(256), pixels[chain][3])
        case.wait(1)
    case.wait(40)

    case.message("local timestamp wraps inside the lifetime")
    settings(case, reference_lifetime=0x007FFC00)
    base = 0x0000_3100_0000
    case.sync(0x0020, 0xFFFF00, base)
    case.wait(30)
    for stamp in (0xFFFFF0, 0x000010, 0x000400, 0xFFFE00, 0x7FFE00, 0x7FFF00, 0x800000):
        case.packet(5, *pixels[5][stamp % 4], stamp, rng.randrange(256))
        case.wait(20)

    case.message("sync at the same edge as a packet")
    base = 0x0000_3200_0000
    case.sync(0x00C0, 0x001000, base)
    case.wait(20)
    hit(case, 6, base + 2000, rng.randrange(256), pixels[6][0])
    case.wait(1)
    case.sync(0x0040, 0x002000, base + 2000)
    hit(case, 6, base + 2020, rng.randrange(256), pixels[6][1])
    hit(case, 7, base + 2030, rng.randrange(256), pixels[7][0])
    case.wait(1)
    hit(case, 6, base + 2040, rng.randrange(256), pixels[6][2])
    case.wait(30)
    case.sync(0x0000, 0x003000, base + 9000)
    hit(case, 7, base + 2060, rng.randrange(256), pixels[7][1])
    case.wait(30)

    case.message("a chain with an expired reference and no good hit does not hold")
    base = 0x0000_3300_0000
    settings(case, reorder_window=48, lateness_limit=0xFFFFFFFF, reference_lifetime=1000)
    case.sync(0x0200, 0x0C0000, base + case.cycle)
    case.wait(1100)
    case.sync(0x0007, 0x111111, base + case.cycle)
    case.wait(10)
    for index in range(16 * 40):
        chain = index % 16
        if chain < 3:
            case.flags = IN_ORDER
            hit(case, chain, base + case.cycle, rng.randrange(256), pixels[chain][index // 16 % 4])
            case.flags = 0
        elif chain == 9:
            case.packet(9, *pixels[9][index // 16 % 4], (0x0C0000 + case.cycle) & 0xFFFFFF,
                        rng.randrange(256))
        case.wait(1)
    case.drain()

    # Put the raw stamps after the holding chain's bound, so that only the
    # fault lets them leave at once. Every chain first steps halfway there,
    # because the block orders only times less than 2^39 ticks apart.
    case.message("faulted hits of a holding chain leave at once")
    settings(case, reference_lifetime=0x007FFC00)
    base = 0x40_0000_0000
    sync_all(case, rng, base)
    for chain in range(CHAINS):
        hit(case, chain, base + case.cycle, rng.randrange(256), pixels[chain][2])
        case.wait(1)
    case.drain()
    base = 0x80_1000_0000
    settings(case, reference_lifetime=1000)
    settings(case, idle_timeout=1500)
    case.sync(0x0400, 0x0D0000, base + case.cycle)
    case.wait(20)
    hit(case, 10, base + case.cycle, rng.randrange(256), pixels[10][0])
    case.wait(1100)
    case.latency = (15, 20)
    for index in range(6):
        case.packet(10, *pixels[10][1 + index % 3], (0x0D0000 + case.cycle) & 0xFFFFFF,
                    rng.randrange(256))
        case.wait(40)
    case.latency = (0, 0)
    case.drain()

    case.finish()
    return case


# packet errors, masks, saturation and bursts beyond the contract
def errors():
    rng = random.Random(15)
    case = Case("errors", drain=2000, seed=15)
    pixels = choose_pixels(rng, 4)
    words = load_pixels(case, rng, pixels)
    masked = {}
    for chain in range(CHAINS):
        chip, channel = pixels[chain][3]
        masked[chain] = (chip, channel)
        case.write(table_address(pixel_id(chain, chip, channel)),
                   table_word(10, 0x20, mask=1, spare=chain))
    chip, channel = pixels[2][2]
    case.write(table_address(pixel_id(2, chip, channel)), table_word(0, 0xFFFF, spare=0x55))
    chip, channel = pixels[11][2]
    case.write(table_address(pixel_id(11, chip, channel)), table_word(200, 0x7FF0))
    case.quiet()

    case.message("a time fault on every chain before its first sync")
    for chain in range(CHAINS):
        case.packet(chain, *pixels[chain][0], rng.randrange(1 << 24), rng.randrange(256))
        case.wait(2)
    case.wait(40)

    base = 0x0000_5000_0000
    sync_all(case, rng, base)
    case.wait(10)

    # The first five rounds give every chain each kind of packet once.
    case.message("parity errors, configuration replies, invalid types and masked pixels")
    for index in range(16 * 40):
        chain = index % 16
        choice = index // 16 if index < 16 * 5 else rng.randrange(10)
        time = base + case.cycle
        stamp = stamp_for(case, chain, time)
        chip, channel = pixels[chain][index // 16 % 3]
        if choice == 0:
            case.packet(chain, chip, channel, stamp, rng.randrange(256), parity_ok=False)
        elif choice == 1:
            case.packet(chain, chip, channel, stamp, rng.randrange(256), kind=TYPE_CONFIG)
        elif choice == 2:
            case.packet(chain, chip, channel, stamp, rng.randrange(256), kind=rng.choice((0, 3)))
        elif choice == 3:
            case.packet(chain, chip, channel, stamp, rng.randrange(256), kind=TYPE_CONFIG,
                        parity_ok=False)
        elif choice == 4:
            case.packet(chain, *masked[chain], stamp, rng.randrange(256))
        elif choice == 5:
            case.packet(chain, chip | rng.randrange(64) << 2, channel, stamp, rng.randrange(256),
                        reserved=rng.randrange(1 << 15))
        else:
            case.packet(chain, chip, channel, stamp, rng.randrange(256))
        case.wait(1)
    case.wait(40)
    case.drain()
    case.check_counters()
    case.quiet()

    case.message("charge below the pedestal and saturated")
    for adc in (0, 1, 17, 128, 199, 200, 201, 255):
        hit(case, 11, base + case.cycle, adc, pixels[11][2])
        case.wait(16)
        hit(case, 2, base + case.cycle, adc, pixels[2][2])
        case.wait(16)

    case.message("bursts beyond the contract on chains 4, 9 and 14")
    case.wait(100)
    for step in range(12):
        time = base + case.cycle
        hit(case, 4, time, rng.randrange(256), pixels[4][step % 3])
        if step < 5:
            hit(case, 5, time, rng.randrange(256), pixels[5][step % 3])
        if step < 8:
            hit(case, 9, time, rng.randrange(256), pixels[9][step % 3])
        case.wait(1)
    case.wait(100)
    for step in range(60):
        hit(case, 14, base + case.cycle, rng.randrange(256), pixels[14][step % 3])
        if step % 4 == 0:
            hit(case, 15, base + case.cycle, rng.randrange(256), pixels[15][step % 3])
        case.wait(4)
    case.wait(100)

    # A table access waits at most 16 cycles for a busy lane, so each read
    # ends long before its burst does. It reads a masked word, which no hit
    # of the burst may take. One chain bursts at a time, so that its lane
    # grants only that chain whatever its turn.
    case.message("each chain sending every cycle, with a table read in its lane")
    for chain in range(CHAINS):
        for step in range(60):
            hit(case, chain, base + case.cycle, rng.randrange(256), pixels[chain][step % 3])
            if step == 4:
                case.read(table_address(pixel_id(chain, *masked[chain])), limit=20)
            case.wait(1)
        case.wait(40)
    case.quiet()

    case.message("table word rewritten during traffic")
    chip, channel = pixels[8][0]
    target = pixel_id(8, chip, channel)
    for step in range(40):
        if step == 20:
            case.write(table_address(target), table_word(3, 0x30, spare=0x11))
            case.read(table_address(target))
        hit(case, 8, base + case.cycle, rng.randrange(256), pixels[8][0])
        case.wait(16)
    case.wait(100)

    # Both queues of each lane fill, and each then pops and takes a hit in
    # the same cycle while its partner's arrivals overflow.
    case.message("both chains of every lane beyond the contract")
    for step in range(32):
        time = base + case.cycle
        for chain in range(CHAINS):
            hit(case, chain, time, rng.randrange(256), pixels[chain][step % 3])
        case.wait(1)
    case.drain()
    case.quiet()

    # Clear half of the counters first, so that each clear is seen to leave
    # its neighbours alone.
    case.message("every counter of every chain cleared by a write")
    case.check_counters()
    for half in (0, 1):
        for chain in range(CHAINS):
            for counter in range(COUNTERS):
                if (chain + counter) % 2 != half:
                    continue
                if counter in (LANE_DROPS, REORDER_DROPS):
                    case.clear_drops(chain, (counter,))
                else:
                    case.write(counter_address(chain, counter), rng.randrange(1 << 32))
        case.check_counters(counters=range(COUNTERS))
        case.quiet()
    case.finish()
    return case


# output stalls and a full FIFO
def stalls():
    rng = random.Random(16)
    case = Case("stalls", drain=3000, seed=16)
    pixels = choose_pixels(rng, 4)
    load_pixels(case, rng, pixels)
    base = 0x0000_6000_0000
    sync_all(case, rng, base)
    case.wait(10)

    case.message("sp_ready three cycles in four")
    case.ready(2, 192)
    for index in range(1600):
        chain = index % 16
        hit(case, chain, base + case.cycle + rng.randrange(-4, 5), rng.randrange(256),
            pixels[chain][index // 16 % 4])
        case.wait(2)
    case.drain()

    case.message("sp_ready toggling every cycle")
    case.ready(3)
    for index in range(800):
        chain = index % 16
        hit(case, chain, base + case.cycle, rng.randrange(256), pixels[chain][index // 16 % 4])
        case.wait(3)
    case.ready(1)
    case.drain()

    case.message("sp_ready low until the FIFO is full")
    case.ready(0)
    case.hold = 100000
    case.flags = MAY_DROP
    for index in range(16 * 60):
        chain = index % 16
        if index == 16 * 55:
            case.read_range(STATUS, 512, 516, 0x3FF)
            case.read(STATUS, 0xFFFF0000, mask=0xFFFF0000)
        hit(case, chain, base + case.cycle, rng.randrange(256), pixels[chain][index // 16 % 4])
        case.wait(1)
    case.wait(200)
    case.ready(1)
    case.flags = 0
    case.drain()
    case.wait(400)
    case.read(STATUS, 0)
    case.quiet()

    case.message("short stalls under full load")
    case.hold = 400
    for index in range(16 * 80):
        chain = index % 16
        if index % 97 == 0:
            case.ready(0)
        if index % 97 == 20:
            case.ready(1)
        hit(case, chain, base + case.cycle, rng.randrange(256), pixels[chain][index // 16 % 4])
        case.wait(1)
    case.ready(1)
    case.finish()
    return case


# register map, triggers, depth and settings
def registers():
    rng = random.Random(17)
    case = Case("registers", drain=2000, seed=17)

    case.message("reset values and register map")
    case.read(ID)
    for address in SETTINGS:
        case.read(address)
    case.read(STATUS, 0)
    for chain in range(CHAINS):
        for counter in range(8):
            case.read(counter_address(chain, counter))
    for address in (0x0028, 0x003C, 0x00FC, 0x0300, 0x4000, 0x7FFC, 0xC000, 0xFFFC):
        case.read(address)
    for address in SETTINGS:
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    for address in SETTINGS:
        case.write(address, 0x5A5A5A5A)
        case.read(address | 3)
    case.write(ID, 0)
    case.read(ID)
    case.write(STATUS, 0xFFFFFFFF)
    case.read(STATUS, 0)
    case.write(0x0028, 0x12345678)
    case.read(0x0028)
    case.write(0xC000, 0x12345678)
    case.read(0xC000)
    for address, entry in SETTINGS.items():
        case.write(address, entry[2])
    case.write(CHAIN_ENABLE | 2, 0x00001234)
    case.read(CHAIN_ENABLE)
    case.write(CHAIN_ENABLE, SETTINGS[CHAIN_ENABLE][2])
    case.quiet()

    case.message("table words of every lane")
    pixels = choose_pixels(rng, 3)
    words = load_pixels(case, rng, pixels)
    extremes = {0x000: 0xFFFFFFFF, 0xFFF: 0x80000001, 0x7C0: 0x5555AAAA, 0x83F: 0xAAAA5555}
    for pixel, word in extremes.items():
        case.write(table_address(pixel), word)
    for pixel in list(words)[::5] + list(extremes):
        case.read(table_address(pixel))
    case.read(table_address(0xFFF) + 1)
    load_pixels(case, rng, pixels)
    case.quiet()

    case.message("triggers kept in arrival order")
    base = 0x0000_7000_0000
    settings(case, chain_enable=0)
    sync_all(case, rng, base - case.cycle)
    case.wait(10)
    for offset in (100, 300, 200, 50):
        case.trigger(base + offset)
        case.wait(3)
    case.wait(20)
    for chain, offset in enumerate((20, 49, 50, 60, 99, 100, 150, 199, 200, 250, 299, 300, 400,
                                    80000, 9000, 7)):
        hit(case, chain, base + offset, rng.randrange(256), pixels[chain][0])
        case.wait(1)
    case.wait(100)
    case.trigger(base + 500)
    case.wait(20)
    for chain, offset in enumerate((20, 49, 50, 60, 99, 100, 150, 199, 200, 250, 299, 300, 400,
                                    80000, 9000, 700)):
        hit(case, chain, base + offset, rng.randrange(256), pixels[chain][1])
        case.wait(1)
    case.drain()

    case.message("drift window and depth factor")
    for factor, drift_min, drift_max in ((0x7FFF, 0, 0xFFFFFF), (0x0001, 100, 5000),
                                         (0x0180, 0x1000, 0x1000), (0x4321, 0xFFFFFF, 0xFFFFFF)):
        settings(case, depth_factor=factor, drift_min=drift_min, drift_max=drift_max)
        base += 0x1000000
        sync_all(case, rng, base - case.cycle)
        case.trigger(base)
        case.wait(20)
        for index, drift in enumerate((0, 1, 99, 100, 101, 0xFFF, 0x1000, 0x1001, 4999, 5000, 5001,
                                       0x123456, 0xFFFFFE, 0xFFFFFF)):
            chain = index % 16
            hit(case, chain, base + drift, rng.randrange(256), pixels[chain][index // 16 + 2])
            case.wait(3)
        case.wait(100)
    case.drain()

    case.message("depth factor written during traffic")
    base += 0x1000000
    settings(case, depth_factor=0x100, drift_min=0, drift_max=0xFFFFFF)
    sync_all(case, rng, base - case.cycle)
    case.trigger(base)
    case.wait(20)
    for index in range(300):
        if index == 150:
            case.write(DEPTH_FACTOR, 0x0200)
        chain = index % 16
        hit(case, chain, base + 10 * index, rng.randrange(256), pixels[chain][index // 16 % 3])
        case.wait(4)
    case.drain()
    case.quiet()

    case.message("holding chains in status")
    case.wait(3000)
    settings(case, chain_enable=ALL_CHAINS, idle_timeout=2000, depth_factor=0x100)
    base += 0x1000000
    sync_all(case, rng, base - case.cycle)
    case.trigger(base)
    case.wait(20)
    for chain in (1, 4, 9, 14):
        hit(case, chain, base + chain, rng.randrange(256), pixels[chain][0])
        case.wait(1)
    case.wait(40)
    case.read(STATUS, 0x42120000)
    settings(case, chain_enable=0x4202)
    case.wait(10)
    case.read(STATUS, 0x42020000)
    case.quiet()
    settings(case, idle_timeout=0x100, chain_enable=ALL_CHAINS)
    case.wait(400)
    case.read(STATUS, 0)
    case.drain()

    # Configuration replies never reach a lane, so a chain can send them every
    # cycle. reg_rdata must hold while reg_ack is high as the count moves on.
    case.message("counter reads while the counter moves")
    chip, channel = pixels[5][0]
    for index in range(400):
        if index % 80 == 10:
            case.read(counter_address(5, 1), 0, 0, 0)
        case.packet(5, chip, channel, index, index & 0xFF, kind=TYPE_CONFIG)
        case.wait(1)
    case.wait(20)
    case.quiet()
    case.check_counters(chains=(5,))

    case.message("counters cleared by a write")
    case.check_counters()
    case.write(counter_address(3, 7), 0)
    case.write(counter_address(12, 7), 0)
    case.check_counters(chains=(3, 12))
    for chain in range(CHAINS):
        case.write(counter_address(chain, 0), rng.randrange(1 << 32))
    case.check_counters()
    case.quiet()
    case.finish()
    return case


# both resets, alone, together and across register transfers
def resets():
    rng = random.Random(18)
    case = Case("resets", drain=2000, seed=18)
    pixels = choose_pixels(rng, 4)
    load_pixels(case, rng, pixels)
    base = 0x0000_8000_0000

    def traffic(count, offset=0):
        for index in range(count):
            chain = (index + offset) % 16
            hit(case, chain, base + case.cycle, rng.randrange(256),
                pixels[chain][index // 16 % 4])
            case.wait(1)

    sync_all(case, rng, base)
    case.wait(10)
    case.message("traffic, then rst_n alone")
    traffic(800)
    case.reset_core(200)
    case.message("sync and packet at the fifth edge after rst_n rises")
    case.sync(ALL_CHAINS, 0x0ABCDE, base + case.cycle)
    traffic(400, 3)
    case.drain()
    case.check_counters()
    case.quiet()

    case.message("reg_rst_n alone during traffic, request at the fifth reg_clk edge")
    for index in range(640):
        chain = index % 16
        if index == 100:
            case.reset_register_side(200)
            case.read(ID)
            case.read(counter_address(3, 0), 0, 0x7FFFFFFF, 0)
        if index == 400:
            case.write(REORDER_WINDOW, 0x777)
            case.reset_register_side(200)
            case.read(REORDER_WINDOW)
        hit(case, chain, base + case.cycle, rng.randrange(256), pixels[chain][index // 16 % 4])
        case.wait(1)
    case.drain()
    case.quiet()

    case.message("rst_n and reg_rst_n together during traffic")
    traffic(300)
    case.reset_core(200, register_side=True)
    case.read(ID)
    case.message("packet at the fifth edge with no sync since reset")
    case.packet(9, *pixels[9][0], 0x00ABCD, 77)
    case.wait(16)
    case.sync(ALL_CHAINS, 0x000000, base + case.cycle)
    traffic(300)
    case.drain()
    case.check_counters()
    case.quiet()

    case.message("rst_n in each cycle of a register transfer")
    for lead in range(-3, 10):
        value = 0x1000 + lead
        phase = (0, 13, 18, 7)[lead % 4]
        case.write(REORDER_WINDOW, 0x55)
        case.quiet()
        case.transfer_reset(0, lead, 200, phase, True, REORDER_WINDOW, value,
                            value, value if lead < 0 else 0)
        case.read(REORDER_WINDOW, value, value if lead < 0 else 0)
        case.write(LATENESS_LIMIT, 0x66 + lead)
        case.quiet()
        case.transfer_reset(0, lead, 200, phase, False, LATENESS_LIMIT, 0,
                            0x66 + lead if lead >= 0 else 0, 0)
        case.read(LATENESS_LIMIT, 0)
        case.quiet()

    case.message("reg_rst_n in each cycle of a register transfer")
    for lead in range(0, 10):
        value = 0x2000 + lead
        phase = (7, 0, 18, 13)[lead % 4]
        case.write(IDLE_TIMEOUT, 0x300)
        case.quiet()
        case.transfer_reset(1, lead, 200, phase, True, IDLE_TIMEOUT, value, 0, 0)
        case.read(IDLE_TIMEOUT, 0x300, value)
        case.transfer_reset(1, lead, 200, phase, False, ID, 0, 0, 0)
        case.read(ID)
        case.quiet()

    case.message("both resets in each cycle of a register transfer")
    for lead in range(0, 10, 3):
        case.transfer_reset(2, lead, 200, 5, True, DRIFT_MIN, 0x1234, 0, 0)
        case.read(DRIFT_MIN, 0, 0x1234)
        case.write(DRIFT_MIN, 0)
        case.quiet()

    case.message("settings and counters return to their reset values")
    for address, entry in SETTINGS.items():
        case.write(address, ~entry[2])
    case.quiet()
    case.reset_core(200)
    for address in SETTINGS:
        case.read(address)
    case.check_counters(counters=range(COUNTERS))
    case.quiet()

    case.message("traffic after the reset tests")
    settings(case, idle_timeout=0x100)
    sync_all(case, rng, base)
    traffic(400)
    case.finish()
    return case


# random settings and traffic
def mixed():
    rng = random.Random(19)
    case = Case("mixed", drain=3000, seed=19)
    pixels = choose_pixels(rng, 4)
    load_pixels(case, rng, pixels)
    base = 0x0000_9000_0000
    sync_all(case, rng, base)
    case.wait(10)
    case.hold = 3000
    for section in range(4):
        window = rng.choice((0, 40, 200, 0xFFFFFFFF))
        lateness = rng.choice((0, 64, 150))
        enable = rng.randrange(1 << 16)
        case.message(f"reorder_window {window:x}, lateness_limit {lateness}, chain_enable {enable:04x}")
        settings(case, reorder_window=window, lateness_limit=lateness, chain_enable=enable,
                 idle_timeout=rng.choice((64, 300)))
        case.ready(2, rng.choice((160, 230, 256)))
        case.flags = MAY_DROP
        active = [chain for chain in range(CHAINS) if rng.random() < 0.8]
        case.trigger(base + case.cycle - 400)
        case.wait(20)
        for index in range(700):
            chain = active[index % len(active)]
            time = base + case.cycle - 200 + rng.randrange(-60, 61)
            hit(case, chain, time, rng.randrange(256), free_pixel(case, rng, chain, time, pixels[chain]))
            case.wait(rng.choice((1, 1, 2)))
        case.flags = 0
        case.ready(1)
        case.drain()
    case.finish()
    return case


def merge_scenarios(rng, holders):
    """Holder, waiter and third chain of each scenario

    The holder and the waiter sit on the two sides of each node above the
    holder. The third chain lies outside that node, or beside the holder
    under the root. It must share no merge stage with the waiter, because a
    stage that holds the waiter's later hit would make it follow."""
    scenarios = []
    for holder in holders:
        leaf = CHAINS + holder
        for level in range(1, 5):
            node = leaf >> level
            side = (leaf >> (level - 1)) & 1
            other = 2 * node + 1 - side
            first = (other << (level - 1)) - CHAINS
            waiter_side = range(first, first + (1 << (level - 1)))
            waiter = rng.choice(waiter_side)
            if level < 4:
                under = range((node << level) - CHAINS, ((node + 1) << level) - CHAINS)
                third = rng.choice([chain for chain in range(CHAINS) if chain not in under])
            else:
                half = CHAINS // 2
                holder_side = range(holder // half * half, holder // half * half + half)
                third = rng.choice([chain for chain in holder_side if chain != holder])
            scenarios.append((holder, waiter, third, node))
    return scenarios


# merge floors, with the window term or the lateness term as the holding chain's bound
def merge_floors(case, rng, pixels, time):
    limit = 100
    timeout = 100
    settings(case, idle_timeout=timeout)
    holders = [15, 0, 8, 7, 4, 11, 2, 13, 1, 14, 6, 9, 3, 12, 5, 10]
    hold = case.hold
    case.hold = timeout + 200
    case.flags = IN_ORDER
    for index, (holder, waiter, third, node) in enumerate(merge_scenarios(rng, holders)):
        if index % 2 == 0:
            term = "window"
            settings(case, chain_enable=1 << holder, reorder_window=limit, lateness_limit=0xFFFFFFFF)
        else:
            term = "lateness"
            settings(case, chain_enable=1 << holder, reorder_window=0xFFFFFFFF, lateness_limit=limit)
        case.message(f"chain {holder} holds against chain {waiter} at node {node}, {term} term")

        # Set bits 7 to 23 of about half of the heads, so that a floor that
        # loses one of them looks earlier than the waiter's first hit.
        time += rng.randrange(1 << 20, 1 << 32)
        if rng.randrange(2):
            time = (time & ~0xFFFFFF) | 0xFFFF80 | rng.randrange(64)
        case.sync(ALL_CHAINS, rng.randrange(1 << 24), time - 300)
        case.trigger(time - 1000)
        case.wait(20)

        # The holder starts to hold at the time of the last point out, which
        # lets its first hit leave at once.
        case.latency = (15, 40)
        hit(case, waiter, time - 400, rng.randrange(256), pixels[waiter][5])
        case.wait(30)
        hit(case, holder, time - 400, rng.randrange(256), pixels[holder][5])
        case.latency = (0, 0)
        case.wait(60)

        # The holder's head waits for its bound, limit ticks behind it.
        hit(case, holder, time, rng.randrange(256), pixels[holder][0])
        case.wait(28)

        # The waiter's first hit is inside the bound and leaves at once; its
        # second is beyond the bound and waits.
        case.latency = (15, 40)
        hit(case, waiter, time - limit - 20, rng.randrange(256), pixels[waiter][1])
        case.latency = (0, 0)
        case.wait(2)
        hit(case, waiter, time - limit + 30, rng.randrange(256), pixels[waiter][2])
        case.wait(20)

        # With heads on both sides of the node, a third chain's hit inside
        # the bound still leaves at once.
        case.latency = (15, 40)
        hit(case, third, time - limit - 10, rng.randrange(256), pixels[third][1])
        case.latency = (0, 0)
        case.wait(18)

        # Late hits of the holder, one tick beyond the bound and then on it,
        # must still overtake the waiter.
        hit(case, holder, time - limit + 1, rng.randrange(256), pixels[holder][3])
        case.wait(20)
        hit(case, holder, time - limit, rng.randrange(256), pixels[holder][1])
        case.wait(30)

        # A newer hit moves the bound past everything but itself, which
        # leaves when the holder times out.
        hit(case, holder, time + 2 * limit + 20, rng.randrange(256), pixels[holder][4])
        case.wait(timeout + 40)
    case.flags = 0
    case.hold = hold
    settings(case, idle_timeout=0x100, chain_enable=ALL_CHAINS)


# Kept times. The leaders send every JUMP_PERIOD cycles at the tile time plus
# JUMP_LEAD, and the followers half a period and as many ticks later, so that
# both groups hold and their hits wait about two periods for the bounds. Each
# jump syncs every chain at a tile time more than 2^37 ticks ahead, which
# expires every time kept before it.
LEADERS = range(0, 7)
FOLLOWERS = range(7, 14)
LONE_CHAIN = 15
JUMP_PERIOD = 16
JUMP_LEAD = 100
JUMP_CYCLES = 400
JUMP_TAIL = 4

# chain_enable of the phases
HOLDING_CHAINS = 0x7FFF
LEADERS_ONLY = 0x007F

# With lateness_limit 10, a hit of the traffic leaves once the next hit of its
# own group, a period later, moves the lateness term past it, which is current
# four cycles after that hit. Add the lane's bound and a cycle for each hit of
# both groups that can leave ahead of it.
LATENESS_LAG = 4
JUMP_WAIT = JUMP_PERIOD + LATENESS_LAG + LANE_LATENCY + len(LEADERS) + len(FOLLOWERS)


class Jumps:
    """Leaders and followers sending in turn while the tile time jumps ahead"""

    def __init__(self, case, rng, pixels, start):
        self.case = case
        self.rng = rng
        self.pixels = pixels
        self.origin = start - case.cycle
        self.local = rng.randrange(1 << 24) - case.cycle
        self.newest = None
        self.sent = 0
        case.sync(ALL_CHAINS, self.local + case.cycle, start)
        case.wait(1)

    def tile(self):
        return (self.origin + self.case.cycle) & TIME_MASK

    def jump(self, distance):
        """Sync every chain at a tile time distance ticks ahead, with the local time its chips read then"""
        self.case.message(f"tile time jumps {distance:#x} ticks")
        self.origin += distance
        self.local += distance
        self.case.sync(ALL_CHAINS, self.local + self.case.cycle, self.origin + self.case.cycle)
        self.case.wait(1)

    def send(self, chains, time):
        for chain in chains:
            choices = self.pixels[chain]
            hit(self.case, chain, time, self.rng.randrange(256), choices[self.sent % len(choices)])
        self.sent += 1

    def lead(self):
        self.newest = self.tile() + JUMP_LEAD
        self.send(LEADERS, self.newest)

    def period(self, leaders=True, lone=False):
        if leaders:
            self.lead()
        self.case.wait(4)
        if lone:
            self.send([LONE_CHAIN], self.newest + 4)
        self.case.wait(4)
        self.send(FOLLOWERS, self.tile() + JUMP_LEAD)
        self.case.wait(JUMP_PERIOD - 8)

    def run(self, cycles, leaders=True):
        for _ in range(cycles // JUMP_PERIOD):
            self.period(leaders)

    def probe_window(self):
        """Followers 3 ticks before the leaders' newest hit, then the leaders 6 ticks before it"""
        self.case.message("followers and leaders behind the leaders' newest hit")
        self.lead()
        self.case.wait(8)
        self.send(FOLLOWERS, self.newest - 3)
        self.case.wait(4)
        self.send(LEADERS, self.newest - 6)
        self.case.wait(4)
        self.run(JUMP_TAIL * JUMP_PERIOD)

    def probe_lateness(self):
        """Leaders 5 ticks after their newest hit, then 2"""
        self.case.message("leaders 5 and 2 ticks after their newest hit")
        self.lead()
        self.case.wait(2)
        self.send(LEADERS, self.newest + 5)
        self.case.wait(4)
        self.send(LEADERS, self.newest + 2)
        self.case.wait(2)
        self.send(FOLLOWERS, self.tile() + JUMP_LEAD)
        self.case.wait(JUMP_PERIOD - 8)
        self.run(JUMP_TAIL * JUMP_PERIOD)

    def release(self):
        """Let every chain stop holding, so that the last hits leave"""
        settings(self.case, chain_enable=0)
        self.case.flags = 0


def jumps_begin(case, text):
    """Start a phase from a core reset, so that no point has left yet"""
    case.drain()
    case.wait(100)
    case.message(text)
    case.reset_core()
    case.flags = IN_ORDER
    case.latency = (0, 0)


def small_jump(rng):
    return (1 << 37) + rng.randrange(1 << 16, 1 << 20)


def jumps_start_term(case, rng, pixels, start):
    """The leaders' and followers' start term is a lone hit left behind by four jumps"""
    jumps_begin(case, "start term left behind by four jumps of the tile time")
    settings(case, reorder_window=20, lateness_limit=0xFFFFFFFF, idle_timeout=6000,
             chain_enable=HOLDING_CHAINS)
    jumps = Jumps(case, rng, pixels, start)

    # let a lone hit leave before the groups start to hold
    jumps.send([LONE_CHAIN], start)
    case.wait(40)

    jumps.run(JUMP_CYCLES)
    for _ in range(4):
        jumps.jump(small_jump(rng))
        jumps.run(JUMP_CYCLES)
    jumps.probe_window()
    jumps.release()


def jumps_quiet_chain(case, rng, pixels, start):
    """A chain that never holds sends one hit, and its newest time is left behind by four jumps"""
    jumps_begin(case, "newest time of a quiet chain left behind by four jumps of the tile time")
    settings(case, reorder_window=20, lateness_limit=0xFFFFFFFF, idle_timeout=6000,
             chain_enable=HOLDING_CHAINS)
    jumps = Jumps(case, rng, pixels, start)
    jumps.run(JUMP_CYCLES)

    # send one hit on a chain that never holds
    jumps.period(lone=True)

    for _ in range(4):
        jumps.jump(small_jump(rng))
        jumps.run(JUMP_CYCLES)
    jumps.probe_window()
    jumps.release()


def jumps_resuming_chain(case, rng, pixels, start):
    """The leaders stay silent through four jumps and then send again"""
    jumps_begin(case, "newest time of chains silent through four jumps of the tile time")
    settings(case, reorder_window=20, lateness_limit=0xFFFFFFFF, idle_timeout=1500,
             chain_enable=HOLDING_CHAINS)
    jumps = Jumps(case, rng, pixels, start)
    jumps.run(JUMP_CYCLES)
    # keep the leaders silent for longer than idle_timeout
    for _ in range(4):
        jumps.jump(small_jump(rng))
        jumps.run(JUMP_CYCLES, leaders=False)
    case.message("leaders send again")
    jumps.run(JUMP_CYCLES // 2)
    jumps.probe_window()
    jumps.release()


def jumps_pushed_term(case, rng, pixels, start):
    """The leaders' pushed term is left behind by five jumps"""
    jumps_begin(case, "pushed term left behind by five jumps of the tile time")
    settings(case, reorder_window=20, lateness_limit=10, idle_timeout=6000, chain_enable=LEADERS_ONLY)
    jumps = Jumps(case, rng, pixels, start)

    # fill the leaders' buffers, then push out a hit at the followers' time
    jumps.send(FOLLOWERS, start)
    case.wait(1)
    for offset in range(4, 8):
        jumps.send(LEADERS, start + offset)
        case.wait(1)
    jumps.send(LEADERS, start)
    case.wait(JUMP_PERIOD)

    # The followers go first, because a leader's hit that meets its full
    # buffer before the bound has moved would push out a second hit while
    # the first still waits, and that one is dropped.
    jumps.period(leaders=False)
    jumps.run(JUMP_CYCLES)

    # A pushed term that still counted would stall the merge at the jump
    # that takes it 2^39 ticks behind, so bound the latency after each jump.
    for _ in range(5):
        jumps.send(FOLLOWERS, jumps.newest + 30)
        case.wait(JUMP_PERIOD // 2)
        jumps.jump((1 << 37) + (1 << 35))
        case.latency = (LONE_LATENCY, JUMP_WAIT)
        jumps.run(JUMP_CYCLES)
        case.latency = (0, 0)
    jumps.probe_lateness()
    jumps.release()


# Start terms. With the window and lateness terms 2^32 ticks back, a holder's
# bound is its start term alone. The holder's first hit leaves in the first
# cycle in which the bound holds that term, so a term that is lost after that
# cycle shows only in the holder's second hit and the reference chain's next
# one. Both then wait until the holder times out, START_TIMEOUT cycles after
# its last hit.
START_TIMEOUT = 30
START_GAP = 24
START_ROUND = START_GAP + START_TIMEOUT + 20


def start_terms(case, rng, pixels, start):
    """Each chain in turn starts to hold at the time of the last point out, with the next hits at that time"""
    jumps_begin(case, "start term of every chain, with the other terms far behind")
    settings(case, reorder_window=0xFFFFFFFF, lateness_limit=0xFFFFFFFF, idle_timeout=START_TIMEOUT)
    origin = start - case.cycle
    sync_all(case, rng, origin)
    case.wait(20)
    prompt = (LONE_LATENCY, LONE_LATENCY + 5)
    for reference, holders in ((CHAINS - 1, range(CHAINS - 1)), (0, [CHAINS - 1])):
        settings(case, chain_enable=ALL_CHAINS & ~(1 << reference))
        for holder in holders:
            time = tile_clock(origin, case)
            case.latency = prompt

            # let a point at the round's time leave with no chain holding
            hit(case, reference, time, rng.randrange(256), pixels[reference][0])
            case.wait(START_GAP)

            # The holder's first hit waits a cycle for the bound, then both leave back to back.
            case.latency = (LONE_LATENCY + 1, LONE_LATENCY + 5)
            hit(case, holder, time, rng.randrange(256), pixels[holder][1])
            case.wait(1)
            hit(case, holder, time, rng.randrange(256), pixels[holder][2])
            case.wait(3)

            # another chain's hit at the holder's bound
            case.latency = prompt
            hit(case, reference, time, rng.randrange(256), pixels[reference][3])
            case.latency = (0, 0)
            case.wait(START_ROUND - START_GAP - 4)
    case.flags = 0


# The newest sync time is that of the newest sync sampled since rst_n, and
# before any sync no kept time expires (Zurna-HAG interface, Kept times). So a
# trigger sampled between a core reset and the first sync after it counts,
# whatever its epoch. Each phase sends one such trigger, syncs every chain
# TRIGGER_LEAD cycles later in the trigger's epoch, and then sends a hit on
# each chain, each of which must pair with the trigger. The triggers lie 2 and
# 7 epochs before epoch 0 (epochs 14 and 9), the nearest and the farthest gap
# at which a newest sync time of epoch 0 would expire them.
TRIGGER_LEAD = 30


def trigger_before_sync(case, rng, pixels, start):
    """A trigger after a core reset and before the first sync, then a hit on every chain after it"""
    epoch = start >> 36
    jumps_begin(case, f"trigger in epoch {epoch:#x} after a core reset, before the first sync")
    settings(case, chain_enable=0)
    origin = start - case.cycle
    case.trigger(tile_clock(origin, case))
    case.wait(TRIGGER_LEAD)
    sync_all(case, rng, origin)
    case.wait(10)
    case.latency = (LONE_LATENCY, LONE_LATENCY + 5)
    for chain in range(CHAINS):
        hit(case, chain, tile_clock(origin, case), rng.randrange(256), pixels[chain][chain % 6])
        case.wait(1)
    case.latency = (0, 0)
    case.flags = 0


# The stream leaves chain 5 out, so that 15 chains take turns and the 30 hits
# sent past the output stage's depth are two on each.
STREAM_CHAINS = [chain for chain in range(CHAINS) if chain != 5]


def stream(case, rng, pixels, origin, count):
    """One hit a cycle, chain after chain, at the tile time of its cycle"""
    for _ in range(count):
        turn, place = divmod(case.cycle, len(STREAM_CHAINS))
        chain = STREAM_CHAINS[place]
        hit(case, chain, origin + case.cycle, rng.randrange(256), pixels[chain][turn % 3])
        case.wait(1)
    return count


def output_peak(case, rng, pixels, base):
    """Peak of the output stage as it fills, drains and meets both resets"""
    # start from the reset settings with nothing held
    case.drain()
    case.wait(100)
    case.reset_core()
    case.flags = 0
    case.latency = (0, 0)

    # Every hit of this phase comes alone in its cycle with no chain holding,
    # so that the model can bound the points held from the cycles of the hits.
    case.message("output_peak written at idle")
    settings(case, chain_enable=0)
    origin = base - case.cycle
    sync_all(case, rng, origin)
    case.trigger(base)
    case.wait(20)
    case.write(OUTPUT_PEAK, 0xFFFFFFFF)
    case.read(OUTPUT_PEAK)
    case.quiet()

    # Every cycle of a rising count is a new peak, so the write meets one.
    case.message("output_peak written as the output stage fills")
    case.ready(0)
    case.hold = 100000
    stream(case, rng, pixels, origin, 60)
    case.write(OUTPUT_PEAK, 0x00000155)
    case.read(OUTPUT_PEAK)
    stream(case, rng, pixels, origin, 30)
    case.quiet()

    # read both at a steady count
    stream(case, rng, pixels, origin, 110)
    case.wait(40)
    case.read_stage(STATUS)
    case.read(OUTPUT_PEAK)
    case.quiet()

    case.message("output_peak kept as the output stage drains")
    case.ready(1)
    case.drain()
    case.read_stage(STATUS)
    case.read(OUTPUT_PEAK)
    case.quiet()

    # Flag every point from here on as one that may vanish, because the
    # output stage still holds them when rst_n asserts.
    case.message("reg_rst_n alone in mid-traffic")
    case.ready(0)
    case.flags = MAY_VANISH
    sent = stream(case, rng, pixels, origin, 40)
    case.reset_register_side()
    case.read(OUTPUT_PEAK)
    sent += stream(case, rng, pixels, origin, 60)
    case.quiet()

    case.message("output_peak written during a rising count")
    sent += stream(case, rng, pixels, origin, 20)
    case.write(OUTPUT_PEAK, 0)
    case.read(OUTPUT_PEAK)
    sent += stream(case, rng, pixels, origin, 20)
    case.quiet()

    # Send 30 hits beyond the output stage's depth, two on each chain, so
    # that they wait in the reorder buffers and none is dropped.
    case.message("output_peak with the output stage full")
    stream(case, rng, pixels, origin, OUTPUT_STAGE_DEPTH + 30 - sent)
    case.wait(40)
    case.read_stage(STATUS)
    case.read(OUTPUT_PEAK)
    case.quiet()

    case.message("rst_n alone in mid-traffic")
    stream(case, rng, pixels, origin, 16)
    case.reset_core()
    case.flags = 0
    case.read(OUTPUT_PEAK)
    case.read_stage(STATUS)
    case.quiet()

    # Send no sync after the reset, so that the hits are time-faulted and no
    # chain holds.
    case.message("output_peak after the core's reset")
    stream(case, rng, pixels, origin, 24)
    case.wait(40)
    case.read(OUTPUT_PEAK)
    case.read_stage(STATUS)
    case.quiet()

    # release the output for the final drain
    case.ready(1)
    case.hold = 64


def count_before_resets(case):
    """Check the counters and count the drops of the traffic so far, before core resets clear them"""
    case.message("counters before the core resets")
    case.check_counters()
    for chain in range(CHAINS):
        case.clear_drops(chain)
    case.quiet()


def check_within_contract(case, chains, first=0):
    """Refuse a case in which one of the chains breaks the input contract from point first on"""
    case.check_contract()
    for group in case.groups[first:]:
        if group.chain in chains and group.outside:
            raise CaseError(f"point {group.number} of chain {group.chain} outside the input contract")


def spare_pixel(rng, chain, used):
    while True:
        pixel = (rng.randrange(4), rng.randrange(64))
        if pixel not in used:
            return pixel_id(chain, *pixel)


# lane queues at the edge of the input contract
def limits():
    rng = random.Random(21)
    case = Case("limits", drain=1000, seed=21)
    pixels = choose_pixels(rng, 6)
    load_pixels(case, rng, pixels)
    settings(case, chain_enable=0)
    base = 0x0000_B000_0000
    sync_all(case, rng, base)
    case.wait(20)

    # Both chains of a lane send five packets in the same cycles, so the one
    # that loses the first turn has three hits waiting after the fifth. The
    # last of them is served five cycles late, which is the whole lane share
    # of the latency bound of 20.
    case.latency = (15, 20)
    schedule = contract_schedule(12)
    leads = (-6, -4, -2, 0, 2, -5, -3, -1)
    for first in (0, 1):
        side = ("even", "odd")[first]
        case.message(f"both chains of each lane at the contract's limit, {side} chain first, "
                     "table accesses in flight")
        for lane in range(CHAINS // 2):
            winner = 2 * lane + first
            loser = winner ^ 1

            # Serve the loser alone, so that the lane gives the winner the next turn.
            hit(case, loser, tile_clock(base, case), rng.randrange(256), pixels[loser][5])
            case.wait(40)

            # Time one table access to meet the bursts, and the others the later packets.
            spare = spare_pixel(rng, winner, pixels[winner])
            accesses = {
                leads[(lane + 3 * first) % len(leads)]: ("read", pixel_id(loser, *pixels[loser][lane % 6])),
                38 + lane % 4: ("write", spare),
                80 + lane % 8: ("read", spare),
            }
            start = min(accesses)
            for offset in range(start, schedule[-1] + 1):
                if offset in accesses:
                    kind, pixel = accesses[offset]
                    if kind == "write":
                        case.write(table_address(pixel), plain_word(rng))
                    else:
                        case.read(table_address(pixel))
                if offset in schedule:
                    step = schedule.index(offset)
                    time = tile_clock(base, case)
                    for chain in (winner, loser):
                        hit(case, chain, time, rng.randrange(256), pixels[chain][step % 6])
                case.wait(1)
            case.wait(60)
        case.drain()
        case.quiet()

    time = compare_ladder(case, rng, pixels, base)
    push_ladder(case, rng, pixels, time)
    case.drain()

    count_before_resets(case)
    output_peak(case, rng, pixels, 0x0000_7700_0000)
    jumps_start_term(case, rng, pixels, 0x38_0000_0000)
    jumps_quiet_chain(case, rng, pixels, 0xC8_0000_0000)
    jumps_resuming_chain(case, rng, pixels, 0x68_0000_0000)
    start_terms(case, rng, pixels, 0x28_0000_0000)
    count_before_resets(case)
    trigger_before_sync(case, rng, pixels, 0xE4_0000_0000)
    trigger_before_sync(case, rng, pixels, 0x94_0000_0000)

    check_within_contract(case, range(CHAINS))
    case.finish()
    return case


# Reorder window of the compare ladder. The chain's newest times lie this far
# after its held hits, so that the window term lands on the held hits' times.
LADDER_WINDOW = 1 << 31
LADDER_TIMEOUT = 20
STEP_CYCLES = CHAINS


def odd_multiple_after(time, bit):
    """First time at or after the given one whose lowest set bit is bit"""
    step = 1 << bit
    multiple = -(-time // step)
    if multiple % 2 == 0:
        multiple += 1
    return (multiple * step) & TIME_MASK


def ladder_bits():
    """Bits of the ladder, in an order whose boundaries rise in time from the section before"""
    return [38, 39] + list(range(37, -1, -1))


def compare_ladder(case, rng, pixels, previous):
    """Hit times one tick either side of a boundary of each bit, on every chain"""
    window = LADDER_WINDOW
    settings(case, chain_enable=ALL_CHAINS, reorder_window=window, lateness_limit=0xFFFFFFFF,
             idle_timeout=LADDER_TIMEOUT)
    hold = case.hold
    case.hold = 400
    case.wait(40)
    time = previous + (1 << 32)
    for bit in ladder_bits():
        boundary = odd_multiple_after(time, bit)
        if bit == 39:
            boundary = 1 << 39
        if (boundary - time) & TIME_MASK >= 1 << 38:
            raise CaseError(f"ladder step to bit {bit} out of range")
        case.message(f"compares decided at bit {bit}, boundary {boundary:010x}")
        ladder_round(case, rng, pixels, boundary, boundary + window)
        time = boundary + 2 * window + (1 << 24)
    case.hold = hold
    case.flags = 0
    case.latency = (0, 0)
    return time


def ladder_round(case, rng, pixels, boundary, newest):
    """Hits one tick either side of a window term, every chain alike and one cycle after the last

    Each chain's window term moves from boundary - 1 to boundary when its
    newest time moves from newest - 1 to newest. A held hit may leave no
    earlier than its own chain's move, and must leave within a few cycles of
    the last chain's. The lone hits after the move show a wrong bound or a
    newest time that fell back to newest - 1 by waiting for the chain's
    timeout, so each is followed by hits that keep the chain holding."""
    low, high = boundary - 1, boundary
    newest_low, newest_high = newest - 1, newest
    prompt = (LONE_LATENCY, LONE_LATENCY + CHAINS + 8)
    # Held hits can also wait behind the earlier lone hits of the next step.
    released = (STEP_CYCLES + LONE_LATENCY, STEP_CYCLES + LONE_LATENCY + 2 * CHAINS + 8)
    steps = [
        # held until the timeout
        (newest_low, 0, IN_ORDER, (0, 0)),
        # at the window term
        (low, 1, IN_ORDER, prompt),
        # one tick after the window term, held until the newest time moves
        (high, 2, IN_ORDER, released),
        # newest time moves
        (newest_high, 3, IN_ORDER, (0, 0)),
        # one tick before the window term, after points at it, so flagged
        (low, 2, 0, prompt),
        # newest time must stay
        (newest_low, 4, IN_ORDER, (0, 0)),
        # at the window term again
        (high, 5, IN_ORDER, prompt),
    ]
    for time, pixel, flags, latency in steps:
        case.sync(ALL_CHAINS, rng.randrange(1 << 24), time - 0x1000)
        case.flags = flags
        case.latency = latency
        for chain in range(CHAINS):
            hit(case, chain, time, rng.randrange(256), pixels[chain][pixel])
            case.wait(1)
    case.flags = IN_ORDER
    case.latency = (0, 0)
    case.wait(LADDER_TIMEOUT + 40)


# Push ladder. The window term trails the newest time by two ticks. A chain
# stops holding PUSH_TIMEOUT cycles after its last hit, which is how long a
# head stays when the bound takes the wrong term, and each pair of chains
# pushes only after the pair before it has stopped holding.
PUSH_WINDOW = 2
PUSH_TIMEOUT = 18
PUSH_GAP = 6
PUSH_SLACK = 10
PUSH_PERIOD = PUSH_TIMEOUT + 5

# The partner chain is five on, so the two never share a lane, and a chain
# takes its two sides at different boundaries where a bit has only two.
PUSH_PARTNER = 5

# Every chain's newest time stays within PUSH_REACH of each hit, well inside
# the half of the time range in which the block orders times.
PUSH_REACH = 1 << 38
LEAD_DISTANCE = 1 << 20


def next_crossing(time, bit):
    """First time at or after the given one at which the bit flips and every lower bit clears"""
    if bit == 39:
        return (-(-time >> 39) << 39) & TIME_MASK
    return odd_multiple_after(time, bit)


def push_ladder(case, rng, pixels, time):
    """Window and pushed terms one tick either side of a boundary of each bit, two chains at a time

    At each bit every chain takes the window side once and the pushed side
    once, each pair of chains at a boundary of its own."""
    settings(case, reorder_window=PUSH_WINDOW, idle_timeout=PUSH_TIMEOUT)
    case.flags = IN_ORDER
    latest = time
    for bit in range(39, -1, -1):
        boundary = next_crossing(latest + 16, bit)
        case.message(f"pushed terms decided at bit {bit}, from boundary {boundary:010x}")
        for turn in range(CHAINS):
            lead_up_to(case, rng, pixels, latest, boundary)
            push_round(case, rng, pixels, boundary, turn, (turn + PUSH_PARTNER) % CHAINS)
            latest = boundary + PUSH_WINDOW
            boundary = next_crossing(latest + 16, bit)
    case.flags = 0
    case.latency = (0, 0)


def lead_up_to(case, rng, pixels, latest, boundary):
    """Hits on every chain between the latest time used and the boundary, when a newest time lags too far"""
    lag = max((boundary - newest) & TIME_MASK for newest in case.newest if newest is not None)
    if lag <= PUSH_REACH:
        return
    span = ((boundary - latest) & TIME_MASK) - LEAD_DISTANCE
    if span < LEAD_DISTANCE:
        raise CaseError(f"no room for lead hits before boundary {boundary:010x}")
    count = -(-span // PUSH_REACH)
    case.latency = (0, 0)
    for part in range(1, count + 1):
        # Draw each time, because the ladder passes the same boundaries on every turn of the time range.
        time = (latest + span * part // count - rng.randrange(LEAD_DISTANCE)) & TIME_MASK
        case.sync(ALL_CHAINS, rng.randrange(1 << 24), time - 0x1000)

        # even chains, then odd chains, one hit a lane
        for side in (0, 1):
            for chain in range(side, CHAINS, 2):
                hit(case, chain, time, rng.randrange(256), free_pixel(case, rng, chain, time, pixels[chain]))
            case.wait(1)
        case.wait(PUSH_TIMEOUT + 20)


def push_round(case, rng, pixels, boundary, window_chain, pushed_chain):
    """Fill two buffers, then push one hit out of each

    The first chain ends with its window term at the boundary and its pushed
    term one tick before it, the second with the window term one tick before
    and the pushed term at the boundary. Either way the bound is the
    boundary, and the three hits that each buffer keeps there must leave
    promptly after the push and no earlier. A bound that takes the other term
    keeps them until the chain stops holding."""
    low, high = boundary - 1, boundary
    case.sync((1 << window_chain) | (1 << pushed_chain), rng.randrange(1 << 24), boundary - 0x1000)
    fills = [
        [(window_chain, low), (pushed_chain, high)],
        [(window_chain, high), (pushed_chain, high)],
        [(window_chain, high), (pushed_chain, high)],
        [(window_chain, high), (pushed_chain, high + 1)],
    ]
    pushes = [(window_chain, high + PUSH_WINDOW), (pushed_chain, high)]
    push_cycles = {window_chain: len(fills) - 1 + PUSH_GAP, pushed_chain: len(fills) + PUSH_GAP}

    # fill both buffers
    for cycle, hits in enumerate(fills):
        for chain, time in hits:
            wait = push_cycles[chain] - cycle + LONE_LATENCY
            case.latency = (wait, wait + PUSH_SLACK) if time <= high else (0, 0)
            hit(case, chain, time, rng.randrange(256), free_pixel(case, rng, chain, time, pixels[chain]))
        case.wait(1)
    case.wait(PUSH_GAP - 1)

    # push the head out of each
    for chain, time in pushes:
        case.latency = (LONE_LATENCY, LONE_LATENCY + PUSH_SLACK) if time <= high else (0, 0)
        hit(case, chain, time, rng.randrange(256), free_pixel(case, rng, chain, time, pixels[chain]))
        case.wait(1)
    case.latency = (0, 0)
    case.wait(PUSH_PERIOD - len(fills) - PUSH_GAP - 1)


# Counters read during traffic allow for an event that reaches its counter up
# to COUNT_SETTLE cycles after its packet, and for a read that is performed up
# to READ_SPAN cycles after it is queued, with no other access ahead of it.
COUNT_SETTLE = 16
READ_SPAN = 40


class CounterPlan:
    """Counter events of planned packets, for the range a read may return"""

    def __init__(self):
        self.events = {}
        self.clears = {}

    def add(self, chain, counter, cycle):
        self.events.setdefault((chain, counter), []).append(cycle)

    def clear(self, chain, counter, cycle):
        self.clears.setdefault((chain, counter), []).append(cycle)

    def count(self, chain, counter, last, now):
        """Events up to cycle last, counted from the newest clear queued by cycle now"""
        since = max([cycle for cycle in self.clears.get((chain, counter), []) if cycle <= now],
                    default=-1)
        return sum(1 for cycle in self.events.get((chain, counter), []) if since <= cycle <= last)


def counter_packet(case, rng, chain, kind, time, pixel):
    """Send one packet of the given kind"""
    stamp = stamp_for(case, chain, time)
    adc = rng.randrange(256)
    if kind == "reply":
        case.packet(chain, *pixel, stamp, adc, kind=TYPE_CONFIG)
    elif kind == "error":
        style = rng.randrange(3)
        if style == 0:
            case.packet(chain, *pixel, stamp, adc, parity_ok=False)
        elif style == 1:
            case.packet(chain, *pixel, stamp, adc, kind=TYPE_CONFIG, parity_ok=False)
        else:
            case.packet(chain, *pixel, stamp, adc, kind=rng.choice((0, 3)))
    else:
        hit(case, chain, time, adc, pixel)


# counters whose low bits wrap many times while they are read and cleared
def counters():
    rng = random.Random(22)
    case = Case("counters", drain=2000, seed=22)
    pixels = choose_pixels(rng, 6)
    load_pixels(case, rng, pixels)
    lifetime = 230
    settings(case, chain_enable=0, reference_lifetime=lifetime)
    base = 0x0000_C000_0000

    # Lane drops, time faults and data packets of chain 12 count in the same
    # cycles. Masked pixels stay out of this section, because a masked hit
    # that its lane drops is never counted as masked.
    case.message("chains 12 and 13 beyond the contract, every cycle for 600 cycles")
    case.sync(0x3000, 0x200000 + case.cycle, base + case.cycle)
    case.wait(4)
    for index in range(600):
        time = tile_clock(base, case)
        kind = rng.choices(("data", "reply", "error"), (70, 15, 15))[0]
        counter_packet(case, rng, 12, kind, time, pixels[12][index % 4])
        hit(case, 13, time, rng.randrange(256), pixels[13][index % 4])
        case.wait(1)
    case.drain()
    case.quiet()

    # Each chain sends five packets every 80 cycles, which is the contract's
    # limit, and chains 6 and 7 share a lane and send in the same cycles. A
    # sync every 400 cycles with a lifetime of 230 cycles leaves two of each
    # five bursts time-faulted.
    phases = {6: 30, 7: 30, 9: 67, 14: 91}
    masked = {}
    for chain in phases:
        masked[chain] = pixels[chain][4:]
        for chip, channel in masked[chain]:
            case.write(table_address(pixel_id(chain, chip, channel)),
                       table_word(rng.randrange(40), 0x20, mask=1, spare=chain))
    case.quiet()
    sync_mask = sum(1 << chain for chain in phases)
    local = 0x400000
    bursts = 200
    period = 80
    length = period * bursts + 100
    syncs = list(range(10, length, 400))

    # plan the packets and their counter events
    plan = CounterPlan()
    packets = {}
    for chain, phase in phases.items():
        for burst in range(bursts):
            for slot in range(BURST):
                cycle = phase + period * burst + slot
                kind = rng.choices(("data", "masked", "reply", "error"), (35, 25, 20, 20))[0]
                if kind in ("data", "masked"):
                    pixel = rng.choice(masked[chain] if kind == "masked" else pixels[chain][:4])
                    plan.add(chain, PACKETS, cycle)
                    if kind == "masked":
                        plan.add(chain, MASKED, cycle)
                    synced = max(sync for sync in syncs if sync <= cycle)
                    if cycle - synced > lifetime:
                        plan.add(chain, TIME_FAULTS, cycle)
                else:
                    pixel = pixels[chain][slot % 4]
                    plan.add(chain, CONFIG_REPLIES if kind == "reply" else ERRORS, cycle)
                packets.setdefault(cycle, []).append((chain, kind, pixel))

    # Read a counter every 200 cycles at a random phase of the bursts.
    accesses = {}
    targets = [(chain, counter) for chain in phases for counter in range(TIME_FAULTS + 1)]
    for index, slot in enumerate(range(200, length - 200, 200)):
        accesses[slot + rng.randrange(-40, 40)] = ("read",) + targets[index % len(targets)]

    # Clear a reply or error counter five cycles after the packet that wraps
    # its low bits, where no access is near and the counter stays still
    # until the clear is surely done.
    counts = {}
    cleared = -2000
    for cycle in sorted(packets):
        for chain, kind, _ in packets[cycle]:
            if kind not in ("reply", "error"):
                continue
            counter = CONFIG_REPLIES if kind == "reply" else ERRORS
            counts[chain, counter] = counts.get((chain, counter), 0) + 1
            clear = cycle + 5
            if (counts[chain, counter] % 8 == 0 and clear - cleared >= 1500
                    and all(abs(clear - other) >= 60 for other in accesses)
                    and plan.count(chain, counter, clear + READ_SPAN, clear)
                    == plan.count(chain, counter, cycle, clear)):
                accesses[clear] = ("clear", chain, counter)
                plan.clear(chain, counter, clear)
                counts[chain, counter] = 0
                cleared = clear

    case.message("chains 6, 7, 9 and 14 at the contract's limit, counters read and cleared as they count")
    start = case.cycle
    for offset in range(length):
        if offset in accesses:
            kind, chain, counter = accesses[offset]
            address = counter_address(chain, counter)
            if kind == "clear":
                case.write(address, rng.randrange(1 << 32))
            else:
                case.read_range(address, plan.count(chain, counter, offset - COUNT_SETTLE, offset),
                                plan.count(chain, counter, offset + READ_SPAN, offset))
        if offset in syncs:
            case.sync(sync_mask, local + offset, base + start + offset)
        for chain, kind, pixel in packets.get(offset, []):
            counter_packet(case, rng, chain, kind, base + start + offset, pixel)
        case.wait(1)
    case.drain()
    case.quiet()

    # The plan must agree with the model, which gives the exact counter reads.
    for chain in phases:
        for counter in range(TIME_FAULTS + 1):
            if plan.count(chain, counter, length, length) != case.counters[chain][counter]:
                raise CaseError(f"planned counter {counter} of chain {chain} differs from the model")
    check_within_contract(case, phases)

    count_before_resets(case)

    # keep the masked pixels out
    unmasked = [choices[:4] for choices in pixels]
    first = len(case.groups)
    jumps_pushed_term(case, rng, unmasked, 0x98_0000_0000)
    check_within_contract(case, range(CHAINS), first)
    case.finish()
    return case


CASES = {
    "workload": workload,
    "latency": latency,
    "contention": contention,
    "ordering": ordering,
    "references": references,
    "errors": errors,
    "stalls": stalls,
    "registers": registers,
    "resets": resets,
    "mixed": mixed,
    "limits": limits,
    "counters": counters,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the testbench")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names:
        case = CASES[name]()
        case.write_files(arguments.out)
        print(case.summary())


if __name__ == "__main__":
    main()
