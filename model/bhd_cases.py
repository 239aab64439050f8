#!/usr/bin/env python3

import argparse
import math
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bhd_model import SLOTS, TEMPLATES, Stimulus, simulate  # noqa: E402

COMMAND = "python3 model/bhd_cases.py"

# Bounds that every pair difference lies inside
LOWEST = -32768
HIGHEST = 32767


# PACKETS

def header(opcode, index=0, argument=0):
    return (1 << 31) | (opcode << 24) | ((index & 0xFF) << 16) | (argument & 0xFFFF)


def template_packet(index, enable, position_low, position_high, angle_low, angle_high):
    payload = [value & 0xFFFF for value in (position_low, position_high, angle_low, angle_high)]
    return [header(1, index, enable)] + payload


def threshold_packet(half, gain, offset):
    return [header(2, half, gain | (offset << 8))]


def shift_packet(shift):
    return [header(3, 0, shift)]


def control_packet(run):
    return [header(4, 0, run)]


def read_packet(register):
    return [header(5, register)]


# WORDS

def tracklet(position, angle):
    return (1 << 31) | ((position & 0x7FFF) << 16) | (angle & 0x7FFF)


def station_word(first, second=None):
    return first | ((second or 0) << 32)


def count_word(counts):
    return sum((min(255, max(0, value)) & 0xFF) << (8 * half) for half, value in enumerate(counts))


# BUILDER

class Builder:

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.resets = []             # (first low cycle, length)
        self.origins = []            # cycles at which phase 0 is set
        self.near = {}
        self.far = {}
        self.hit = {}
        self.idle = {}               # cycle -> (config, orbit, data) driven with hit_valid low
        self.end = 0

    # ALIGNMENT

    def reset(self, start, length):
        self.resets.append((start, length))
        self.origins.append(start + length + 2)
        self.origins.sort()
        return start + length + 2

    def in_reset(self, cycle):
        return any(start <= cycle < start + length + 2 for start, length in self.resets)

    def phase(self, cycle):
        origin = max(origin for origin in self.origins if origin <= cycle)
        return (cycle - origin) % 3

    def slot(self, origin, cycle):
        return (cycle - origin) // 3 % SLOTS

    def at(self, origin, orbit, slot, phase=0):
        return origin + 3 * (orbit * SLOTS + slot) + phase

    # PORT WORDS

    def put_hit(self, cycle, config, orbit, data):
        if cycle in self.hit:
            raise ValueError("hit stream used twice in cycle %d" % cycle)
        self.hit[cycle] = (config, orbit, data)
        self.end = max(self.end, cycle)

    def put_station(self, station, cycle, word):
        table = self.near if station == "near" else self.far
        if cycle in table:
            raise ValueError("%s station used twice in cycle %d" % (station, cycle))
        table[cycle] = word
        self.end = max(self.end, cycle)

    def put_idle(self, cycle, config, orbit, data):
        if cycle not in self.hit:
            self.idle[cycle] = (config, orbit, data)

    def marker(self, cycle, counts=(0, 0, 0, 0)):
        self.put_hit(cycle, 0, 1, count_word(counts))
        self.origins.append(cycle)
        self.origins.sort()

    def count(self, cycle, counts):
        self.put_hit(cycle, 0, 0, count_word(counts))

    def config(self, words, start):
        """Words in the next free phase 1 and 2 cycles, returning the last cycle used."""
        cycle = start
        for word in words:
            while cycle in self.hit or self.in_reset(cycle) or self.phase(cycle) == 0:
                cycle += 1
            self.put_hit(cycle, 1, 0, word)
            cycle += 1
        return cycle - 1

    def config_at(self, cycle, word):
        self.put_hit(cycle, 1, 0, word)

    # CROSSINGS

    def crossing(self, start, near_words, far_words):
        for station, words in (("near", near_words), ("far", far_words)):
            cycles = self.random.sample(range(3), len(words))
            for offset, word in zip(sorted(cycles), words):
                self.put_station(station, start + offset, word)

    def stimulus(self, tail=20):
        cycles = self.end + tail
        stim = Stimulus(cycles)
        stim.rst_n = [1] * cycles
        for start, length in self.resets:
            for cycle in range(start, start + length):
                stim.rst_n[cycle] = 0
        stim.near = dict(self.near)
        stim.far = dict(self.far)
        stim.hit = dict(self.hit)
        return stim


# TRAFFIC

class Traffic:

    def __init__(self, rng, templates, halo_rate=0.05, proton_rate=1.0):
        self.random = rng
        self.templates = templates
        self.halo_rate = halo_rate
        self.proton_rate = proton_rate

    def poisson(self, mean):
        limit = math.exp(-mean)
        value = 0
        product = self.random.random()
        while product > limit:
            value += 1
            product *= self.random.random()
        return value

    def protons(self):
        """Station words of one crossing with protons, sometimes a halo pair and a lone hit."""
        near = []
        far = []
        for _ in range(min(4, self.poisson(self.proton_rate))):
            position = self.random.randint(-12000, 12000)
            angle = self.random.randint(-2500, 2500)
            far_position = max(-16384, min(16383, position + 3 * angle + self.random.randint(-200, 200)))
            far_angle = max(-16384, min(16383, angle + self.random.randint(-60, 60)))
            near.append(tracklet(position, angle))
            far.append(tracklet(far_position, far_angle))
        if self.templates and self.random.random() < self.halo_rate and len(near) < 4:
            bounds = self.random.choice(self.templates)
            position = self.random.randint(-6000, 6000)
            angle = self.random.randint(-1500, 1500)
            near.append(tracklet(position, angle))
            far.append(tracklet(position + self.random.randint(bounds[0] - 2, bounds[1] + 2),
                                angle + self.random.randint(bounds[2] - 2, bounds[3] + 2)))
        self.random.shuffle(near)
        self.random.shuffle(far)
        extra = self.random.random()
        if extra < 0.04 and len(near) < 4:
            near.append(tracklet(self.random.randint(-16384, 16383), self.random.randint(-16384, 16383)))
        elif extra < 0.08 and len(far) < 4:
            far.append(tracklet(self.random.randint(-16384, 16383), self.random.randint(-16384, 16383)))
        return pack(near, self.random), pack(far, self.random)


def pack(tracks, rng):
    words = []
    for index in range(0, len(tracks), 2):
        pair = tracks[index:index + 2]
        if len(pair) == 1:
            words.append(station_word(pair[0]) if rng.random() < 0.5 else station_word(0, pair[0]))
        else:
            words.append(station_word(pair[0], pair[1]))
    return words


