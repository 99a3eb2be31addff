#!/usr/bin/env python3
"""Writes the test vector sets of tests/cases, each from its own seed."""

import pathlib
import random
import sys
import time

MODEL = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL))

from gcdmodel import channel, encoder, engine, outer, registers, row, rowcode  # noqa: E402

import numpy as np  # noqa: E402

CASES = MODEL.parent / "tests" / "cases"

SEEDS = {
    "clean": 0x1001,
    "workload": 0x2002,
    "levels": 0x3003,
    "novalid": 0x4004,
    "uncorrectable": 0x5005,
    "ties": 0x6006,
    "overflow": 0x7007,
    "ring": 0x8008,
    "slots": 0x9009,
    "saturation": 0xA00A,
    "hard_decision_ties": 0xB00B,
    "list_rule": 0xC00C,
}

# spread of the cell levels at +-1 in the workload channel
WORKLOAD_SIGMA = 0.39

TIE_WEIGHTS = (0x30, 0x40, 0x50, 0xE0)

# WEIGHT23 of the second-place ties: w[2] = w[3] = 4
SECOND_TIE_WEIGHTS = 0x0404

# codewords of the slots set
SLOT_CODEWORDS = 9

# LLR table of the ring set: opposite read polarity, all four magnitudes
RING_TABLE = ((1, 3), (1, 2), (1, 1), (0, 0), (1, 0), (0, 1), (0, 2), (0, 3))

# only weak position of the ring set's magnitude-2 rows
WEAK_POSITION = 40


class VectorError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise VectorError(message)


# Row reports

def right(report, label):
    return report.best_valid and report.best_label == label


def wrong(report, label, threshold):
    """Valid best with a wrong label, too reliable to be erased."""
    return report.best_valid and report.best_label != label and report.reliability > threshold


def lrb_and_algebraic(report, second=False):
    """The candidate keeps a flipped least reliable position and adds an algebraic one."""
    pattern = report.second_pattern if second else report.best_pattern
    if pattern is None:
        return False
    flipped = {report.lrb[k] for k in range(4) if pattern >> k & 1}
    flips = set(report.second_flips if second else report.best_flips)
    return bool(flips & flipped) and bool(flips - flipped)


def tie_or_wrap(report):
    """Valid candidates with different labels at one metric; a metric sum past 255."""
    valid = [candidate for candidate in report.candidates if candidate.ok]
    tie = any(a.metric == b.metric and a.label != b.label for a in valid for b in valid)
    wrap = any(sum(candidate.flip_weights) > 255 for candidate in valid)
    return tie, wrap


def decision(report):
    return (report.best_label, report.best_valid, report.second_label, report.second_valid,
            report.reliability, report.best_flips)


def failed_levels(result):
    return [info.level for info in result.levels if info.result.failed]


# Crafted rows

def difference(rng, level, size):
    """Positions of a word with S1, P and the earlier labels zero, and its own level label not zero.

    A word that differs from the truth there passes every check of the
    level, so the row holds two valid candidates with different labels.
    """
    key_mask = (1 << (7 * level)) - 1
    while True:
        base = rng.sample(range(rowcode.PARITY_POSITION), size - level)
        found = rowcode.error_set(level, rowcode.set_checks(base) & key_mask)
        if found is None or set(found) & set(base):
            continue
        word = set(base) | set(found)
        if len(word) % 2:
            word.add(rowcode.PARITY_POSITION)
        checks = rowcode.set_checks(word)
        if len(word) != size or any(rowcode.x_check(checks, m) for m in range(1, level)):
            continue
        if rowcode.label(checks, level):
            return sorted(word)


def difference_through(rng, level, fixed, size, avoid=(), tries=1000):
    """As difference, with the word holding the fixed positions and none of the avoided ones.

    Some fixed sets admit no such word, so the search gives up (None) after
    a number of tries.
    """
    key_mask = (1 << (7 * level)) - 1
    free = [p for p in range(rowcode.PARITY_POSITION) if p not in fixed and p not in avoid]
    for _ in range(tries):
        base = list(fixed) + rng.sample(free, size - level - len(fixed))
        found = rowcode.error_set(level, rowcode.set_checks(base) & key_mask)
        if found is None or len(found) != level or set(found) & (set(base) | set(avoid)):
            continue
        word = base + found
        checks = rowcode.set_checks(word)
        if any(rowcode.x_check(checks, m) for m in range(1, level)) or rowcode.parity(checks):
            continue
        if rowcode.label(checks, level):
            return base[len(fixed):], found, rowcode.label(checks, level)
    return None


def scattered(weak_errors, strong_errors):
    """Errors at magnitude 0, which become least reliable, and at magnitude 3."""
    def make(rng):
        positions = rng.sample(range(rowcode.POSITIONS), weak_errors + strong_errors)
        errors = {p: 0 for p in positions[:weak_errors]}
        errors.update({p: 3 for p in positions[weak_errors:]})
        return errors, {}
    return make


def paired(level, true_mags, wrong_mags):
    """The truth and one wrong candidate at a level, apart by a difference word.

    true_mags are the magnitudes at the row's errors, wrong_mags those at the
    positions where only the wrong candidate differs from the hard decision.
    """
    def make(rng):
        word = difference(rng, level, len(true_mags) + len(wrong_mags))
        rng.shuffle(word)
        errors = dict(zip(word, true_mags))
        others = dict(zip(word[len(true_mags):], wrong_mags))
        return errors, others
    return make


