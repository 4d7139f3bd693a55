#!/usr/bin/env python3
"""Writes the expected-value files that the top-level testbench reads.

Every scenario is run under several latency profiles. A drive frame is
checked by its hash where all profiles agree, sample by sample with two
accepted values where they differ, and the script stops where they disagree
any further. Read replies get the values that every profile can give over the
whole window in which the read may be sampled.

By default the files are written for 3 channels into tests/cases. The
options --channels and --out write them for another channel count, such as
4 into tests/cases_4ch for the four-channel derivative.
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import miastko_model as mm
from miastko_model import FRAME, DRIVE_LATENCY, MASK16, MASK32

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
HEADER_WORDS = 24
RANGE_REGISTERS = (mm.MASTER_PHASE, mm.REFERENCE_PHASE)
REPLY_EXACT = 0
REPLY_EITHER = 1
REPLY_RANGE = 2


class ScenarioError(Exception):
    pass


# stimulus helpers

def perturbed_table(seed):
    generator = random.Random(seed)
    table = []
    for word in mm.quarter_wave_table():
        sine = (word >> 16) + generator.randint(-2, 2)
        cosine = (word & MASK16) + generator.randint(-2, 2)
        sine = max(0, min(32767, sine))
        cosine = max(0, min(32767, cosine))
        # keep cos - dc from going below zero at the top of the quadrant
        cosine = max(cosine, ((sine * 1023 * 804) >> 27) + 1)
        table.append((sine << 16) | cosine)
    return table


def beam_pattern(seed, harmonic, amplitude, phase, valid_every=0, delta_scale=0.25, noise=300):
    generator = random.Random(seed)
    entries = []
    for index in range(FRAME):
        angle = 2 * math.pi * harmonic * index / FRAME + phase
        value = int(amplitude * math.cos(angle)) + generator.randint(-noise, noise)
        value = max(-8192, min(8191, value))
        delta = int(value * delta_scale) + generator.randint(-noise // 2, noise // 2)
        delta = max(-8192, min(8191, delta))
        valid = 0 if valid_every and index % valid_every == 0 else 1
        entries.append((valid, delta & 0x3FFF, value & 0x3FFF))
    return entries


def write(scenario, address, value, at=None, **options):
    return scenario.send(mm.write_packet(address, value), at, **options)


def read(scenario, address, at=None, **options):
    return scenario.send(mm.read_packet(address), at, **options)


def event(scenario, code, argument=0, at=None, **options):
    return scenario.send(mm.event_packet(code, argument), at, **options)


def btrain(scenario, sample, at=None, **options):
    return scenario.send(mm.btrain_packet(sample), at, slack=0, **options)


def load(scenario, table, start, words, at=None, **options):
    slack = options.pop("slack", 8 + len(words) // 4)
    return scenario.send(mm.load_packet(table, start, words), at, slack=slack, **options)


def load_tables(scenario, at, seed):
    tables = []
    for channel in range(scenario.channels):
        table = perturbed_table(seed * 16 + channel)
        tables.append(table)
        load(scenario, channel, 0, table, at if channel == 0 else None)
    return tables


def phase_words(records):
    words = []
    for record in records:
        words.extend(mm.phase_record(*record))
    return words


def next_boundary(cycle, margin=0):
    return ((cycle + margin + FRAME - 1) // FRAME) * FRAME


# evaluation

PROFILES = [("min", 0), ("max", 0), ("rand", 11), ("rand", 23)]


def evaluate(scenario):
    models = []
    for kind, seed in PROFILES:
        model = mm.CoreModel(scenario, mm.Profile(kind, seed))
        try:
            model.run()
        except TypeError as error:
            raise ScenarioError("%s: a table entry that was never loaded is read (%s)" % (scenario.name, error))
        if model.cancelled_near:
            raise ScenarioError("%s: an event lands just before a pending switch at %s"
                                % (scenario.name, model.cancelled_near))
        models.append(model)
    return models


def alignment_candidates(scenario):
    """Frame hashes of the aligned frames for every cycle at which the chosen B-train sample may land.

    The sample leaves low bits in the master accumulator that depend on its landing cycle, so the
    drive after the next switch is one of these vectors and the bench keeps the one that matches."""
    packet_number, first_frame, last_frame = scenario.aligned
    packet = scenario.packets[packet_number]
    earliest = packet.end_low + 1
    latest = packet.end_high + mm.Profile.LINK_TO_EFFECT + mm.Profile.FREQUENCY_DELAY + 1
    candidates = []
    for when in range(earliest, latest + 1):
        vectors = []
        for kind in ("min", "max"):
            model = mm.CoreModel(scenario, mm.Profile(kind, 0, {packet_number: when})).run()
            vector = []
            for frame in range(first_frame, last_frame):
                for channel in range(scenario.channels):
                    vector.append(mm.fnv_hash(model.drive[channel][frame * FRAME:(frame + 1) * FRAME]))
            vectors.append(vector)
        if vectors[0] != vectors[1]:
            raise ScenarioError("%s: aligned frames depend on more than the sample's landing cycle" % scenario.name)
        if vectors[0] not in candidates:
            candidates.append(vectors[0])
    if len(candidates) > 64:
        raise ScenarioError("%s: %d alignment candidates" % (scenario.name, len(candidates)))
    return candidates


def frame_checks(scenario, models):
    last_sample = scenario.end - DRIVE_LATENCY - 1
    frames = []
    samples = []
    aligned = range(0)
    if scenario.aligned:
        candidates = alignment_candidates(scenario)
        aligned = range(scenario.aligned[1], scenario.aligned[2])
    for frame in range((last_sample + 1) // FRAME):
        first = frame * FRAME
        mask = 0
        entries = []
        if frame in aligned:
            # candidate c, channel k of this frame at offset + c * channels + k
            entries = [len(samples)] + [0] * (scenario.channels - 1)
            position = (frame - aligned.start) * scenario.channels
            for vector in candidates:
                samples.extend(vector[position:position + scenario.channels])
            frames.append([0x80000000 | len(candidates)] + entries)
            continue
        for channel in range(scenario.channels):
            streams = [model.drive[channel][first:first + FRAME] for model in models]
            if all(stream == streams[0] for stream in streams):
                entries.append(mm.fnv_hash(streams[0]))
                continue
            mask |= 1 << channel
            entries.append(len(samples))
            for index in range(FRAME):
                early = models[0].drive[channel][first + index]
                late = models[1].drive[channel][first + index]
                for model in models[2:]:
                    if model.drive[channel][first + index] not in (early, late):
                        raise ScenarioError("%s: sample %d of channel %d has more than two outcomes"
                                            % (scenario.name, first + index, channel))
                samples.append((early << 16) | late)
        frames.append([mask] + entries)
    return frames, samples


def switch_checks(scenario, models):
    model = models[0]
    last_sample = scenario.end - DRIVE_LATENCY - 20
    switches = []
    for sample in sorted(model.switches):
        if sample > last_sample:
            continue
        for other in models[1:]:
            if sample not in other.switches:
                raise ScenarioError("%s: the switch at %d is not made in every profile" % (scenario.name, sample))
        changed = 0
        words = []
        for channel in range(scenario.channels):
            continued = model.continuation(sample, channel, sample - 4, 16)
            actual = model.drive[channel][sample - 4:sample + 12]
            differs = [index for index in range(16) if continued[index] != actual[index]]
            if differs:
                if differs[0] != 4:
                    raise ScenarioError("%s: channel %d shows the switch at %d only from %d"
                                        % (scenario.name, channel, sample, sample - 4 + differs[0]))
                changed |= 1 << channel
            for index in range(0, 16, 2):
                words.append((continued[index] << 16) | continued[index + 1])
        switches.append([sample, changed] + words)
    return switches


def reply_checks(scenario, models):
    replies = []
    for index, packet in enumerate(scenario.packets):
        if packet.kind != mm.TYPE_READ:
            continue
        address = packet.words[0] & MASK16
        low = packet.end_low
        high = packet.end_high + mm.Profile.LINK_TO_EFFECT + mm.Profile.READ_DELAY
        values = set()
        for model in models:
            # a read is sampled before the next packet acts
            own = model.effects[index]
            own_high = own + mm.Profile.READ_DELAY
            window_high = min(high, scenario.end)
            if index + 1 < len(model.effects):
                own_high = min(own_high, model.effects[index + 1] - 1)
                window_high = min(window_high, model.effects[index + 1] - 1)
            values |= model.register_values(address, low, window_high, own, own_high)
        values = sorted(values)
        if address in RANGE_REGISTERS:
            # the shortest arc modulo 2^32 that holds every value
            gaps = [((values[(k + 1) % len(values)] - values[k]) & MASK32, k) for k in range(len(values))]
            widest, at = max(gaps)
            first, last = values[(at + 1) % len(values)], values[at]
            if len(values) > 1 and ((last - first) & MASK32) >= 1 << 30:
                raise ScenarioError("%s: read of %#x at %d spans too far" % (scenario.name, address, low))
            replies.append((REPLY_RANGE, packet.poll, address, first, last))
        elif len(values) == 1:
            replies.append((REPLY_EXACT, packet.poll, address, values[0], values[0]))
        elif len(values) == 2:
            replies.append((REPLY_EITHER, packet.poll, address, values[0], values[1]))
        else:
            raise ScenarioError("%s: read of %#x near cycle %d has %d outcomes: %s"
                                % (scenario.name, address, low, len(values), [hex(v) for v in values[:6]]))
    return replies


def build(scenario):
    models = evaluate(scenario)
    frames, samples = frame_checks(scenario, models)
    switches = switch_checks(scenario, models)
    replies = reply_checks(scenario, models)

    words = [0] * HEADER_WORDS
    words[0] = 0x4D4C0001
    words[1] = scenario.channels
    words[2] = scenario.end
    words[3] = scenario.measure_start
    words[19] = int(bool(scenario.held_off))

    words[4] = len(words)
    words[5] = len(scenario.groups)
    for first, count, period, size in scenario.groups:
        members = scenario.packets[first:first + size]
        body = []
        read_index = 0xFF
        poll = False
        for member in members:
            if member.kind == mm.TYPE_READ:
                read_index = len(body)
                poll = poll or member.poll
            body.extend(member.words)
        last = members[-1]
        flags = int(poll) | (int(members[0].strict) << 1) | (read_index << 8)
        words.extend([len(body), count, period, members[0].start, last.end_high, flags])
        words.extend(body)

    words[6] = len(words)
    words[7] = len(replies)
    for kind, poll, address, first, second in replies:
        words.extend([(kind << 28) | (int(poll) << 24) | address, first, second])

    words[8] = len(words)
    words[9] = len(frames)
    for entry in frames:
        words.extend(entry)

    words[10] = len(words)
    words.extend(samples)

    words[11] = len(words)
    words[12] = len(switches)
    for entry in switches:
        words.extend(entry)

    words[13] = len(words)
    words[14] = len(scenario.fe_patterns)
    for pattern in scenario.fe_patterns:
        for valid, delta, value in pattern:
            words.append((valid << 28) | ((delta & 0x3FFF) << 14) | (value & 0x3FFF))

    words[15] = len(words)
    words[16] = len(scenario.fe_schedule)
    for cycle, pattern in sorted(scenario.fe_schedule):
        words.extend([cycle, pattern])

    words[17] = len(words)
    words[18] = len(scenario.ready_schedule)
    for cycle, level in sorted(scenario.ready_schedule):
        words.extend([cycle, level])

    stats = dict(frames=len(frames), full=sum(bin(entry[0]).count("1") for entry in frames if entry[0] >> 31 == 0),
                 aligned=sum(entry[0] >> 31 for entry in frames),
                 switches=len(switches), replies=len(replies), words=len(words))
    return words, stats, models


def write_case(folder, name, words, channels):
    path = os.path.join(folder, name + ".hex")
    command = "model/gen_cases.py"
    if channels != mm.NUM_CHANNELS:
        command += " --channels %d" % channels
    with open(path, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % command)
        for word in words:
            handle.write("%08x\n" % (word & MASK32))
    return path


# scenario building blocks

def preamble(scenario, records, program, seed, at=20):
    tables = load_tables(scenario, at, seed)
    load(scenario, mm.TABLE_PHASE, 0, phase_words(records))
    write(scenario, mm.COMMIT, 0x2)
    for start, words in program:
        load(scenario, mm.TABLE_PROGRAM, start, words)
    write(scenario, mm.COMMIT, 0x1)
    return tables


def cycle_start(scenario, earliest, records):
    """Machine-cycle start placed just after a boundary, so every profile sees the same one."""
    at = next_boundary(max(earliest, scenario.last_end() + 2)) + 4
    event(scenario, mm.EVENT_CYCLE_START, 0, at)
    return switch_times(at - 4 + FRAME, records)


def switch_times(first_boundary, records):
    times = []
    previous = None
    for wait, harmonics, offsets, *rest in records:
        if previous is None:
            sample = first_boundary + FRAME * wait
        else:
            sample = previous + FRAME * (wait + 1)
        times.append(sample)
        previous = sample
        if rest and rest[0]:
            break
    return times


def segments(first_wait, parts):
    """Records from (frames, harmonics, offsets) segments: a record's wait is the frames before its own switch."""
    records = []
    wait = first_wait
    for index, (frames, harmonics, offsets) in enumerate(parts):
        records.append((wait, harmonics, offsets, index == len(parts) - 1))
        wait = frames - 1
    return records