def filled(slot):
    # Trains of 72 bunches with gaps of 9, abort gap at the end of the orbit
    return slot < SLOTS - 120 and slot % 81 < 72


# CASE FILES

# Model notes that a case may accept, because the order near a synchronizing marker is free
MARKER_ORDER_NOTES = ("configuration write close before a synchronizing marker",
                      "synchronizing markers closer than 12 cycles")


def write_case(name, builder, root, workload=False, check_from=None, accepted_notes=()):
    stim = builder.stimulus()
    model, replies = simulate(stim)
    refused = [note for note in model.notes if note.rsplit(" at ", 1)[0] not in accepted_notes]
    if refused:
        raise RuntimeError("%s: %s" % (name, "; ".join(refused)))

    # An accepted note leaves slot 0 of that marker's alignment open, so its trigger word must not be judged
    if model.notes:
        last_noted = max(int(note.rsplit(" at ", 1)[1]) for note in model.notes)
        if check_from is None or check_from <= last_noted + 8:
            raise RuntimeError("%s: check starts before the trigger word after %d" % (name, last_noted))

    # Outputs are judged from the fourth cycle of the first reset, since a netlist starts from random state
    if check_from is None:
        check_from = stim.rst_n.index(0) + 3
    trigger = {cycle: entry for cycle, entry in model.trigger.items() if cycle >= check_from}
    replies = {cycle: entry for cycle, entry in replies.items() if cycle >= check_from}
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    banner = "// Generated by %s; do not edit.\n" % COMMAND

    stations = []
    for station, table in ((1, stim.near), (2, stim.far)):
        for cycle, word in table.items():
            stations.append((cycle, station, word))
    stations.sort()
    with open(os.path.join(folder, "station.hex"), "w") as handle:
        handle.write(banner)
        for cycle, station, word in stations:
            handle.write("%06x%x%016x\n" % (cycle, station, word))

    hits = []
    level = 0
    for cycle in range(stim.cycles):
        if stim.rst_n[cycle] != level:
            level = stim.rst_n[cycle]
            hits.append((cycle, 8, level))
        if cycle in stim.hit:
            config, orbit, data = stim.hit[cycle]
            hits.append((cycle, (orbit << 1) | config, data))
        elif cycle in builder.idle:
            config, orbit, data = builder.idle[cycle]
            hits.append((cycle, 4 | (orbit << 1) | config, data))
    with open(os.path.join(folder, "hit.hex"), "w") as handle:
        handle.write(banner)
        for cycle, kind, data in hits:
            handle.write("%06x%x%08x\n" % (cycle, kind, data))

    records = []
    for cycle in sorted(trigger):
        word, last = trigger[cycle]
        latency = 0 if last is None else cycle - last
        if records:
            first, repeat, previous_latency, base = records[-1]
            if (latency == 0 and previous_latency == 0 and repeat < 0xFFFF
                    and cycle == first + 3 * repeat and word == base + repeat):
                records[-1] = (first, repeat + 1, 0, base)
                continue
        records.append((cycle, 1, latency, word))
    with open(os.path.join(folder, "trigger.hex"), "w") as handle:
        handle.write(banner)
        for cycle, repeat, latency, word in records:
            handle.write("%06x%04x%x%08x\n" % (cycle, repeat, latency, word))

    with open(os.path.join(folder, "reply.hex"), "w") as handle:
        handle.write(banner)
        for cycle in sorted(replies):
            low, high, mask = replies[cycle]
            handle.write("%06x%08x%08x%08x\n" % (cycle, mask, low, high))

    latencies = [cycle - last for cycle, (_, last) in trigger.items() if last is not None]
    header_values = [stim.cycles, check_from, len(stations), len(hits), len(records), len(replies),
                     len(trigger), int(workload)]
    with open(os.path.join(folder, "case.hex"), "w") as handle:
        handle.write(banner)
        for value in header_values:
            handle.write("%08x\n" % value)
    print("%-10s %7d cycles %6d trigger words %4d replies, worst latency %s" % (
        name, stim.cycles, len(trigger), len(replies), max(latencies) if latencies else "none"))
    return model


# CASES

def halo_templates(rng):
    templates = []
    for index in range(TEMPLATES):
        position = -3000 + 190 * index + rng.randint(-20, 20)
        angle = (-1 if index % 2 else 1) * (300 + 40 * (index % 8))
        templates.append((position - 60, position + 60, angle - 35, angle + 35))
    return templates


def load_templates(builder, templates, start):
    cycle = start
    for index, bounds in enumerate(templates):
        cycle = builder.config(template_packet(index, 1, *bounds), cycle) + 1
    return cycle


def fill(builder, traffic, origin, slots, counts, reads=0.0, markers=True, crossings=1.0):
    """Counts, markers, tracklets and reads for slots counted from origin."""
    rng = builder.random
    for absolute in slots:
        orbit, slot = divmod(absolute, SLOTS)
        start = builder.at(origin, orbit, slot)
        value = counts(orbit, slot)
        if absolute == 0:
            value = None
        elif slot == 0 and markers:
            builder.put_hit(start, 0, 1, count_word(value or (0, 0, 0, 0)))
            value = None
        if value is not None:
            builder.count(start, value)
        if rng.random() < crossings:
            near, far = traffic.protons()
            builder.crossing(start, near, far)
        if reads and rng.random() < reads:
            register = rng.choice(range(12))
            cycle = start + rng.choice([1, 2])
            if cycle not in builder.hit:
                builder.config_at(cycle, read_packet(register)[0])


def noisy_counts(rng, traffic, mean_filled=6.0, mean_empty=0.8, spikes=0.02):
    """Poisson counts around a mean of each slot and half, with rare bursts."""
    base = {}

    def counts(orbit, slot):
        if slot not in base:
            mean = mean_filled if filled(slot) else mean_empty
            base[slot] = [mean * rng.uniform(0.7, 1.3) for _ in range(4)]
        values = [traffic.poisson(mean) for mean in base[slot]]
        if rng.random() < spikes:
            values = [value * 4 + rng.randint(0, 20) for value in values]
        return values

    return counts


