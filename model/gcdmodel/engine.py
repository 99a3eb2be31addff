"""Read merge, level loop, correction, egress words and status of a codeword."""

from dataclasses import dataclass

from . import outer, rowcode
from .registers import Config, RegisterFile, configuration
from .row import decode_row

ROWS = 128
WORD_MASK = (1 << 64) - 1


@dataclass
class LevelInfo:
    level: int
    reports: list   # RowReport per row
    result: object  # LevelResult
    corrected: int  # rows whose label the RS decoding changed


@dataclass
class CodewordResult:
    words: list
    status: int
    levels: list
    rows: list      # delivered rows
    hd: list
    mag: list
    config: object


def merge_row(reads, r, table):
    """Hard decision and magnitudes of one row through the LLR table."""
    hd = 0
    mags = []
    for j in range(rowcode.POSITIONS):
        index = 0
        for read in reads:
            index = (index << 1) | ((read[r] >> j) & 1)
        bit, magnitude = table[index]
        hd |= bit << j
        mags.append(magnitude)
    return hd, mags


def merge_reads(reads, table):
    merged = [merge_row(reads, r, table) for r in range(ROWS)]
    return [hd for hd, _ in merged], [mags for _, mags in merged]


def egress_words(rows):
    words = []
    for row in rows:
        words.append(row & WORD_MASK)
        words.append(row >> 64)
    return words


def status_word(kept, failed_levels, sequence):
    status = kept
    for level in failed_levels:
        status |= 1 << (7 + level)
    if kept or failed_levels:
        status |= 1 << 11
    return status | ((sequence & 0xF) << 12)


def decode_codeword(reads, registers=None, eco=False, sequence=0):
    """reads: three lists of 128 row values (read 1, 2, 3).

    registers: the sampled register values (address to value, reset values
    where absent) or a Config.
    """
    config = registers if isinstance(registers, Config) else configuration(registers)
    hd, mag = merge_reads(reads, config.table)

    # level loop
    k1 = [None] * ROWS
    k2 = [None] * ROWS
    levels = []
    for level in (1, 2, 3):
        reports = [decode_row(hd[r], mag[r], level, k1[r], k2[r], config.weights, eco) for r in range(ROWS)]
        received = [report.best_label for report in reports]
        result = outer.decode_level(
            level,
            received,
            [report.best_valid for report in reports],
            [report.second_label for report in reports],
            [report.second_valid for report in reports],
            [report.reliability for report in reports],
            config.threshold(level))
        corrected = sum(1 for r in range(ROWS) if result.labels[r] != received[r])
        levels.append(LevelInfo(level, reports, result, corrected))
        if level == 1:
            k1 = result.labels
        elif level == 2:
            k2 = result.labels

    # correction
    delivered = []
    for r, report in enumerate(levels[-1].reports):
        choice = levels[-1].result.choices[r]
        if choice == outer.CHOICE_BEST:
            delivered.append(hd[r] ^ rowcode.mask(report.best_flips))
        elif choice == outer.CHOICE_SECOND:
            delivered.append(hd[r] ^ rowcode.mask(report.second_flips))
        else:
            delivered.append(hd[r])

    kept = levels[-1].result.choices.count(outer.CHOICE_NEITHER)
    failed_levels = [info.level for info in levels if info.result.failed]
    status = status_word(kept, failed_levels, sequence)
    return CodewordResult(egress_words(delivered), status, levels, delivered, hd, mag, config)


class Engine:
    """A stream of codewords from reset: registers, sampling, sequence and counters."""

    def __init__(self, eco=False):
        self.eco = eco
        self.registers = RegisterFile()
        self.sequence = 0

    def reset(self):
        self.registers.reset()
        self.sequence = 0

    def write(self, address, data):
        return self.registers.access(address, True, data)

    def read(self, address):
        return self.registers.access(address)

    def drop_word(self):
        """A word without nd_sof while the engine waits for a codeword."""
        self.registers.frame_error()

    def decode(self, reads):
        config = self.registers.sample()
        result = decode_codeword(reads, config, self.eco, self.sequence)
        self.sequence = (self.sequence + 1) & 0xF
        self.registers.delivered(result.status)
        return result