def paired_any(level, lrb_true, algebraic_true, lrb_wrong, algebraic_wrong):
    """As paired, with magnitude 0 at the least reliable positions and 1 to 3 elsewhere."""
    def make(rng):
        true_mags = [0] * lrb_true + [rng.randint(1, 3) for _ in range(algebraic_true)]
        wrong_mags = [0] * lrb_wrong + [rng.randint(1, 3) for _ in range(algebraic_wrong)]
        return paired(level, true_mags, wrong_mags)(rng)
    return make


class Page:
    """A codeword being built: its truth, its reads and the configuration it is decoded with."""

    def __init__(self, rng, config=registers.RESET_CONFIG):
        self.rng = rng
        self.config = config
        self.truth = encoder.random_codeword(rng)
        self.labels = [rowcode.labels(value) for value in self.truth]
        self.reads = channel.clean_reads(self.truth, config.table)
        self.crafted = {}

    def free_rows(self, count, rows=range(128)):
        return sorted(self.rng.sample([r for r in rows if r not in self.crafted], count))

    def rows_of(self, kind):
        return sorted(r for r, value in self.crafted.items() if value == kind)

    def set_row(self, r, errors, others):
        clean = channel.clean_reads([self.truth[r]], self.config.table)
        for k in range(3):
            self.reads[k][r] = clean[k][0]
        for position, mag in errors.items():
            bit = (self.truth[r] >> position) & 1
            channel.set_llr(self.reads, r, position, 1 - bit, mag, self.config.table)
        for position, mag in others.items():
            bit = (self.truth[r] >> position) & 1
            channel.set_llr(self.reads, r, position, bit, mag, self.config.table)

    def reports(self, r, config=None, eco=False):
        """Row reports at the three levels, decoded against the true labels."""
        config = config or self.config
        hd, mag = engine.merge_row(self.reads, r, config.table)
        k1, k2, _ = self.labels[r]
        return [row.decode_row(hd, mag, level, k1, k2, config.weights, eco) for level in (1, 2, 3)]

    def both_reports(self, r):
        return self.reports(r), self.reports(r, eco=True)

    def craft(self, rows, kind, make, accept, tries=2000):
        """Give each row an error pattern whose reports the predicate accepts."""
        for r in rows:
            for _ in range(tries):
                self.set_row(r, *make(self.rng))
                if accept(self.reports(r), self.labels[r]):
                    self.crafted[r] = kind
                    break
            else:
                raise VectorError(f"no {kind} row found in {tries} tries")

    def craft_both(self, rows, kind, make, accept, tries=2000):
        """As craft, with a predicate on the reports of the frozen rule and of the ECO."""
        for r in rows:
            for _ in range(tries):
                self.set_row(r, *make(self.rng))
                if accept(*self.both_reports(r), self.labels[r]):
                    self.crafted[r] = kind
                    break
            else:
                raise VectorError(f"no {kind} row found in {tries} tries")


def noisy_page(rng, nrng, config=registers.RESET_CONFIG):
    """Channel reads, moved from the reset table to the configured one.

    Where the table has magnitude 2, half of the magnitude-1 positions move
    there so that it gets used.
    """
    page = Page(rng, config)
    reads = channel.sense(page.truth, nrng, WORKLOAD_SIGMA)
    hd, mag = engine.merge_reads(reads, registers.RESET_CONFIG.table)
    for r in range(128):
        for j in range(rowcode.POSITIONS):
            bit = (hd[r] >> j) & 1
            magnitude = mag[r][j]
            if magnitude == 1 and (bit, 2) in config.table and rng.random() < 0.5:
                magnitude = 2
            channel.set_llr(page.reads, r, j, bit, magnitude, config.table)
    return page


# Running and writing a set

def run(codewords, writes, eco):
    stream = engine.Engine(eco)
    results = []
    for index, reads in enumerate(codewords):
        for write_index, address, data in writes:
            if write_index == index:
                require(stream.write(address, data)[0], f"ring write to {address:#x} failed")
        results.append(stream.decode(reads))
    return results


def both(codewords, writes):
    return run(codewords, writes, False), run(codewords, writes, True)


def egress_lines(results):
    lines = []
    for result in results:
        for index, word in enumerate(result.words):
            last = index == len(result.words) - 1
            status = result.status if last else 0
            lines.append(f"{(int(last) << 80) | (status << 64) | word:021x}")
    return lines


def write_set(name, codewords, writes, results, eco_results):
    ingress = []
    for reads in codewords:
        for index, word in enumerate(channel.to_words(reads)):
            ingress.append(f"{(int(index == 0) << 64) | word:017x}")
    files = {
        "info.hex": [f"{value:08x}" for value in (len(codewords), len(writes), SEEDS[name])],
        "input.hex": ingress,
        "expect.hex": egress_lines(results),
        "expect_eco.hex": egress_lines(eco_results),
        "config.hex": [f"{(index << 24) | (address << 16) | data:08x}" for index, address, data in writes]
        or ["00000000"],
    }
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, lines in files.items():
        (folder / file_name).write_text("\n".join(lines) + "\n")


