import argparse
import math
import os

import numpy as np

from . import block, casefiles, interp, recursion
from .lanes import (HIGH, bad_word, delta_word, high_word, low_word, marker_word, word_kind, wrap_sample)

LANES = block.LANES
FORMAT_VERSION = 2
PREAMBLE_SLOTS = 3
SETTLE_SAMPLES = 64
LATE_GAP = 56


# GEOMETRY

def grid_positions(pitch, origin=(0.0, 0.0)):
    positions = []
    for lane in range(LANES):
        column, row = lane % 8, lane // 8
        positions.append(((column - 3.5) * pitch - origin[0], (row - 3.5) * pitch - origin[1], 0.0))
    return positions


def steered(azimuth_degrees, elevation_degrees):
    x = math.sin(math.radians(azimuth_degrees))
    y = math.sin(math.radians(elevation_degrees))
    return (x, y, math.sqrt(1.0 - x * x - y * y))


def record_states(positions, directions, m0):
    states = []
    for p in range(block.PARTITIONS):
        for q in range(block.STATES):
            lane = 16 * p + (q & 15)
            A, B = recursion.geometry_integers(positions[lane], directions[q >> 4])
            states.append(recursion.initial_state(A, B, m0))
    return states


def record_words(states):
    words = []
    for state in states:
        words.extend(recursion.state_words(state))
        words.append(None)   # word 3 is not used
    return words


def changed_step(state, change):
    """The state with its step changed and the increment of S kept."""
    step = state.K + change
    increment = 2 * state.K * state.U - state.G
    return recursion.State(state.U, step, state.E, 2 * step * state.U - increment)


def trace_line(states, m0, count, taps):
    """Newest and oldest tap offsets from 2m over a line, and its range events."""
    first_tap = interp.FIRST_TAP[taps]
    newest, oldest, events = -10 ** 9, 10 ** 9, 0
    states = list(states)
    for m in range(m0, m0 + count):
        for i, state in enumerate(states):
            base = m + (state.U >> 5)
            newest = max(newest, base + first_tap + taps - 1 - 2 * m)
            oldest = min(oldest, base + first_tap - 2 * m)
            step = recursion.update(state)
            if step.wrapped:
                raise ValueError("state wraps a field")
            events += step.out_of_range
            states[i] = step.state
    return newest, oldest, events


def lane_reach(states, m0, count, taps, lane):
    """Highest position of a line that the taps of one lane read."""
    partition, subaperture = divmod(lane, 16)
    first_tap = interp.FIRST_TAP[taps]
    states = [states[block.STATES * partition + 16 * beam + subaperture] for beam in range(block.BEAMS)]
    reach = 0
    for m in range(m0, m0 + count):
        for i, state in enumerate(states):
            reach = max(reach, m + (state.U >> 5) + first_tap + taps - 1)
            states[i] = recursion.update(state).state
    return reach


def tight_count(line_samples, m0, lag):
    return (line_samples - 1 - lag) // 2 - m0 + 1


def round_line_samples(needed):
    return max(block.LINE_SAMPLES_MIN, (needed + 3) & ~3)


# SIGNALS

def echo_signal(rng, positions, directions, length, amplitude, noise, scatterers, frequency=0.08):
    """Echoes of point scatterers on the four beams, per lane, with receive delays from the geometry."""
    time = np.arange(length, dtype=float)
    signals = rng.normal(0.0, noise, size=(LANES, length))
    for _ in range(scatterers):
        beam = rng.integers(0, 4)
        depth = rng.uniform(40, max(41, length / 2 - 20))
        strength = amplitude * rng.uniform(0.2, 1.0) * rng.choice((-1, 1))
        phase = rng.uniform(0, 2 * math.pi)
        d = directions[beam]
        for lane in range(LANES):
            x = positions[lane]
            a = sum(xi * di for xi, di in zip(x, d))
            b2 = sum(xi * xi for xi in x)
            arrival = depth + math.sqrt(max(depth * depth - 2 * depth * a + b2, 0.0))
            t = time - arrival
            window = np.abs(t) < 30
            signals[lane, window] += strength * np.cos(2 * math.pi * frequency * t[window] + phase) * np.exp(-(t[window] / 7.0) ** 2)
    return np.clip(np.rint(signals), -8192, 8191).astype(int)


# LANE ENCODING

def sample_words(sample, previous, absolute, rng):
    delta = wrap_sample(sample - previous)
    if not absolute and -256 <= delta <= 255:
        return [delta_word(delta)]
    return [high_word(sample), low_word(sample, int(rng.integers(0, 2)))]


def needs_absolute(samples):
    previous = 0
    count = 0
    for sample in samples:
        if not -256 <= wrap_sample(sample - previous) <= 255:
            count += 1
        previous = sample
    return count


