"""Ring registers and the configuration that a codeword samples at nd_sof."""

from dataclasses import dataclass

ID = 0x00
LLR_LO = 0x02
LLR_HI = 0x03
WEIGHT01 = 0x04
WEIGHT23 = 0x05
THRESH12 = 0x06
THRESH3 = 0x07
CW_COUNT = 0x08
FAIL_COUNT = 0x09
FRAME_ERRORS = 0x0A

RESET = {
    ID: 0x4744,
    LLR_LO: 0x084B,
    LLR_HI: 0x0F68,
    WEIGHT01: 0x0201,
    WEIGHT23: 0x0804,
    THRESH12: 0x0202,
    THRESH3: 0x0002,
    CW_COUNT: 0,
    FAIL_COUNT: 0,
    FRAME_ERRORS: 0,
}

# writable bits of the RW registers
WRITABLE = {
    LLR_LO: 0x0FFF,
    LLR_HI: 0x0FFF,
    WEIGHT01: 0xFFFF,
    WEIGHT23: 0xFFFF,
    THRESH12: 0xFFFF,
    THRESH3: 0x00FF,
}

RESPONSE_OK = 0x80
RESPONSE_FAILED = 0xC0


@dataclass(frozen=True)
class Config:
    table: tuple       # (hd, mag) of LLR index 0 to 7
    weights: tuple     # w[0] to w[3]
    thresholds: tuple  # thr[1] to thr[3]

    def threshold(self, level):
        return self.thresholds[level - 1]


def llr_table(low, high):
    entries = [(low >> (3 * k)) & 7 for k in range(4)] + [(high >> (3 * k)) & 7 for k in range(4)]
    return tuple((entry >> 2, entry & 3) for entry in entries)


def table_registers(table):
    """LLR_LO and LLR_HI values for a table of (hd, mag) pairs."""
    entries = [(hd << 2) | mag for hd, mag in table]
    low = sum(entries[k] << (3 * k) for k in range(4))
    high = sum(entries[4 + k] << (3 * k) for k in range(4))
    return low, high


def configuration(values=None):
    """Config from register values (address to value), reset values where absent."""
    merged = dict(RESET)
    merged.update(values or {})
    return Config(
        table=llr_table(merged[LLR_LO], merged[LLR_HI]),
        weights=(merged[WEIGHT01] & 0xFF, merged[WEIGHT01] >> 8,
                 merged[WEIGHT23] & 0xFF, merged[WEIGHT23] >> 8),
        thresholds=(merged[THRESH12] & 0xFF, merged[THRESH12] >> 8, merged[THRESH3] & 0xFF),
    )


RESET_CONFIG = configuration()


class RegisterFile:
    """Core-side registers: shadow values, counters and the sample at nd_sof."""

    def __init__(self):
        self.values = dict(RESET)

    def reset(self):
        self.values = dict(RESET)

    def access(self, address, write=False, data=0, core_in_reset=False):
        """(ok, value after the access); a failed access changes nothing."""
        if core_in_reset or address not in self.values:
            return False, 0
        if write:
            if address not in WRITABLE:
                return False, self.values[address]
            self.values[address] = data & WRITABLE[address]
        return True, self.values[address]

    def sample(self):
        return configuration(self.values)

    def delivered(self, status):
        self.values[CW_COUNT] = (self.values[CW_COUNT] + 1) & 0xFFFF
        if status >> 11 & 1:
            self.values[FAIL_COUNT] = (self.values[FAIL_COUNT] + 1) & 0xFFFF

    def frame_error(self):
        self.values[FRAME_ERRORS] = (self.values[FRAME_ERRORS] + 1) & 0xFFFF


def node(frame, registers, core_in_reset=False):
    """The four bytes that a ring node sends for the four it received."""
    hop, command, high, low = frame
    if hop & 0x80:
        return list(frame)
    if hop:
        return [hop - 1, command, high, low]
    ok, value = registers.access(command & 0x7F, bool(command & 0x80), (high << 8) | low, core_in_reset)
    return [RESPONSE_OK if ok else RESPONSE_FAILED, command, value >> 8, value & 0xFF]