def status_text(results):
    return " ".join(f"{result.status:04x}" for result in results)


# Sets

def make_clean(rng, nrng):
    pages = [Page(rng) for _ in range(4)]
    codewords = [page.reads for page in pages]
    results, eco_results = both(codewords, [])
    for n, (page, result) in enumerate(zip(pages, results)):
        require(result.rows == page.truth and result.status == n << 12, "clean codeword not returned")
        require(not any(info.result.erasures or info.corrected for info in result.levels),
                "clean codeword with erasures or corrections")
    return codewords, [], results, eco_results, "every word returned, status holds the sequence number only"


def make_workload(rng, nrng):
    # Codewords are drawn until 16 decode right with label corrections at
    # levels 1 and 2 and row corrections at level 3.
    pages = []
    drawn = 0
    while len(pages) < 16:
        drawn += 1
        require(drawn <= 60, "workload: too few decodable codewords")
        page = noisy_page(rng, nrng)
        result = engine.decode_codeword(page.reads)
        row_fixes = sum(1 for r in range(128) if result.rows[r] != result.hd[r])
        if result.rows == page.truth and result.levels[0].corrected and result.levels[1].corrected and row_fixes:
            pages.append(page)

    codewords = [page.reads for page in pages]
    results, eco_results = both(codewords, [])
    for n, result in enumerate(results):
        require(result.rows == pages[n].truth and result.status == n << 12, "workload codeword not corrected")
    bit_errors = sum(bin(a ^ b).count("1") for result in results for a, b in zip(result.hd, result.rows))
    corrected = [sum(result.levels[i].corrected for result in results) for i in range(3)]
    erased = [sum(len(result.levels[i].result.erasures) for result in results) for i in range(3)]
    return codewords, [], results, eco_results, (
        f"sigma {WORKLOAD_SIGMA}, {bit_errors} hard-decision errors, labels corrected by level {corrected}, "
        f"erasures {erased}, {drawn} codewords drawn")


def make_levels(rng, nrng):
    pages = []
    for _ in range(6):
        page = Page(rng)
        page.craft(page.free_rows(3), "level 1", scattered(1, 1),
                   lambda reports, labels: right(reports[0], labels[0]) and lrb_and_algebraic(reports[0]))
        page.craft(page.free_rows(3), "level 2", scattered(1, 2),
                   lambda reports, labels: not right(reports[0], labels[0])
                   and right(reports[1], labels[1]) and lrb_and_algebraic(reports[1]))
        page.craft(page.free_rows(3), "level 3", scattered(1, 3),
                   lambda reports, labels: not right(reports[1], labels[1])
                   and right(reports[2], labels[2]) and lrb_and_algebraic(reports[2]))
        page.craft(page.free_rows(2), "second", paired(3, [0, 0, 3, 3], [0, 0, 1, 1]),
                   lambda reports, labels: wrong(reports[2], labels[2], 2) and reports[2].second_label == labels[2])
        pages.append(page)

    codewords = [page.reads for page in pages]
    results, eco_results = both(codewords, [])
    for n, (page, result) in enumerate(zip(pages, results)):
        require(result.rows == page.truth and result.status == n << 12, "levels codeword not corrected")
        for info in result.levels:
            require(info.corrected > 0, f"level {info.level} corrected no label")
            require(any(right(info.reports[r], page.labels[r][info.level - 1]) and lrb_and_algebraic(info.reports[r])
                        for r in range(128)), f"level {info.level} has no candidate with both kinds of flips")
        level3 = result.levels[2]
        seconds = [r for r in range(128) if level3.result.choices[r] == outer.CHOICE_SECOND]
        require(seconds == page.rows_of("second"), "level-3 second choices differ from the crafted rows")
        require(all(lrb_and_algebraic(level3.reports[r], second=True) for r in seconds),
                "a chosen second has not both kinds of flips")
    corrected = [[result.levels[i].corrected for result in results] for i in range(3)]
    return codewords, [], results, eco_results, (
        f"labels corrected per codeword at levels 1, 2, 3: {corrected}; level 3 chooses second in 2 rows each")


def make_novalid(rng, nrng):
    def novalid2(reports, labels):
        return not reports[1].best_valid and right(reports[2], labels[2])

    def novalid3(reports, labels):
        return not reports[2].best_valid

    pages = []
    for level2_rows, level3_rows in [(6, 0), (16, 0), (4, 2), (10, 0)]:
        page = Page(rng)
        page.craft(page.free_rows(level2_rows), "novalid 2", scattered(1, 3), novalid2)
        page.craft(page.free_rows(level3_rows), "novalid 3", scattered(0, 6), novalid3)
        pages.append(page)

    codewords = [page.reads for page in pages]
    results, eco_results = both(codewords, [])
    for page, result in zip(pages, results):
        for info in result.levels[1:]:
            invalid = [r for r in range(128) if not info.reports[r].best_valid]
            require(info.result.erasures == invalid, f"level {info.level}: erasures are not the invalid rows")
        require(result.levels[1].result.erasures == page.rows_of("novalid 2"), "level-2 invalid rows not as crafted")
        kept = page.rows_of("novalid 3")
        require(result.status == (result.status & 0xF000) | (0x800 if kept else 0) | len(kept),
                "status other than the kept level-3 rows")
        require(all(result.rows[r] == page.truth[r] for r in range(128) if r not in kept), "rows not corrected")
    counts = [f"{len(page.rows_of('novalid 2'))}+{len(page.rows_of('novalid 3'))}" for page in pages]
    return codewords, [], results, eco_results, (
        f"rows without a valid candidate at levels 2+3 {counts}, exactly these erased; "
        f"status {status_text(results)}")


