"""Tests of the reference model in model/gcdmodel."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402
import pytest  # noqa: E402

from gcdmodel import channel, cycles, encoder, engine, outer, registers, row, rowcode, rs  # noqa: E402
from gcdmodel.gf import LABEL_FIELD, ROW_FIELD  # noqa: E402

CASES = ROOT / "tests" / "cases"
DEFAULT_WEIGHTS = [1, 2, 4, 8]


@pytest.fixture(scope="module")
def codeword():
    return encoder.random_codeword(random.Random(11))


# Fields and row checks

def test_fields():
    assert ROW_FIELD.alpha(127) == 1 and LABEL_FIELD.alpha(255) == 1
    rng = random.Random(1)
    for field in (ROW_FIELD, LABEL_FIELD):
        for _ in range(200):
            a = rng.randrange(1, field.size)
            b = rng.randrange(1, field.size)
            assert field.div(field.mul(a, b), b) == a


def test_checks_are_independent():
    basis = {}
    for vector in rowcode.COLUMNS:
        while vector:
            lead = vector.bit_length() - 1
            if lead not in basis:
                basis[lead] = vector
                break
            vector ^= basis[lead]
    assert len(basis) == 32


def test_x_masks_follow_alpha_9j():
    for j in range(127):
        value = ROW_FIELD.alpha(9 * j)
        word = rowcode.checks(1 << j)
        assert [rowcode.x_check(word, m) for m in (1, 2, 3)] == [value & 1, value >> 1 & 1, value >> 2 & 1]
    assert rowcode.checks(1 << 127) == 1 << rowcode.PARITY_BIT


# Encoder

def test_information_bit_count():
    assert encoder.INFO_BITS == 16384 - 1024 - 256 - 128 - 64 == 14912


def test_encoder_meets_every_check(codeword):
    for value in codeword:
        word = rowcode.checks(value)
        assert rowcode.syndrome(word, 1) == 0 and rowcode.parity(word) == 0
    for level, redundancy in encoder.REDUNDANCY.items():
        column = [rowcode.labels(value)[level - 1] for value in codeword]
        assert rs.syndromes(column, redundancy) == [0] * redundancy
        assert any(column)


def test_encoder_carries_all_information_bits():
    rng = random.Random(12)
    for _ in range(3):
        info = rng.getrandbits(encoder.INFO_BITS)
        assert encoder.information(encoder.encode(info)) == info


# Whole codewords

def test_clean_decode_returns_codeword(codeword):
    result = engine.decode_codeword(channel.clean_reads(codeword), sequence=5)
    assert result.rows == codeword
    assert result.status == 0x5000
    assert result.words[0] == codeword[0] & (2**64 - 1) and result.words[1] == codeword[0] >> 64
    for info in result.levels:
        assert not info.result.erasures and not info.result.failed and info.corrected == 0


def test_noisy_decode_returns_codeword(codeword):
    reads = channel.sense(codeword, np.random.default_rng(3), 0.36)
    result = engine.decode_codeword(reads)
    assert result.hd != codeword
    assert result.rows == codeword and result.status == 0


def test_sense_matches_reset_table(codeword):
    reads = channel.sense(codeword, np.random.default_rng(4), 0.3, read_sigma=0.0)
    hd, mag = engine.merge_reads(reads, channel.RESET_TABLE)
    for r in range(8):
        for j in range(128):
            index = sum(((reads[k][r] >> j) & 1) << (2 - k) for k in range(3))
            assert index in (0, 1, 5, 7)
            assert mag[r][j] == (3 if index in (0, 7) else 1)


# Row decoding and the list rule

def clean_row(codeword, r):
    return codeword[r], [3] * 128, rowcode.labels(codeword[r])


def test_duplicate_candidates_error_free_row_level_3(codeword):
    hd, mag, labels = clean_row(codeword, 7)
    report = row.decode_row(hd, mag, 3, labels[0], labels[1], DEFAULT_WEIGHTS)
    duplicates = [c for c in report.candidates if c.ok and not c.flips]
    assert len(duplicates) >= 10
    assert report.best_valid and report.best_label == labels[2] and report.best_flips == []
    assert not report.second_valid and report.second_label == 0
    assert report.reliability == 255


def test_second_label_differs_from_best(codeword):
    hd, mag, labels = clean_row(codeword, 9)
    report = row.decode_row(hd, mag, 1, None, None, DEFAULT_WEIGHTS)
    assert report.second_valid and report.second_label != report.best_label
    assert report.reliability == report.second_metric - report.best_metric == 32


def candidate(pattern, label, metric):
    return row.Candidate(pattern, True, label=label, metric=metric)


def test_list_rule_order_and_ties():
    candidates = [candidate(0, 5, 10), candidate(1, 6, 10), candidate(2, 5, 10), candidate(3, 7, 12)]
    best, second = row.select(candidates)
    assert (best.pattern, second.pattern) == (2, 1)
    best, second = row.select(candidates, eco=True)
    assert (best.pattern, second.pattern) == (0, 1)

    # a candidate with the best's label never becomes second
    candidates = [candidate(0, 5, 3), candidate(1, 5, 9), candidate(2, 8, 20)]
    best, second = row.select(candidates)
    assert (best.pattern, second.pattern) == (0, 2)


def test_list_rule_second_is_best_other_label():
    rng = random.Random(5)
    for _ in range(300):
        candidates = [candidate(t, rng.randrange(3), rng.randrange(6)) for t in range(16)]
        for eco in (False, True):
            best, second = row.select(candidates, eco)
            assert best.metric == min(c.metric for c in candidates)
            others = [c for c in candidates if c.label != best.label]
            if others:
                assert second.label != best.label
                assert second.metric == min(c.metric for c in others)
            else:
                assert second is None


def test_eco_keeps_hard_decision_ahead_at_equal_metric():
    rng = random.Random(7)
    for _ in range(500):
        candidates = [candidate(t, rng.randrange(3), rng.choice([10, 255])) for t in sorted(rng.sample(range(16), 6))]
        candidates[0].pattern = 0
        best, second = row.select(candidates, eco=True)
        order = sorted(candidates, key=lambda c: (c.metric, c.pattern))
        assert best is order[0]
        others = [c for c in order if c.label != best.label]
        assert second is (others[0] if others else None)
        hard = candidates[0]
        assert best is hard or best.metric < hard.metric
        assert second is None or hard.label == best.label or second is hard or second.metric < hard.metric


def test_metric_wraps_and_eco_saturates():
    assert row.metric_sum([200, 100], eco=False) == 44
    assert row.metric_sum([200, 100], eco=True) == 255
    candidates = [candidate(0, 1, 200), candidate(1, 2, 44)]
    assert row.select(candidates)[0].pattern == 1
    candidates = [candidate(0, 1, 200), candidate(1, 2, 255)]
    assert row.select(candidates, eco=True)[0].pattern == 0


def test_eco_changes_a_row_decision(codeword):
    # Two level-1 candidates: the truth (one weak error and one strong) and
    # a wrong word whose sum of large weights wraps to a smaller metric.
    hd, mag, labels = clean_row(codeword, 3)
    weights = [0x30, 0x40, 0x50, 0xE0]
    rng = random.Random(2)
    while True:
        base = rng.sample(range(127), 3)
        found = rowcode.error_set(1, rowcode.set_checks(base) & 0x7F)
        if found and found[0] not in base and rowcode.label(rowcode.set_checks(base + found), 1):
            break
    word = base + found
    mag = list(mag)
    for j in word:
        mag[j] = 0 if j in word[:2] else 3
    mag[word[2]] = 1
    hd ^= rowcode.mask([word[0], word[2]])
    frozen = row.decode_row(hd, mag, 1, None, None, weights)
    eco = row.decode_row(hd, mag, 1, None, None, weights, eco=True)
    assert frozen.best_label != labels[0] and eco.best_label == labels[0]
    assert frozen.best_metric == (0x30 + 0xE0) & 0xFF and eco.second_metric == 255


def test_row_without_valid_candidate(codeword):
    hd, mag, labels = clean_row(codeword, 20)
    rng = random.Random(8)
    while True:
        noisy = hd ^ rowcode.mask(rng.sample(range(128), 6))
        report = row.decode_row(noisy, mag, 3, labels[0], labels[1], DEFAULT_WEIGHTS)
        if not report.best_valid:
            break
    assert report.best_label == rowcode.label(rowcode.checks(noisy), 3)
    assert (report.second_label, report.second_valid, report.reliability) == (0, False, 0)


def lane(context, level, pattern, mag, weights):
    """The lane contract's arithmetic on the row context."""
    lrb = [(context.lrb_pos >> (7 * k)) & 127 for k in range(4)]
    terms = {p: [(getattr(context, f"lrb_c{p}") >> (7 * k)) & 127 for k in range(4)] for p in (1, 3, 5, 7)}
    masks = [(context.lrb_cx >> (3 * k)) & 7 for k in range(4)]
    flipped = [k for k in range(4) if pattern >> k & 1]
    syndrome = {1: context.syn1, 3: context.syn3, 5: context.syn5, 7: context.syn7}
    for k in flipped:
        for p in syndrome:
            syndrome[p] ^= terms[p][k]
    key = syndrome[1] | (syndrome[3] << 7 if level >= 2 else 0) | (syndrome[5] << 14 if level == 3 else 0)
    positions = rowcode.error_set(level, key)
    if positions is None:
        return None
    if (context.par ^ len(flipped) ^ len(positions)) & 1:
        positions = positions + [127]
    if len(positions) > level:
        return None
    residual = context.xres
    for k in flipped:
        residual ^= masks[k]
    for j in positions:
        residual ^= rowcode.x_bits(j)
    ok = (level < 2 or not residual & 1) and (level < 3 or not residual & 2)
    own = syndrome[2 * level + 1]
    for j in positions:
        own ^= rowcode.syndrome_term(2 * level + 1, j)
    label = ((residual >> (level - 1)) & 1) << 7 | own
    slots = [weights[mag[lrb[k]]] if k in flipped and lrb[k] not in positions else 0 for k in range(4)]
    flipped_positions = [lrb[k] for k in flipped]
    slots += [weights[mag[positions[m]]] if m < len(positions) and positions[m] not in flipped_positions else 0
              for m in range(3)]
    return ok, label, len(positions), positions, slots


