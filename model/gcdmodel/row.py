"""Chase decoding of one row at one level, and the row report."""

from dataclasses import dataclass, field

from . import rowcode

PATTERNS = 16
LRB_COUNT = 4


@dataclass
class Candidate:
    pattern: int
    ok: bool
    label: int = 0
    count: int = 0
    positions: list = field(default_factory=list)      # A ascending
    flip_weights: list = field(default_factory=lambda: [0] * 7)
    metric: int = 0
    flips: list = field(default_factory=list)          # D ascending


@dataclass
class RowReport:
    best_label: int
    best_valid: bool
    second_label: int
    second_valid: bool
    reliability: int
    best_flips: list
    second_flips: list
    lrb: list
    best_pattern: object
    second_pattern: object
    best_metric: object
    second_metric: object
    candidates: list


@dataclass
class LaneContext:
    syn1: int
    syn3: int
    syn5: int
    syn7: int
    xres: int
    par: int
    lrb_pos: int
    lrb_c1: int
    lrb_c3: int
    lrb_c5: int
    lrb_c7: int
    lrb_cx: int
    lrb_w: int
    weight: int
    mag_row: int


def least_reliable(mag):
    return sorted(range(rowcode.POSITIONS), key=lambda j: (mag[j], j))[:LRB_COUNT]


def coset_checks(level, k1, k2):
    """Check word that the corrected labels of earlier levels impose."""
    word = 0
    if level >= 2:
        word ^= rowcode.target_checks(k1, 0, 0)
    if level == 3:
        word ^= rowcode.target_checks(0, k2, 0)
    return word


def metric_sum(values, eco):
    total = sum(values)
    return min(total, 255) if eco else total & 0xFF


def decode_pattern(hd, mag, level, coset, weights, lrb, pattern, eco):
    flipped = [lrb[k] for k in range(LRB_COUNT) if pattern >> k & 1]
    y = hd ^ rowcode.mask(flipped)
    y_checks = rowcode.checks(y)

    # algebraic decoding
    key = (y_checks ^ coset) & ((1 << (7 * level)) - 1)
    positions = rowcode.error_set(level, key)
    if positions is None:
        return Candidate(pattern, False)
    if (rowcode.parity(y_checks) ^ len(positions)) & 1:
        positions = positions + [rowcode.PARITY_POSITION]
    if len(positions) > level:
        return Candidate(pattern, False)

    # validity against earlier labels
    c_checks = rowcode.checks(y ^ rowcode.mask(positions))
    valid = True
    for earlier in range(1, level):
        valid &= rowcode.x_check(c_checks, earlier) == rowcode.x_check(coset, earlier)

    # metric over D = flips xor A
    flips = sorted(set(flipped) ^ set(positions))
    slots = [0] * 7
    for k in range(LRB_COUNT):
        if pattern >> k & 1 and lrb[k] not in positions:
            slots[k] = weights[mag[lrb[k]]]
    for m, position in enumerate(positions):
        if position not in flipped:
            slots[4 + m] = weights[mag[position]]
    metric = metric_sum([weights[mag[j]] for j in flips], eco)

    return Candidate(pattern, valid, rowcode.label(c_checks, level), len(positions),
                     positions, slots, metric, flips)


def _wins(metric, held, eco):
    return metric < held if eco else metric <= held


def select(candidates, eco=False):
    """List rule over the valid candidates in pattern order: (best, second)."""
    best = None
    second = None
    for candidate in candidates:
        if not candidate.ok:
            continue
        if best is None:
            best = candidate
        elif candidate.label == best.label:
            if _wins(candidate.metric, best.metric, eco):
                best = candidate
        elif _wins(candidate.metric, best.metric, eco):
            second = best
            best = candidate
        elif second is None or _wins(candidate.metric, second.metric, eco):
            second = candidate
    return best, second


def decode_row(hd, mag, level, k1, k2, weights, eco=False):
    lrb = least_reliable(mag)
    coset = coset_checks(level, k1, k2)
    candidates = [decode_pattern(hd, mag, level, coset, weights, lrb, pattern, eco)
                  for pattern in range(PATTERNS)]
    best, second = select(candidates, eco)

    # row report
    if best is None:
        hd_label = rowcode.label(rowcode.checks(hd), level)
        return RowReport(hd_label, False, 0, False, 0, [], [], lrb, None, None, None, None, candidates)
    if second is None:
        return RowReport(best.label, True, 0, False, 255, best.flips, [], lrb,
                         best.pattern, None, best.metric, None, candidates)
    reliability = (second.metric - best.metric) & 0xFF
    return RowReport(best.label, True, second.label, True, reliability, best.flips, second.flips, lrb,
                     best.pattern, second.pattern, best.metric, second.metric, candidates)


def _pack(values, width):
    return sum(value << (width * index) for index, value in enumerate(values))


def row_context(hd, mag, level, k1, k2, weights):
    """Lane inputs for this row and level, as in the lane contract."""
    hd_checks = rowcode.checks(hd)
    coset = coset_checks(level, k1, k2)
    lrb = least_reliable(mag)
    xres = (hd_checks ^ coset) >> rowcode.X_SHIFT
    return LaneContext(
        syn1=rowcode.syndrome(hd_checks, 1),
        syn3=rowcode.syndrome(hd_checks ^ coset, 3),
        syn5=rowcode.syndrome(hd_checks ^ coset, 5),
        syn7=rowcode.syndrome(hd_checks, 7),
        xres=xres,
        par=rowcode.parity(hd_checks),
        lrb_pos=_pack(lrb, 7),
        lrb_c1=_pack([rowcode.syndrome_term(1, j) for j in lrb], 7),
        lrb_c3=_pack([rowcode.syndrome_term(3, j) for j in lrb], 7),
        lrb_c5=_pack([rowcode.syndrome_term(5, j) for j in lrb], 7),
        lrb_c7=_pack([rowcode.syndrome_term(7, j) for j in lrb], 7),
        lrb_cx=_pack([rowcode.x_bits(j) for j in lrb], 3),
        lrb_w=_pack([weights[mag[j]] for j in lrb], 8),
        weight=_pack(weights, 8),
        mag_row=_pack(mag, 2),
    )