def make_uncorrectable(rng, nrng):
    pages = [Page(rng) for _ in range(4)]
    wrong3 = (paired(3, [0, 0, 3, 3], [0, 0, 1, 1]),
              lambda reports, labels: right(reports[1], labels[1]) and wrong(reports[2], labels[2], 2))

    # level 3: five wrong best labels and no erasures
    pages[0].craft(pages[0].free_rows(5), "wrong 3", *wrong3)

    # level 2: nine wrong best labels
    pages[1].craft(pages[1].free_rows(9), "wrong 2", paired(2, [0, 0, 3], [0, 0, 1]),
                   lambda reports, labels: wrong(reports[1], labels[1], 2))

    # level 1: seventeen wrong best labels
    pages[2].craft(pages[2].free_rows(17), "wrong 1", paired(1, [0, 3], [0, 1]),
                   lambda reports, labels: wrong(reports[0], labels[0], 2))

    # level 3: two wrong labels and five erasures
    pages[3].craft(pages[3].free_rows(2), "wrong 3", *wrong3)
    pages[3].craft(pages[3].free_rows(5), "novalid 3", scattered(0, 6),
                   lambda reports, labels: not reports[2].best_valid)

    codewords = [page.reads for page in pages]
    results, eco_results = both(codewords, [])
    for result, first in zip(results, [3, 2, 1, 3]):
        require(failed_levels(result)[:1] == [first], f"first failure not at level {first}")
        require(result.status >> 11 & 1, "uncorrectable bit clear")
    five = results[0]
    require(failed_levels(five) == [3] and not five.levels[2].result.erasures,
            "five wrong labels: erasures or failures at other levels")
    require(five.levels[2].result.choices == [outer.CHOICE_BEST] * 128, "five wrong labels: best not kept")
    require([r for r in range(128) if five.rows[r] != pages[0].truth[r]] == pages[0].rows_of("wrong 3"),
            "five wrong labels: other rows wrong")
    require(results[3].status & 0xFF == 5, "five erased rows not kept")
    return codewords, [], results, eco_results, (
        f"first failure at levels 3, 2, 1, 3; failed levels {[failed_levels(result) for result in results]}; "
        f"status {status_text(results)}")


def make_ties(rng, nrng):
    low = TIE_WEIGHTS[0] | TIE_WEIGHTS[1] << 8
    high = TIE_WEIGHTS[2] | TIE_WEIGHTS[3] << 8
    writes = [(0, registers.WEIGHT01, low), (0, registers.WEIGHT23, high)]
    config = registers.configuration({registers.WEIGHT01: low, registers.WEIGHT23: high})
    pages = [Page(rng, config) for _ in range(3)]

    # Level-3 wraps: the wrong candidate's sum wraps below the truth's, so the
    # frozen design keeps five wrong labels and fails where the ECO decodes.
    pages[0].craft(pages[0].free_rows(5), "wrap 3", paired(3, [0, 0, 1, 1], [0, 0, 3, 3]),
                   lambda reports, labels: right(reports[1], labels[1]) and wrong(reports[2], labels[2], 2))

    # Level-3 ties in ten rows, where the frozen design keeps the wrong
    # candidate. Eight rows are erased and two keep wrong labels.
    pages[1].craft(pages[1].free_rows(10), "tie 3", paired(3, [0, 0, 3, 3], [0, 0, 3, 3]),
                   lambda reports, labels: right(reports[1], labels[1]) and not right(reports[2], labels[2])
                   and reports[2].reliability == 0 and reports[2].second_label == labels[2])

    # wraps at level 1 and ties at level 2
    pages[2].craft(pages[2].free_rows(6), "wrap 1", paired(1, [0, 1], [0, 3]),
                   lambda reports, labels: wrong(reports[0], labels[0], 2))
    pages[2].craft(pages[2].free_rows(6), "tie 2", paired(2, [0, 0, 3], [0, 0, 3]),
                   lambda reports, labels: reports[1].reliability == 0)

    # channel noise under the large weights
    pages.append(noisy_page(rng, nrng, config))

    codewords = [page.reads for page in pages]
    results, eco_results = both(codewords, writes)
    ties = wraps = changed = 0
    for result, eco_result in zip(results, eco_results):
        for info, eco_info in zip(result.levels, eco_result.levels):
            for report, eco_report in zip(info.reports, eco_info.reports):
                tie, wrap = tie_or_wrap(report)
                ties += tie
                wraps += wrap
                changed += (tie or wrap) and decision(report) != decision(eco_report)
    differing = [n for n, (a, b) in enumerate(zip(results, eco_results)) if (a.words, a.status) != (b.words, b.status)]
    require(ties and wraps and changed, "ties or wraps missing, or no decision changed")
    require(failed_levels(results[0]) == [3] and eco_results[0].rows == pages[0].truth, "level-3 wraps not as planned")
    require(results[1].rows != pages[1].truth and eco_results[1].rows == pages[1].truth, "level-3 ties not as planned")
    return codewords, writes, results, eco_results, (
        f"weights {', '.join(hex(w) for w in TIE_WEIGHTS)}; row reports with ties {ties}, with wraps {wraps}, "
        f"decided otherwise after the ECO {changed}; output changed by the ECO in codewords {differing}; "
        f"status {status_text(results)}, after the ECO {status_text(eco_results)}")