def test_row_context_matches_candidates(codeword):
    rng = random.Random(6)
    reads = channel.sense(codeword, np.random.default_rng(6), 0.55)
    hd, mag = engine.merge_reads(reads, channel.RESET_TABLE)
    for r in range(0, 128, 4):
        labels = rowcode.labels(codeword[r])
        for level in (1, 2, 3):
            weights = [rng.randrange(256) for _ in range(4)]
            k1 = labels[0] if r % 8 else rng.randrange(256)
            k2 = labels[1] if r % 8 else rng.randrange(256)
            report = row.decode_row(hd[r], mag[r], level, k1, k2, weights)
            context = row.row_context(hd[r], mag[r], level, k1, k2, weights)
            assert context.weight == sum(w << (8 * m) for m, w in enumerate(weights))
            for result in report.candidates:
                expected = lane(context, level, result.pattern, mag[r], weights)
                if expected is None:
                    assert not result.ok and result.count == 0
                    continue
                assert (result.ok, result.label, result.count, result.positions, result.flip_weights) == expected
                assert sum(result.flip_weights) & 0xFF == result.metric


# Outer decoding

def rs_trial(rng, redundancy, errors, erasures):
    message = [rng.randrange(256) for _ in range(128 - redundancy)]
    word = rs.encode(message, redundancy)
    positions = rng.sample(range(128), errors + erasures)
    received = list(word)
    for r in positions:
        received[r] ^= rng.randrange(1, 256)
    return word, received, positions[errors:]


