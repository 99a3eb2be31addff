#!/usr/bin/env python3
"""Stimulus and expected results of the row partition test, from the model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from gcdmodel import outer, row, rowcode  # noqa: E402

ROWS = 32
BEATS = 16
LEVELS = (1, 2, 3)

# weights of the codewords in turn: default, ties, wrap, all zero, large
WEIGHT_SETS = [
    (1, 2, 4, 8),
    (3, 3, 3, 3),
    (90, 130, 200, 255),
    (0, 0, 0, 0),
    (0x30, 0x40, 0x50, 0xE0),
]

# share of each kind of row
ROW_KINDS = (("clean", 3), ("lrb", 4), ("algebraic", 4), ("mixed", 4), ("heavy", 3))


def transmitted_row(rng):
    """Random row with S1 = 0 and P = 0, which leaves its labels free."""
    value = rng.getrandbits(rowcode.POSITIONS)
    s1 = rowcode.syndrome(rowcode.checks(value), 1)
    for i in range(7):
        if s1 >> i & 1:
            value ^= 1 << i
    if rowcode.parity(rowcode.checks(value)):
        value ^= 1 << rowcode.PARITY_POSITION
    return value


def received_row(rng, kind):
    """Transmitted row, hard decisions and magnitudes of one kind of row."""
    sent = transmitted_row(rng)
    mag = [3] * rowcode.POSITIONS
    errors = set()
    weak = rng.sample(range(rowcode.POSITIONS), rng.randint(0, 12))
    for position in weak:
        mag[position] = rng.randint(0, 2)
    if kind == "lrb":
        errors = set(rng.sample(range(rowcode.POSITIONS), rng.randint(1, 4)))
        for position in errors:
            mag[position] = rng.randint(0, 1)
    elif kind == "algebraic":
        errors = set(rng.sample(range(rowcode.POSITIONS), rng.randint(1, 3)))
        for position in errors:
            mag[position] = rng.randint(2, 3)
    elif kind == "mixed":
        flips = set(rng.sample(range(rowcode.POSITIONS), rng.randint(1, 3)))
        for position in flips:
            mag[position] = 0
        algebraic = set(rng.sample(range(rowcode.POSITIONS), rng.randint(1, 3)))
        for position in algebraic:
            mag[position] = rng.randint(1, 3)
        errors = flips ^ algebraic
    elif kind == "heavy":
        errors = set(rng.sample(range(rowcode.POSITIONS), rng.randint(6, 20)))
        for position in errors:
            mag[position] = rng.randint(0, 3)
    if rng.random() < 0.2:
        # many equal magnitudes, so that ties go to the lower position
        low = rng.randint(0, 1)
        for position in rng.sample(range(rowcode.POSITIONS), rng.randint(4, 40)):
            mag[position] = low
    hd = sent ^ rowcode.mask(errors)
    return sent, hd, mag


# Cases every run must contain. Level 1 always has valid candidates: the
# eight patterns that leave y with odd parity decode to one position or to
# position 127 alone.
REQUIRED = (
    ["no valid candidate at level 2", "no valid candidate at level 3", "choice best", "choice second",
     "choice neither"]
    + [f"{case} at level {level}" for level in LEVELS
       for case in ("best with flipped LRB", "best with algebraic position", "metric tie between labels",
                    "metric wrap", "LRB tie to a higher position")]
)


def hexline(value, digits):
    return f"{value:0{digits}x}"


def pack_report(report):
    return ((int(report.best_valid) << 25) | (report.best_label << 17)
            | (int(report.second_valid) << 16) | (report.second_label << 8) | report.reliability)


def pack_egress(hd, choice, report):
    if choice == outer.CHOICE_BEST:
        flips = report.best_flips
    elif choice == outer.CHOICE_SECOND:
        flips = report.second_flips
    else:
        flips = []
    kept = int(choice == outer.CHOICE_NEITHER)
    packed = 0
    for index, position in enumerate(sorted(flips)):
        packed |= position << (7 * index)
    return (hd << 53) | (kept << 52) | (len(flips) << 49) | packed


def pack_context(context):
    """Lane inputs as the issue registers hold them, 216 bits."""
    fields = ((context.syn1, 7), (context.syn3, 7), (context.syn5, 7), (context.syn7, 7), (context.xres, 3),
              (context.par, 1), (context.lrb_pos, 28), (context.lrb_c1, 28), (context.lrb_c3, 28),
              (context.lrb_c5, 28), (context.lrb_c7, 28), (context.lrb_cx, 12), (context.lrb_w, 32))
    packed = 0
    for value, width in fields:
        packed = (packed << width) | value
    return packed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--partition", type=int, required=True)
    parser.add_argument("--codewords", type=int, default=8)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--eco", action="store_true", help="list rule of the late ECO")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    part = args.partition
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    weights_lines = []
    fill_lines = []
    label_lines = []
    report_lines = []
    context_lines = []
    magnitude_lines = []
    egress_lines = []
    counts = {}

    def count(name, amount=1):
        counts[name] = counts.get(name, 0) + amount

    kinds = [kind for kind, share in ROW_KINDS for _ in range(share)]

    for n in range(args.codewords):
        weights = WEIGHT_SETS[n] if n < len(WEIGHT_SETS) else tuple(rng.randrange(256) for _ in range(4))
        weights_lines.append(hexline(sum(w << (8 * k) for k, w in enumerate(weights)), 8))

        rows = [received_row(rng, rng.choice(kinds)) for _ in range(ROWS)]
        for sent, hd, mag in rows:
            planes = [hd, sum((m & 1) << j for j, m in enumerate(mag)),
                      sum((m >> 1) << j for j, m in enumerate(mag))]
            for half in range(2):
                beat = 0
                for plane, value in enumerate(planes):
                    beat |= ((value >> (64 * half)) & ((1 << 64) - 1)) << (64 * plane)
                fill_lines.append(hexline(beat, 48))

        keys = {1: [0] * ROWS, 2: [0] * ROWS}
        for level in LEVELS:
            reports = [row.decode_row(hd, mag, level, keys[1][q], keys[2][q], weights, args.eco)
                       for (sent, hd, mag), q in zip(rows, range(ROWS))]

            # corrected labels: the sent row's, with a few rows left wrong
            labels = []
            for q, (sent, hd, mag) in enumerate(rows):
                label = rowcode.labels(sent)[level - 1]
                if rng.random() < 0.06:
                    label = rng.randrange(256)
                    count(f"wrong label at level {level}")
                labels.append(label)
            choices = [outer.choose(labels[q], r.best_label, r.best_valid, r.second_label, r.second_valid)
                       for q, r in enumerate(reports)]

            for q, (sent, hd, mag) in enumerate(rows):
                context = row.row_context(hd, mag, level, keys[1][q], keys[2][q], weights)
                context_lines.append(hexline(pack_context(context), 54))
                magnitude_lines.append(hexline(context.mag_row, 64))

            for q, r in enumerate(reports):
                report_lines.append(hexline(pack_report(r), 7))
                if not r.best_valid:
                    count(f"no valid candidate at level {level}")
                elif not r.second_valid:
                    count(f"best only at level {level}")
                if r.best_pattern:
                    count(f"best with flipped LRB at level {level}")
                if r.best_valid and any(p not in r.lrb for p in r.best_flips):
                    count(f"best with algebraic position at level {level}")
                valid = [c for c in r.candidates if c.ok]
                if any(a.metric == b.metric and a.label != b.label for a in valid for b in valid):
                    count(f"metric tie between labels at level {level}")
                if any(sum(c.flip_weights) > 255 for c in valid):
                    count(f"metric wrap at level {level}")
                mags = rows[q][2]
                if sum(m <= mags[r.lrb[3]] for m in mags) > 4:
                    count(f"LRB tie to a higher position at level {level}")

            for g in range(BEATS):
                label_word = 0
                choice_word = 0
                for k in range(8):
                    if k == part:
                        label, choice = labels[2 * g], choices[2 * g]
                    elif k == part + 4:
                        label, choice = labels[2 * g + 1], choices[2 * g + 1]
                    else:
                        label, choice = rng.randrange(256), rng.randrange(4)
                    label_word |= label << (8 * k)
                    choice_word |= choice << (2 * k)
                label_lines.append(hexline((label_word << 16) | choice_word, 20))

            if level < 3:
                keys[level] = labels
            else:
                for q, (sent, hd, mag) in enumerate(rows):
                    egress_lines.append(hexline(pack_egress(hd, choices[q], reports[q]), 46))
                    count(f"choice {('neither', 'best', 'second', 'other')[choices[q]]}")

    for name, lines in (("weights", weights_lines), ("fill", fill_lines), ("labels", label_lines),
                        ("reports", report_lines), ("contexts", context_lines),
                        ("magnitudes", magnitude_lines),
                        ("egress", egress_lines)):
        (out / f"{name}.hex").write_text("\n".join(lines) + "\n")

    for name in sorted(counts):
        print(f"COVER {name}: {counts[name]}")
    missing = [name for name in REQUIRED if counts.get(name, 0) == 0]
    if missing:
        sys.exit(f"seed {args.seed} covers none of: {', '.join(missing)}")


if __name__ == "__main__":
    main()
