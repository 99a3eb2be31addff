"""Systematic encoder: 14,912 information bits to 128 rows."""

from . import rowcode, rs

ROWS = 128
REDUNDANCY = {1: 32, 2: 16, 3: 8}
CHECK_BITS = 32
FREE_BITS = rowcode.POSITIONS - CHECK_BITS
INFO_BITS = ROWS * FREE_BITS + sum(8 * (rs.LENGTH - r) for r in REDUNDANCY.values())


def _check_basis():
    """Row positions that carry the 32 checks, with a solver over them.

    We take columns from position 127 down and keep each one that is
    independent of those already kept. The basis maps a leading check bit to
    (check vector, row mask of the kept positions that add up to it).
    """
    basis = {}
    kept = []
    for position in reversed(range(rowcode.POSITIONS)):
        vector = rowcode.COLUMNS[position]
        combination = 1 << position
        while vector:
            lead = vector.bit_length() - 1
            if lead not in basis:
                basis[lead] = (vector, combination)
                kept.append(position)
                break
            vector ^= basis[lead][0]
            combination ^= basis[lead][1]
        if len(kept) == CHECK_BITS:
            return basis, sorted(kept)
    raise AssertionError("row checks are not independent")


_BASIS, CHECK_POSITIONS = _check_basis()
FREE_POSITIONS = [p for p in range(rowcode.POSITIONS) if p not in CHECK_POSITIONS]


def _solve(needed):
    """Row mask over the check positions whose checks equal the check word."""
    combination = 0
    while needed:
        vector, positions = _BASIS[needed.bit_length() - 1]
        needed ^= vector
        combination ^= positions
    return combination


def encode_row(free_bits, label1, label2, label3):
    row = 0
    for index, position in enumerate(FREE_POSITIONS):
        row |= ((free_bits >> index) & 1) << position
    needed = rowcode.target_checks(label1, label2, label3) ^ rowcode.checks(row)
    return row ^ _solve(needed)


def _split(info):
    fields = []
    offset = 0
    for _ in range(ROWS):
        fields.append((info >> offset) & ((1 << FREE_BITS) - 1))
        offset += FREE_BITS
    messages = {}
    for level, redundancy in REDUNDANCY.items():
        symbols = rs.LENGTH - redundancy
        messages[level] = [(info >> (offset + 8 * s)) & 0xFF for s in range(symbols)]
        offset += 8 * symbols
    return fields, messages


def encode(info):
    """Rows of the codeword that carries the information bits."""
    if info >> INFO_BITS:
        raise ValueError("more than INFO_BITS information bits")
    fields, messages = _split(info)
    columns = {level: rs.encode(messages[level], REDUNDANCY[level]) for level in REDUNDANCY}
    return [encode_row(fields[r], columns[1][r], columns[2][r], columns[3][r]) for r in range(ROWS)]


def information(rows):
    """Inverse of encode for a codeword."""
    info = 0
    offset = 0
    for row in rows:
        for index, position in enumerate(FREE_POSITIONS):
            info |= ((row >> position) & 1) << (offset + index)
        offset += FREE_BITS
    column = [rowcode.labels(row) for row in rows]
    for level, redundancy in REDUNDANCY.items():
        for r in range(redundancy, rs.LENGTH):
            info |= column[r][level - 1] << offset
            offset += 8
    return info


def random_codeword(rng):
    return encode(rng.getrandbits(INFO_BITS))