@pytest.mark.parametrize("redundancy", [32, 16, 8])
def test_rs_at_capacity(redundancy):
    rng = random.Random(redundancy)
    for erasures in range(0, redundancy + 1, 2):
        errors = (redundancy - erasures) // 2
        word, received, erased = rs_trial(rng, redundancy, errors, erasures)
        assert rs.decode(received, erased, redundancy) == word


@pytest.mark.parametrize("redundancy", [32, 16, 8])
def test_rs_one_beyond_capacity_fails(redundancy):
    rng = random.Random(100 + redundancy)
    for erasures in (0, 2):
        errors = (redundancy - erasures) // 2 + 1
        for _ in range(3):
            _, received, erased = rs_trial(rng, redundancy, errors, erasures)
            assert rs.decode(received, erased, redundancy) is None


def test_rs_erasures_at_n_minus_k_always_decode():
    # Erasing n - k rows leaves k symbols, which fix exactly one codeword.
    rng = random.Random(7)
    for redundancy in (32, 16, 8):
        received = [rng.randrange(256) for _ in range(128)]
        erased = rng.sample(range(128), redundancy)
        corrected = rs.decode(received, erased, redundancy)
        assert rs.is_codeword(corrected, redundancy)
        assert all(corrected[r] == received[r] for r in range(128) if r not in erased)


