from dataclasses import dataclass, field

DELTA, HIGH, LOW, MARKER, BAD = range(5)

SAMPLE_BITS = 14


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


@dataclass
class LaneTrace:
    samples: list = field(default_factory=list)       # value by running position
    sample_slots: list = field(default_factory=list)  # slot that carried each sample
    bad_events: list = field(default_factory=list)    # slots with a bad-word pulse
    marker_events: list = field(default_factory=list) # slots with a marker-error pulse
    marker_slots: list = field(default_factory=list)  # slots of every marker after the first


def decode_lane(entries, line_samples):
    """Decode one lane. entries holds a 10-bit word or None (no word) per slot."""
    trace = LaneTrace()
    started = False
    previous = 0
    high = None
    expected_marker = None

    for slot, word in enumerate(entries):
        if word is None:
            continue
        kind = word_kind(word)

        # ignored until the first marker
        if not started:
            if kind == MARKER:
                started = True
                previous = 0
                high = None
                expected_marker = line_samples if line_samples else None
            continue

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
            if expected_marker is not None:
                if len(trace.samples) == expected_marker:
                    expected_marker += line_samples
                else:
                    trace.marker_events.append(slot)
        else:
            bad = True
            sample = previous

        if sample is not None:
            if expected_marker is not None and len(trace.samples) == expected_marker:
                trace.marker_events.append(slot)
                expected_marker += line_samples
            trace.samples.append(sample)
            trace.sample_slots.append(slot)
            previous = sample

        if bad:
            trace.bad_events.append(slot)

    return trace