def case_workload(root):
    builder = Builder(101)
    rng = builder.random
    templates = halo_templates(rng)
    accept = builder.reset(0, 6)

    # Configuration and read-back before the first marker
    cycle = load_templates(builder, templates, accept + 4)
    for half, (gain, offset) in enumerate(((0x20, 6), (0x20, 6), (0x24, 5), (0x1C, 8))):
        cycle = builder.config(threshold_packet(half, gain, offset), cycle) + 1
    cycle = builder.config(shift_packet(3), cycle) + 1
    cycle = builder.config(control_packet(1), cycle) + 1
    for register in (0, 7, 8, 9, 10, 11, 3):
        cycle = builder.config(read_packet(register), cycle + 2) + 1

    # Three whole orbits and a few hundred slots, markers on time
    traffic = Traffic(rng, templates, halo_rate=0.05, proton_rate=0.9)
    counts = noisy_counts(rng, traffic)
    origin = cycle + 30
    builder.marker(origin, counts(0, 0))
    fill(builder, traffic, origin, range(3 * SLOTS + 300), counts, reads=0.03)
    return write_case("workload", builder, root, workload=True)


def configure(builder, templates, start, run=1, reads=()):
    cycle = load_templates(builder, templates, start)
    for half, (gain, offset) in enumerate(((0x20, 6), (0x18, 4), (0x24, 5), (0x1C, 8))):
        cycle = builder.config(threshold_packet(half, gain, offset), cycle) + 1
    cycle = builder.config(shift_packet(3), cycle) + 1
    if run is not None:
        cycle = builder.config(control_packet(run), cycle) + 1
    for register in reads:
        cycle = builder.config(read_packet(register), cycle + 1) + 1
    return cycle


def junk(builder, traffic, first, last):
    """Words in every cycle of a reset and the two cycles after it, all to be ignored."""
    rng = builder.random
    for cycle in range(first, last):
        near, far = traffic.protons()
        if near and cycle not in builder.near:
            builder.put_station("near", cycle, near[0])
        if far and cycle not in builder.far:
            builder.put_station("far", cycle, far[0])
        choice = rng.random()
        if cycle in builder.hit:
            continue
        if choice < 0.3:
            builder.put_hit(cycle, 0, 1, rng.getrandbits(32))
        elif choice < 0.6:
            builder.put_hit(cycle, 1, 0, read_packet(rng.randrange(12))[0])
        else:
            builder.put_hit(cycle, 0, 0, rng.getrandbits(32))


def case_reset(root):
    builder = Builder(202)
    rng = builder.random
    templates = halo_templates(rng)[:12]
    traffic = Traffic(rng, templates, halo_rate=0.3, proton_rate=1.2)
    counts = noisy_counts(rng, traffic)
    accept = builder.reset(0, 5)
    cycle = configure(builder, templates, accept + 1, reads=(0,))

    # Random traffic, then reset in mid-window with crossings and a reply in flight
    origin = cycle + 20
    builder.marker(origin, counts(0, 0))
    fill(builder, traffic, origin, range(400), counts, reads=0.1)
    for slot in (100, 101, 250):
        start = builder.at(origin, 0, slot)
        for offset in range(3):
            builder.near.pop(start + offset, None)
        builder.crossing(start, [station_word(tracklet(10 * k, k), tracklet(-10 * k, -k)) for k in range(1, 4)], [])

    first = builder.at(origin, 0, 400, 1)
    builder.config_at(first - 2, read_packet(3)[0])
    builder.config_at(first - 1, read_packet(6)[0])
    accept = builder.reset(first, 4)
    junk(builder, traffic, first, accept)

    # Marker, count and both stations in the first accepting cycle
    builder.marker(accept, (9, 8, 7, 6))
    builder.put_station("near", accept, station_word(tracklet(100, 10), tracklet(200, 20)))
    builder.put_station("far", accept, station_word(tracklet(130, 15), tracklet(-300, 40)))
    origin = accept
    fill(builder, traffic, origin, range(1, 160), counts, crossings=0.7)
    cycle = builder.at(origin, 0, 20, 1)
    for register in range(12):
        cycle = builder.config(read_packet(register), cycle) + 1

    # Template packet cut by a reset, with its last two payload words after release
    builder.config(control_packet(1), builder.at(origin, 0, 60, 1))
    first = builder.at(origin, 0, 160, 1)
    builder.config(template_packet(5, 1, LOWEST, HIGHEST, LOWEST, HIGHEST)[:3], builder.at(origin, 0, 158, 2))
    accept = builder.reset(first, 4)
    junk(builder, traffic, first, accept)
    builder.put_hit(accept, 1, 0, read_packet(0)[0])
    builder.put_station("near", accept, station_word(tracklet(1, 1)))
    builder.config([0x0180FE80, 0x05030000], accept + 1)
    cycle = accept + 6
    for register in (0, 3, 4, 6):
        cycle = builder.config(read_packet(register), cycle) + 1

    # A whole template write after the cut packet must land as written
    cycle = builder.config(template_packet(1, 1, -50, 50, -20, 20), cycle + 3) + 1
    cycle = builder.config(control_packet(1), cycle) + 1
    origin = cycle + 30
    while builder.phase(origin) != 2:
        origin += 1
    builder.marker(origin, (1, 2, 3, 4))
    for slot in range(1, 120):
        start = builder.at(origin, 0, slot)
        builder.count(start, (slot % 7, 3, 2, 1))
        dp = rng.choice([-51, -50, 0, 50, 51, 3000])
        da = rng.choice([-21, -20, 0, 20, 21])
        position = rng.randint(-1000, 1000)
        angle = rng.randint(-500, 500)
        builder.crossing(start, [station_word(tracklet(position, angle))],
                         [station_word(tracklet(position + dp, angle + da))])
    cycle = builder.at(origin, 0, 40, 1)
    for register in (1, 2, 3, 4, 5, 6):
        cycle = builder.config(read_packet(register), cycle) + 1

    # Reset pulses with a one-cycle release between them, replies waiting
    first = builder.at(origin, 0, 120, 0)
    for offset in (-5, -4, -2, -1):
        builder.config_at(first + offset, read_packet(0)[0])
    builder.reset(first, 4)
    accept = builder.reset(first + 5, 4)
    junk(builder, traffic, first, accept)
    builder.put_hit(accept, 0, 0, count_word((50, 50, 50, 50)))
    cycle = builder.config(read_packet(0), accept + 1) + 1
    cycle = builder.config(read_packet(4), cycle) + 1
    origin = accept + 40
    builder.marker(origin, (3, 3, 3, 3))
    fill(builder, traffic, origin, range(1, 60), counts, reads=0.1)
    return write_case("reset", builder, root)


