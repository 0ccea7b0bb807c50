from dataclasses import dataclass, field

from . import interp, recursion
from .lanes import arm_slot, decode_lane

LANES = 64
PARTITIONS = 4
BEAMS = 4
STATES = 64
RECORD_WORDS = 1024
HISTORY_REACH = 228

SUM_BITS = 23
OUT_BITS = 24
GAIN_SEGMENTS = 8
LINE_SAMPLES_MIN = 64
COUNT_BITS = 16

# REGISTER MAP
LINE_SAMPLES = 0x10
LINE_GO = 0x12
RECORD_BASE = (0x14, 0x1A)
TABLE_ADDR = 0x20
TABLE_DATA = 0x22
COEF_ADDR = 0x28
COEF_DATA = 0x29
GAIN_BASE = (0x40, 0x70)
GAIN_BYTES = 6 * GAIN_SEGMENTS

# BENCH COMMANDS IN A PROGRAM
COMMAND_WAIT = 0xF0
COMMAND_START_LANES = 0xF1
COMMAND_TIMED_WRITE = 0xF2
PROGRAM_END = 0xFFFF


class ProgramError(ValueError):
    pass


@dataclass
class LineSetup:
    index: int
    record: int
    m0: int
    count: int
    lag: int
    start: int
    states: list
    gain: list


@dataclass
class Registers:
    values: dict = field(default_factory=dict)
    table: list = field(default_factory=lambda: [None] * 2048)
    coefficients: list = field(default_factory=lambda: [None] * interp.PHASES)

    def get(self, address, nbytes):
        return sum(self.values.get(address + i, 0) << (8 * i) for i in range(nbytes))

    def write(self, address, data):
        if address == LINE_SAMPLES:
            data &= 0xFC
        self.values[address] = data
        if address == TABLE_DATA + 4:
            pointer = self.get(TABLE_ADDR, 2) & 0x7FF
            self.table[pointer] = self.get(TABLE_DATA, 5) & ((1 << 39) - 1)
            pointer = (pointer + 1) & 0x7FF
            self.values[TABLE_ADDR] = pointer & 0xFF
            self.values[TABLE_ADDR + 1] = pointer >> 8
        elif address == COEF_DATA + 5:
            pointer = self.values.get(COEF_ADDR, 0) & 31
            self.coefficients[pointer] = self.get(COEF_DATA, 6) & ((1 << 46) - 1)
            self.values[COEF_ADDR] = (pointer + 1) & 31

    def record_setup(self, record):
        base = RECORD_BASE[record]
        return (self.get(base, 2) & 0xFFF, self.get(base + 2, 2) & 0xFFF, self.get(base + 4, 2) & 0x1FF)

    def gain_segments(self, record):
        segments = []
        for k in range(GAIN_SEGMENTS):
            base = GAIN_BASE[record] + 6 * k
            start = self.get(base, 2) & 0xFFF
            gain = self.get(base + 2, 2)
            slope = recursion.to_signed(self.get(base + 4, 2), 16)
            segments.append((start, gain, slope))
        return segments


@dataclass
class Program:
    registers: Registers
    lines: list
    line_samples: int
    coefficients: list
    timed_marker: int = None   # N is written just before this marker of the leading lane


def record_of_address(address):
    for record in (0, 1):
        if RECORD_BASE[record] <= address < RECORD_BASE[record] + 6:
            return record
    return None


def gain_record_of_address(address):
    for record in (0, 1):
        if GAIN_BASE[record] <= address < GAIN_BASE[record] + GAIN_BYTES:
            return record
    return None


