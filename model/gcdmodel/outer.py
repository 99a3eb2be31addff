"""Outer decoding of one level: erasures, RS decoding and choices."""

from dataclasses import dataclass

from . import rs

REDUNDANCY = {1: 32, 2: 16, 3: 8}

CHOICE_NEITHER = 0
CHOICE_BEST = 1
CHOICE_SECOND = 2


@dataclass
class LevelResult:
    labels: list
    choices: list
    failed: bool
    erasures: list       # in the order they were taken
    candidates: int = 0  # erasure candidates before the n - k limit


def select_erasures(best_valid, reliabilities, threshold, redundancy):
    """Rows without a valid candidate first, then weak rows, each in row order."""
    invalid = [r for r, valid in enumerate(best_valid) if not valid]
    weak = [r for r, valid in enumerate(best_valid) if valid and reliabilities[r] <= threshold]
    return (invalid + weak)[:redundancy], len(invalid) + len(weak)


def choose(label, best_label, best_valid, second_label, second_valid):
    if best_valid and label == best_label:
        return CHOICE_BEST
    if second_valid and label == second_label:
        return CHOICE_SECOND
    return CHOICE_NEITHER


def decode_level(level, best_labels, best_valid, second_labels, second_valid, reliabilities, threshold):
    redundancy = REDUNDANCY[level]
    erasures, candidates = select_erasures(best_valid, reliabilities, threshold, redundancy)
    corrected = rs.decode(best_labels, erasures, redundancy)
    labels = list(best_labels) if corrected is None else corrected

    # with every redundant symbol erased nothing checks the result
    failed = corrected is None or candidates > redundancy
    choices = [choose(labels[r], best_labels[r], best_valid[r], second_labels[r], second_valid[r])
               for r in range(rs.LENGTH)]
    return LevelResult(labels, choices, failed, erasures, candidates)
