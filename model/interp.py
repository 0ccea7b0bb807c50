from fractions import Fraction

PHASES = 32
OUTPUT_BITS = 17

# field widths, fraction bits and final shift per TAPS
FORMATS = {
    3: {"widths": (15, 16, 15), "fraction": 14, "shift": 12},
    4: {"widths": (11, 12, 12, 11), "fraction": 10, "shift": 8},
    5: {"widths": (9, 9, 9, 9, 9), "fraction": 7, "shift": 5},
}

FIRST_TAP = {3: -1, 4: -1, 5: -2}


def tap_offsets(taps):
    return [FIRST_TAP[taps] + j for j in range(taps)]


def round_half_away(value):
    magnitude = abs(value)
    rounded = int(magnitude + Fraction(1, 2))
    return rounded if value >= 0 else -rounded


def lagrange_weights(taps, fraction):
    nodes = tap_offsets(taps)
    weights = []
    for j, node in enumerate(nodes):
        weight = Fraction(1)
        for i, other in enumerate(nodes):
            if i != j:
                weight *= (fraction - other) / Fraction(node - other)
        weights.append(weight)
    return weights


def lagrange_coefficients(taps, phase):
    scale = 1 << FORMATS[taps]["fraction"]
    return [round_half_away(w * scale) for w in lagrange_weights(taps, Fraction(phase, PHASES))]


def pack_coefficients(taps, coefficients):
    word = 0
    offset = 0
    for value, width in zip(coefficients, FORMATS[taps]["widths"]):
        if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
            raise ValueError("coefficient %d does not fit %d bits" % (value, width))
        word |= (value & ((1 << width) - 1)) << offset
        offset += width
    return word


def unpack_coefficients(taps, word):
    coefficients = []
    offset = 0
    for width in FORMATS[taps]["widths"]:
        field = (word >> offset) & ((1 << width) - 1)
        coefficients.append(field - (1 << width) if field >> (width - 1) else field)
        offset += width
    return coefficients


def default_table(taps):
    return [pack_coefficients(taps, lagrange_coefficients(taps, p)) for p in range(PHASES)]


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def interpolate(taps, word, samples):
    """17-bit output with two fraction bits from TAPS samples at offsets FIRST_TAP.."""
    shift = FORMATS[taps]["shift"]
    total = sum(c * x for c, x in zip(unpack_coefficients(taps, word), samples))
    return saturate((total + (1 << (shift - 1))) >> shift, OUTPUT_BITS)