def settle_prefix(rng):
    """Junk words, a marker and enough samples for the lane to settle before line 0."""
    words = []
    for _ in range(PREAMBLE_SLOTS):
        kind = int(rng.integers(0, 4))
        junk = int(rng.integers(0, 256))
        words.append([delta_word(junk - 128), high_word(junk << 6), low_word(junk), bad_word(junk)][kind])
    words.append(marker_word(int(rng.integers(0, 64))))
    words.extend(delta_word(int(d)) for d in rng.integers(-20, 21, SETTLE_SAMPLES))
    return words


def line_words(rng, samples, extra, faults, split):
    """Words of one lane for one line, and the word count up to the end of sample split."""
    lost = [i for i, fault in faults.items() if fault == "lost_word"]

    # Spare absolute pairs go to the first samples of the line that do not need one
    # anyway, so that every lane has spent its extra words before the first frame is due
    # and the trigger samples of a line at the full rate arrive exactly 40 cycles apart
    candidates = [i for i in range(len(samples))
                  if -256 <= wrap_sample(samples[i] - (samples[i - 1] if i else 0)) <= 255 and i not in lost]
    forced = set(candidates[:extra])

    words = []
    if not faults.get("skip_marker"):
        words.append(marker_word(int(rng.integers(0, 64))))
    previous = 0
    split_words = None
    for i, sample in enumerate(samples):
        fault = faults.get(i)
        if fault == "bad_word":
            words.append(bad_word(int(rng.integers(0, 64))))
        elif fault == "lone_low":
            words.append(low_word(sample, 0))
        elif fault == "lost_word":
            if i in forced or not -256 <= wrap_sample(sample - previous) <= 255:
                raise ValueError("the lost word must be a delta word")
            words.append(None)
            previous = sample
        else:
            if fault == "dropped_high":
                words.append(high_word(int(rng.integers(0, 1 << 14))))
            if fault == "extra_word":
                words.append(delta_word(0))
            absolute = i in forced
            if fault == "early_marker":
                words.append(marker_word(int(rng.integers(0, 64))))
                previous = 0
                absolute = True
            words.extend(sample_words(sample, previous, absolute, rng))
            previous = sample
        if i == split:
            split_words = len(words)
    return words, split_words


def align(streams):
    slots = max(len(words) for words in streams)
    for words in streams:
        words.extend([None] * (slots - len(words)))


def encode_lines(rng, lane_samples, injections, pauses, prefixes=None):
    """Lane words for every line, with the same slot count per line on every lane.

    lane_samples[line][lane] holds the samples of that line. injections maps
    (line, lane, index) to a fault placed at that sample, or (line, lane,
    "skip_marker") to True. pauses maps (line, index) to idle slots after that
    sample of the line on every lane. prefixes holds the words sent ahead of
    line 0 on each lane, by default a settle prefix.
    """
    if prefixes is None:
        streams = [settle_prefix(rng) for _ in range(LANES)]
    else:
        if pauses:
            raise ValueError("a pause would undo the lead of the given prefixes")
        streams = [list(words) for words in prefixes]

    for line, per_lane in enumerate(lane_samples):
        required = [needs_absolute(samples) for samples in per_lane]
        target = max(required) + 1
        pause = [(index, idle) for (paused_line, index), idle in pauses.items() if paused_line == line]
        split, idle = pause[0] if pause else (None, 0)
        parts = []
        for lane, samples in enumerate(per_lane):
            faults = {key[2]: fault for key, fault in injections.items() if key[:2] == (line, lane)}
            parts.append(line_words(rng, samples, target - required[lane], faults, split))

        if split is None:
            for words, (part, _) in zip(streams, parts):
                words.extend(part)
            continue
        for words, (part, split_words) in zip(streams, parts):
            words.extend(part[:split_words])
        align(streams)
        for words, (part, split_words) in zip(streams, parts):
            words.extend([None] * idle + part[split_words:])
        align(streams)

    align(streams)
    return streams


def delayed_lanes(lanes, delays):
    longest = max(delays)
    return [[None] * d + list(entries) + [None] * (longest - d) for entries, d in zip(lanes, delays)]


# PROGRAM

