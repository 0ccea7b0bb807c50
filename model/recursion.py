import math
from dataclasses import dataclass

import numpy as np

U_BITS = 18
K_BITS = 7
E_BITS = 19
G_BITS = 21

D_STEP = 2048


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


@dataclass(frozen=True)
class State:
    U: int
    K: int
    E: int
    G: int


@dataclass(frozen=True)
class Step:
    state: State
    correction: int
    out_of_range: bool
    wrapped: bool      # a field did not hold its exact value
    W: int
    T: int


# GEOMETRY (host side)

def round_half_up(value):
    return math.floor(value + 0.5)


def geometry_integers(position, direction):
    """A = 32 a and B = 1024 |X|^2 for a subaperture position and a unit beam direction."""
    a = sum(x * d for x, d in zip(position, direction))
    b2 = sum(x * x for x in position)
    return round_half_up(32 * a), round_half_up(1024 * b2)


def square_length(m, A, B):
    return 1024 * m * m - 64 * m * A + B


def nearest_root(square):
    if square < 0:
        raise ValueError("negative squared length")
    root = math.isqrt(square)
    return root + 1 if square - root * root > root else root


def initial_state(A, B, m0):
    square = square_length(m0, A, B)
    U = nearest_root(square)
    K = U - nearest_root(square_length(m0 - 1, A, B))
    E = U * U - square
    G = 2 * K * U - (square_length(m0 + 1, A, B) - square)
    return State(U, K, E, G)


def state_fits(state):
    return (0 <= state.U < (1 << U_BITS) and fits_signed(state.K, K_BITS)
            and fits_signed(state.E, E_BITS) and fits_signed(state.G, G_BITS))


# TABLE WORDS

def state_words(state):
    if not state_fits(state):
        raise ValueError("state does not fit its fields: %r" % (state,))
    word0 = state.U | ((state.K & 0x7F) << U_BITS)
    word1 = state.E & ((1 << E_BITS) - 1)
    word2 = state.G & ((1 << G_BITS) - 1)
    return [word0, word1, word2]


def state_from_words(word0, word1, word2):
    return State(word0 & ((1 << U_BITS) - 1),
                 to_signed(word0 >> U_BITS, K_BITS),
                 to_signed(word1, E_BITS),
                 to_signed(word2, G_BITS))


# UPDATE

def too_big(T, W, c):
    """True when U' = W + c rounds sqrt(S(m+1)) up by more than half a unit."""
    return T - W + 2 * c * W + c * c - c >= 0


def select_correction(T, W):
    for candidate in (-1, 0, 1, 2):
        if too_big(T, W, candidate):
            return candidate - 1
    return 2


def update(state):
    U, K, E, G = state.U, state.K, state.E, state.G
    W = U + K
    T = E + G + K * K
    c = select_correction(T, W)
    out_of_range = too_big(T, W, -2) or not too_big(T, W, 3)

    new_U = W + c
    new_K = K + c
    new_E = T + 2 * c * W + c * c
    new_G = G + 2 * c * U + 2 * new_K * new_K - D_STEP

    stored = State(new_U & ((1 << U_BITS) - 1),
                   to_signed(new_K, K_BITS),
                   to_signed(new_E, E_BITS),
                   to_signed(new_G, G_BITS))
    wrapped = stored != State(new_U, new_K, new_E, new_G)
    return Step(stored, c, out_of_range, wrapped, W, T)


def read_position(state, m):
    """Integer part and phase of n = m + U/32."""
    return m + (state.U >> 5), state.U & 31


# VECTOR FORM (tests only, exact while every field holds its value)

def update_arrays(U, K, E, G):
    W = U + K
    T = E + G + K * K

    def big(c):
        return T - W + 2 * c * W + c * c - c >= 0

    c = np.full(U.shape, 2, dtype=np.int64)
    for candidate in (2, 1, 0, -1):
        c = np.where(big(candidate), candidate - 1, c)
    out_of_range = big(-2) | ~big(3)

    new_K = K + c
    new_U = W + c
    new_E = T + 2 * c * W + c * c
    new_G = G + 2 * c * U + 2 * new_K * new_K - D_STEP
    return new_U, new_K, new_E, new_G, c, out_of_range, W, T
