"""Reference model of the miastko_llrf datapath, bit-exact to Interface and
programming model (sections Datapath, Registers, Tables, Clocks and resets).

The core is simulated cycle by cycle in the core cycle numbering of the
specification. Packets reach the core at effect times that the caller gives,
because the link crossing makes them uncertain by a few cycles. A Profile
chooses every such time within its stated bounds, so that the case generator
can run the same scenario at the extremes and keep only what all of them
agree on. A scenario carries the channel count, 3 unless it is given.
"""

import math
import random

NUM_CHANNELS = 3

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

FRAME = 128
DRIVE_LATENCY = 11

ID_VALUE = 0x4D4C4C52

# register map
ID = 0x0000
CHANNELS = 0x0001
STATUS = 0x0002
COMMIT = 0x0003
CHANNEL_STOP = 0x0004
LOOP_ENABLE = 0x0005
LOOP_CHANNEL = 0x0006
PHASE_SETPOINT = 0x0008
RADIAL_SETPOINT = 0x0009
PHASE_KP = 0x000A
PHASE_KI = 0x000B
SYNCHRO_KP = 0x000C
SYNCHRO_KI = 0x000D
RADIAL_KP = 0x000E
RADIAL_KI = 0x000F
FREQUENCY = 0x0010
CORRECTION = 0x0011
MASTER_PHASE = 0x0012
REFERENCE_PHASE = 0x0013
RADIAL_ERROR = 0x0014
BEAM_PHASE = 0x0020
CHANNEL_STATE = 0x0028

def rw_fields(channels):
    return {
        CHANNEL_STOP: (1 << channels) - 1,
        LOOP_ENABLE: 0x7,
        LOOP_CHANNEL: 0x7,
        PHASE_SETPOINT: MASK16,
        RADIAL_SETPOINT: MASK16,
        PHASE_KP: MASK16,
        PHASE_KI: MASK16,
        SYNCHRO_KP: MASK16,
        SYNCHRO_KI: MASK16,
        RADIAL_KP: MASK16,
        RADIAL_KI: MASK16,
    }


# every channel starts stopped
def rw_reset(channels):
    reset = {address: 0 for address in rw_fields(channels)}
    reset[CHANNEL_STOP] = (1 << channels) - 1
    return reset


# STATUS bits
LOAD_REFUSED = 0
BAD_PACKET = 1
PROGRAM_KEPT = 2
PHASE_KEPT = 3
PROGRAM_COMMITTED = 4
PHASE_COMMITTED = 5
PROGRAM_BANK = 6
PHASE_BANK = 7
SEQUENCER_DONE = 8
STICKY_MASK = 0xF

# packet types and codes
TYPE_WRITE = 0x1
TYPE_READ = 0x2
TYPE_LOAD = 0x3
TYPE_BTRAIN = 0x4
TYPE_EVENT = 0x5
TYPE_STATUS = 0x8

EVENT_CYCLE_START = 0x01
EVENT_REFERENCE_LOAD = 0x02
EVENT_REFERENCE_STEER = 0x03

TABLE_PROGRAM = 8
TABLE_PHASE = 9


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_half_up(value):
    return int(math.floor(value + 0.5))


# packets

def write_packet(address, value):
    return [(TYPE_WRITE << 28) | (address & MASK16), value & MASK32]


def read_packet(address):
    return [(TYPE_READ << 28) | (address & MASK16)]


def load_packet(table, start, words):
    count = len(words)
    assert 1 <= count <= 512
    header = (TYPE_LOAD << 28) | ((table & 0xF) << 24) | ((start & 0x1FF) << 9) | (count - 1)
    return [header] + [word & MASK32 for word in words]


def btrain_packet(sample):
    return [TYPE_BTRAIN << 28, sample & 0xFFFFFF]


def event_packet(code, argument=0):
    return [(TYPE_EVENT << 28) | (code & 0xFF), argument & MASK32]


def status_header(address):
    return (TYPE_STATUS << 28) | (address & MASK16)


# tables

