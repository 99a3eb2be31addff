"""Three sensing reads of a page: a noisy cell model and hand-placed LLRs."""

import numpy as np

from . import rowcode
from .registers import RESET_CONFIG

ROWS = 128
RESET_TABLE = RESET_CONFIG.table


def index_for(hd, mag, table=RESET_TABLE):
    """Read triple (LLR index) that the table maps to (hd, mag)."""
    for index, entry in enumerate(table):
        if entry == (hd, mag):
            return index
    raise ValueError(f"the LLR table has no entry for hd {hd} mag {mag}")


def strongest(hd, table=RESET_TABLE):
    return index_for(hd, max(mag for bit, mag in table if bit == hd), table)


def place(reads, row, position, index):
    """Set the three read bits of one position to an LLR index."""
    for k, read in enumerate(reads):
        bit = (index >> (2 - k)) & 1
        read[row] = (read[row] & ~(1 << position)) | (bit << position)


def set_llr(reads, row, position, hd, mag, table=RESET_TABLE):
    place(reads, row, position, index_for(hd, mag, table))


def clean_reads(rows, table=RESET_TABLE):
    """Reads that give every bit right at the strongest magnitude."""
    one = strongest(1, table)
    zero = strongest(0, table)
    reads = []
    for k in range(3):
        shift = 2 - k
        read = []
        for row in rows:
            value = row if one >> shift & 1 else 0
            value |= (~row & rowcode.ROW_MASK) if zero >> shift & 1 else 0
            read.append(value)
        reads.append(read)
    return reads


def _unpack(rows):
    data = b"".join(row.to_bytes(16, "little") for row in rows)
    return np.unpackbits(np.frombuffer(data, dtype=np.uint8), bitorder="little").reshape(ROWS, -1)


def _pack(bits):
    data = np.packbits(bits.astype(np.uint8), axis=1, bitorder="little")
    return [int.from_bytes(line.tobytes(), "little") for line in data]


def sense(rows, rng, sigma, read_sigma=0.05, offset=0.5):
    """Reads of cells at +-1 with Gaussian noise (rng: numpy Generator).

    Read 1 senses at 0, read 2 at +offset and read 3 at -offset, each with
    its own read noise. This matches the reset LLR table: 000 and 111 are
    strong, 001 and 101 come from cells within the offset of the read-1
    threshold, and the other triples only from read noise.
    """
    bits = _unpack(rows)
    level = np.where(bits == 1, 1.0, -1.0) + rng.normal(0.0, sigma, bits.shape)
    reads = []
    for threshold in (0.0, offset, -offset):
        reads.append(_pack(level + rng.normal(0.0, read_sigma, bits.shape) > threshold))
    return reads


def to_words(reads):
    """768 ingress words: read 1, 2 and 3, row r in words 2r and 2r+1."""
    words = []
    for read in reads:
        for row in read:
            words.append(row & ((1 << 64) - 1))
            words.append(row >> 64)
    return words


def from_words(words):
    reads = []
    for k in range(3):
        block = words[256 * k:256 * (k + 1)]
        reads.append([block[2 * r] | (block[2 * r + 1] << 64) for r in range(ROWS)])
    return reads