class ProgramBuilder:
    def __init__(self):
        self.entries = []
        self.staging = [0] * 5

    def write(self, address, data):
        if not 0 <= data <= 0xFF:
            raise ValueError("byte out of range")
        self.entries.append((address << 8) | data)

    def write_value(self, address, value, nbytes):
        for i in range(nbytes):
            self.write(address + i, (value >> (8 * i)) & 0xFF)

    def coefficients(self, words):
        self.write(block.COEF_ADDR, 0)
        for word in words:
            self.write_value(block.COEF_DATA, word, 6)

    def table(self, address, words):
        self.write_value(block.TABLE_ADDR, address, 2)
        for word in words:
            # only staging bytes that change are written, word 3 keeps whatever is staged
            if word is not None:
                for i in range(4):
                    byte = (word >> (8 * i)) & 0xFF
                    if byte != self.staging[i]:
                        self.write(block.TABLE_DATA + i, byte)
                        self.staging[i] = byte
                self.staging[4] = word >> 32
            self.write(block.TABLE_DATA + 4, self.staging[4])

    def gain(self, segments, record=0):
        for k, (start, gain, slope) in enumerate(segments):
            if not (0 <= start < 4096 and 0 <= gain < 65536 and -32768 <= slope < 32768):
                raise ValueError("gain segment %d out of range" % k)
            base = block.GAIN_BASE[record] + 6 * k
            self.write_value(base, start, 2)
            self.write_value(base + 2, gain, 2)
            self.write_value(base + 4, slope & 0xFFFF, 2)

    def record(self, record, m0, count, lag):
        base = block.RECORD_BASE[record]
        self.write_value(base, m0, 2)
        self.write_value(base + 2, count, 2)
        self.write_value(base + 4, lag, 2)

    def wait(self, mask):
        self.entries.append((block.COMMAND_WAIT << 8) | mask)

    def start_lanes(self):
        self.entries.append(block.COMMAND_START_LANES << 8)

    def line_go(self, record):
        self.write(block.LINE_GO, record)

    def end(self):
        self.entries.append(block.PROGRAM_END)


# CASE ASSEMBLY

class Case:
    def __init__(self, name, taps, line_samples, seed, slot_cycles=20, lane_delay_slots=16):
        if line_samples % 4 or line_samples < block.LINE_SAMPLES_MIN:
            raise ValueError("%s: LINE_SAMPLES %d is not a multiple of 4 from %d" % (
                name, line_samples, block.LINE_SAMPLES_MIN))
        self.name = name
        self.taps = taps
        self.line_samples = line_samples
        self.rng = np.random.default_rng(seed)
        self.slot_cycles = slot_cycles
        self.lane_delay_slots = lane_delay_slots
        self.program = ProgramBuilder()
        self.program.write_value(block.LINE_SAMPLES, line_samples, 2)
        self.expected_late = 0
        self.marker_count_known = True
        self.final_wraps = 0
        self.dont_care = False
        self.notes = []

    def finish(self, lane_samples, injections=None, pauses=None, prefixes=None):
        lanes = encode_lines(self.rng, lane_samples, injections or {}, pauses or {}, prefixes)
        result = block.run_case(self.taps, lanes, self.program.entries, keep_phase_hits=True)
        if result.wrapped_states != self.final_wraps:
            raise ValueError("%s: a state field wrapped" % self.name)
        if result.smallest_step_base < 64:
            raise ValueError("%s: W below the monotone range of the correction" % self.name)
        if result.dont_care_count() and not self.dont_care:
            raise ValueError("%s: %d outputs read unknown positions" % (self.name, result.dont_care_count()))
        check_separation(self.name, result, self.marker_count_known)
        check_delays(self, lanes, result)

        counts = result.error_counts()
        errors = {
            "bad_word": 0x100 | counts["bad_word"],
            "marker": (0x100 if self.marker_count_known else 0) | counts["marker"],
            "range": 0x100 | counts["range"],
            "line_late": 0x100 | self.expected_late,
            "overflow": 0x100,
        }
        line_fields = []
        for setup, first in zip(result.program.lines, result.line_first_output):
            line_fields.append({"record": setup.record, "m0": setup.m0, "count": setup.count, "lag": setup.lag,
                                "start": setup.start & 0xFFFF, "first_output": first})
        params = {
            "format": FORMAT_VERSION, "taps": self.taps, "lanes": LANES, "slots": len(lanes[0]),
            "program_entries": len(self.program.entries), "lines": len(line_fields),
            "outputs": len(result.outputs), "line_samples": self.line_samples,
            "slot_cycles": self.slot_cycles, "lane_delay_slots": self.lane_delay_slots,
        }
        starts = [trace.start_slot for trace in result.lanes]
        return params, lanes, self.program.entries, line_fields, result.outputs, errors, starts, result


def check_separation(name, result, markers=True):
    """Error pulses of one partition fall in distinct cycles under any lane delay up to 16 slots."""
    for kind in ("bad_events", "marker_events") if markers else ("bad_events",):
        for partition in range(block.PARTITIONS):
            events = sorted((slot, lane) for lane in range(16 * partition, 16 * partition + 16)
                            for slot in getattr(result.lanes[lane], kind))
            for (first, lane), (second, other) in zip(events, events[1:]):
                if lane != other and second - first <= 40:
                    raise ValueError("%s: lane error events too close (%d, %d)" % (name, first, second))
    seen = set()
    for event in result.range_events:
        key = (event.line, event.m, event.slot)
        if key in seen:
            raise ValueError("%s: two range events in one cycle" % name)
        seen.add(key)


