#!/usr/bin/env python3
"""Level-decoding vectors for the gcd_outer unit bench, checked by gcdmodel.outer."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from gcdmodel import outer, rs  # noqa: E402

REDUNDANCY = outer.REDUNDANCY


class Level:
    """One level as the four row partitions report it."""

    def __init__(self, name, level, thresholds, codeword):
        self.name = name
        self.level = level
        self.thresholds = thresholds
        self.codeword = codeword
        self.best = list(codeword)
        self.best_valid = [1] * 128
        self.second = [0] * 128
        self.second_valid = [0] * 128
        self.reliability = [255] * 128
        self.must_decode = False
        self.must_fail = False
        self.neither_rows = []

    @property
    def threshold(self):
        return self.thresholds[self.level - 1]

    def strong(self, rng, row):
        # valid row that is not an erasure candidate
        self.best_valid[row] = 1
        if rng.random() < 0.5:
            self.second_valid[row] = 1
            self.second[row] = other_label(rng, self.best[row])
            self.reliability[row] = rng.randrange(self.threshold + 1, 256)
        else:
            self.second_valid[row] = 0
            self.second[row] = 0
            self.reliability[row] = 255

    def weak(self, rng, row):
        # valid row with a second label, reliability at most the threshold
        self.best_valid[row] = 1
        self.second_valid[row] = 1
        self.second[row] = other_label(rng, self.best[row])
        self.reliability[row] = rng.randrange(0, self.threshold + 1)

    def no_valid(self, row):
        self.best_valid[row] = 0
        self.second_valid[row] = 0
        self.second[row] = 0
        self.reliability[row] = 0

    def wrong(self, rng, row, second_true=None):
        """Best label in error; the second label is the true one when asked."""
        self.best[row] = other_label(rng, self.codeword[row])
        if second_true is None:
            second_true = rng.random() < 0.5
        if second_true and self.best_valid[row]:
            self.second_valid[row] = 1
            self.second[row] = self.codeword[row]
        elif self.second_valid[row] and self.second[row] in (self.best[row], self.codeword[row]):
            self.second[row] = other_label(rng, self.best[row], self.codeword[row])


def other_label(rng, *avoid):
    while True:
        value = rng.randrange(256)
        if value not in avoid:
            return value


def random_codeword(rng, level, zero_rows=()):
    redundancy = REDUNDANCY[level]
    message = [rng.randrange(256) for _ in range(128 - redundancy)]
    for row in zero_rows:
        message[row - redundancy] = 0
    return rs.encode(message, redundancy)


def build(rng, kind, level, thresholds):
    redundancy = REDUNDANCY[level]
    zero_rows = [100] if kind == "second_invalid" else []
    item = Level(kind, level, thresholds, random_codeword(rng, level, zero_rows))
    for row in range(128):
        item.strong(rng, row)
    rows = list(range(128))
    rng.shuffle(rows)

    if kind == "clean":
        item.must_decode = True

    elif kind == "errors":
        for row in rows[:redundancy // 2]:
            item.wrong(rng, row)
        item.must_decode = True

    elif kind == "erasures":
        for row in rows[:redundancy]:
            item.weak(rng, row)
            if rng.random() < 0.7:
                item.wrong(rng, row)
        item.must_decode = True

    elif kind == "mixed":
        erasures = rng.randrange(1, redundancy - 1)
        errors = (redundancy - erasures) // 2
        for row in rows[:erasures]:
            item.weak(rng, row)
            item.wrong(rng, row)
        for row in rows[erasures:erasures + errors]:
            item.wrong(rng, row)
        if erasures + 2 * errors < redundancy:
            item.weak(rng, rows[erasures + errors])
        item.must_decode = True

    elif kind == "beyond":
        erasures = rng.randrange(1, redundancy - 1)
        errors = (redundancy - erasures) // 2 + 1
        for row in rows[:erasures]:
            item.weak(rng, row)
            item.wrong(rng, row)
        for row in rows[erasures:erasures + errors]:
            item.wrong(rng, row)

    elif kind == "five_wrong":
        for row in rows[:5]:
            item.wrong(rng, row)
        item.must_fail = True

    elif kind == "novalid":
        # invalid rows are taken first, then the weak rows in row order;
        # only the weak rows that are taken carry errors
        invalid = sorted(rows[:redundancy // 2])
        weak = sorted(rows[redundancy // 2:redundancy // 2 + redundancy])
        for row in invalid:
            item.no_valid(row)
            item.wrong(rng, row)
        for row in weak:
            item.weak(rng, row)
        for row in weak[:redundancy - len(invalid)]:
            if rng.random() < 0.7:
                item.wrong(rng, row)
        item.must_decode = True

    elif kind == "novalid_exact":
        # invalid and weak rows together fill n - k exactly, so no overflow
        invalid = rows[:redundancy // 4]
        for row in invalid:
            item.no_valid(row)
            item.wrong(rng, row)
        for row in rows[redundancy // 4:redundancy]:
            item.weak(rng, row)
            if rng.random() < 0.5:
                item.wrong(rng, row)
        item.must_decode = True

    elif kind == "novalid_late":
        # an error on a weak row that falls beyond the n - k limit
        invalid = sorted(rows[:redundancy // 2])
        weak = sorted(rows[redundancy // 2:redundancy + 4])
        for row in invalid:
            item.no_valid(row)
            item.wrong(rng, row)
        for row in weak:
            item.weak(rng, row)
        item.wrong(rng, weak[-1])

    elif kind == "overflow":
        weak = sorted(rows[:redundancy + 12])
        for row in weak:
            item.weak(rng, row)
        for row in weak[:redundancy]:
            if rng.random() < 0.5:
                item.wrong(rng, row)
        if rng.random() < 0.5:
            item.wrong(rng, weak[-1])
        else:
            item.must_decode = True

    elif kind == "second_invalid":
        # row 100 carries label 0; its best is wrong and it has no second,
        # whose label field is therefore 0 as well
        item.best_valid[100] = 1
        item.second_valid[100] = 0
        item.second[100] = 0
        item.reliability[100] = 255
        item.wrong(rng, 100, second_true=False)
        for row in [r for r in rows if r != 100][:redundancy // 2 - 1]:
            item.wrong(rng, row)
        item.must_decode = True
        item.neither_rows = [100]

    elif kind == "random":
        invalid = rng.randrange(0, 4) if level > 1 else 0
        weak = rng.randrange(0, redundancy + 4)
        errors = rng.randrange(0, redundancy // 2 + 2)
        for row in rows[:invalid]:
            item.no_valid(row)
            if rng.random() < 0.8:
                item.wrong(rng, row)
        for row in rows[invalid:invalid + weak]:
            item.weak(rng, row)
            if rng.random() < 0.5:
                item.wrong(rng, row)
        for row in rows[invalid + weak:invalid + weak + errors]:
            item.wrong(rng, row)

    else:
        raise ValueError(kind)
    return item


def check(item, result):
    """Expectations that do not rest on the model's decoder."""
    candidates = sum(1 for r in range(128) if not item.best_valid[r] or item.reliability[r] <= item.threshold)
    overflow = candidates > REDUNDANCY[item.level]
    if item.must_decode and (result.labels != item.codeword or result.failed != overflow):
        raise SystemExit(f"case {item.name} at level {item.level} was meant to decode")
    if (item.must_fail or overflow) and not result.failed:
        raise SystemExit(f"case {item.name} at level {item.level} was meant to fail")
    for row in item.neither_rows:
        if result.choices[row] != outer.CHOICE_NEITHER:
            raise SystemExit(f"case {item.name}: row {row} must have choice neither")


