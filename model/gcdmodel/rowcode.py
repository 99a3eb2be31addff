"""Row checks, labels and error-set tables of the row code."""

import functools
import itertools

import numpy as np

from .gf import ROW_FIELD

POSITIONS = 128
PARITY_POSITION = 127
ROW_MASK = (1 << POSITIONS) - 1

# check word layout
S1_SHIFT = 0
S3_SHIFT = 7
S5_SHIFT = 14
S7_SHIFT = 21
PARITY_BIT = 28
X_SHIFT = 29


def syndrome_term(power, position):
    """alpha^(power * position), 0 for the parity position."""
    if position == PARITY_POSITION:
        return 0
    return ROW_FIELD.alpha(power * position)


def x_bits(position):
    """Bit m-1 is set when the position is in mask M_m."""
    if position == PARITY_POSITION:
        return 0
    return ROW_FIELD.alpha(9 * position) & 0x7


def _column(position):
    word = 1 << PARITY_BIT
    word |= syndrome_term(1, position) << S1_SHIFT
    word |= syndrome_term(3, position) << S3_SHIFT
    word |= syndrome_term(5, position) << S5_SHIFT
    word |= syndrome_term(7, position) << S7_SHIFT
    word |= x_bits(position) << X_SHIFT
    return word


COLUMNS = [_column(position) for position in range(POSITIONS)]


def _byte_tables():
    """Check word of every value of every byte of a row."""
    tables = []
    for byte in range(POSITIONS // 8):
        table = [0] * 256
        for value in range(1, 256):
            low = value & -value
            table[value] = table[value ^ low] ^ COLUMNS[8 * byte + low.bit_length() - 1]
        tables.append(table)
    return tables


_BYTE_CHECKS = _byte_tables()


def checks(row):
    """All 32 checks of a 128-bit row, packed as the check word."""
    word = 0
    for byte, table in enumerate(_BYTE_CHECKS):
        word ^= table[(row >> (8 * byte)) & 0xFF]
    return word


def set_checks(positions):
    word = 0
    for position in positions:
        word ^= COLUMNS[position]
    return word


def syndrome(word, power):
    shift = {1: S1_SHIFT, 3: S3_SHIFT, 5: S5_SHIFT, 7: S7_SHIFT}[power]
    return (word >> shift) & 0x7F


def parity(word):
    return (word >> PARITY_BIT) & 1


def x_check(word, m):
    return (word >> (X_SHIFT + m - 1)) & 1


def label(word, level):
    """Li = {x_i, S_(2i+1)} of a check word."""
    return (x_check(word, level) << 7) | syndrome(word, 2 * level + 1)


def labels(row):
    word = checks(row)
    return [label(word, level) for level in (1, 2, 3)]


def target_checks(label1, label2, label3):
    """Check word of a row with S1 = 0, P = 0 and the given labels."""
    word = 0
    for level, value in enumerate((label1, label2, label3), start=1):
        word |= (value & 0x7F) << (7 * level)
        word |= (value >> 7) << (X_SHIFT + level - 1)
    return word


def mask(positions):
    row = 0
    for position in positions:
        row ^= 1 << position
    return row


# Error sets are found by table lookup over all sets of at most t positions,
# so the model shares no algorithm with the decoder in the lanes.
_COUNT_SHIFT = 21


@functools.cache
def error_table(level):
    """Syndromes {S1, S3, S5} (7 * level bits) to the unique error set."""
    columns = np.array(COLUMNS[:PARITY_POSITION], dtype=np.int64) & ((1 << (7 * level)) - 1)
    table = np.full(1 << (7 * level), -1, dtype=np.int32)
    table[0] = 0
    for size in range(1, level + 1):
        flat = itertools.chain.from_iterable(itertools.combinations(range(PARITY_POSITION), size))
        sets = np.fromiter(flat, dtype=np.int64).reshape(-1, size)
        keys = np.bitwise_xor.reduce(columns[sets], axis=1)
        packed = np.full(len(sets), size << _COUNT_SHIFT, dtype=np.int64)
        for index in range(size):
            packed |= sets[:, index] << (7 * index)
        if np.any(table[keys] != -1) or len(np.unique(keys)) != len(keys):
            raise AssertionError(f"error sets of size {size} are not unique at level {level}")
        table[keys] = packed
    return table


def error_set(level, key):
    """Positions (ascending) with the given syndromes, or None."""
    value = int(error_table(level)[key])
    if value < 0:
        return None
    return [(value >> (7 * index)) & 0x7F for index in range(value >> _COUNT_SHIFT)]