def level_inputs(rng, level):
    word = rs.encode([rng.randrange(256) for _ in range(128 - outer.REDUNDANCY[level])], outer.REDUNDANCY[level])
    return word, list(word), [True] * 128, [0] * 128, [False] * 128, [255] * 128


def test_five_wrong_labels_at_level_3_fail():
    word, best, valid, second, second_valid, reliability = level_inputs(random.Random(3), 3)
    wrong_rows = [4, 40, 77, 100, 127]
    for r in wrong_rows:
        best[r] ^= 0x5A
        second[r] = word[r]
        second_valid[r] = True
        reliability[r] = 9
    result = outer.decode_level(3, best, valid, second, second_valid, reliability, 2)
    assert result.failed and result.erasures == [] and result.labels == best
    assert result.choices == [outer.CHOICE_BEST] * 128

    # the same rows at the threshold are erased and decoded
    for r in wrong_rows:
        reliability[r] = 2
    result = outer.decode_level(3, best, valid, second, second_valid, reliability, 2)
    assert not result.failed and result.labels == word
    assert [result.choices[r] for r in wrong_rows] == [outer.CHOICE_SECOND] * 5


def test_rows_without_valid_candidate_are_erased_first():
    word, best, valid, second, second_valid, reliability = level_inputs(random.Random(4), 2)
    weak_rows = list(range(0, 14))
    invalid_rows = [70, 90, 101, 110, 120, 127]
    for r in weak_rows:
        reliability[r] = 1
    for r in invalid_rows:
        valid[r] = False
        best[r] ^= 0x33
        reliability[r] = 0
    result = outer.decode_level(2, best, valid, second, second_valid, reliability, 2)
    assert result.candidates == 20
    assert result.erasures == invalid_rows + weak_rows[:10]
    assert result.failed and result.labels == word
    assert [result.choices[r] for r in invalid_rows] == [outer.CHOICE_NEITHER] * 6


def test_choice_is_qualified_by_valid_bits():
    assert outer.choose(0x12, 0x12, True, 0x34, True) == outer.CHOICE_BEST
    assert outer.choose(0x34, 0x12, True, 0x34, True) == outer.CHOICE_SECOND
    assert outer.choose(0x34, 0x12, True, 0x34, False) == outer.CHOICE_NEITHER
    assert outer.choose(0x12, 0x12, False, 0x34, True) == outer.CHOICE_NEITHER
    assert outer.choose(0x00, 0x12, True, 0x00, False) == outer.CHOICE_NEITHER


def test_level_never_chooses_invalid_second():
    word, best, valid, second, second_valid, reliability = level_inputs(random.Random(5), 3)
    for r in (10, 11, 12):
        valid[r] = False
        best[r] ^= 1
        second[r] = word[r]
    result = outer.decode_level(3, best, valid, second, second_valid, reliability, 2)
    assert not result.failed
    assert [result.choices[r] for r in (10, 11, 12)] == [outer.CHOICE_NEITHER] * 3


# Registers and ring

