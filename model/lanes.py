from dataclasses import dataclass, field

DELTA, HIGH, LOW, MARKER, BAD = range(5)

SAMPLE_BITS = 14
POSITION_BITS = 16
SETTLE_WORDS = 32


def wrap_sample(value):
    return ((value + (1 << (SAMPLE_BITS - 1))) & ((1 << SAMPLE_BITS) - 1)) - (1 << (SAMPLE_BITS - 1))


def word_kind(word):
    if word >> 9 == 0:
        return DELTA
    if word >> 8 == 0b10:
        return HIGH
    if word >> 7 == 0b110:
        return LOW
    if word >> 6 == 0b1110:
        return MARKER
    return BAD


def delta_word(delta):
    if not -256 <= delta <= 255:
        raise ValueError("delta out of range: %d" % delta)
    return delta & 0x1FF


def high_word(sample):
    return 0x200 | ((sample & 0x3FFF) >> 6)


def low_word(sample, spare=0):
    return 0x300 | ((spare & 1) << 6) | (sample & 0x3F)


def marker_word(spare=0):
    return 0x380 | (spare & 0x3F)


def bad_word(spare=0):
    return 0x3C0 | (spare & 0x3F)


# ARM

def settle_flags(entries, line_samples=0):
    """Per slot, whether the lane is settled at the end of that slot.

    A lane opens a line at every marker, and at the sample line_samples after
    its latest line start when that marker is missing.
    """
    flags = []
    seen = False
    since = 0
    position = 0
    for word in entries:
        if word is not None:
            kind = word_kind(word)
            if kind == MARKER:
                seen = True
                since = 0
                position = 0
            elif kind != HIGH:
                if line_samples and position == line_samples:
                    since = 0
                    position = 1
                else:
                    since = min(since + 1, SETTLE_WORDS)
                    position += 1
        flags.append(seen and since >= SETTLE_WORDS)
    return flags


def arm_slot(lanes, line_samples, timed_marker=None):
    """First slot at whose end every lane is settled, or None.

    With timed_marker, N is written just before the earliest lane sends its
    marker of that index (0 for the first marker of a stream), so the lanes
    are not armed before the slot ahead of that marker.
    """
    if line_samples == 0:
        return None
    flags = [settle_flags(entries, line_samples) for entries in lanes]
    earliest = 0
    if timed_marker is not None:
        earliest = min(marker_slots(entries)[timed_marker] for entries in lanes) - 1
    for slot in range(earliest, min(len(f) for f in flags)):
        if all(f[slot] for f in flags):
            return slot
    return None


def marker_slots(entries):
    return [slot for slot, word in enumerate(entries) if word is not None and word_kind(word) == MARKER]


# DECODE

@dataclass
class LaneTrace:
    samples: dict = field(default_factory=dict)       # value by running position, latest write
    sample_slots: dict = field(default_factory=dict)  # slot of the latest write by position
    start_slot: int = None                            # slot of the start marker, or of the sample that took a missing one
    end_position: int = 0                             # position the next sample would get
    bad_events: list = field(default_factory=list)    # slots with a bad-word pulse
    marker_events: list = field(default_factory=list) # slots with a marker-error pulse
    marker_slots: list = field(default_factory=list)  # slots of every marker after the start
    rewrites: list = field(default_factory=list)      # (first, end) positions sent again after a late marker

    def window(self, position, count):
        """Values at count positions from position, or None when one of them is unknown."""
        values = []
        for p in range(position, position + count):
            if p not in self.samples:
                return None
            values.append(self.samples[p])
        return values


def decode_lane(entries, line_samples, arm):
    """Decode one lane that starts after slot arm (None: never).

    entries holds a 10-bit word or None (no word) per slot. Until the start the
    lane decodes from its latest line start and keeps nothing. After the arm it
    starts on its next marker, or at the sample N after its latest line start
    when that marker is missing. Positions are kept without the 16-bit wrap,
    which the cases never reach.
    """
    trace = LaneTrace()
    if arm is None or line_samples == 0:
        return trace
    half = line_samples // 2
    started = False
    previous = 0
    high = None
    position = None        # before the start, samples since the latest line start
    expected = 0

    for slot, word in enumerate(entries):
        if word is None:
            continue
        kind = word_kind(word)

        # before the start
        if not started:
            if kind == MARKER:
                previous = 0
                high = None
                position = 0
                if slot > arm:
                    started = True
                    trace.start_slot = slot
                    expected = line_samples
                continue
            if kind == HIGH or position != line_samples or slot <= arm:
                if kind == HIGH:
                    high = word & 0xFF
                    continue
                previous = tentative_sample(word, kind, previous, high)
                high = None
                if position == line_samples:
                    position = 0
                if position is not None:
                    position += 1
                continue

            # the start marker is missing, and this sample takes its place
            started = True
            trace.start_slot = slot
            trace.marker_events.append(slot)
            position = 0
            expected = 0

        bad = False
        sample = None
        if high is not None and kind != LOW:
            bad = True
            high = None

        if kind == DELTA:
            delta = word & 0x1FF
            if delta & 0x100:
                delta -= 0x200
            sample = wrap_sample(previous + delta)
        elif kind == HIGH:
            high = word & 0xFF
        elif kind == LOW:
            if high is None:
                bad = True
                sample = previous
            else:
                sample = wrap_sample((high << 6) | (word & 0x3F))
                high = None
        elif kind == MARKER:
            previous = 0
            trace.marker_slots.append(slot)
            distance = (expected - position) % (1 << POSITION_BITS)
            if distance == 0:
                expected += line_samples
            elif distance <= half:
                # early: the partly gathered word is completed with zeros
                trace.marker_events.append(slot)
                if position % 4:
                    for p in range(position, (position | 3) + 1):
                        trace.samples[p] = 0
                        trace.sample_slots[p] = slot
                position = expected
                expected += line_samples
            else:
                # late: back to the line start that was reported missing
                trace.marker_events.append(slot)
                trace.rewrites.append((expected - line_samples, position))
                position = expected - line_samples
        else:
            bad = True
            sample = previous

        if sample is not None:
            if position == expected:
                if slot != trace.start_slot:
                    trace.marker_events.append(slot)
                expected += line_samples
            trace.samples[position] = sample
            trace.sample_slots[position] = slot
            position += 1
            previous = sample

        if bad:
            trace.bad_events.append(slot)

    trace.end_position = position if started else 0
    return trace


def tentative_sample(word, kind, previous, high):
    """Sample value of a word decoded before the start, where nothing is reported."""
    if kind == DELTA:
        delta = word & 0x1FF
        if delta & 0x100:
            delta -= 0x200
        return wrap_sample(previous + delta)
    if kind == LOW and high is not None:
        return wrap_sample((high << 6) | (word & 0x3F))
    return previous