def run_program(entries):
    registers = Registers()
    lines = []
    pending_records = set()    # table words and line setup in use by a load
    gain_records = set()       # gain segments in use by outputs
    frozen = False
    ended = False
    timed_marker = None
    timed_next = False

    for entry in entries:
        if ended:
            raise ProgramError("entries after the end sentinel")
        if entry == PROGRAM_END:
            ended = True
            continue
        address, data = entry >> 8, entry & 0xFF

        # bench commands
        if address == COMMAND_WAIT:
            if data & 0x01 or data & 0x06 == 0x06:
                # Every load is over, so only the latest line can still use its gain. Its last
                # outputs may still be on the way to the gain stage even when no line runs.
                pending_records.clear()
                gain_records = {lines[-1].record} if lines else set()
            continue
        if address == COMMAND_START_LANES:
            continue
        if address == COMMAND_TIMED_WRITE:
            timed_marker = data
            timed_next = True
            continue
        if timed_next:
            # the lanes must not arm before this write
            if address != LINE_SAMPLES or registers.get(LINE_SAMPLES, 2) != 0:
                raise ProgramError("a timed write must set LINE_SAMPLES from 0: %04x" % entry)
            timed_next = False
        if address >= 0xF0:
            raise ProgramError("unknown bench command %04x" % entry)

        # ordering rules the cases keep, so values never depend on timing
        if frozen and (address in (LINE_SAMPLES, LINE_SAMPLES + 1) or COEF_ADDR <= address <= COEF_DATA + 5):
            raise ProgramError("global setting written after the first LINE_GO: %04x" % entry)
        record = record_of_address(address)
        if address == TABLE_DATA + 4:
            record = (registers.get(TABLE_ADDR, 2) >> 10) & 1
        if record is not None and record in pending_records:
            raise ProgramError("record %d written before its load is certain to be over" % record)
        gain_record = gain_record_of_address(address)
        if gain_record is not None and gain_record in gain_records:
            raise ProgramError("gain of record %d written while a line of that record may use it" % gain_record)

        if address == LINE_GO:
            record = data & 1
            m0, count, lag = registers.record_setup(record)
            base = RECORD_WORDS * record
            words = registers.table[base:base + RECORD_WORDS]
            if any(w is None for w in words):
                raise ProgramError("LINE_GO on a record with unwritten table words")
            line_samples = registers.get(LINE_SAMPLES, 2)
            if line_samples < LINE_SAMPLES_MIN:
                raise ProgramError("LINE_GO with LINE_SAMPLES %d, below %d" % (line_samples, LINE_SAMPLES_MIN))
            states = [recursion.state_from_words(*words[4 * j:4 * j + 3]) for j in range(PARTITIONS * STATES)]
            index = len(lines)
            lines.append(LineSetup(index, record, m0, count, lag, index * line_samples, states,
                                   registers.gain_segments(record)))
            pending_records.add(record)
            gain_records.add(record)
            frozen = True
            continue

        registers.write(address, data)

    if not ended:
        raise ProgramError("program has no end sentinel")
    if any(c is None for c in registers.coefficients):
        raise ProgramError("coefficient word left unwritten")
    return Program(registers, lines, registers.get(LINE_SAMPLES, 2), list(registers.coefficients), timed_marker)


# READY COUNTS

def count_difference(count, reference):
    return recursion.to_signed(count - reference, COUNT_BITS)


def ready_minimum(counts):
    """Lowest of running 16-bit counts that lie within 2^15 of each other."""
    lowest = counts[0]
    for count in counts[1:]:
        if count_difference(count, lowest) < 0:
            lowest = count
    return lowest


def frame_ready(partition_counts, start, trigger):
    """Frame condition: sample trigger of the line at start is written in every partition."""
    return all(count_difference(count, start) > trigger for count in partition_counts)


# DEPTH GAIN AND OUTPUT

def depth_gain(segments, m):
    active = None
    for k, (start, gain, slope) in enumerate(segments):
        if start <= m:
            active = k
    if active is None:
        return 0
    start, gain, slope = segments[active]
    return min(max(gain + ((slope * (m - start)) >> 8), 0), 65535)


def scale_output(beam_sum, gain):
    return interp.saturate((beam_sum * gain + (1 << 11)) >> 12, OUT_BITS)


def pack_output(values):
    word = 0
    for b, value in enumerate(values):
        word |= (value & ((1 << OUT_BITS) - 1)) << (OUT_BITS * b)
    return word


@dataclass
class RangeEvent:
    line: int
    m: int
    partition: int
    slot: int
    state: int