def case_marker(root):
    builder = Builder(303)
    rng = builder.random
    templates = halo_templates(rng)[:16]
    traffic = Traffic(rng, templates, halo_rate=0.2, proton_rate=1.2)
    counts = noisy_counts(rng, traffic)
    accept = builder.reset(0, 6)
    cycle = configure(builder, templates[:16], accept + 1, reads=(0, 1))

    # Tracklets and count words before the first marker are ignored
    origin = cycle + 40
    while builder.phase(origin) != 2:
        origin += 1
    for start in range(cycle + 3, origin - 12, 3):
        near, far = traffic.protons()
        builder.crossing(start - builder.phase(start), near, far)
        if builder.phase(start - builder.phase(start)) == 0 and start - builder.phase(start) not in builder.hit:
            builder.count(start - builder.phase(start), counts(0, 5))

    def edges(orbit):
        first = orbit * SLOTS
        return list(range(first, first + 30)) + list(range(first + SLOTS - 25, first + SLOTS))

    def status_reads(origin, slot, registers=(0, 1, 2)):
        cycle = builder.at(origin, 0, slot, 1)
        for register in registers:
            cycle = builder.config(read_packet(register), cycle) + 1

    # First marker after reset, in phase 2 of the reset timebase
    builder.marker(origin, (20, 20, 20, 20))
    fill(builder, traffic, origin, edges(0)[1:], counts)
    status_reads(origin, 12)

    # Marker one cycle early
    marker = builder.at(origin, 0, SLOTS - 1, 2)
    builder.marker(marker, (5, 6, 7, 8))
    origin = marker
    fill(builder, traffic, origin, edges(0)[1:], counts, markers=False)
    status_reads(origin, 12)

    # Marker missing at slot 0, then one cycle late with replies waiting
    start = builder.at(origin, 1, 0)
    builder.count(start, (1, 2, 3, 4))
    builder.crossing(start, [station_word(tracklet(1, 1))], [station_word(tracklet(2, 2))])
    marker = start + 1
    builder.config_at(start - 2, read_packet(1)[0])
    builder.config_at(start - 1, read_packet(2)[0])
    builder.marker(marker, (7, 7, 7, 7))
    origin = marker
    fill(builder, traffic, origin, edges(0)[1:], counts, markers=False)
    status_reads(origin, 12)

    # Marker at a wrong slot in phase 0 with replies waiting, then three cycles early
    fill(builder, traffic, origin, range(990, 1000), counts, markers=False)
    marker = builder.at(origin, 0, 1000, 0)
    builder.hit.pop(marker, None)
    builder.config_at(marker - 2, read_packet(0)[0])
    builder.config_at(marker - 1, read_packet(6)[0])
    builder.marker(marker, (3, 3, 3, 3))
    origin = marker
    fill(builder, traffic, origin, edges(0)[1:], counts, markers=False)
    status_reads(origin, 12)
    marker = builder.at(origin, 0, SLOTS - 1, 0)
    builder.hit.pop(marker, None)
    builder.marker(marker, (5, 5, 5, 5))
    origin = marker
    fill(builder, traffic, origin, range(1, 5), counts, markers=False)

    # Two markers five slots apart
    marker = builder.at(origin, 0, 5, 2)
    builder.marker(marker, (6, 6, 6, 6))
    origin = marker
    fill(builder, traffic, origin, range(1, 60), counts, markers=False)
    status_reads(origin, 20, registers=(0, 1, 2, 3, 4, 5, 6))
    return write_case("marker", builder, root)