def quarter_wave_table(amplitude=32767):
    table = []
    for address in range(256):
        angle = 2 * math.pi * address / 1024
        sine = round_half_up(amplitude * math.sin(angle))
        cosine = round_half_up(amplitude * math.cos(angle))
        table.append((sine << 16) | cosine)
    return table


def phase_record(wait, harmonics, offsets, last=False):
    words = [(int(last) << 31) | (wait & 0xFFFFFF)]
    for channel in range(7):
        if channel < len(harmonics):
            words.append(((offsets[channel] & MASK16) << 16) | (harmonics[channel] & 0xFF))
        else:
            words.append(0)
    return words


def decode_record(words, channels=NUM_CHANNELS):
    last = (words[0] >> 31) & 1
    wait = words[0] & 0xFFFFFF
    harmonics = [words[1 + k] & 0xFF for k in range(channels)]
    offsets = [(words[1 + k] >> 16) & MASK16 for k in range(channels)]
    return last, wait, harmonics, offsets


# datapath arithmetic

def program_frequency(bank, sample):
    index = (sample >> 15) & 0x1FF
    fraction = sample & 0x7FFF
    if index == 511:
        return (bank[511] << 16) & MASK48
    difference = bank[index + 1] - bank[index]
    return ((bank[index] << 16) + ((difference * fraction) << 1)) & MASK48


def table_lookup(table, phase):
    quadrant = (phase >> 30) & 0x3
    address = (phase >> 22) & 0xFF
    fraction = (phase >> 12) & 0x3FF
    word = table[address]
    sine = (word >> 16) & MASK16
    cosine = word & MASK16
    delta_sine = (cosine * fraction * 804) >> 27
    delta_cosine = (sine * fraction * 804) >> 27
    sine1 = min(sine + delta_sine, 32767)
    cosine1 = cosine - delta_cosine
    if quadrant == 0:
        return sine1, cosine1
    if quadrant == 1:
        return cosine1, -sine1
    if quadrant == 2:
        return -sine1, -cosine1
    return -cosine1, sine1


