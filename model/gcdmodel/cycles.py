"""Cycles per codeword from the planned schedule."""

import math

ROWS = 32                # rows of a slot in one row partition
PATTERNS = 16
FETCH = 3                # bank cycles to fetch a row (hd and two mag planes)
DESCRIPTOR = 1           # bank cycles to write a row's descriptor, level 3 only
FILL = 3                 # bank cycles to write a row of read 3, both halves at once
EGRESS = 2               # bank cycles to read a row's hd and descriptor
LANE_FILL = 12           # fetch and lane pipeline before the first report
REPORT_RETURN = 5
BROADCAST = 5
REDUNDANCY = {1: 32, 2: 16, 3: 8}
KEY_EQUATION_EXTRA = 6   # erasure selection and setup around 2 cycles an iteration
CHIEN_RATE = 4           # positions a cycle
CHIEN_EXTRA = 6
INGRESS = 768            # words of three reads, one a cycle


def estimate(lanes):
    """Per-level cycles, decode time with and without bank stalls, and the interval.

    Fill and egress of the neighbouring codewords take bank cycles that the
    fetch would otherwise use. In the worst case they all fall into row
    phases, where only the cycles that the lanes leave the bank idle absorb
    them, and every other bank cycle stalls the fetch.
    """
    levels = {}
    idle_bank = 0
    for level, redundancy in REDUNDANCY.items():
        lane_cycles = ROWS * math.ceil(PATTERNS / lanes)
        bank_cycles = ROWS * (FETCH + (DESCRIPTOR if level == 3 else 0))
        row_phase = max(lane_cycles, bank_cycles)
        idle_bank += row_phase - bank_cycles
        levels[level] = {
            "row phase": row_phase + LANE_FILL,
            "report return": REPORT_RETURN,
            "erasures and key equation": 2 * redundancy + KEY_EQUATION_EXTRA,
            "Chien and Forney": 128 // CHIEN_RATE + CHIEN_EXTRA,
            "label broadcast": BROADCAST,
        }
    decode = sum(sum(phases.values()) for phases in levels.values())
    stalls = max(0, ROWS * (FILL + EGRESS) - idle_bank)
    return {
        "levels": levels,
        "decode": decode,
        "stalls": stalls,
        "worst decode": decode + stalls,
        "interval": max(INGRESS, decode + stalls),
    }


def main():
    for lanes in (4, 6):
        result = estimate(lanes)
        print(f"N_LANES = {lanes}")
        for level, phases in result["levels"].items():
            detail = ", ".join(f"{name} {cycles}" for name, cycles in phases.items())
            print(f"  level {level}: {sum(phases.values())} ({detail})")
        print(f"  decode {result['decode']}, bank stalls up to {result['stalls']}, "
              f"worst {result['worst decode']}, sustained interval {result['interval']} of 1024")


if __name__ == "__main__":
    main()