def program_words(seed, count, fixed):
    generator = random.Random(seed)
    words = [generator.getrandbits(32) for _ in range(count)]
    for index, value in fixed.items():
        words[index] = value
    return words


# R1, R2, and the repeated cycle and stopped channel cases

def scenario_switch(channels):
    s = mm.Scenario("switch", channels)
    # R1 in the second and third records, R2 over the three frequencies that the parks bring in
    records = segments(1, [
        (2, [4, 3, 5, 4], [0x4000, 0x1000, 0x0000, 0xC000]),
        (3, [8, 6, 10, 8], [0x4000, 0x1000, 0x0000, 0xC000]),
        (3, [4, 3, 5, 4], [0x6000, 0x3000, 0x2000, 0xE000]),
        (1, [0, 0, 0, 0], [0x6000, 0x3000, 0x2000, 0xE000]),
        (4, [1, 2, 3, 4], [0x0100, 0x8000, 0x2345, 0xFFFF]),
        (4, [2, 4, 6, 8], [0x0100, 0x8000, 0x2345, 0xFFFF]),
        (1, [0, 0, 0, 0], [0x0000, 0x4000, 0x8000, 0xC000]),
        (3, [7, 5, 3, 1], [0x1111, 0x2222, 0x3333, 0x4444]),
        (3, [255, 128, 17, 64], [0x1111, 0x2222, 0x3333, 0x4444]),
        (3, [9, 9, 9, 9], [0x0000, 0x0000, 0x0000, 0x0000]),
    ])
    program = program_words(101, 64, {
        10: 0x01234567,
        20: 0x02000000,
        21: 0x02000000,
        30: 0x04567000,
        31: 0x04567000 + 0x00128000,
        SWEEP_INDEX: SWEEP_STEP,
    })
    preamble(s, records, [(0, program)], seed=1)
    pattern = s.fe_pattern(beam_pattern(5, 3, 3000, 0.4, valid_every=9))
    s.fe_at(0, pattern)
    write(s, mm.CHANNEL_STOP, 0x0)
    frequencies = [10 << 15, 20 << 15, (30 << 15) | 0x4000]

    def one_pass(earliest, stop_channel):
        times = cycle_start(s, earliest, records)
        if stop_channel:
            btrain(s, frequencies[0], s.last_end() + 2)
        for index, start in enumerate(times):
            if index in (3, 6):
                btrain(s, frequencies[1 if index == 3 else 2], start + 2)
            if index in (1, 2):
                read(s, mm.CHANNEL_STATE + 0, start + 40)
                read(s, mm.BEAM_PHASE + 1, start + FRAME + 8)
            if index in (4, 5):
                for channel in range(s.channels):
                    read(s, mm.BEAM_PHASE + channel, start + 2 * FRAME + 8 if channel == 0 else None)
                for channel in range(s.channels):
                    read(s, mm.CHANNEL_STATE + channel)
            # the last channel, stopped, keeps its phase and takes the switches of records 5 to 7
            if stop_channel and index == 4:
                write(s, mm.CHANNEL_STOP, 1 << (s.channels - 1), start + FRAME + 40)
            if stop_channel and index == 7:
                write(s, mm.CHANNEL_STOP, 0, start + 40)
        return times

    times = one_pass(s.last_end() + 40, True)
    read(s, mm.STATUS, times[-1] + 60)
    # repeated machine cycle from the same bank, no new table
    again = one_pass(times[-1] + FRAME, False)
    read(s, mm.STATUS, again[0] + 60)
    write(s, mm.STATUS, 0xF)
    read(s, mm.STATUS)

    # start decoded right behind a table load: held-off replies back the decoder up, so the load's
    # last word and the start meet in consecutive cycles
    cursor = again[-1] + 2 * FRAME + 40
    for trial in range(4):
        write(s, mm.CHANNEL_STOP, 0x4, cursor)
        cursor += 600
        release = cursor + 260
        s.out_ready(cursor, 0)
        for index in range(12):
            read(s, mm.ID, cursor + 10 if index == 0 else None, limit=release + 400)
        load(s, 2, 16 * trial, [0x1234ABCD + trial * 0x11111] * (1 + trial), limit=release + 400)
        write(s, mm.CHANNEL_STOP, 0x0, limit=release + 400)
        s.out_ready(release, 1)
        cursor = release + 800

    # interpolation carries: channel 2 reads a new table word on every sample, each chosen for the
    # fraction at which the sweep reads it
    write(s, mm.CHANNEL_STOP, 0x4, cursor)
    sweep_load = load(s, 2, 0, [0] * 256)
    offsets = [0x0000, 0x5000, 0xA000, 0xF000]
    sweep = segments(0, [(2, [0, 0, 0, 0], offsets), (8, [3, 2, 1, 1], offsets), (1, [0, 0, 0, 0], offsets)])
    load(s, mm.TABLE_PHASE, 0, phase_words(sweep))
    write(s, mm.COMMIT, 0x2)
    write(s, mm.CHANNEL_STOP, 0x0)
    times = cycle_start(s, s.last_end() + 20, sweep)
    btrain(s, SWEEP_INDEX << 15, times[0] + 2)
    s.end = times[2] + FRAME + 40
    sweep_load.words[1:] = carry_table(s, 2, times[1], times[2], seed=13)

    return s