def schedule(rng, burst):
    """Issue cycle of each report, per partition in local-row order.

    Partitions drift apart by up to about 20 cycles (five local rows), within
    the reach of the four beat registers. A burst sends a report every cycle.
    """
    times = []
    for part in range(4):
        offset = rng.randrange(0, 8)
        time = 8 + part
        row_times = []
        for local in range(32):
            if burst:
                time += 1
            else:
                offset = min(16, max(0, offset + rng.choice([-2, -1, 0, 0, 1, 2])))
                time = max(time + 3, 8 + part + 4 * local + offset)
            row_times.append(time)
        times.append(row_times)
    return times


PLAN = [
    ("errors", "errors", "errors"),
    ("erasures", "erasures", "erasures"),
    ("mixed", "mixed", "mixed"),
    ("beyond", "beyond", "beyond"),
    ("clean", "novalid", "five_wrong"),
    ("overflow", "novalid", "novalid_late"),
    ("second_invalid", "second_invalid", "second_invalid"),
    ("clean", "overflow", "overflow"),
    ("novalid_exact", "novalid_exact", "novalid_exact"),
    ("mixed", "novalid_late", "mixed"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="output folder")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--random", type=int, default=6, help="codewords of random cases")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    plan = list(PLAN) + [("random", "random", "random")] * args.random
    jobs = []
    reports = []
    expect = []
    for index, kinds in enumerate(plan):
        thresholds = [rng.randrange(1, 60) for _ in range(3)]
        for level, kind in zip((1, 2, 3), kinds):
            item = build(rng, kind, level, thresholds)
            result = outer.decode_level(level, item.best, item.best_valid, item.second,
                                        item.second_valid, item.reliability, item.threshold)
            check(item, result)

            burst = index == 1 and level == 2
            gap = rng.randrange(1, 13)
            config = thresholds[0] | thresholds[1] << 8 | thresholds[2] << 16
            # one level is cut short by rst_n during its streaming pass,
            # 4 * delay cycles after its last report
            delay = rng.randrange(24, 30) if index == 2 and level == 2 else 0
            flags = int(result.failed) | (2 if delay else 0)
            jobs.append(f"{gap:02x}{flags:02x}{delay << 26 | level << 24 | config:08x}")

            times = schedule(rng, burst)
            lines = []
            for part in range(4):
                for local in range(32):
                    row = 4 * local + part
                    word = times[part][local]
                    for value, width in ((part, 2), (local, 5), (item.best[row], 8), (item.best_valid[row], 1),
                                         (item.second[row], 8), (item.second_valid[row], 1),
                                         (item.reliability[row], 8)):
                        word = word << width | value
                    lines.append((times[part][local], part, f"{word:012x}"))
            lines.sort()
            reports.extend(line for _, _, line in lines)

            for beat in range(16):
                label = 0
                choice = 0
                for slot in range(8):
                    row = 8 * beat + slot
                    label |= result.labels[row] << (8 * slot)
                    choice |= result.choices[row] << (2 * slot)
                expect.append(f"{choice << 64 | label:020x}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "info.hex"), "w") as handle:
        handle.write(f"{len(jobs):08x}\n")
    for name, lines in (("jobs.hex", jobs), ("reports.hex", reports), ("expect.hex", expect)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    failed = sum(1 for line in jobs if line[3] == "1")
    print(f"{len(jobs)} levels, {failed} expected to fail, written to {args.out}")


if __name__ == "__main__":
    main()