def case_mask(root):
    builder = Builder(404)
    rng = builder.random
    templates = halo_templates(rng)[:16]
    traffic = Traffic(rng, templates, halo_rate=0.1, proton_rate=1.0)
    accept = builder.reset(0, 6)

    # Gains 1.0, 1.5, 2.0 and 0, offsets 0, 2, 0 and 40, shift 2 and the run bit left clear
    cycle = load_templates(builder, templates, accept + 1)
    for half, (gain, offset) in enumerate(((0x10, 0), (0x18, 2), (0x20, 0), (0x00, 40))):
        cycle = builder.config(threshold_packet(half, gain, offset), cycle) + 1
    cycle = builder.config(shift_packet(2), cycle) + 1
    cycle = builder.config(read_packet(0), cycle + 1) + 1

    # Averages that differ sharply across every bank edge and the orbit wrap
    base = {slot: [rng.randint(2, 60) for _ in range(4)] for slot in range(SLOTS)}
    for edge in range(512, SLOTS, 512):
        base[edge - 1] = [200] * 4
        base[edge] = [5] * 4
        base[edge + 1] = [100] * 4
    base[SLOTS - 2] = [150] * 4
    base[SLOTS - 1] = [8] * 4
    base[0] = [120] * 4
    base[1] = [6] * 4
    steady = {slot: True for slot in list(range(SLOTS - 4, SLOTS)) + list(range(0, 4))}
    for edge in range(512, SLOTS, 512):
        for slot in range(edge - 3, edge + 3):
            steady[slot] = True

    # Slots whose orbit 2 veto bits tell the threshold and shift writes and the rounding apart
    designed = {
        (1000, 0): (40, 40, 45), (1001, 0): (40, 40, 45),
        (1700, 2): (40, 40, 60), (1701, 2): (40, 40, 60),
        (2200, 1): (40, 40, 62), (2201, 1): (40, 40, 62),
        (2000, 1): (40, 100, 75), (2001, 1): (40, 100, 75),
        (2500, 1): (40, 100, 70), (2501, 1): (40, 100, 70), (2502, 1): (40, 100, 80),
        (2800, 2): (50, 40, 49), (2801, 2): (50, 40, 49),
        (2810, 0): (100, 99, 125), (2812, 2): (50, 49, 50), (2814, 1): (2, 1, 4),
        (3552, 1): (40, 40, 200), (3563, 3): (8, 8, 200),
    }
    first_alignment = [True]

    def counts(orbit, slot):
        values = []
        for half in range(4):
            key = (slot, half)
            if first_alignment[0] and key in designed and orbit <= 2:
                values.append(designed[key][orbit])
            elif any((slot, other) in designed for other in range(4)) and first_alignment[0]:
                values.append(30)
            else:
                mean = base[slot][half]
                value = mean + rng.randint(-(mean // 3) - 2, mean // 3 + 2)
                if rng.random() < 0.05:
                    value *= 3
                values.append(max(0, value))
        if slot not in steady and not any((slot, half) in designed for half in range(4)) and rng.random() < 0.35:
            return None
        return values

    origin = cycle + 30
    builder.marker(origin, counts(0, 0))
    resync_slot = 4 * SLOTS + 500
    fill(builder, traffic, origin, range(1, resync_slot), counts, crossings=0.35)

    # Marker missing at the start of orbit 3, so the timebase keeps counting and the mask stays valid
    start = builder.at(origin, 3, 0)
    builder.hit[start] = (0, 0, builder.hit[start][2])

    # Run set late in orbit 1, so orbit 2 still has no valid mask
    builder.config_at(builder.at(origin, 1, 1200, 2), control_packet(1)[0])

    # Shift writes at slot boundaries in orbit 1, threshold writes in orbit 2
    builder.config_at(builder.at(origin, 1, 2000, 2), shift_packet(4)[0])
    builder.config_at(builder.at(origin, 1, 2500, 1), shift_packet(1)[0])
    builder.config_at(builder.at(origin, 1, 2500, 2), shift_packet(3)[0])

    # A shift of 12 makes the right shift round a negative difference towards minus infinity
    builder.config_at(builder.at(origin, 1, 2800, 2), shift_packet(12)[0])
    builder.config_at(builder.at(origin, 2, 1000, 2), threshold_packet(0, 0x14, 0)[0])
    builder.config_at(builder.at(origin, 2, 1700, 1), threshold_packet(2, 0x10, 0)[0])
    builder.config_at(builder.at(origin, 2, 2200, 1), threshold_packet(1, 0x30, 0)[0])
    builder.config_at(builder.at(origin, 2, 2200, 2), threshold_packet(1, 0x18, 1)[0])

    for orbit in range(5):
        for slot in (100, 1500, 3000):
            if orbit * SLOTS + slot < resync_slot - 10:
                cycle = builder.at(origin, orbit, slot, 1)
                for register in (0, 1, 7, 8, 9, 10):
                    builder.hit.pop(cycle, None)
                    cycle = builder.config(read_packet(register), cycle) + 1

    # Resynchronization while running, with a valid mask again two orbits later
    marker = builder.at(origin, 4, 500, 1)
    builder.marker(marker, counts(0, 0))
    origin = marker
    first_alignment[0] = False
    last_slot = 2 * SLOTS + 700
    fill(builder, traffic, origin, range(1, last_slot), counts, crossings=0.35)
    for orbit in range(3):
        for slot in (100, 1500, 3000):
            if orbit * SLOTS + slot < last_slot - 10:
                cycle = builder.at(origin, orbit, slot, 1)
                builder.hit.pop(cycle, None)
                builder.config(read_packet(0), cycle)

    # Run cleared and set again in orbit 2, leaving no valid mask for the rest of that orbit
    builder.hit.pop(builder.at(origin, 2, 600, 1), None)
    builder.config_at(builder.at(origin, 2, 600, 1), control_packet(0)[0])
    builder.hit.pop(builder.at(origin, 2, 620, 2), None)
    builder.config_at(builder.at(origin, 2, 620, 2), control_packet(1)[0])

    # Reset late in the orbit that had a valid mask, run set again before the marker, no vetoes while learning
    first = builder.at(origin, 0, last_slot, 1)
    accept = builder.reset(first, 4)
    cycle = builder.config(control_packet(1), accept + 1) + 1
    cycle = builder.config(read_packet(0), cycle + 1) + 1
    origin = cycle + 20
    builder.marker(origin, counts(0, 0))
    fill(builder, traffic, origin, range(1, 300), counts, crossings=0.35)
    return write_case("mask", builder, root)


def pair(rng, position_difference, angle_difference):
    """Near and far tracklet with the given far-minus-near differences."""
    position = rng.randint(max(-16384, -16384 - position_difference), min(16383, 16383 - position_difference))
    angle = rng.randint(max(-16384, -16384 - angle_difference), min(16383, 16383 - angle_difference))
    return tracklet(position, angle), tracklet(position + position_difference, angle + angle_difference)


def case_config(root):
    builder = Builder(505)
    rng = builder.random
    accept = builder.reset(0, 4)

    def crossing(origin, slot, pairs, near_extra=(), far_extra=()):
        near = [entry[0] for entry in pairs] + list(near_extra)
        far = [entry[1] for entry in pairs] + list(far_extra)
        builder.crossing(builder.at(origin, 0, slot), pack(near, rng), pack(far, rng))

    def packet_at(origin, places, words):
        for (slot, phase), word in zip(places, words):
            builder.config_at(builder.at(origin, 0, slot, phase), word)

    # Run, shift and thresholds read as zero after reset
    cycle = accept + 1
    for register in (0, 7, 8, 9, 10, 11):
        cycle = builder.config(read_packet(register), cycle) + 1
    origin = cycle + 22
    builder.marker(origin, (1, 2, 3, 4))
    for slot in range(1, 600):
        builder.count(builder.at(origin, 0, slot), [rng.randint(0, 30) for _ in range(4)])

    halo = (1050, 230)
    for slot in range(1, 40):
        crossing(origin, slot, [pair(rng, *halo), pair(rng, rng.randint(-3000, 3000), rng.randint(-900, 900))])

    # Templates written with the run bit clear give counts and groups only
    cycle = builder.at(origin, 0, 42, 1)
    for packet in (template_packet(5, 1, 1000, 1100, 200, 260),
                   template_packet(6, 0, -500, -400, -50, 50),
                   template_packet(9, 1, 1, 0, LOWEST, HIGHEST),
                   template_packet(10, 1, -100, 100, -50, 50),
                   template_packet(11, 1, HIGHEST, HIGHEST, -32767, -32767),
                   template_packet(12, 1, LOWEST, -32767, HIGHEST, HIGHEST)):
        cycle = builder.config(packet, cycle) + 1
    edge_pairs = [pair(rng, halo[0], halo[1]), pair(rng, -450, 0), pair(rng, 1, -1), pair(rng, 0, 0)]
    for slot in range(70, 90):
        crossing(origin, slot, rng.sample(edge_pairs, rng.randint(1, 3)))

    # Run bit writes at slot boundaries, two of them in one slot
    for slot in list(range(98, 103)) + list(range(108, 113)) + list(range(118, 123)) + list(range(128, 133)):
        crossing(origin, slot, [pair(rng, *halo)])
    builder.config_at(builder.at(origin, 0, 100, 2), control_packet(1)[0])
    builder.config_at(builder.at(origin, 0, 110, 1), control_packet(0)[0])
    builder.config_at(builder.at(origin, 0, 110, 2), control_packet(1)[0])
    builder.config_at(builder.at(origin, 0, 120, 1), control_packet(1)[0])
    builder.config_at(builder.at(origin, 0, 120, 2), control_packet(0)[0])
    builder.config_at(builder.at(origin, 0, 130, 2), control_packet(1)[0])

    # Bounds at their edges and at the signed extremes
    slot = 140
    for position_difference in (-101, -100, 100, 101):
        for angle_difference in (-51, -50, 50, 51):
            crossing(origin, slot, [pair(rng, position_difference, angle_difference)])
            slot += 1
    extremes = [(tracklet(-16384, 16383), tracklet(16383, -16384)),
                (tracklet(16383, -16384), tracklet(-16384, 16383)),
                (tracklet(16383, 16383), tracklet(16383, 16383)),
                (tracklet(-16384, -16384), tracklet(16383, 16383))]
    for entry in extremes:
        crossing(origin, slot, [entry])
        slot += 1
    crossing(origin, slot, extremes)
    crossing(origin, slot + 1, [pair(rng, 1000, 200), pair(rng, 1100, 260), pair(rng, 999, 230), pair(rng, 1050, 261)])

    # Tracklets 0 to 3 of both stations at the bound edges, low bit odd and even
    def placed(index, value):
        words = [rng.getrandbits(31) | (rng.getrandbits(31) << 32) for _ in range(index // 2 + 1)]
        words[index // 2] &= ~(0xFFFFFFFF << (32 * (index % 2)))
        words[index // 2] |= value << (32 * (index % 2))
        return words

    slot += 2
    for station in ("near", "far"):
        for index in range(4):
            for parity in (0, 1):
                for side in (1, -1):
                    position = rng.randint(-8000, 8000) & ~1 | parity
                    angle = rng.randint(-8000, 8000) & ~1 | parity
                    other = (position + side * 100, angle + side * 50)
                    if station == "far":
                        other = (position - side * 100, angle - side * 50)
                    tested = placed(index, tracklet(position, angle))
                    partner = placed(rng.randrange(4), tracklet(*other))
                    near, far = (tested, partner) if station == "near" else (partner, tested)
                    builder.crossing(builder.at(origin, 0, slot), near, far)
                    slot += 1

    # Template write against the matcher at the slot boundary, last word in phase 2 and in phase 1
    for slot in list(range(216, 224)) + list(range(226, 234)):
        crossing(origin, slot, [pair(rng, *halo)])
    packet_at(origin, [(218, 1), (218, 2), (219, 1), (219, 2), (220, 2)], template_packet(5, 1, -5000, -4900, 200, 260))
    packet_at(origin, [(228, 1), (228, 2), (229, 1), (229, 2), (230, 1)], template_packet(5, 1, 1000, 1100, 200, 260))

    # A third word in a window is dropped and never paired
    near_halo, far_halo = pair(rng, *halo)
    plain = [tracklet(rng.randint(-9000, -8000), rng.randint(-100, 100)) for _ in range(8)]
    start = builder.at(origin, 0, 240)
    builder.crossing(start, [station_word(plain[0], plain[1]), station_word(plain[2]), station_word(near_halo)],
                     [station_word(far_halo)])
    start = builder.at(origin, 0, 241)
    builder.crossing(start, [station_word(plain[3])], [station_word(plain[4]), station_word(plain[5], plain[6]),
                                                        station_word(far_halo)])
    start = builder.at(origin, 0, 242)
    builder.crossing(start, [station_word(plain[0]), station_word(plain[1]), station_word(near_halo)],
                     [station_word(plain[2]), station_word(plain[3]), station_word(far_halo)])
    start = builder.at(origin, 0, 243)
    builder.crossing(start, [station_word(near_halo), station_word(plain[1]), station_word(plain[2])],
                     [station_word(far_halo)])

    # Sixteen matched pairs with one template that every pair matches
    cycle = builder.config(template_packet(8, 1, LOWEST, HIGHEST, LOWEST, HIGHEST), builder.at(origin, 0, 246, 1))
    for slot in range(252, 260):
        near = [tracklet(rng.randint(-16384, 16383), rng.randint(-16384, 16383)) for _ in range(4)]
        far = [tracklet(rng.randint(-16384, 16383), rng.randint(-16384, 16383)) for _ in range(4)]
        builder.crossing(builder.at(origin, 0, slot), pack(near, rng), pack(far, rng))
    crossing(origin, 260, [], near_extra=[plain[0], plain[1]])
    crossing(origin, 261, [], far_extra=[plain[2]])

    # Every template enabled, each one then hit alone, then none
    cycle = builder.at(origin, 0, 263, 1)
    windows = []
    for index in range(TEMPLATES):
        low = -6000 + 500 * index + rng.randint(0, 100)
        angle = rng.randint(-800, 800)
        windows.append((low, low + rng.randint(100, 300), angle, angle + rng.randint(40, 200)))
        cycle = builder.config(template_packet(index, 1, *windows[-1]), cycle) + 1
    first = builder.slot(origin, cycle) + 2
    for offset, bounds in enumerate(windows):
        single = pair(rng, (bounds[0] + bounds[1]) // 2, (bounds[2] + bounds[3]) // 2)
        crossing(origin, first + offset, [single])
    first += len(windows)
    for slot in range(first, first + 8):
        chosen = rng.sample(windows, 3)
        crossing(origin, slot, [pair(rng, rng.randint(bounds[0], bounds[1]), rng.randint(bounds[2], bounds[3]))
                                for bounds in chosen])
    cycle = builder.at(origin, 0, first + 9, 1)
    for index in range(TEMPLATES):
        cycle = builder.config(template_packet(index, 0, LOWEST, HIGHEST, LOWEST, HIGHEST), cycle) + 1
    first = builder.slot(origin, cycle) + 2
    for slot in range(first, first + 8):
        crossing(origin, slot, [pair(rng, rng.randint(-3000, 3000), rng.randint(-800, 800)) for _ in range(3)])

    # Packet errors and stray words
    cycle = builder.at(origin, 0, first + 10, 1)
    lost = (2000, 2100, -300, -250)
    errors = [header(0x00), header(0x06, 1, 1), header(0x7F, 255, 0xFFFF)]
    errors += template_packet(TEMPLATES, 1, *lost) + template_packet(255, 1, *lost)
    errors += threshold_packet(4, 0xFF, 0xFF) + threshold_packet(7, 0x11, 0x22)
    errors += [0x00001234]
    errors += template_packet(7, 1, *lost)[:3] + shift_packet(5)
    cycle = builder.config(errors, cycle) + 1
    # A read header in phase 0 is a stray word and gets no reply
    stray = cycle + (3 - builder.phase(cycle)) % 3
    builder.hit.pop(stray)
    builder.put_hit(stray, 1, 0, read_packet(0)[0])
    builder.put_hit(stray + 1, 0, 0, count_word((9, 9, 9, 9)))
    builder.put_hit(stray + 5, 0, 0, count_word((9, 9, 9, 9)))
    builder.put_hit(stray + 7, 1, 1, read_packet(4)[0])
    first = builder.slot(origin, stray) + 4
    for slot in range(first, first + 6):
        crossing(origin, slot, [pair(rng, 2050, -275), pair(rng, 1050, 230)])
    cycle = builder.at(origin, 0, first + 8, 1)
    for register in list(range(16)) + [255]:
        cycle = builder.config(read_packet(register), cycle) + 1

    # Enough stray count words to carry the stray-word counter past bit 9
    first = builder.slot(origin, cycle) + 2
    for slot in range(first, first + 260):
        for phase in (1, 2):
            builder.count(builder.at(origin, 0, slot, phase), (slot % 5, 1, 2, 3))
    builder.config(read_packet(4), builder.at(origin, 0, first + 262, 1))

    # Template commits against pass C at the slot boundary, first, middle and last template
    slot = first + 266
    early = (2000, 2100, -300, -250)
    late = (-2100, -2000, 250, 300)
    for index in (0, 15, TEMPLATES - 1):
        builder.config(template_packet(index, 1, *early), builder.at(origin, 0, slot, 1))
        boundary = slot + 8
        places = [(boundary - 2, 1), (boundary - 2, 2), (boundary - 1, 1), (boundary - 1, 2), (boundary, 2)]
        packet_at(origin, places, template_packet(index, 1, *late))
        for offset, bounds in enumerate((late, early, late, early)):
            near, far = pair(rng, (bounds[0] + bounds[1]) // 2, (bounds[2] + bounds[3]) // 2)
            start = builder.at(origin, 0, boundary - 1 + offset)
            builder.crossing(start, placed(3, near), placed(rng.randrange(4), far))
        builder.config(template_packet(index, 0, *late), builder.at(origin, 0, boundary + 4, 1))
        slot = boundary + 8
    return write_case("config", builder, root)


def random_packets(builder, rng, cycle, number, last):
    """Random packets from cycle on, none ending after last."""
    for _ in range(number):
        choice = rng.random()
        if choice < 0.3:
            index = rng.randint(0, TEMPLATES + 1) if rng.random() < 0.2 else rng.randint(0, TEMPLATES - 1)
            low = rng.randint(-4000, 4000)
            angle = rng.randint(-1000, 1000)
            words = template_packet(index, int(rng.random() < 0.8), low, low + rng.randint(-50, 2000),
                                    angle, angle + rng.randint(-20, 600))
            words = words[:1] + [word | (rng.getrandbits(15) << 16) for word in words[1:]]
        elif choice < 0.4:
            words = threshold_packet(rng.randint(0, 5), rng.getrandbits(8), rng.getrandbits(8))
        elif choice < 0.45:
            words = shift_packet(rng.getrandbits(16))
        elif choice < 0.55:
            words = control_packet(int(rng.random() < 0.7) | (rng.getrandbits(15) << 1))
        elif choice < 0.85:
            words = [header(5, rng.choice([rng.randint(0, 11), rng.randint(0, 255)]), rng.getrandbits(16))]
        elif choice < 0.9:
            words = [header(rng.choice([0, 6, 7, 0x40, 0x7F]), rng.getrandbits(8), rng.getrandbits(16))]
        elif choice < 0.95:
            words = [rng.getrandbits(31)]
        else:
            words = template_packet(rng.randint(0, TEMPLATES - 1), 1, 0, 0, 0, 0)[:rng.randint(1, 4)]
        probe = cycle
        free = 0
        while free < len(words):
            if probe not in builder.hit and builder.phase(probe) != 0 and not builder.in_reset(probe):
                free += 1
            probe += 1
        if probe > last:
            return cycle
        placed = builder.config(words, cycle)
        cycle = placed + 1 + rng.choice([0, 0, 1, 2, 5, 12])
        if (words[0] >> 24) == 0x85:
            cycle = max(cycle, placed + 2)
    return cycle


def case_random(root, name, seed):
    builder = Builder(seed)
    rng = builder.random
    templates = []
    for _ in range(TEMPLATES):
        low = rng.randint(-4000, 4000)
        angle = rng.randint(-1000, 1000)
        templates.append((low, low + rng.randint(100, 2000), angle, angle + rng.randint(50, 600)))
    traffic = Traffic(rng, templates, halo_rate=0.3, proton_rate=rng.uniform(0.6, 2.0))
    counts = noisy_counts(rng, traffic)
    accept = builder.reset(0, rng.randint(4, 7))
    cycle = configure(builder, templates, accept + 1, run=1)

    synchronized = False
    for segment in range(7):
        cycle = random_packets(builder, rng, cycle, rng.randint(3, 20), cycle + 600)
        origin = cycle + 14 + rng.randint(0, 5)
        if segment == 0 or rng.random() < 0.5:
            builder.marker(origin, counts(0, 0))
            synchronized = True
        else:
            while builder.phase(origin) != 0:
                origin += 1
        length = rng.randint(150, 600)
        for slot in range(1, length):
            start = builder.at(origin, 0, slot)
            if start not in builder.hit:
                if rng.random() < 0.02 and synchronized:
                    builder.put_hit(start + rng.choice([1, 2]), 0, 0, count_word(counts(0, slot)))
                else:
                    builder.count(start, counts(0, slot))
            near, far = traffic.protons()
            if rng.random() < 0.05:
                near = near + [station_word(tracklet(rng.randint(-16384, 16383), 0))] * (3 - len(near))
            if rng.random() < 0.05:
                far = far + [station_word(tracklet(rng.randint(-16384, 16383), 0))] * (3 - len(far))
            builder.crossing(start, near[:3], far[:3])
            if rng.random() < 0.1:
                builder.put_idle(start + rng.randrange(3), rng.getrandbits(1), 1, rng.getrandbits(32))
        end = builder.at(origin, 0, length)
        random_packets(builder, rng, builder.at(origin, 0, 2, 1), rng.randint(20, 80), end - 20)

        if rng.random() < 0.5:
            first = end + rng.randint(-2, 2)
            accept = builder.reset(first, rng.choice([4, 4, 5, 8]))
            cycle = accept + rng.randint(0, 3)
            synchronized = False
        else:
            cycle = end + rng.randint(0, 2)
    return write_case(name, builder, root)


def case_input_error(root):
    builder = Builder(808)
    rng = builder.random
    templates = halo_templates(rng)[:8]
    accept = builder.reset(0, 5)
    cycle = configure(builder, templates, accept + 1, reads=(0,))

    # Near positions sit far below the far ones, so no pair of plain tracklets meets a template
    def near_plain():
        return tracklet(rng.randint(-8000, -6000), rng.randint(-2000, 2000))

    def far_plain():
        return tracklet(rng.randint(-3000, 3000), rng.randint(-2000, 2000))

    def words(plain, number):
        return [station_word(plain(), plain()) if rng.random() < 0.5 else station_word(plain())
                for _ in range(number)]

    def kind_words(kind):
        if kind == "clean":
            return words(near_plain, rng.randint(1, 2)), words(far_plain, rng.randint(1, 2))
        if kind == "near":
            return words(near_plain, 3), words(far_plain, rng.randint(1, 2))
        if kind == "far":
            return words(near_plain, rng.randint(1, 2)), words(far_plain, 3)
        if kind == "both":
            return words(near_plain, 3), words(far_plain, 3)
        if kind == "lone":
            return words(near_plain, 3), []

        # Halo pair, then a plain near word and a third that is dropped
        bounds = rng.choice(templates)
        near, far = pair(rng, (bounds[0] + bounds[1]) // 2, (bounds[2] + bounds[3]) // 2)
        return [station_word(near), station_word(near_plain())] + words(near_plain, 1), [station_word(far)]

    # Every error crossing has a clean control in the slot before or after it
    sequence = ["clean", "near", "clean", "far", "near", "clean", "both", "clean", "halo", "clean", "lone", "clean"]

    def crossings(orbit, first, kinds):
        for offset, kind in enumerate(kinds):
            near, far = kind_words(kind)
            builder.crossing(builder.at(origin, orbit, first + offset), near, far)

    def status_read(orbit, slot):
        builder.config(read_packet(0), builder.at(origin, orbit, slot, 1))

    # Two orbits and 200 slots of quiet counts, which set no veto bit
    origin = cycle + 24
    last_slot = 2 * SLOTS + 200
    for absolute in range(last_slot):
        orbit, slot = divmod(absolute, SLOTS)
        start = builder.at(origin, orbit, slot)
        if slot == 0:
            builder.marker(start, (2, 1, 3, 2))
        else:
            builder.count(start, (2, 1, 3, 2))

    # Learning orbit, run set and then clear
    crossings(0, 20, sequence)
    status_read(0, 40)
    builder.config(control_packet(0), builder.at(origin, 0, 50, 1))
    crossings(0, 60, sequence)
    status_read(0, 80)
    builder.config(control_packet(1), builder.at(origin, 0, 100, 1))
    status_read(1, 100)

    # Valid mask in orbit 2
    crossings(2, 20, sequence + sequence)
    status_read(2, 45)

    # Veto bit 13 in slots 50 and 51, from counts of orbit 1
    for slot in (50, 51):
        builder.hit[builder.at(origin, 1, slot)] = (0, 0, count_word((2, 60, 3, 2)))
    crossings(2, 50, ["clean", "near"])

    # Run cleared and set again, which leaves the mask invalid to the end of the orbit
    builder.config(control_packet(0), builder.at(origin, 2, 80, 1))
    crossings(2, 100, sequence)
    status_read(2, 120)
    builder.config(control_packet(1), builder.at(origin, 2, 140, 1))
    crossings(2, 160, sequence)
    status_read(2, 180)
    return write_case("input_error", builder, root)


def case_template_burst(root):
    builder = Builder(909)
    rng = builder.random
    accept = builder.reset(0, 4)

    # Every window has one or two words from each station with all tracklets present
    def window(start, length):
        for station in ("near", "far"):
            number = rng.randint(1, min(2, length))
            cycles = sorted(rng.sample(range(length), number))
            for offset in cycles:
                first, second = [tracklet(rng.randint(-16384, 16383), rng.randint(-16384, 16383)) for _ in range(2)]
                builder.put_station(station, start + offset, station_word(first, second))

    def counts():
        return [rng.randint(0, 20) for _ in range(4)]

    # First alignment, run set, template 3 written with its last word in phase 2 of slot 18
    builder.marker(accept, counts())
    builder.config_at(accept + 1, control_packet(1)[0])
    for offset, word in zip((44, 46, 47, 49, 56), template_packet(3, 1, LOWEST, HIGHEST, LOWEST, HIGHEST)):
        builder.config_at(accept + offset, word)
    for slot in range(1, 20):
        builder.count(builder.at(accept, 0, slot), counts())
    for slot in range(19):
        window(builder.at(accept, 0, slot), 3)
    window(builder.at(accept, 0, 19), 1)

    # Ten markers two cycles apart with template 5 written in the phase-1 cycles between them
    for offset in range(58, 77, 2):
        builder.marker(accept + offset, counts())
    for offset, word in zip(range(59, 68, 2), template_packet(5, 1, LOWEST, HIGHEST, LOWEST, HIGHEST)):
        builder.config_at(accept + offset, word)
    for offset in range(58, 76, 2):
        window(accept + offset, 2)

    # Last alignment, every crossing matches both templates
    origin = accept + 76
    for slot in range(1, 400):
        builder.count(builder.at(origin, 0, slot), counts())
    for slot in range(400):
        window(builder.at(origin, 0, slot), 3)
    cycle = builder.at(origin, 0, 30, 1)
    for register in (1, 2, 3):
        cycle = builder.config(read_packet(register), cycle) + 1

    # Slot 0 of the last alignment may still miss a template, so judging starts after its trigger word
    check_from = builder.at(origin, 0, 0) + 9
    return write_case("template_burst", builder, root, check_from=check_from, accepted_notes=MARKER_ORDER_NOTES)


def main():
    parser = argparse.ArgumentParser(description="Write the codling_bhd testbench cases.")
    parser.add_argument("--out", default="tests/cases", help="folder that receives one folder per case")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    cases = {
        "workload": case_workload,
        "reset": case_reset,
        "marker": case_marker,
        "mask": case_mask,
        "config": case_config,
        "random_a": lambda root: case_random(root, "random_a", 606),
        "random_b": lambda root: case_random(root, "random_b", 707),
        "input_error": case_input_error,
        "template_burst": case_template_burst,
    }
    for name in arguments.cases or cases:
        cases[name](arguments.out)


if __name__ == "__main__":
    main()