# A phase step of one table word and 6/1024 of the next per sample at h = 1, from program word
# SWEEP_INDEX at fraction 0.
SWEEP_INDEX = 40
SWEEP_STEP = (1 << 22) + (6 << 12)


def carry_table(scenario, channel, first, last, seed):
    """Table words for a sweep from sample `first` to `last`.

    Each word read in quadrant 0 or 2 gets a cosine c for which c f 201 lies less than 2^11 above a
    multiple k 2^25, where f is the fraction of that read, so ds = k is reached by less than 2^-14 and
    any loss in the low-order bits gives k - 1. The sine stays small, so s1 is never clamped and
    c - dc stays positive."""
    phases = []
    for kind in ("min", "max"):
        model = mm.CoreModel(scenario, mm.Profile(kind, 0)).run()
        phases.append(model.phases[channel][first:last])
    if phases[0] != phases[1]:
        raise ScenarioError("%s: the sweep phase depends on the profile" % scenario.name)
    fractions = {}
    for phase in phases[0]:
        if (phase >> 30) & 1 == 0:
            fractions.setdefault((phase >> 22) & 0xFF, (phase >> 12) & 0x3FF)
    generator = random.Random(seed)
    words = []
    for address in range(256):
        step = fractions.get(address, 0) * 201
        candidates = []
        for multiple in range(1, (32767 * step >> 25) + 1):
            cosine = -(-(multiple << 25) // step)
            if cosine >= 64 and cosine * step - (multiple << 25) < 1 << 11:
                candidates.append(cosine)
        cosine = generator.choice(candidates) if candidates else 16384
        words.append(((600 + address) << 16) | cosine)
    return words


# sustained workload

ZERO_BEAM_PHASE = sum(mm.CORDIC_ANGLES) & MASK16


def scenario_workload(channels):
    """All channels running with loops closed, switches, parks for frequency steps and a B-train stream.

    Frequencies keep their low 32 bits at zero and change only in park frames (every harmonic 0), so
    the uncertain time at which a B-train sample lands moves neither the drive nor the synchro error."""
    s = mm.Scenario("workload", channels)
    harmonic_sets = [[1, 2, 3, 4], [2, 3, 5, 7], [4, 6, 8, 12], [3, 1, 2, 5], [8, 4, 2, 1], [5, 5, 6, 6]]
    parts = [(1, [0, 0, 0, 0], [0, 0, 0, 0])]
    generator = random.Random(77)
    for index in range(10):
        harmonics = harmonic_sets[index % len(harmonic_sets)]
        offsets = [generator.getrandbits(16) for _ in range(4)]
        parts.append((3, harmonics, offsets))
        second = [h + 1 for h in harmonics]
        parts.append((2, second, offsets if index % 2 == 0 else [o ^ 0x2000 for o in offsets]))
        parts.append((1, [0, 0, 0, 0], offsets))
    records = segments(1, parts)
    assert len(records) <= 32
    program = {}
    for index in range(40, 52):
        program[index] = (16 + 9 * (index - 40) + generator.randint(0, 6)) << 20
    program_list = [program[index] for index in range(40, 52)]
    preamble(s, records, [(40, program_list)], seed=3)

    # loops armed while every error is zero: no valid beam samples and the phase setpoint at the zero-input phase
    write(s, mm.LOOP_CHANNEL, 1)
    write(s, mm.PHASE_SETPOINT, ZERO_BEAM_PHASE)
    write(s, mm.RADIAL_SETPOINT, 0x0C00)
    for address, gain in ((mm.PHASE_KP, 220), (mm.PHASE_KI, 31), (mm.SYNCHRO_KP, 150), (mm.SYNCHRO_KI, 7),
                          (mm.RADIAL_KP, 0xFF00), (mm.RADIAL_KI, 0xFFF3)):
        write(s, address, gain)
    write(s, mm.LOOP_ENABLE, 0x7)
    write(s, mm.CHANNEL_STOP, 0)
    times = cycle_start(s, s.last_end() + 20, records)
    beam = s.fe_pattern(beam_pattern(9, 5, 3500, 1.1, valid_every=17, delta_scale=0.3))
    s.fe_at(times[1], beam)
    s.measure_start = times[1]

    # frequency steps in the park frames, the same sample streamed in between, and the correction polled
    period = 16
    samples = [(generator.randint(40, 50) << 15) | (generator.randint(0, 15) << 11) for _ in times]
    current = samples[0]
    btrain(s, current, times[0] - FRAME + 60)
    cursor = times[0] + 2
    parks = [time for time, part in zip(times, parts) if part[1] == [0, 0, 0, 0]][1:]
    end = times[-1] + 2 * FRAME
    for number, park in enumerate(parks + [end]):
        count = max(0, (park + 2 - cursor) // period)
        if count:
            s.stream([mm.btrain_packet(current), mm.read_packet(mm.CORRECTION)], cursor, period, count, poll=True)
            cursor += count * period
        current = samples[number + 1]
        cursor = max(cursor, park + 2)
    s.end = end
    return s


def event_switches(packet, records):
    """Switch times after an event packet that was not placed by cycle_start."""
    low = packet.end_low + 1 + 16
    high = packet.end_high + mm.Profile.LINK_TO_EFFECT + mm.Profile.SEQUENCER_DELAY + 16
    if next_boundary(low) != next_boundary(high):
        raise ScenarioError("event at %d..%d straddles a frame boundary" % (low, high))
    return switch_times(next_boundary(low), records)


# R4: bank swaps, refusals, status bits and the register map

def scenario_banks(channels):
    s = mm.Scenario("banks", channels)
    first = segments(1, [
        (2, [3, 5, 7, 9], [0x1000, 0x2000, 0x3000, 0x4000]),
        (2, [6, 5, 7, 2], [0x1000, 0x2000, 0x3000, 0x4000]),
        (2, [1, 1, 1, 1], [0x8000, 0x9000, 0xA000, 0xB000]),
    ])
    second = segments(0, [
        (2, [2, 4, 6, 8], [0x0123, 0x4567, 0x89AB, 0xCDEF]),
        (1, [12, 11, 10, 9], [0x0123, 0x4567, 0x89AB, 0xCDEF]),
        (2, [5, 6, 7, 8], [0xFEDC, 0xBA98, 0x7654, 0x3210]),
        (1, [100, 50, 25, 3], [0xFEDC, 0xBA98, 0x7654, 0x3210]),
        (2, [13, 17, 19, 23], [0x0000, 0x0000, 0x0000, 0x0000]),
    ])
    idle = [(0xFFFFFF, [0, 0, 0, 0], [0, 0, 0, 0], True)]
    garbage = segments(0, [(1, [77, 77, 77, 77], [0x5555, 0x5555, 0x5555, 0x5555])] * 3)
    bank_a = {3: 0x01357000, 4: 0x01357000, 5: 0x10000000, 6: 0x30000000}
    bank_b = {5: 0x50000000, 6: 0x20000000}
    program = program_words(7, 8, bank_a)
    preamble(s, first, [(0, program)], seed=4)
    s.fe_at(0, s.fe_pattern(beam_pattern(12, 2, 2500, 2.0, valid_every=5)))
    write(s, mm.CHANNEL_STOP, 0)
    times = cycle_start(s, s.last_end() + 20, first)
    btrain(s, 3 << 15, s.last_end() + 2)

    # register map while the first table runs
    at = times[0] + 40
    for address, value in ((mm.PHASE_SETPOINT, 0xFFFFFFFF), (mm.RADIAL_SETPOINT, 0x12345678),
                           (mm.PHASE_KP, 0x0000ABCD), (mm.PHASE_KI, 0xFFFF8001), (mm.SYNCHRO_KP, 0x7FFF),
                           (mm.SYNCHRO_KI, 0x8000), (mm.RADIAL_KP, 0x1), (mm.RADIAL_KI, 0xFFFF),
                           (mm.LOOP_CHANNEL, 0xFFFFFFFD), (mm.LOOP_ENABLE, 0xFFFFFFF8)):
        write(s, address, value, at)
        read(s, address)
        at = None
    write(s, mm.ID, 0)
    write(s, 0x0007, 0x1234)
    write(s, 0x1234, 0x1234)
    for address in (mm.ID, mm.CHANNELS, 0x0007, 0x0015, 0x0030, 0x1234, 0xFFFF):
        read(s, address)
    write(s, mm.LOOP_CHANNEL, 0)

    # a phase table loaded right in front of the event, never committed: both pairs are kept
    words = phase_words(second)
    load_at = times[-1] + FRAME + 12 - int((len(words) + 2) * mm.LINK_RATIO)
    load(s, mm.TABLE_PHASE, 0, words, load_at, slack=4)
    kept = event(s, mm.EVENT_CYCLE_START, 0)
    times = event_switches(kept, first)
    read(s, mm.STATUS, times[0] + 40)

    # committed: the new table runs from its first record, the program pair is kept again
    write(s, mm.COMMIT, 0x2, times[-1] + 40)
    read(s, mm.STATUS)
    times = cycle_start(s, s.last_end(), second)
    read(s, mm.STATUS, times[1] + 40)
    write(s, mm.STATUS, 0x0F)
    read(s, mm.STATUS)

    # loads refused: into a committed shadow, a running channel's table and unknown tables
    write(s, mm.COMMIT, 0x2, times[-1] + 40)
    load(s, mm.TABLE_PHASE, 0, phase_words(garbage))
    read(s, mm.STATUS)
    write(s, mm.STATUS, 0x1)
    load(s, 0, 0, [0x7FFF0000] * 16)
    load(s, 2, 100, [0x12341234] * 4)
    read(s, mm.STATUS)
    write(s, mm.STATUS, 0x1)
    load(s, 6, 0, [1, 2, 3])
    read(s, mm.STATUS)
    write(s, mm.STATUS, 0x1)
    load(s, 12, 0, [1, 2, 3])
    read(s, mm.STATUS)
    write(s, mm.STATUS, 0x1)
    s.send([0x70000000])
    read(s, mm.STATUS)
    event(s, 0x09, 0x1234)
    read(s, mm.STATUS)
    write(s, mm.STATUS, 0x3)
    read(s, mm.ID)
    times = cycle_start(s, s.last_end(), first)
    read(s, mm.STATUS, times[0] + 40)

    # R4: program swap at each offset from an interpolation, channels stopped, an idle phase table active
    load(s, mm.TABLE_PHASE, 0, phase_words(idle), times[-1] + 40)
    write(s, mm.COMMIT, 0x2)
    cycle_start(s, s.last_end(), idle)
    write(s, mm.CHANNEL_STOP, 0xF)
    load(s, mm.TABLE_PROGRAM, 5, [bank_b[5], bank_b[6]], s.last_end() + 40)
    sample = (5 << 15) | 0x4000
    cursor = s.last_end() + 200
    for trial in range(16):
        gap = trial % 4
        write(s, mm.COMMIT, 0x1, cursor)
        first_sample = btrain(s, sample ^ (trial << 3), cursor + 20)
        event(s, mm.EVENT_CYCLE_START, 0, None if gap == 0 else first_sample.start + int((2 + gap) * mm.LINK_RATIO) + 1)
        read(s, mm.FREQUENCY, cursor + 150)
        btrain(s, sample ^ (trial << 5), cursor + 200)
        read(s, mm.FREQUENCY, cursor + 340)
        cursor += 400
    read(s, mm.STATUS, cursor)

    # The same with the decoder held up by unanswered reads, so the words behind them are decoded back
    # to back once the host takes replies: the event then meets the sample's interpolation, and a commit
    # or a load of either table right behind the event meets the swap that waits for it.
    marks = segments(0, [(1, [trial + 1, 2, 3, 4], [trial << 8, 0, 0, 0]) for trial in range(3)])
    load(s, mm.TABLE_PHASE, 0, phase_words(idle), cursor + 40)
    write(s, mm.COMMIT, 0x2)
    cycle_start(s, s.last_end(), idle)
    cursor = s.last_end() + 200
    for trial in range(16):
        gap = trial % 4
        behind = ("none", "commit", "program", "phase")[trial // 4]
        release = cursor + 260
        s.out_ready(cursor, 0)
        for index in range(12):
            read(s, mm.ID, cursor + 10 if index == 0 else None, limit=release + 400)
        write(s, mm.COMMIT, 0x3 if behind == "phase" else 0x1, limit=release + 400)
        btrain(s, sample ^ (trial << 7), limit=release + 400)
        for index in range(gap):
            read(s, 0x0030, limit=release + 400)
        event(s, mm.EVENT_CYCLE_START, 0, limit=release + 400)
        if behind == "commit":
            write(s, mm.COMMIT, 0x1, limit=release + 400)
        if behind == "program":
            load(s, mm.TABLE_PROGRAM, 5, [0x48000000 - (trial << 24), 0x24000000 + (trial << 22)],
                 limit=release + 400)
        if behind == "phase":
            load(s, mm.TABLE_PHASE, 0, phase_words(marks), limit=release + 400)
        s.out_ready(release, 1)
        read(s, mm.FREQUENCY, release + 500)
        read(s, mm.STATUS)
        btrain(s, sample ^ (trial << 9), release + 560)
        read(s, mm.FREQUENCY, release + 700)
        if behind == "phase":
            write(s, mm.COMMIT, 0x2, release + 760)
            event(s, mm.EVENT_CYCLE_START, 0)
            read(s, mm.CHANNEL_STATE + 0, next_boundary(release + 900) + 3 * FRAME + 40)
            read(s, mm.CHANNEL_STATE + 1)
            cursor = next_boundary(release + 900) + 4 * FRAME
        else:
            cursor = release + 800
    read(s, mm.STATUS, cursor)
    s.end = cursor + 300
    return s


# R8, R9 and the reference accumulator

def scenario_program(channels):
    s = mm.Scenario("program", channels)
    generator = random.Random(8)
    program = [generator.getrandbits(32) for _ in range(512)]
    program[0] = 0x00010000
    program[509] = 0x0ABCD000
    program[510] = 0x3456789A
    program[511] = 0x7FEDCBA9
    records = segments(1, [
        (2, [1, 2, 3, 4], [0x0000, 0x4000, 0x8000, 0xC000]),
        (2, [5, 6, 7, 8], [0x1000, 0x2000, 0x3000, 0x4000]),
        (1, [0, 0, 0, 0], [0x1000, 0x2000, 0x3000, 0x4000]),
        (3, [200, 255, 97, 130], [0x5000, 0x9000, 0x2600, 0x5300]),
        (2, [0, 0, 0, 0], [0x5000, 0x9000, 0x2600, 0x5300]),
    ])
    load_tables(s, 20, 5)
    load(s, mm.TABLE_PHASE, 0, phase_words(records))
    load(s, mm.TABLE_PROGRAM, 0, program)
    write(s, mm.COMMIT, 0x3)

    # reference accumulator with the frequency word still zero
    event(s, mm.EVENT_REFERENCE_LOAD, 0x12345678, s.last_end() + 20)
    read(s, mm.REFERENCE_PHASE, s.last_end() + 60)
    read(s, mm.MASTER_PHASE)
    event(s, mm.EVENT_REFERENCE_STEER, 0x00123456, s.last_end() + 20)
    read(s, mm.REFERENCE_PHASE, s.last_end() + 500)
    event(s, mm.EVENT_REFERENCE_STEER, 0xFF000000, s.last_end() + 20)
    read(s, mm.REFERENCE_PHASE, s.last_end() + 300)
    event(s, mm.EVENT_REFERENCE_STEER, 0, s.last_end() + 20)
    read(s, mm.REFERENCE_PHASE, s.last_end() + 100)
    event(s, mm.EVENT_REFERENCE_LOAD, 0xFEDCBA98, s.last_end() + 20)
    read(s, mm.REFERENCE_PHASE, s.last_end() + 60)

    # full scale before the first switch, so the drive shows the whole frequency word
    write(s, mm.CHANNEL_STOP, 0x0, s.last_end() + 20)
    times = cycle_start(s, s.last_end() + 20, records)
    btrain(s, 0xFFFFFF, s.last_end() + 2)
    read(s, mm.FREQUENCY, s.last_end() + 100)
    read(s, mm.FREQUENCY, times[0] + 40)

    # a last-interval sample with a fraction leaves low bits in the master phase that only show after a
    # switch, so the frames of the next record are checked against every landing cycle
    btrain(s, (510 << 15) | 0x1235, times[2] + 2)
    s.aligned = (len(s.packets) - 1, times[3] // FRAME, times[4] // FRAME)
    read(s, mm.FREQUENCY, times[3] + 40)

    # R8: last interval and full scale with every harmonic at zero
    cursor = times[-1] + 40
    samples = [(510 << 15) | fraction for fraction in (0, 1, 0x3FFF, 0x4000, 0x7FFE, 0x7FFF)]
    samples += [(511 << 15) | fraction for fraction in (0, 1, 0x4000, 0x7FFF)]
    samples += [(509 << 15) | 0x7FFF, 0x000000, 0x007FFF, 0x008000]
    samples += [generator.getrandbits(24) for _ in range(10)]
    for value in samples:
        btrain(s, value, cursor)
        read(s, mm.FREQUENCY, cursor + 100)
        cursor += 130

    # R9: back-to-back B-train packets at the full link rate, link_in_ready never low
    burst = [generator.getrandbits(24) for _ in range(96)] + [0xFFFFFF, (510 << 15) | 0x1234]
    for index, value in enumerate(burst):
        s.send(mm.btrain_packet(value), cursor if index == 0 else None, slack=0, strict=True)
    read(s, mm.FREQUENCY, s.last_end() + 100)
    read(s, mm.STATUS)
    s.end = s.last_end() + 300
    return s


# loop arithmetic with the frequency word at zero

def scenario_loops(channels):
    s = mm.Scenario("loops", channels)
    records = segments(1, [
        (6, [1, 2, 1, 3], [0x0000, 0x1000, 0x2000, 0x3000]),
        (6, [2, 1, 3, 1], [0x4000, 0x1000, 0x2000, 0x3000]),
        (6, [1, 1, 1, 1], [0x0000, 0x0000, 0x0000, 0x0000]),
    ])
    preamble(s, records, [], seed=6)
    write(s, mm.LOOP_CHANNEL, 2)
    write(s, mm.PHASE_SETPOINT, ZERO_BEAM_PHASE)
    write(s, mm.RADIAL_SETPOINT, 0xF400)
    for address, gain in ((mm.PHASE_KP, 0x4000), (mm.PHASE_KI, 0x1F00), (mm.SYNCHRO_KP, 0x0800),
                          (mm.SYNCHRO_KI, 0x0100), (mm.RADIAL_KP, 0x7FFF), (mm.RADIAL_KI, 0x7000)):
        write(s, address, gain)
    write(s, mm.LOOP_ENABLE, 0x7)
    write(s, mm.CHANNEL_STOP, 0)
    times = cycle_start(s, s.last_end() + 20, records)

    # the reference load changes the synchro error between two frame boundaries
    event(s, mm.EVENT_REFERENCE_LOAD, 0x00400000, times[0] + 40)
    read(s, mm.REFERENCE_PHASE, times[0] + 300)
    patterns = [
        s.fe_pattern(beam_pattern(21, 1, 2000, 0.3, valid_every=7, delta_scale=0.5)),
        s.fe_pattern(beam_pattern(22, 2, 7000, 2.5, valid_every=0, delta_scale=-0.9, noise=900)),
        s.fe_pattern(beam_pattern(23, 3, 500, 4.0, valid_every=3, delta_scale=0.1)),
    ]
    boundary = times[0] + 2 * FRAME
    for index in range(9):
        s.fe_at(boundary + index * 2 * FRAME, patterns[index % 3])
    for index in range(16):
        base = boundary + index * FRAME + 20
        read(s, mm.CORRECTION, base)
        read(s, mm.RADIAL_ERROR)
        read(s, mm.BEAM_PHASE + 2)
        read(s, mm.MASTER_PHASE)
        # channel 0, which no loop reads, stopped behind the reads and started three frames later
        if index in (6, 9):
            write(s, mm.CHANNEL_STOP, 0x1 if index == 6 else 0x0)
    read(s, mm.REFERENCE_PHASE)
    s.end = times[-1] + 6 * FRAME
    return s


# R6: status back-pressure

def scenario_backpressure(channels):
    s = mm.Scenario("backpressure", channels)
    records = segments(1, [
        (3, [2, 3, 4, 5], [0x1000, 0x2000, 0x3000, 0x4000]),
        (1, [0, 0, 0, 0], [0x1000, 0x2000, 0x3000, 0x4000]),
        (3, [6, 7, 8, 9], [0x5000, 0x6000, 0x7000, 0x8000]),
    ])
    program = program_words(9, 16, {2: 0x00800000, 3: 0x00800000, 7: 0x01C00000, 8: 0x01C00000})
    preamble(s, records, [(0, program)], seed=7)
    write(s, mm.CHANNEL_STOP, 0)
    write(s, mm.PHASE_SETPOINT, 0x1111)
    times = cycle_start(s, s.last_end() + 20, records)
    btrain(s, 2 << 15, s.last_end() + 2)

    # four reads wait while a stop, a frequency step and a new machine cycle take effect
    hold = times[0] + 30
    s.out_ready(hold, 0)
    for address in (mm.ID, mm.CHANNELS, mm.PHASE_SETPOINT, mm.LOOP_CHANNEL):
        read(s, address, hold + 20)
    write(s, mm.CHANNEL_STOP, 0x8, times[0] + 150)
    write(s, mm.PHASE_SETPOINT, 0x2222)
    btrain(s, 7 << 15, times[1] + 2)
    again = cycle_start(s, times[-1] + FRAME, records)
    write(s, mm.CHANNEL_STOP, 0x0, again[0] + 40)

    # a burst past the read queue is held off and answered in order once the host takes replies
    release = again[-1] + 40
    burst_at = again[0] + 300
    for index in range(24):
        read(s, mm.PHASE_SETPOINT if index % 2 else mm.ID, burst_at if index == 0 else None, limit=release + 400)
    s.out_ready(release, 1)
    read(s, mm.CHANNELS, release + 500)
    read(s, mm.PHASE_SETPOINT)
    s.held_off = True
    s.end = release + 700
    return s


SCENARIOS = {
    "backpressure": scenario_backpressure,
    "banks": scenario_banks,
    "loops": scenario_loops,
    "program": scenario_program,
    "switch": scenario_switch,
    "workload": scenario_workload,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*", metavar="scenario",
                        help="scenarios to write, default all: " + ", ".join(sorted(SCENARIOS)))
    parser.add_argument("--channels", type=int, default=mm.NUM_CHANNELS, help="channel count of the design")
    parser.add_argument("--out", default=CASES, help="folder for the case files")
    arguments = parser.parse_args()
    for name in arguments.names:
        if name not in SCENARIOS:
            parser.error("unknown scenario " + name)
    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for name in arguments.names or sorted(SCENARIOS):
        scenario = SCENARIOS[name](arguments.channels)
        words, stats, models = build(scenario)
        path = write_case(arguments.out, name, words, arguments.channels)
        size = os.path.getsize(path)
        total += size
        print("%-14s %6d cycles %5d bytes/1k %s" % (name, scenario.end, size // 1024, stats))
    print("total %d kB" % (total // 1024))


if __name__ == "__main__":
    main()