def evidence(page, r, level):
    """Sums and metrics of the candidates that the two rules place in one row."""
    frozen, eco = (reports[level - 1] for reports in page.both_reports(r))
    patterns = sorted({t for t in (frozen.best_pattern, frozen.second_pattern, eco.best_pattern,
                                   eco.second_pattern) if t is not None})
    parts = []
    for t in patterns:
        candidate = frozen.candidates[t]
        parts.append(f"pattern {t} label {candidate.label:02x} sum {sum(candidate.flip_weights)} "
                     f"metric {candidate.metric} frozen, {eco.candidates[t].metric} ECO")
    return (f"row {r} level {level}: {'; '.join(parts)}; best and second {frozen.best_pattern} and "
            f"{frozen.second_pattern} frozen, {eco.best_pattern} and {eco.second_pattern} ECO")


def raw_sum(report, pattern):
    return sum(report.candidates[pattern].flip_weights)


def make_saturation(rng, nrng):
    low = TIE_WEIGHTS[0] | TIE_WEIGHTS[1] << 8
    high = TIE_WEIGHTS[2] | TIE_WEIGHTS[3] << 8
    writes = [(0, registers.WEIGHT01, low), (0, registers.WEIGHT23, high)]
    config = registers.configuration({registers.WEIGHT01: low, registers.WEIGHT23: high})
    pages = [Page(rng, config) for _ in range(2)]

    # Both sums past 255, the truth's (pattern 0) the larger. The ECO
    # saturates both to 255, keeps pattern 0 and erases the row; the frozen
    # design keeps the wrong candidate, whose sum wraps lower, unerased. A
    # wide compare without the clamp would keep the wrong one too.
    def both_saturated(frozen, eco, labels):
        f, e = frozen[2], eco[2]
        if not (right(e, labels[2]) and e.best_pattern == 0 and e.second_valid):
            return False
        return (e.best_metric == e.second_metric == 255 and raw_sum(e, 0) > raw_sum(e, e.second_pattern) > 255
                and wrong(f, labels[2], config.threshold(3)) and f.second_label == labels[2])

    pages[0].craft_both(pages[0].free_rows(5), "saturated 3", paired(3, [3, 3, 3], [0, 0, 1, 1, 1]), both_saturated)

    # The wrong candidate's sum alone passes 255 and wraps below the truth's.
    def second_saturated(frozen, eco, labels):
        f, e = frozen[2], eco[2]
        if not (right(e, labels[2]) and e.best_pattern == 0 and e.second_valid):
            return False
        return (e.second_metric == 255 and raw_sum(e, e.second_pattern) > 255 >= raw_sum(e, 0)
                and wrong(f, labels[2], config.threshold(3)) and f.second_label == labels[2])

    pages[1].craft_both(pages[1].free_rows(5), "wrap 3", paired(3, [1, 1, 1], [0, 0, 3, 3, 1]), second_saturated)

    codewords = [page.reads for page in pages]
    results, eco_results = both(codewords, writes)
    for n, (page, result, eco_result) in enumerate(zip(pages, results, eco_results)):
        require(failed_levels(result) == [3] and result.rows != page.truth, f"codeword {n}: frozen not failed at level 3")
        require(eco_result.rows == page.truth and not failed_levels(eco_result), f"codeword {n}: ECO not corrected")
    first = [evidence(page, page.rows_of(kind)[0], 3) for page, kind in zip(pages, ("saturated 3", "wrap 3"))]
    return codewords, writes, results, eco_results, (
        f"weights {', '.join(hex(w) for w in TIE_WEIGHTS)}; five rows each; {first[0]} | {first[1]}; "
        f"status {status_text(results)}, after the ECO {status_text(eco_results)}")