@dataclass
class CaseResult:
    outputs: list          # 96-bit words in order, None for a don't-care word
    beam_values: list      # (out_0..out_3) per output, None for a don't-care word
    partial_sums: list     # [partition][beam] per output, None for a don't-care word
    lanes: list            # LaneTrace per lane
    range_events: list
    wrapped_states: int
    smallest_step_base: int
    program: Program
    line_first_output: list
    arm: int               # slot at whose end the lanes are armed
    phase_hits: dict = field(default_factory=dict)   # (phase, taps) -> count of interpolations

    def error_counts(self):
        bad = sum(len(t.bad_events) for t in self.lanes)
        marker = sum(len(t.marker_events) for t in self.lanes)
        return {"bad_word": min(bad, 255), "marker": min(marker, 255),
                "range": min(len(self.range_events), 255)}

    def dont_care_count(self):
        return sum(word is None for word in self.outputs)


def timing_dependent(trace, trigger, position, taps):
    """A frame can issue before a late marker sent these positions again."""
    for first, end in trace.rewrites:
        if trigger < end and position < end and position + taps > first:
            return True
    return False


def run_case(taps, lane_entries, program_entries, strict=True, keep_phase_hits=False):
    program = run_program(program_entries)
    if len(lane_entries) != LANES:
        raise ValueError("need %d lanes" % LANES)
    arm = arm_slot(lane_entries, program.line_samples, program.timed_marker)
    traces = [decode_lane(entries, program.line_samples, arm) for entries in lane_entries]
    coefficients = [interp.unpack_coefficients(taps, w) for w in program.coefficients]
    shift = interp.FORMATS[taps]["shift"]
    first_tap = interp.FIRST_TAP[taps]
    last_tap = first_tap + taps - 1
    delivered = min(t.end_position for t in traces)

    outputs, beam_values, partial_sums, range_events, first_outputs = [], [], [], [], []
    phase_hits = {}
    wrapped = 0
    smallest_step_base = None

    for line in program.lines:
        first_outputs.append(len(outputs))
        states = list(line.states)
        for m in range(line.m0, line.m0 + line.count):
            newest = 2 * m + line.lag
            if line.start + newest >= delivered:
                raise ValueError("line %d frame %d: sample %d never reaches every lane" % (line.index, m, newest))
            known = True
            sums = []
            for p in range(PARTITIONS):
                psum = [0] * BEAMS
                for t in range(32):
                    beam = t >> 3
                    for unit in range(2):
                        subaperture = 8 * unit + (t & 7)
                        q = 16 * beam + subaperture
                        lane = 16 * p + subaperture
                        state = states[STATES * p + q]

                        # taps
                        base, phase = recursion.read_position(state, m)
                        if strict and not (newest - HISTORY_REACH <= base + first_tap and base + last_tap <= newest):
                            raise ValueError("line %d frame %d lane %d: taps %d..%d outside [%d, %d]" % (
                                line.index, m, lane, base + first_tap, base + last_tap, newest - HISTORY_REACH, newest))
                        position = line.start + base + first_tap
                        window = traces[lane].window(position, taps)
                        if window is None or timing_dependent(traces[lane], line.start + newest, position, taps):
                            known = False
                        else:
                            total = sum(c * x for c, x in zip(coefficients[phase], window))
                            psum[beam] += interp.saturate((total + (1 << (shift - 1))) >> shift, interp.OUTPUT_BITS)
                            if keep_phase_hits:
                                key = (phase, tuple(window))
                                phase_hits[key] = phase_hits.get(key, 0) + 1

                        # update
                        step = recursion.update(state)
                        states[STATES * p + q] = step.state
                        if step.out_of_range:
                            range_events.append(RangeEvent(line.index, m, p, t, q))
                        if step.wrapped:
                            wrapped += 1
                        if smallest_step_base is None or step.W < smallest_step_base:
                            smallest_step_base = step.W
                sums.append(psum)

            if not known:
                partial_sums.append(None)
                beam_values.append(None)
                outputs.append(None)
                continue
            gain = depth_gain(line.gain, m)
            values = []
            for beam in range(BEAMS):
                beam_sum = sum(sums[p][beam] for p in range(PARTITIONS))
                values.append(scale_output(beam_sum, gain))
            partial_sums.append(sums)
            beam_values.append(values)
            outputs.append(pack_output(values))

    return CaseResult(outputs, beam_values, partial_sums, traces, range_events, wrapped,
                      smallest_step_base, program, first_outputs, arm, phase_hits)