def test_ring_sampling_at_first_word(codeword):
    stream = engine.Engine()
    reads = channel.clean_reads(codeword)
    first = stream.decode(reads)
    assert stream.write(registers.WEIGHT01, 0x0305) == (True, 0x0305)
    second = stream.decode(reads)
    third = stream.decode(reads)
    assert first.config.weights == (1, 2, 4, 8)
    assert second.config.weights == third.config.weights == (5, 3, 4, 8)
    assert [first.status, second.status, third.status] == [0x0000, 0x1000, 0x2000]


def test_ring_register_rules():
    stream = engine.Engine()
    assert stream.read(registers.ID) == (True, 0x4744)
    assert stream.write(registers.LLR_LO, 0xFFFF) == (True, 0x0FFF)
    assert stream.write(registers.THRESH3, 0xABCD) == (True, 0x00CD)
    assert stream.write(registers.ID, 0) == (False, 0x4744)
    assert stream.write(registers.CW_COUNT, 5) == (False, 0)
    assert stream.read(0x01) == (False, 0) and stream.read(0x0B) == (False, 0)
    assert stream.registers.access(registers.WEIGHT01, core_in_reset=True) == (False, 0)
    stream.reset()
    assert stream.read(registers.LLR_LO) == (True, 0x084B)
    assert stream.registers.sample() == registers.RESET_CONFIG
    assert registers.RESET_CONFIG.table[0] == (0, 3) and registers.RESET_CONFIG.table[7] == (1, 3)


def test_ring_node_frames():
    registers_file = registers.RegisterFile()
    assert registers.node([3, 0x02, 0, 0], registers_file) == [2, 0x02, 0, 0]
    assert registers.node([0x80, 0x02, 0x08, 0x4B], registers_file) == [0x80, 0x02, 0x08, 0x4B]
    assert registers.node([0, 0x85, 0x12, 0x34], registers_file) == [0x80, 0x85, 0x12, 0x34]
    assert registers.node([0, 0x80, 0x12, 0x34], registers_file) == [0xC0, 0x80, 0x47, 0x44]


def test_counters(codeword):
    stream = engine.Engine()
    reads = channel.clean_reads(codeword)
    broken = [list(read) for read in reads]
    for k in range(3):
        for r in range(20):
            broken[k][r] ^= 0xF0F0
    stream.decode(reads)
    result = stream.decode(broken)
    stream.drop_word()
    assert result.status >> 11 & 1
    assert stream.read(registers.CW_COUNT) == (True, 2)
    assert stream.read(registers.FAIL_COUNT) == (True, 1)
    assert stream.read(registers.FRAME_ERRORS) == (True, 1)


# Schedule

def test_cycle_estimate_within_budget():
    for lanes in (4, 6):
        estimate = cycles.estimate(lanes)
        assert estimate["worst decode"] <= 1024
        assert estimate["interval"] <= 1024


# Committed vectors

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


SETS = ["clean", "workload", "levels", "novalid", "uncorrectable", "ties", "overflow", "ring", "slots", "saturation",
        "hard_decision_ties", "list_rule"]


@pytest.mark.parametrize("name", SETS)
def test_vectors_match_model(name):
    folder = CASES / name
    count, write_count, _ = read_hex(folder / "info.hex")
    ingress = read_hex(folder / "input.hex")
    writes = read_hex(folder / "config.hex")[:write_count]
    assert len(ingress) == 768 * count
    assert all((word >> 64 == 1) == (index % 768 == 0) for index, word in enumerate(ingress))
    for file_name, eco in (("expect.hex", False), ("expect_eco.hex", True)):
        expected = read_hex(folder / file_name)
        assert len(expected) == 256 * count
        stream = engine.Engine(eco)
        for n in range(count):
            for value in writes:
                if value >> 24 == n:
                    assert stream.write((value >> 16) & 0x7F, value & 0xFFFF)[0]
            words = [word & (2**64 - 1) for word in ingress[768 * n:768 * (n + 1)]]
            result = stream.decode(channel.from_words(words))
            lines = expected[256 * n:256 * (n + 1)]
            assert [line & (2**64 - 1) for line in lines] == result.words
            assert [line >> 80 for line in lines] == [0] * 255 + [1]
            assert [(line >> 64) & 0xFFFF for line in lines] == [0] * 255 + [result.status]