CORDIC_ANGLES = [round_half_up(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]


def vector(in_phase, quadrature):
    x = in_phase >> 13
    y = quadrature >> 13
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 0x8000
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        x = signed(x, 26)
        y = signed(y, 26)
    return z & MASK16, saturate(x >> 8, 16) & MASK16


def radial_error(product_sum, square_sum, setpoint):
    return saturate((product_sum - ((signed(setpoint, 16) * square_sum) >> 15)) >> 16, 16)


def fnv_hash(samples):
    value = 0x811C9DC5
    for sample in samples:
        value = ((value ^ (sample & MASK16)) * 0x01000193) & MASK32
    return value


# latency profile

class Profile:
    """Chooses every uncertain time of a run: 'min', 'max' or a seeded draw."""

    # upper bounds, in core cycles
    LINK_TO_EFFECT = 40
    FREQUENCY_DELAY = 16
    SEQUENCER_DELAY = 8
    REFERENCE_DELAY = 8
    READ_DELAY = 4
    STOP_DRIVE = 16
    STATE_DELAY = (-4, 12)
    DONE_DELAY = (-8, 12)
    RESULT_DELAY = (1, 127)
    LOOP_SAMPLE = (0, 127)

    def __init__(self, kind, seed=0, frequency_at=None):
        self.kind = kind
        self.random = random.Random(seed)
        self.frequency_at = frequency_at or {}

    def pick(self, low, high):
        if self.kind == "min":
            return low
        if self.kind == "max":
            return high
        return self.random.randint(low, high)


# simulation

LINK_RATIO = 16.0 / 8.695
NO_LIMIT = MASK32


class Packet:
    """One inbound packet and the core cycles within which its last word crosses."""

    def __init__(self, words, start, end_low, end_high, poll=False):
        self.words = words
        self.start = start
        self.end_low = end_low
        self.end_high = end_high
        self.poll = poll
        self.strict = False
        self.kind = (words[0] >> 28) & 0xF

    def effect_span(self):
        return self.end_high - self.end_low + Profile.LINK_TO_EFFECT


class Scenario:
    """Packets, front-end patterns and link_out_ready levels of one bench run."""

    def __init__(self, name, channels=NUM_CHANNELS):
        self.name = name
        self.channels = channels
        self.packets = []
        self.groups = []
        self.fe_patterns = [[(0, 0, 0)] * FRAME]
        self.fe_schedule = [(0, 0)]
        self.ready_schedule = []
        self.initial_qw = [[None] * 256 for _ in range(channels)]
        self.initial_program = [[None] * 512 for _ in range(2)]
        self.initial_phase = [[None] * 256 for _ in range(2)]
        self.end = 0
        self.measure_start = 0
        self.held_off = False
        self.aligned = None

    def send(self, words, at=None, slack=8, limit=None, poll=False, strict=False):
        """Queue a packet at core cycle `at`, or right behind the previous one."""
        previous = self.packets[-1] if self.packets else None
        low = previous.end_low if previous else 0
        high = previous.end_high if previous else 0
        start = 0 if at is None else at
        start_low = max(start, low)
        start_high = max(start, high)
        count = len(words)
        end_low = int(start_low + count * LINK_RATIO) - 1
        end_high = int(math.ceil(start_high + (count + 1) * LINK_RATIO)) + 2 + slack
        if limit is not None:
            end_high = limit
        packet = Packet(list(words), start, end_low, end_high, poll)
        packet.strict = strict
        self.packets.append(packet)
        self.groups.append((len(self.packets) - 1, 1, 0, 1))
        return packet

    def stream(self, packets, at, period, count, slack=0, poll=False, strict=False):
        """Packets sent back to back every `period` cycles, written as one entry of the case file."""
        first = len(self.packets)
        group = len(self.groups)
        for index in range(count):
            for member, words in enumerate(packets):
                self.send(words, at + index * period if member == 0 else None, slack,
                          poll=poll and (words[0] >> 28) == TYPE_READ, strict=strict)
        self.groups[group:] = [(first, count, period, len(packets))]

    def last_end(self):
        return self.packets[-1].end_high if self.packets else 0

    def fe_pattern(self, entries):
        self.fe_patterns.append(list(entries))
        return len(self.fe_patterns) - 1

    def fe_at(self, cycle, pattern):
        self.fe_schedule.append((cycle, pattern))

    def out_ready(self, cycle, level):
        self.ready_schedule.append((cycle, level))


class Timeline:
    """A register value as a list of (cycle, value) changes."""

    def __init__(self, value):
        self.changes = [(-(1 << 40), value)]

    def set(self, cycle, value):
        self.changes.append((cycle, value))

    def finish(self):
        self.changes.sort(key=lambda change: change[0])

    def at(self, cycle):
        value = self.changes[0][1]
        for time, new in self.changes:
            if time > cycle:
                break
            value = new
        return value

    def values(self, low, high):
        found = [self.at(low)]
        for time, new in self.changes:
            if low < time <= high:
                found.append(new)
        return found


class CoreModel:
    """One core epoch from a core reset, with the packets that reach it."""

    def __init__(self, scenario, profile):
        self.scenario = scenario
        self.profile = profile
        self.cycles = scenario.end
        self.channels = scenario.channels
        self.rw_fields = rw_fields(scenario.channels)
        self.rw_reset = rw_reset(scenario.channels)

    # packet effects, in packet order

    def place_packets(self):
        previous = -(1 << 30)
        self.effects = []
        for packet in self.scenario.packets:
            effect = packet.end_low + self.profile.pick(0, packet.effect_span())
            effect = max(effect, previous + 1)
            self.effects.append(effect)
            previous = effect

    def decode(self):
        profile = self.profile
        scenario = self.scenario
        self.qw_tables = [list(table) for table in scenario.initial_qw]
        # every accepted load starts a new version of its table, in force from the load's effect time
        self.qw_versions = [[(-(1 << 40), list(table))] for table in scenario.initial_qw]
        self.program_banks = [list(bank) for bank in scenario.initial_program]
        self.phase_banks = [list(bank) for bank in scenario.initial_phase]

        registers = {address: Timeline(self.rw_reset[address]) for address in self.rw_fields}
        current = dict(self.rw_reset)
        self.registers = registers
        self.sticky = [Timeline(0) for _ in range(4)]
        sticky_now = [0, 0, 0, 0]
        self.committed = [Timeline(0), Timeline(0)]
        self.bank = [Timeline(0), Timeline(0)]
        committed = [0, 0]
        bank = [0, 0]
        self.frequency_changes = []
        self.steer_changes = []
        self.reference_loads = []
        self.restarts = []
        self.stop_changes = []
        self.frequency = Timeline(0)

        def set_sticky(bit, cycle):
            sticky_now[bit] = 1
            self.sticky[bit].set(cycle, 1)

        for number, (packet, cycle) in enumerate(zip(scenario.packets, self.effects)):
            words = packet.words
            header = words[0]
            kind = packet.kind
            if kind == TYPE_WRITE:
                address = header & MASK16
                value = words[1]
                if address in self.rw_fields:
                    value &= self.rw_fields[address]
                    current[address] = value
                    registers[address].set(cycle, value)
                    if address == CHANNEL_STOP:
                        delay = profile.pick(1, Profile.STOP_DRIVE)
                        self.stop_changes.append((cycle + delay - DRIVE_LATENCY, value))
                elif address == STATUS:
                    for bit in range(4):
                        if (value >> bit) & 1 and sticky_now[bit]:
                            sticky_now[bit] = 0
                            self.sticky[bit].set(cycle, 0)
                elif address == COMMIT:
                    for pair in range(2):
                        if (value >> pair) & 1:
                            committed[pair] = 1
                            self.committed[pair].set(cycle, 1)
            elif kind == TYPE_READ:
                pass
            elif kind == TYPE_LOAD:
                table = (header >> 24) & 0xF
                start = (header >> 9) & 0x1FF
                data = words[1:]
                refused = False
                if table < self.channels:
                    stopped = (current[CHANNEL_STOP] >> table) & 1
                    refused = not stopped
                    target = self.qw_tables[table]
                elif table == TABLE_PROGRAM:
                    refused = committed[0] == 1
                    target = self.program_banks[1 - bank[0]]
                elif table == TABLE_PHASE:
                    refused = committed[1] == 1
                    target = self.phase_banks[1 - bank[1]]
                else:
                    refused = True
                if refused:
                    set_sticky(LOAD_REFUSED, cycle)
                else:
                    depth = len(target)
                    for offset, word in enumerate(data):
                        target[(start + offset) % depth] = word
                    if table < self.channels:
                        self.qw_versions[table].append((cycle, list(target)))
            elif kind == TYPE_BTRAIN:
                sample = words[1] & 0xFFFFFF
                value = program_frequency(self.program_banks[bank[0]], sample)
                when = cycle + profile.pick(1, Profile.FREQUENCY_DELAY)
                when = profile.frequency_at.get(number, when)
                self.frequency_changes.append((when, value))
                self.frequency.set(when, value)
            elif kind == TYPE_EVENT:
                code = header & 0xFF
                argument = words[1]
                if code == EVENT_CYCLE_START:
                    for pair, kept_bit in ((0, PROGRAM_KEPT), (1, PHASE_KEPT)):
                        if committed[pair]:
                            committed[pair] = 0
                            bank[pair] ^= 1
                            self.committed[pair].set(cycle, 0)
                            self.bank[pair].set(cycle, bank[pair])
                        else:
                            set_sticky(kept_bit, cycle)
                    when = cycle + profile.pick(1, Profile.SEQUENCER_DELAY)
                    self.restarts.append((when, [list(record) for record in self.records(bank[1])]))
                elif code == EVENT_REFERENCE_LOAD:
                    when = cycle + profile.pick(1, Profile.REFERENCE_DELAY)
                    self.reference_loads.append((when, (argument << 16) & MASK48))
                elif code == EVENT_REFERENCE_STEER:
                    when = cycle + profile.pick(1, Profile.REFERENCE_DELAY)
                    self.steer_changes.append((when, signed(argument, 32)))
                else:
                    set_sticky(BAD_PACKET, cycle)
            else:
                set_sticky(BAD_PACKET, cycle)
        for timeline in list(registers.values()) + self.sticky + self.committed + self.bank + [self.frequency]:
            timeline.finish()

    def table_at(self, channel, sample):
        """The quarter-wave table that sample uses: the version in force when its drive leaves."""
        table = self.qw_versions[channel][0][1]
        for when, version in self.qw_versions[channel]:
            if when > sample + DRIVE_LATENCY:
                break
            table = version
        return table

    def records(self, bank):
        table = self.phase_banks[bank]
        return [table[8 * step:8 * step + 8] for step in range(32)]

    # sequencer

    def schedule_switches(self):
        switches = {}
        done = Timeline(0)
        restarts = sorted(self.restarts, key=lambda item: item[0])
        self.cancelled_near = []
        for index, (start, records) in enumerate(restarts):
            stop_at = restarts[index + 1][0] if index + 1 < len(restarts) else 1 << 40
            done.set(start, 0)
            boundary = ((start + 16 + FRAME - 1) // FRAME) * FRAME
            previous = None
            for step in range(32):
                last, wait, harmonics, offsets = decode_record(records[step], self.channels)
                if previous is None:
                    sample = boundary + FRAME * wait
                else:
                    sample = previous + FRAME * (wait + 1)
                if sample >= stop_at:
                    if sample - stop_at < 48:
                        self.cancelled_near.append(sample)
                    break
                if sample < self.cycles:
                    switches[sample] = (harmonics, offsets)
                previous = sample
                if last or step == 31:
                    done.set(sample + self.profile.pick(*Profile.DONE_DELAY), 1)
                    break
        done.finish()
        self.switches = switches
        self.sequencer_done = done

    # per-cycle arrays from timelines

    def step_array(self, changes, initial=0):
        array = [initial] * (self.cycles + 2)
        ordered = sorted(changes, key=lambda item: item[0])
        points = [(max(when, 0), value) for when, value in ordered]
        for index, (when, value) in enumerate(points):
            until = points[index + 1][0] if index + 1 < len(points) else self.cycles + 2
            for cycle in range(when, min(until, self.cycles + 2)):
                array[cycle] = value
        return array

    def run(self):
        self.place_packets()
        self.decode()
        self.schedule_switches()
        scenario = self.scenario
        profile = self.profile
        cycles = self.cycles
        channels = self.channels
        frames = cycles // FRAME + 1

        frequency = self.step_array(self.frequency_changes)
        steer = self.step_array(self.steer_changes)
        stop_bits = self.step_array(self.stop_changes, self.rw_reset[CHANNEL_STOP])
        loads = dict()
        for when, value in self.reference_loads:
            loads[max(when, 0)] = value

        fe_sum = [0] * (cycles + 1)
        fe_delta = [0] * (cycles + 1)
        schedule = sorted(scenario.fe_schedule)
        for index, (when, pattern) in enumerate(schedule):
            until = schedule[index + 1][0] if index + 1 < len(schedule) else cycles + 1
            table = scenario.fe_patterns[pattern]
            for cycle in range(when, min(until, cycles + 1)):
                valid, delta, value = table[cycle % FRAME]
                if valid:
                    fe_sum[cycle] = signed(value, 14)
                    fe_delta[cycle] = signed(delta, 14)

        correction = [0] * (cycles + 2 * FRAME + 2)
        master = [0] * (cycles + 2)
        reference = [0] * (cycles + 2)
        drive = [[0] * cycles for _ in range(channels)]
        harmonic = [0] * channels
        offset = [0] * channels
        base_master = [0] * channels
        base_phase = [0] * channels
        previous_phase = [0] * channels
        previous_master = 0
        integrators = [0, 0, 0]

        self.beam = [[(0, 0)] * frames for _ in range(channels)]
        self.iq = [[(0, 0)] * frames for _ in range(channels)]
        self.radial = [0] * frames
        self.frame_correction = [0] * frames
        self.loop_errors = [None] * frames
        self.state_changes = [[] for _ in range(channels)]
        self.switch_states = {}
        tables = [versions[0][1] for versions in self.qw_versions]
        next_version = [1] * channels
        self.phases = [[0] * cycles for _ in range(channels)]

        for frame in range(frames):
            first = frame * FRAME
            last = min(first + FRAME, cycles)
            if first >= cycles:
                break
            sums_i = [0] * channels
            sums_q = [0] * channels
            product_sum = 0
            square_sum = 0
            for cycle in range(first, last + 1):
                if cycle >= 2:
                    master[cycle] = (master[cycle - 1] + frequency[cycle - 2] + correction[cycle - 2]) & MASK48
                    reference[cycle] = (reference[cycle - 1] + frequency[cycle - 2] + steer[cycle - 2]) & MASK48
                if cycle in loads:
                    reference[cycle] = loads[cycle]
            for sample in range(first, last):
                master_phase = master[sample] >> 16
                switch = self.switches.get(sample)
                x = fe_sum[sample]
                stop = stop_bits[sample]
                if switch is not None:
                    self.switch_states[sample] = [
                        (harmonic[k], offset[k], base_master[k], base_phase[k]) for k in range(channels)]
                for channel in range(channels):
                    if switch is not None:
                        base_master[channel] = previous_master
                        base_phase[channel] = (previous_phase[channel] - (offset[channel] << 16)) & MASK32
                        harmonic[channel] = switch[0][channel]
                        offset[channel] = switch[1][channel]
                        self.state_changes[channel].append((sample, (offset[channel] << 16) | harmonic[channel]))
                    phase = (harmonic[channel] * (master_phase - base_master[channel]) + base_phase[channel]
                             + (offset[channel] << 16)) & MASK32
                    previous_phase[channel] = phase
                    self.phases[channel][sample] = phase
                    versions = self.qw_versions[channel]
                    while next_version[channel] < len(versions) and \
                            versions[next_version[channel]][0] <= sample + DRIVE_LATENCY:
                        tables[channel] = versions[next_version[channel]][1]
                        next_version[channel] += 1
                    if (stop >> channel) & 1:
                        continue
                    sine, cosine = table_lookup(tables[channel], phase)
                    drive[channel][sample] = sine & MASK16
                    sums_i[channel] += x * cosine
                    sums_q[channel] += x * sine
                previous_master = master_phase
                delta = fe_delta[sample]
                product_sum += delta * x
                square_sum += x * x
            if last - first < FRAME:
                break

            # frame results
            for channel in range(channels):
                assert -(1 << 36) <= sums_i[channel] < (1 << 36)
                assert -(1 << 36) <= sums_q[channel] < (1 << 36)
                self.iq[channel][frame] = (sums_i[channel], sums_q[channel])
                self.beam[channel][frame] = vector(sums_i[channel], sums_q[channel])
            assert -(1 << 34) <= product_sum < (1 << 34)
            assert 0 <= square_sum < (1 << 34)

            # loops, with the settings taken once in the next frame
            sample_time = (frame + 1) * FRAME + profile.pick(*Profile.LOOP_SAMPLE)
            setting = {address: self.registers[address].at(sample_time) for address in self.rw_fields}
            self.radial[frame] = radial_error(product_sum, square_sum, setting[RADIAL_SETPOINT])
            enable = setting[LOOP_ENABLE]
            loop_channel = setting[LOOP_CHANNEL]
            beam_phase = self.beam[loop_channel][frame][0] if loop_channel < channels else 0
            boundary = (frame + 1) * FRAME
            errors = [
                signed(beam_phase - setting[PHASE_SETPOINT], 16),
                signed((reference[boundary] >> 32) - (master[boundary] >> 32), 16),
                self.radial[frame],
            ]
            gains = [
                (setting[PHASE_KP], setting[PHASE_KI]),
                (setting[SYNCHRO_KP], setting[SYNCHRO_KI]),
                (setting[RADIAL_KP], setting[RADIAL_KI]),
            ]
            total = 0
            for loop in range(3):
                if (enable >> loop) & 1:
                    error = errors[loop]
                    proportional = signed(gains[loop][0], 16) * error
                    integrators[loop] = saturate(integrators[loop] + signed(gains[loop][1], 16) * error, 32)
                    total += saturate(proportional + integrators[loop], 32)
                else:
                    integrators[loop] = 0
            self.loop_errors[frame] = errors
            value = (total << 4) & MASK48
            self.frame_correction[frame] = value
            for cycle in range((frame + 2) * FRAME, (frame + 3) * FRAME):
                if cycle < len(correction):
                    correction[cycle] = value

        self.master = master
        self.reference = reference
        self.frequency_array = frequency
        self.correction = correction
        self.drive = drive
        self.stop_bits = stop_bits
        self.fe_sum = fe_sum
        return self

    def continuation(self, sample, channel, first, count):
        """Drive samples that channel would give had the switch at `sample` not been made."""
        harmonic, offset, base_master, base_phase = self.switch_states[sample][channel]
        values = []
        for index in range(first, first + count):
            if index < sample:
                values.append(self.drive[channel][index])
                continue
            if (self.stop_bits[index] >> channel) & 1:
                values.append(0)
                continue
            phase = (harmonic * ((self.master[index] >> 16) - base_master) + base_phase + (offset << 16)) & MASK32
            values.append(table_lookup(self.table_at(channel, index), phase)[0] & MASK16)
        return values

    # registers as the host reads them

    def status_at(self, cycle):
        value = 0
        for bit in range(4):
            value |= self.sticky[bit].at(cycle) << bit
        value |= self.committed[0].at(cycle) << PROGRAM_COMMITTED
        value |= self.committed[1].at(cycle) << PHASE_COMMITTED
        value |= self.bank[0].at(cycle) << PROGRAM_BANK
        value |= self.bank[1].at(cycle) << PHASE_BANK
        value |= self.sequencer_done.at(cycle) << SEQUENCER_DONE
        return value

    def register_values(self, address, low, high, own_low, own_high):
        """Every value a read may return: registers that packets set are taken over
        the read's own window in this profile, since packets act in order, and
        values that move with frames or the master phase over the whole window."""
        found = set()
        if address == STATUS:
            ordered = set()
            for cycle in range(own_low, own_high + 1):
                ordered.add(self.status_at(cycle) & ~(1 << SEQUENCER_DONE))
            done = set()
            for cycle in range(low, high + 1):
                done.add(self.sequencer_done.at(cycle) << SEQUENCER_DONE)
            return {value | bit for value in ordered for bit in done}
        if address in self.rw_fields or address in (FREQUENCY, ID, CHANNELS, COMMIT):
            low, high = own_low, own_high
        for cycle in range(low, high + 1):
            found.update(self.register_at(address, cycle))
        return found

    def register_at(self, address, cycle):
        if address == ID:
            return {ID_VALUE}
        if address == CHANNELS:
            return {self.channels}
        if address == STATUS:
            return {self.status_at(cycle)}
        if address in self.rw_fields:
            return {self.registers[address].at(cycle)}
        if address == FREQUENCY:
            return {self.frequency.at(cycle) >> 16}
        if address == CORRECTION:
            return {self.correction[cycle] >> 16}
        if address == MASTER_PHASE:
            return {self.master[cycle] >> 16}
        if address == REFERENCE_PHASE:
            return {self.reference[cycle] >> 16}
        if address == RADIAL_ERROR:
            return {self.frame_word(self.radial, cycle, delay) & MASK16 for delay in Profile.RESULT_DELAY}
        if BEAM_PHASE <= address < BEAM_PHASE + self.channels:
            channel = address - BEAM_PHASE
            found = set()
            for delay in Profile.RESULT_DELAY:
                phase, magnitude = self.frame_word(self.beam[channel], cycle, delay, (0, 0))
                found.add((magnitude << 16) | phase)
            return found
        if CHANNEL_STATE <= address < CHANNEL_STATE + self.channels:
            channel = address - CHANNEL_STATE
            low, high = Profile.STATE_DELAY
            found = set()
            for delay in range(low, high + 1):
                value = 0
                for sample, state in self.state_changes[channel]:
                    if sample + delay <= cycle:
                        value = state
                found.add(value)
            return found
        return {0}

    def frame_word(self, values, cycle, delay, default=0):
        # the result of frame n is visible from cycle 128 (n + 1) + delay
        frame = (cycle - delay) // FRAME - 1
        if frame < 0:
            return default
        return values[frame]