def check_delays(case, lanes, result):
    """The expected words must not change when the bench delays lanes within the tolerance."""
    most = case.lane_delay_slots
    if most == 0:
        return
    patterns = [[most * (lane % 2) for lane in range(LANES)],
                [most * (lane // 32) for lane in range(LANES)],
                [int(d) for d in np.random.default_rng(len(case.name)).integers(0, most + 1, LANES)]]
    for delays in patterns:
        other = block.run_case(case.taps, delayed_lanes(lanes, delays), case.program.entries)
        if other.outputs != result.outputs or other.error_counts() != result.error_counts():
            raise ValueError("%s: lane delays %s change the expected results" % (case.name, delays[:8]))


def line_signals(case, positions, directions, lines_samples, amplitude=450, noise=25, scatterers=14):
    return [echo_signal(case.rng, positions, directions, length, amplitude, noise, scatterers).tolist()
            for length in lines_samples]


def lengths(line_samples, lines, last_needed):
    return [line_samples] * (lines - 1) + [last_needed + 1]


def standard_start(case, record_list):
    case.program.line_go(record_list[0])
    case.program.wait(0x06)
    case.program.start_lanes()
    for record in record_list[1:]:
        case.program.wait(0x04)
        case.program.line_go(record)


def falling_gain(m0, count):
    step = max(count // 8, 1)
    return [(0, 12288, 0)] + [(m0 + k * step, 12288 - 1280 * k, -40) for k in range(1, 8)]


def ramp_gain(m0, count):
    step = max(count // 8, 1)
    segments = []
    for k in range(8):
        start = m0 + k * step if k else 0
        segments.append((start, 2048 + 768 * k, 24))
    return segments


# CASES

def case_workload(taps):
    positions = grid_positions(14.0)
    directions = [steered(-12, -4), steered(-4, 4), steered(4, -4), steered(12, 4)]
    m0, count = 103, 150
    states = record_states(positions, directions, m0)
    newest, oldest, events = trace_line(states, m0, count, taps)
    lag = newest + (newest & 1)
    assert oldest >= lag - block.HISTORY_REACH and events == 0
    last = 2 * (m0 + count - 1) + lag
    line_samples = round_line_samples(last + 1)
    case = Case("workload", taps, line_samples, seed=101)

    case.program.gain(ramp_gain(m0, count))
    case.program.coefficients(interp.default_table(taps))
    case.program.table(0, record_words(states))
    case.program.record(0, m0, count, lag)
    standard_start(case, [0, 0, 0])
    case.program.end()
    samples = line_signals(case, positions, directions, lengths(line_samples, 3, last))
    return case, case.finish(per_lane(samples))


def per_lane(samples):
    return [[list(map(int, lane)) for lane in line] for line in samples]


def case_minimum_gap(taps):
    positions = grid_positions(0.5)
    directions = [steered(-10, 0), steered(10, 0), steered(0, -10), steered(0, 10)]
    m0, lag = 20, LATE_GAP - 40
    line_samples = 124
    count = tight_count(line_samples, m0, lag)
    case = Case("minimum_gap", taps, line_samples, seed=202)
    states = record_states(positions, directions, m0)
    newest, oldest, events = trace_line(states, m0, count, taps)
    assert newest <= lag and events == 0

    late_lag = newest + ((line_samples - 1 - newest) & 1)
    late_count = tight_count(line_samples, m0, late_lag)
    assert 2 * m0 + late_lag <= LATE_GAP - 10
    assert trace_line(states, m0, late_count, taps)[2] == 0

    case.program.gain([(0, 4096, 0)] + [(40 + 2 * k, 4096 + 512 * k, -64) for k in range(1, 8)])
    case.program.coefficients(interp.default_table(taps))
    case.program.table(0, record_words(states))
    case.program.record(0, m0, count, lag)
    standard_start(case, [0, 0, 0, 0])

    # last line below the minimum gap, LINE_LATE expected at the full lane rate
    case.program.wait(0x06)
    case.program.record(0, m0, late_count, late_lag)
    case.program.wait(0x04)
    case.program.line_go(0)
    case.program.end()
    case.expected_late = 1
    case.lane_delay_slots = 0

    samples = line_signals(case, positions, directions, lengths(line_samples, 5, line_samples - 1),
                           amplitude=300, scatterers=6)
    return case, case.finish(per_lane(samples))


def case_slow_lanes(taps):
    positions = grid_positions(8.0, origin=(3.0, -2.0))
    directions = [steered(-15, 5), steered(-5, -5), steered(5, 5), steered(15, -5)]
    m0, count = 73, 70
    states = record_states(positions, directions, m0)
    newest, oldest, events = trace_line(states, m0, count, taps)
    lag = newest + (newest & 1)
    last = 2 * (m0 + count - 1) + lag
    assert last % 4 != 3 and events == 0
    line_samples = round_line_samples(last + 1)
    case = Case("slow_lanes", taps, line_samples, seed=303, slot_cycles=40)

    case.program.gain(ramp_gain(m0, count))
    case.program.coefficients(interp.default_table(taps))
    case.program.table(0, record_words(states))
    case.program.record(0, m0, count, lag)
    standard_start(case, [0, 0])
    case.program.end()

    # the pause follows the last trigger sample of line 0, which lies part way through a word
    samples = line_signals(case, positions, directions, lengths(line_samples, 2, last), scatterers=8)
    return case, case.finish(per_lane(samples), pauses={(0, last): 150})


def case_skew(taps):
    positions = grid_positions(22.0)
    directions = [steered(-45, -15), steered(-15, 15), steered(15, -15), steered(45, 15)]
    m0, count = 142, 110
    states = record_states(positions, directions, m0)
    newest, oldest, events = trace_line(states, m0, count, taps)
    lag = newest + (newest & 1)
    assert oldest >= lag - block.HISTORY_REACH and events == 0
    last = 2 * (m0 + count - 1) + lag
    line_samples = round_line_samples(last + 1)
    case = Case("skew", taps, line_samples, seed=404)
    case.notes.append("tap spread %d of %d" % (lag - oldest, block.HISTORY_REACH))

    case.program.gain(ramp_gain(m0, count))
    case.program.coefficients(interp.default_table(taps))
    case.program.table(0, record_words(states))
    case.program.record(0, m0, count, lag)
    standard_start(case, [0, 0, 0])
    case.program.end()

    samples = line_signals(case, positions, directions, lengths(line_samples, 3, last), scatterers=10)
    return case, case.finish(per_lane(samples))


OVERSIZED = {3: (-16384, 32767, 16383), 4: (-1024, 2047, 2047, -1024), 5: (-256, 255, 255, 255, -256)}


def case_full_scale(taps):
    spread = grid_positions(14.0)
    positions = [(0.0, 0.0, 0.0)] * 48 + spread[48:]
    directions = [steered(-14, 3), steered(-3, -9), steered(6, 9), steered(17, -3)]
    m0, count = 103, 100
    states = record_states(positions, directions, m0)
    newest, oldest, events = trace_line(states, m0, count, taps)
    lag = newest + (newest & 1)
    assert events == 0
    last = 2 * (m0 + count - 1) + lag
    line_samples = round_line_samples(last + 1)
    case = Case("full_scale", taps, line_samples, seed=505)

    # segment 4 saturates, segment 5 ramps down through zero, segment 7 ramps past 65535
    case.program.gain([(0, 4096, 0), (120, 2048, 0), (135, 8192, 0), (150, 4096, 0),
                       (160, 65535, 0), (170, 600, -30000), (180, 1024, 0), (190, 65000, 32767)])
    table = interp.default_table(taps)
    table[0] = interp.pack_coefficients(taps, OVERSIZED[taps])
    case.program.coefficients(table)
    case.program.table(0, record_words(states))
    case.program.record(0, m0, count, lag)
    standard_start(case, [0, 0])
    case.program.end()

    # Line 1 shifts the pattern by one sample, so the phase 0 windows of partitions 0 to 2 start on
    # a full-scale pair there and saturate
    pattern = (8191, -8192, -8192, 8191)
    samples = []
    for shift, length in enumerate(lengths(line_samples, 2, last)):
        line = [pattern[(i + shift) % 4] for i in range(length)]
        samples.append([line] * LANES)
    outcome = case.finish(samples)
    hits = sum(n for (phase, window), n in outcome[-1].phase_hits.items()
               if phase == 16 and taps == 4 and window == pattern)
    case.notes.append("phase 16 on the overshoot window: %d interpolations" % hits)
    return case, outcome


def case_wraps(taps):
    positions = grid_positions(10.0)
    directions = [steered(-10, -10), steered(-10, 10), steered(10, -10), steered(10, 10)]
    directions_b = [steered(-20, 0), steered(-7, 0), steered(7, 0), steered(20, 0)]
    directions_c = [steered(0, -18), steered(0, -6), steered(0, 6), steered(0, 18)]
    m0, m0_b, count = 83, 90, 80

    states_a = record_states(positions, directions, m0)
    states_b = record_states(positions, directions_b, m0_b)
    states_c = record_states(positions, directions_c, m0)
    rewritten = states_c[:block.STATES] + states_a[block.STATES:]
    traces = [trace_line(states_a, m0, count, taps), trace_line(rewritten, m0, count, taps),
              trace_line(states_b, m0_b, count, taps)]
    assert all(t[2] == 0 for t in traces)
    lag = max(t[0] for t in traces[:2])
    lag += lag & 1
    lag_b = traces[2][0]
    line_samples = round_line_samples(max(2 * (m0 + count - 1) + lag, 2 * (m0_b + count - 1) + lag_b) + 1)
    lag_b += (line_samples - 1 - lag_b) & 1
    count_b = tight_count(line_samples, m0_b, lag_b)
    count_a = tight_count(line_samples, m0, lag)
    assert traces[2][1] >= lag_b - block.HISTORY_REACH and lag != lag_b
    case = Case("wraps", taps, line_samples, seed=606)
    for states, start, n in ((states_a, m0, count_a), (rewritten, m0, count_a), (states_b, m0_b, count_b)):
        assert trace_line(states, start, n, taps)[2] == 0

    case.program.gain(ramp_gain(m0, count_a), record=0)
    case.program.gain(falling_gain(m0_b, count_b), record=1)
    case.program.coefficients(interp.default_table(taps))
    case.program.table(0, record_words(states_a))
    case.program.table(block.RECORD_WORDS, record_words(states_b))
    case.program.record(0, m0, count_a, lag)
    case.program.record(1, m0_b, count_b, lag_b)
    standard_start(case, [0, 1])

    # Record 0 gets a new gain curve and partition 0 of its table again while line 1 runs from
    # record 1. Segment 6 of the new curve is left off with start 4095, so segment 5 runs on until
    # segment 7 takes over.
    case.program.wait(0x06)
    steeper = [(0, 1024, 0)] + [(m0 + 10 * k, 1024 + 1536 * k, 160) for k in range(1, 8)]
    steeper[6] = (4095,) + steeper[6][1:]
    case.program.gain(steeper, record=0)
    case.program.table(0, record_words(states_c[:block.STATES]))
    case.program.wait(0x04)
    case.program.line_go(0)
    case.program.wait(0x04)
    case.program.line_go(1)
    case.program.end()

    samples = line_signals(case, positions, directions, lengths(line_samples, 4, 2 * (m0_b + count_b - 1) + lag_b),
                           amplitude=900, noise=60, scatterers=12)
    return case, case.finish(per_lane(samples))


def case_errors(taps):
    positions = grid_positions(12.0, origin=(-4.0, 2.0))
    directions = [steered(-9, 2), steered(-3, -6), steered(3, 6), steered(9, -2)]
    m0, count = 93, 80
    states = record_states(positions, directions, m0)

    # one state loaded with a step 5 units too long, otherwise consistent, so the correction runs past +-2
    victim = 2 * block.STATES + 16 * 1 + 5
    states[victim] = changed_step(states[victim], 5)

    # On every update unit and beam one state starts 2 units short and one 2 units long, so their
    # first updates take the +2 and -2 candidates and then rejoin the geometry
    for p in range(block.PARTITIONS):
        for unit in range(2):
            for beam in range(4):
                candidates = [block.STATES * p + 16 * beam + 8 * unit + s for s in range(8)]
                for change in (-2, 2):
                    index = next(i for i in candidates if i != victim and recursion.update(states[i]).correction == 0
                                 and not recursion.update(changed_step(states[i], change)).out_of_range)
                    states[index] = changed_step(states[index], change)
                    candidates.remove(index)

    newest, oldest, events = trace_line(states, m0, count, taps)
    lag = newest + 1
    lag += lag & 1
    assert oldest >= lag - block.HISTORY_REACH and events > 0
    last = 2 * (m0 + count - 1) + lag
    line_samples = round_line_samples(last + 1)
    case = Case("errors", taps, line_samples, seed=707)
    case.dont_care = True

    case.program.gain(ramp_gain(m0, count))
    case.program.coefficients(interp.default_table(taps))
    case.program.table(0, record_words(states))
    case.program.record(0, m0, count, lag)
    standard_start(case, [0, 0, 0])

    # Line 3 has a single frame, and one state of partition 0 is loaded with G far too large, so
    # T - 5W + 6 reaches the top bits of the range test's sum. The update wraps E, which no frame
    # reads, because the next line would load its states again.
    gross = 0
    gross_state = recursion.State(states[gross].U, states[gross].K, states[gross].E, 393216)
    assert recursion.update(gross_state).out_of_range and recursion.update(gross_state).wrapped
    case.final_wraps = 1
    case.program.wait(0x06)
    case.program.table(4 * gross, recursion.state_words(gross_state))
    case.program.record(0, m0, 1, lag)
    case.program.line_go(0)
    case.program.end()

    # The early marker skips the rest of line 1 on lane 33, and the samples after it run into
    # line 2 until the real marker moves the lane back. Line 2 can't issue a frame before that,
    # because the overrun is shorter than its first trigger sample.
    early = line_samples - 42
    assert line_samples - early <= 2 * m0 + lag
    injections = {
        (0, 5, 40): "bad_word",
        (0, 6, 120): "lone_low",
        (0, 21, 120): "lone_low",
        (1, 40, 60): "dropped_high",
        (1, 33, early): "early_marker",
        (2, 60, "skip_marker"): True,
    }

    # Lanes 4, 15, 29, 31, 40 and 58 meet early markers next to the last position that their taps
    # read, so they add no don't-care output. The zero completion shows only where the partial write
    # of the sample before the marker has not found a free cycle yet, which depends on the lane's
    # phase against the frames, so markers follow even and odd positions. Two lanes of one partition
    # take different lines, which keeps their marker errors apart.
    for lane, line, after_even in ((4, 0, True), (4, 2, False), (15, 1, True), (29, 1, True), (31, 0, True),
                                   (31, 2, False), (40, 0, True), (40, 2, False), (58, 0, True), (58, 2, False)):
        reach = lane_reach(states, m0, count, taps, lane)
        fits = [p for p in range(reach - 2, reach + 2) if p % 4 and (p | 3) >= reach]
        injections[(line, lane, next(p for p in fits if p % 2 == after_even))] = "early_marker"

    samples = line_signals(case, positions, directions, lengths(line_samples, 4, 2 * m0 + lag), scatterers=10)
    outcome = case.finish(per_lane(samples), injections=injections)
    counts = outcome[-1].error_counts()
    assert counts["bad_word"] == 4 and counts["marker"] == 23, counts
    case.notes.append("don't-care words %d" % outcome[-1].dont_care_count())
    return case, outcome


def case_realign(taps):
    positions = grid_positions(12.0, origin=(2.0, -3.0))
    directions = [steered(-8, -8), steered(-8, 8), steered(8, -8), steered(8, 8)]
    m0 = 93
    states = record_states(positions, directions, m0)
    newest, oldest, events = trace_line(states, m0, 90, taps)
    lag = newest + 1 - (newest & 1)
    line_samples = round_line_samples(2 * (m0 + 89) + lag + 1)
    count = tight_count(line_samples, m0, lag)
    newest, oldest, events = trace_line(states, m0, count, taps)
    assert newest <= lag and oldest >= lag - block.HISTORY_REACH and events == 0
    case = Case("realign", taps, line_samples, seed=808, lane_delay_slots=13)

    case.program.gain(ramp_gain(m0, count))
    case.program.coefficients(interp.default_table(taps))
    case.program.table(0, record_words(states))
    case.program.record(0, m0, count, lag)
    standard_start(case, [0, 0, 0])
    case.program.end()

    # The streams begin just after the marker of some line j on the leading lanes, while the
    # lanes that trail by up to 3 samples still meet it in the first slots. Line j and the
    # next line are never decoded, and every lane starts on the marker after them.
    leads = [int(d) for d in case.rng.integers(0, 3, LANES)]
    for lane in (0, 5, 11, 22, 37, 50):
        leads[lane] = 3
    leads[58] = 0
    prefixes = []
    for lane in range(LANES):
        words = [delta_word(int(d)) for d in case.rng.integers(-20, 21, 3)]
        for _ in range(2):
            words.append(marker_word(int(case.rng.integers(0, 64))))
            words.extend(delta_word(int(d)) for d in case.rng.integers(-20, 21, line_samples))
        prefixes.append(words[1 + leads[lane]:])

    samples = per_lane(line_signals(case, positions, directions, lengths(line_samples, 3, line_samples - 1)))

    # one lane loses a delta word and another gets an extra word in line 1
    lost_lane, extra_lane = 22, 50
    line = samples[1][lost_lane]
    lost = next(i for i in range(line_samples // 3, line_samples) if -256 <= wrap_sample(line[i] - line[i - 1]) <= 255)
    injections = {(1, lost_lane, lost): "lost_word", (1, extra_lane, 2 * line_samples // 3): "extra_word"}
    outcome = case.finish(samples, injections=injections, prefixes=prefixes)

    result = outcome[-1]
    for lane, trace in enumerate(result.lanes):
        assert trace.start_slot == len(prefixes[lane]), (lane, trace.start_slot, len(prefixes[lane]))
    counts = result.error_counts()
    assert counts["marker"] == 3 and counts["bad_word"] == 0, counts
    case.notes.append("armed at slot %d, lost word at sample %d of line 1 on lane %d, extra word on lane %d" % (
        result.arm, lost, lost_lane, extra_lane))
    return case, outcome


def case_long_lines(taps):
    positions = grid_positions(8.0)
    directions = [steered(-12, -6), steered(-4, 6), steered(4, -6), steered(12, 6)]
    m0, count = 73, 30
    states = record_states(positions, directions, m0)
    newest, oldest, events = trace_line(states, m0, count, taps)
    lag = newest + (newest & 1)
    assert oldest >= lag - block.HISTORY_REACH and events == 0
    last = 2 * (m0 + count - 1) + lag
    line_samples = 4096

    # Lane 12 trails the others by two slots after its stray marker, so the bench delays a lane by
    # 14 slots at most
    case = Case("long_lines", taps, line_samples, seed=909, lane_delay_slots=14)

    # Every lane meets the marker of line 1 in the same slot, so the lane delays decide how many
    # pulses of a partition merge, and ERR_MARKER is left unchecked
    case.marker_count_known = False

    # Line 0 has COUNT 0 and no frame reads it, so the lanes start before the table is written
    case.program.start_lanes()
    case.program.gain(ramp_gain(m0, count))
    case.program.coefficients(interp.default_table(taps))
    case.program.table(0, record_words(states))
    case.program.record(0, m0, 0, lag)
    case.program.line_go(0)
    case.program.wait(0x06)
    case.program.record(0, m0, count, lag)
    case.program.wait(0x04)
    case.program.line_go(0)
    case.program.end()

    # Line 0 ends just past half its length, so every lane takes the marker of line 1 as early and
    # moves to 4,096. A stray marker 8 samples before it moves lane 12 there first, and the real
    # marker then comes late and moves lane 12 back to 4,096.
    short = line_samples // 2 + 16
    stray_lane, stray = 12, short - 8
    samples = line_signals(case, positions, directions, [short, last + 1], scatterers=8)
    outcome = case.finish(per_lane(samples), injections={(0, stray_lane, stray): "early_marker"})

    result = outcome[-1]
    assert result.lanes[stray_lane].rewrites == [(line_samples, line_samples + short - stray)]
    case.notes.append("lane %d moved back to %d after %d samples" % (stray_lane, line_samples, short - stray))
    return case, outcome


def case_lane_start(taps):
    positions = grid_positions(5.0)
    directions = [steered(-12, -4), steered(-4, 4), steered(4, -4), steered(12, 4)]
    m0, count = 60, 30
    states = record_states(positions, directions, m0)
    newest, oldest, events = trace_line(states, m0, count, taps)
    lag = newest + (newest & 1)
    assert oldest >= lag - block.HISTORY_REACH and events == 0
    last = 2 * (m0 + count - 1) + lag
    line_samples = round_line_samples(last + 1)
    assert line_samples < 256
    case = Case("lane_start", taps, line_samples, seed=1010)

    # The lanes run and settle while N is still 0. N is then written in one byte just before the
    # leading lane's second marker, the marker of line 0, and the lines are queued after it.
    case.program = ProgramBuilder()
    case.program.gain(ramp_gain(m0, count))
    case.program.coefficients(interp.default_table(taps))
    case.program.table(0, record_words(states))
    case.program.record(0, m0, count, lag)
    case.program.start_lanes()
    case.program.entries.append((block.COMMAND_TIMED_WRITE << 8) | 1)
    case.program.write(block.LINE_SAMPLES, line_samples)
    case.program.line_go(0)
    case.program.wait(0x04)
    case.program.line_go(0)
    case.program.end()

    # Every lane begins with junk words and one whole acquisition line before line 0
    prefixes = []
    for _ in range(LANES):
        words = settle_prefix(case.rng)[:PREAMBLE_SLOTS + 1]
        words.extend(delta_word(int(d)) for d in case.rng.integers(-20, 21, line_samples))
        prefixes.append(words)
    samples = line_signals(case, positions, directions, lengths(line_samples, 2, last), scatterers=8)
    outcome = case.finish(per_lane(samples), prefixes=prefixes)

    # In its second pass the bench writes N before the lanes settle and drops the start marker of
    # one lane, which must then start at the sample N after its first marker. An absolute pair
    # follows that marker, so the outputs stay the same and one marker error is added.
    result = outcome[-1]
    start = len(prefixes[0])
    assert all(trace.start_slot == start for trace in result.lanes)
    lost_lane = next(lane for lane in [37] + list(range(LANES)) if word_kind(outcome[1][lane][start + 1]) == HIGH)
    lanes = [list(entries) for entries in outcome[1]]
    lanes[lost_lane][start] = None
    early = [entry for entry in case.program.entries if entry >> 8 != block.COMMAND_TIMED_WRITE]
    lost = block.run_case(taps, lanes, early)
    assert lost.outputs == result.outputs and lost.lanes[lost_lane].start_slot == start + 2
    assert lost.error_counts()["marker"] == result.error_counts()["marker"] + 1
    case.notes.append("start marker in slot %d, lane %d without it in the second pass" % (start, lost_lane))
    return case, outcome


CASES = {
    "workload": case_workload,
    "minimum_gap": case_minimum_gap,
    "slow_lanes": case_slow_lanes,
    "skew": case_skew,
    "full_scale": case_full_scale,
    "wraps": case_wraps,
    "errors": case_errors,
    "realign": case_realign,
    "long_lines": case_long_lines,
    "lane_start": case_lane_start,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    parser.add_argument("--taps", type=int, default=4, choices=(3, 4, 5))
    parser.add_argument("--only", nargs="*", default=None)
    options = parser.parse_args()

    for name, build in CASES.items():
        if options.only and name not in options.only:
            continue
        case, (params, lanes, program, lines, expected, errors, starts, result) = build(options.taps)
        casefiles.write_case(os.path.join(options.out, name), params, lanes, program, lines, expected, errors, starts)
        print("%-12s N %4d  slots %5d  program %5d  lines %d  outputs %4d (%d don't care)  "
              "errors bad %d marker %d range %d late %d" % (
                  name, params["line_samples"], params["slots"], params["program_entries"], params["lines"],
                  params["outputs"], result.dont_care_count(), errors["bad_word"] & 0xFF, errors["marker"] & 0xFF,
                  errors["range"] & 0xFF, errors["line_late"] & 0xFF))
        for note in case.notes:
            print("%-12s %s" % ("", note))


if __name__ == "__main__":
    main()