def make_hard_decision_ties(rng, nrng):
    writes = [(1, registers.WEIGHT23, SECOND_TIE_WEIGHTS)]
    pages = [Page(rng), Page(rng, registers.configuration({registers.WEIGHT23: SECOND_TIE_WEIGHTS}))]
    threshold = pages[1].config.threshold(3)

    # Ten rows whose truth is pattern 0 and whose wrong candidate of another
    # label comes later at the same metric. Eight are erased. The frozen
    # design leaves two wrong labels unerased, so level 3 fails and the
    # erased rows keep their wrong best. After the ECO the two are right and
    # every row decodes, with the level-3 overflow bit set in both.
    def best_tie(frozen, eco, labels):
        f, e = frozen[2], eco[2]
        return (not right(f, labels[2]) and f.second_label == labels[2] and f.best_metric == f.second_metric
                and right(e, labels[2]) and e.best_pattern == 0 and e.best_flips == f.second_flips
                and e.second_label == f.best_label and e.second_flips == f.best_flips)

    pages[0].craft_both(pages[0].free_rows(10), "best tie 3", paired(3, [1, 1, 1], [0, 0, 0, 0, 1]), best_tie)

    # Four rows with a wrong best and, two above it, the truth (pattern 0)
    # tied with a later wrong candidate of a third label, under w[3] = 4.
    # The rows are erased and corrected. The frozen design holds the wrong
    # candidate as second and keeps the hard decision; after the ECO the
    # second is the truth.
    def second_tie_words(rng):
        while True:
            errors = rng.sample(range(rowcode.PARITY_POSITION), 3)
            best_word = difference_through(rng, 3, errors, 8)
            if best_word is None:
                continue
            best_flips, best_found, best_label = best_word
            other_word = difference_through(rng, 3, errors, 8, best_flips + best_found)
            if other_word is not None and other_word[2] != best_label:
                break
        other_flips, other_found, _ = other_word
        others = {p: 0 for p in best_flips + other_flips}
        others.update(zip(best_found, (1, 1, 3)))
        others.update(zip(other_found, (1, 3, 3)))
        return {p: 3 for p in errors}, others

    def second_tie(frozen, eco, labels):
        f, e = frozen[2], eco[2]
        return (f.best_valid and f.best_label != labels[2] and f.reliability <= threshold
                and f.second_pattern not in (None, 0) and f.second_label != labels[2]
                and e.best_pattern == f.best_pattern and e.second_pattern == 0 and e.second_label == labels[2]
                and e.second_metric == f.second_metric)

    pages[1].craft_both(pages[1].free_rows(4), "second tie 3", second_tie_words, second_tie)

    codewords = [page.reads for page in pages]
    results, eco_results = both(codewords, writes)
    require(failed_levels(results[0]) == failed_levels(eco_results[0]) == [3], "best ties: level-3 overflow missing")
    require(results[0].rows != pages[0].truth and eco_results[0].rows == pages[0].truth, "best ties not as planned")
    kept = pages[1].rows_of("second tie 3")
    require(results[1].status & 0xFF == len(kept) and [r for r in range(128) if results[1].rows[r] != pages[1].truth[r]]
            == kept, "second ties: frozen rows kept other than planned")
    require(eco_results[1].rows == pages[1].truth and eco_results[1].status & 0xFFF == 0,
            "second ties: ECO not corrected")
    first = [evidence(page, page.rows_of(kind)[0], 3) for page, kind in zip(pages, ("best tie 3", "second tie 3"))]
    return codewords, writes, results, eco_results, (
        f"reset weights, then WEIGHT23 {SECOND_TIE_WEIGHTS:#06x}; {first[0]} | {first[1]}; status {status_text(results)}, after the ECO {status_text(eco_results)}")


def make_overflow(rng, nrng):
    def weak_right(level):
        return lambda reports, labels: right(reports[level - 1], labels[level - 1]) \
            and reports[level - 1].reliability <= 2

    pages = [Page(rng) for _ in range(4)]

    # level 1: 40 weak rows with right labels, eight of them left unerased
    pages[0].craft(pages[0].free_rows(40), "weak 1", paired(1, [0], [0, 0, 0]), weak_right(1))

    # level 2: rows without a valid candidate are erased ahead of weak rows in lower rows
    pages[1].craft(pages[1].free_rows(14, range(0, 64)), "weak 2", paired(2, [0, 0], [0, 0, 0, 0]), weak_right(2))
    pages[1].craft(pages[1].free_rows(6, range(64, 128)), "novalid 2", scattered(1, 3),
                   lambda reports, labels: not reports[1].best_valid and right(reports[2], labels[2]))

    # level 3: ten rows without a valid candidate at levels 2 and 3, two left unerased at level 3
    pages[2].craft(pages[2].free_rows(10), "novalid 3", scattered(0, 6),
                   lambda reports, labels: not reports[1].best_valid and not reports[2].best_valid)

    # level 1: 34 weak rows with right labels, two with wrong labels in the last rows, left unerased
    pages[3].craft(pages[3].free_rows(34, range(0, 120)), "weak 1", paired(1, [0], [0, 0, 0]), weak_right(1))
    pages[3].craft(pages[3].free_rows(2, range(120, 128)), "weak wrong 1", paired(1, [0, 0, 0], [0]),
                   lambda reports, labels: not right(reports[0], labels[0]) and reports[0].reliability <= 2)

    codewords = [page.reads for page in pages]
    results, eco_results = both(codewords, [])
    notes = []
    for page, result, level in zip(pages, results, [1, 2, 3, 1]):
        info = result.levels[level - 1].result
        require(info.candidates > outer.REDUNDANCY[level] == len(info.erasures), f"level {level}: no overflow")
        require(info.failed and result.status >> (7 + level) & 1, f"level {level}: overflow not reported")
        outcome = "right" if result.rows == page.truth else "wrong"
        notes.append(f"level {level}: {info.candidates} candidates, {outcome}, status {result.status:04x}")
    require(results[0].rows == pages[0].truth and results[1].rows == pages[1].truth,
            "overflow with right unerased rows not corrected")
    invalid = pages[1].rows_of("novalid 2")
    require(results[1].levels[1].result.erasures[:len(invalid)] == invalid, "invalid rows not erased first")
    return codewords, [], results, eco_results, "; ".join(notes)


def make_ring(rng, nrng):
    table_low, table_high = registers.table_registers(RING_TABLE)
    writes = [
        (1, registers.LLR_LO, table_low),
        (1, registers.LLR_HI, table_high | 0xF000),
        (2, registers.WEIGHT01, 0x0901),
        (3, registers.WEIGHT23, 0x0306),
        (4, registers.THRESH12, 0x0602),
        (5, registers.THRESH3, 0xA505),
    ]
    shadow = registers.RegisterFile()
    configs = []
    for index in range(6):
        for write_index, address, data in writes:
            if write_index == index:
                shadow.access(address, True, data)
        configs.append(shadow.sample())

    def decoded_only_now(page, level, previous, erased_threshold=None):
        """Rows right with the page's configuration and wrong, unerased, with the previous one.

        With erased_threshold the page's configuration keeps a wrong best
        too, but weak enough to be erased, with the truth as second.
        """
        def accept(r):
            def check(reports, labels):
                now = reports[level - 1]
                label = labels[level - 1]
                if erased_threshold is None:
                    good = right(now, label)
                else:
                    good = (not right(now, label) and now.reliability <= erased_threshold
                            and now.second_label == label)
                before = page.reports(r, previous)[level - 1]
                return good and wrong(before, label, previous.threshold(level))
            return check
        return accept

    pages = []
    for index, config in enumerate(configs):
        if index < 2:
            page = noisy_page(rng, nrng, config)
            while engine.decode_codeword(page.reads, config).rows != page.truth:
                page = noisy_page(rng, nrng, config)
        else:
            page = Page(rng, config)
            previous = configs[index - 1]
            if index in (2, 3):
                level, count, make, threshold = 3, 5, paired_any(3, 2, 2, 2, 2), None
            elif index == 4:
                level, count, make, threshold = 2, 9, paired_any(2, 2, 1, 2, 1), config.threshold(2)
            else:
                level, count, make, threshold = 3, 5, paired_any(3, 2, 2, 2, 2), config.threshold(3)
            accept = decoded_only_now(page, level, previous, threshold)
            for r in page.free_rows(count):
                page.craft([r], f"level {level}", make, accept(r))
        pages.append(page)

    # One row per partition in codeword 5 whose only weak position is at
    # magnitude 2, with three strong errors away from positions 0 to 3, which
    # fill the other least reliable places. Level 3 finds the truth only by
    # flipping the weak position, so the finder must rank magnitude 2 first.
    def weak_magnitude_2(rng):
        strong = rng.sample([j for j in range(4, rowcode.PARITY_POSITION) if j != WEAK_POSITION], 3)
        return {WEAK_POSITION: 2, **{j: 3 for j in strong}}, {}

    def flips_weak_position(reports, labels):
        return (right(reports[2], labels[2]) and reports[2].lrb[0] == WEAK_POSITION
                and WEAK_POSITION in reports[2].best_flips)

    for partition in range(4):
        pages[5].craft(pages[5].free_rows(1, range(partition, 128, 4)), "weak magnitude 2", weak_magnitude_2,
                       flips_weak_position)

    codewords = [page.reads for page in pages]
    results, eco_results = both(codewords, writes)
    for index, (page, result) in enumerate(zip(pages, results)):
        require(result.rows == page.truth and result.status == index << 12, f"ring codeword {index} not corrected")
        if index:
            before = engine.decode_codeword(page.reads, configs[index - 1], sequence=index)
            require((before.words, before.status) != (result.words, result.status),
                    f"the writes before codeword {index} change nothing")
    weak_rows = pages[5].rows_of("weak magnitude 2")
    require(sorted(r % 4 for r in weak_rows) == [0, 1, 2, 3], "codeword 5: not one weak row per partition")
    for r in weak_rows:
        require(results[5].mag[r].count(2) == 1 and results[5].mag[r][WEAK_POSITION] == 2
                and min(results[5].mag[r]) == 2, f"codeword 5 row {r}: magnitudes other than planned")
        require(WEAK_POSITION in results[5].levels[2].reports[r].best_flips
                and results[5].levels[2].result.choices[r] == outer.CHOICE_BEST,
                f"codeword 5 row {r}: the weak position is not flipped in the delivered row")
    return codewords, writes, results, eco_results, (
        "LLR_LO and LLR_HI before codeword 1, WEIGHT01 before 2, WEIGHT23 before 3, THRESH12 before 4, "
        "THRESH3 before 5, two with unused bits set; each codeword decodes only with its own sample; "
        f"codeword 5 rows {weak_rows} decoded by flipping magnitude-2 position {WEAK_POSITION}; "
        f"status {status_text(results)}")


def make_slots(rng, nrng):
    # Codeword n has no valid candidate at levels 2 and 3 in rows 16b + 4 to
    # 16b + 7 and 16b + 12 to 16b + 15, b = n mod 8: the later row of every
    # partition in groups 2b and 2b + 1. These rows take choice neither and
    # the rest of the codeword best, so neighbours differ in 16 (partition,
    # group) places. The back-pressure run holds each codeword's egress until
    # the next one has decoded, so a choice written into the wrong slot shows
    # in the count of kept rows. Codeword 8 repeats block 0, so that the holds
    # of either slot see all eight blocks.
    def no_candidate(reports, labels):
        return not reports[1].best_valid and not reports[2].best_valid

    pages = []
    for n in range(SLOT_CODEWORDS):
        block = n % 8
        page = Page(rng)
        page.craft([16 * block + 8 * half + 4 + p for half in range(2) for p in range(4)], "kept", scattered(0, 6),
                   no_candidate)
        pages.append(page)

    codewords = [page.reads for page in pages]
    results, eco_results = both(codewords, [])
    for n, (page, result) in enumerate(zip(pages, results)):
        kept = page.rows_of("kept")
        require(result.status == n << 12 | 0x800 | len(kept) and not failed_levels(result),
                f"slots codeword {n}: status {result.status:04x}")
        require(result.levels[1].result.erasures == kept and result.levels[2].result.erasures == kept,
                f"slots codeword {n}: erasures at levels 2 and 3 are not the crafted rows")
        choices = result.levels[2].result.choices
        require([r for r in range(128) if choices[r] != outer.CHOICE_BEST] == kept
                and all(choices[r] == outer.CHOICE_NEITHER for r in kept),
                f"slots codeword {n}: level-3 choices other than planned")
        require(all(result.rows[r] == page.truth[r] for r in range(128) if r not in kept), "rows not corrected")
    return codewords, [], results, eco_results, (
        f"eight rows of each codeword kept at level 3; status {status_text(results)}")


def make_list_rule(rng, nrng):
    """The ties, saturation and hard_decision_ties sets as one stream.

    The sign-off bench takes twelve runs at most, so the ECO's bench runs the
    three sets of the list rule in one run. Each part is made from its own
    set's seed, so its codewords are that set's; ring writes set the tie
    weights before the first codeword and the reset weights, then
    WEIGHT23 = 0x0404, before the hard-decision ties' two codewords. Every
    codeword must decode to the same rows and status (its sequence number
    aside) as in its own set, before and after the ECO.
    """
    del rng, nrng
    parts = [(name, SETS[name](random.Random(SEEDS[name]), np.random.default_rng(SEEDS[name])))
             for name in ("ties", "saturation", "hard_decision_ties")]
    codewords, expected = [], []
    for _, (part_codewords, _, part_results, part_eco, _) in parts:
        codewords += part_codewords
        expected += list(zip(part_results, part_eco))
    ties, saturation = len(parts[0][1][0]), len(parts[1][1][0])
    low = TIE_WEIGHTS[0] | TIE_WEIGHTS[1] << 8
    high = TIE_WEIGHTS[2] | TIE_WEIGHTS[3] << 8
    hard = ties + saturation
    writes = [(0, registers.WEIGHT01, low), (0, registers.WEIGHT23, high),
              (hard, registers.WEIGHT01, registers.RESET[registers.WEIGHT01]),
              (hard, registers.WEIGHT23, registers.RESET[registers.WEIGHT23]),
              (hard + 1, registers.WEIGHT23, SECOND_TIE_WEIGHTS)]
    require(parts[0][1][1] == writes[:2] and parts[1][1][1] == writes[:2]
            and parts[2][1][1] == [(1, registers.WEIGHT23, SECOND_TIE_WEIGHTS)], "part writes not as planned")
    results, eco_results = both(codewords, writes)
    for n, (result, eco_result, (alone, eco_alone)) in enumerate(zip(results, eco_results, expected)):
        for got, want, what in ((result, alone, "frozen"), (eco_result, eco_alone, "ECO")):
            require(got.rows == want.rows and got.words == want.words and got.status & 0xFFF == want.status & 0xFFF,
                    f"codeword {n} ({what}) differs from its own set")
    return codewords, writes, results, eco_results, (
        f"ties codewords 0 to {ties - 1}, saturation {ties} to {hard - 1}, hard-decision ties {hard} and "
        f"{hard + 1}; each as in its own set; status {status_text(results)}, after the ECO {status_text(eco_results)}")


SETS = {
    "clean": make_clean,
    "workload": make_workload,
    "levels": make_levels,
    "novalid": make_novalid,
    "uncorrectable": make_uncorrectable,
    "ties": make_ties,
    "overflow": make_overflow,
    "ring": make_ring,
    "slots": make_slots,
    "saturation": make_saturation,
    "hard_decision_ties": make_hard_decision_ties,
    "list_rule": make_list_rule,
}


def main():
    start = time.time()
    for name in sys.argv[1:] or SETS:
        begin = time.time()
        codewords, writes, results, eco_results, summary = SETS[name](
            random.Random(SEEDS[name]), np.random.default_rng(SEEDS[name]))
        write_set(name, codewords, writes, results, eco_results)
        print(f"{name}: {len(codewords)} codewords, {len(writes)} ring writes, {time.time() - begin:.1f} s; {summary}")
    (CASES / "README.txt").write_text(
        "Generated by model/make_vectors.py (expect_eco.hex: output after the late ECO); "
        "regenerate with python3 model/make_vectors.py.\n")
    print(f"total {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
