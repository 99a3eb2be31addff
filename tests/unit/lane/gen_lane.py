#!/usr/bin/env python3
"""Stimulus and expected results for the Chase lane unit test."""

import argparse
import itertools
import random
import sys
from collections import Counter

# The reference below is written from the specification, section Row
# decoding: it decodes the flipped word y_t by a dictionary of all error sets
# and computes the candidate's checks from the candidate word itself.

FIELD_POLYNOMIAL = 0x89
POSITIONS = 128
PARITY_POSITION = 127
LEVELS = (1, 2, 3)

POWER = [1]
for _ in range(126):
    value = POWER[-1] << 1
    if value & 0x80:
        value ^= FIELD_POLYNOMIAL
    POWER.append(value)


def term(k, j):
    return 0 if j == PARITY_POSITION else POWER[(k * j) % 127]


# x-check masks M_1..M_3
CHECK_MASK = [sum(1 << j for j in range(127) if POWER[(9 * j) % 127] >> (m - 1) & 1) for m in (1, 2, 3)]


def byte_tables(k):
    return [[_syndrome_slow(value << (8 * index), k) for value in range(256)] for index in range(16)]


def _syndrome_slow(word, k):
    result = 0
    for j in range(127):
        if word >> j & 1:
            result ^= POWER[(k * j) % 127]
    return result


SYNDROME_TABLES = {k: byte_tables(k) for k in (1, 3, 5, 7)}


def syndrome(word, k):
    tables = SYNDROME_TABLES[k]
    result = 0
    for index in range(16):
        result ^= tables[index][word >> (8 * index) & 0xFF]
    return result


def parity(word):
    return word.bit_count() & 1


def x_check(word, m):
    return (word & CHECK_MASK[m - 1]).bit_count() & 1


def label(word, level):
    return x_check(word, level) << 7 | syndrome(word, 2 * level + 1)


def mask(positions):
    return sum(1 << j for j in positions)


# error-set dictionaries, keyed by (S1, S3, S5) up to the level
ERROR_SETS = {}


def error_sets(level):
    if level not in ERROR_SETS:
        keys = [tuple(term(k, j) for k in (1, 3, 5)[:level]) for j in range(127)]
        table = {}
        for size in range(level + 1):
            for subset in itertools.combinations(range(127), size):
                key = [0] * level
                for j in subset:
                    key = [a ^ b for a, b in zip(key, keys[j])]
                key = tuple(key)
                if key in table:
                    sys.exit(f"error sets not unique at level {level}: {table[key]} {subset}")
                table[key] = list(subset)
        ERROR_SETS[level] = table
    return ERROR_SETS[level]


def least_reliable(mag):
    return sorted(range(POSITIONS), key=lambda j: (mag[j], j))[:4]


def decode_pattern(hd, mag, level, k1, k2, weights, lrb, pattern):
    """Expected lane result and the reason for a rejection."""
    flipped = [lrb[k] for k in range(4) if pattern >> k & 1]
    y = hd ^ mask(flipped)

    errors = [syndrome(y, 1)]
    if level >= 2:
        errors.append(syndrome(y, 3) ^ (k1 & 0x7F))
    if level == 3:
        errors.append(syndrome(y, 5) ^ (k2 & 0x7F))
    found = error_sets(level).get(tuple(errors))
    if found is None:
        return {"ok": 0, "why": "no set"}
    positions = list(found)
    if (parity(y) ^ len(positions)) & 1:
        positions.append(PARITY_POSITION)
    if len(positions) > level:
        return {"ok": 0, "why": "size"}

    candidate = y ^ mask(positions)
    valid = True
    if level >= 2:
        valid &= x_check(candidate, 1) == k1 >> 7
    if level == 3:
        valid &= x_check(candidate, 2) == k2 >> 7

    slots = [0] * 7
    for k in range(4):
        if pattern >> k & 1 and lrb[k] not in positions:
            slots[k] = weights[mag[lrb[k]]]
    for m, j in enumerate(positions):
        if j not in flipped:
            slots[4 + m] = weights[mag[j]]

    # the slots add up to the metric over D = flips xor A
    differences = set(flipped) ^ set(positions)
    if sum(slots) != sum(weights[mag[j]] for j in differences):
        sys.exit("flip slots disagree with the metric")

    return {
        "ok": int(valid),
        "why": "ok" if valid else "x check",
        "label": label(candidate, level),
        "count": len(positions),
        "positions": positions,
        "slots": slots,
        "undone": len(set(flipped) & set(positions)),
        "zero": not any(errors),
    }


def pack(values, width):
    return sum(value << (width * index) for index, value in enumerate(values))


def lane_inputs(hd, mag, level, k1, k2, weights):
    lrb = least_reliable(mag)
    known1 = k1 if level >= 2 else 0
    known2 = k2 if level == 3 else 0
    return {
        "syn1": syndrome(hd, 1),
        "syn3": syndrome(hd, 3) ^ (known1 & 0x7F),
        "syn5": syndrome(hd, 5) ^ (known2 & 0x7F),
        "syn7": syndrome(hd, 7),
        "xres": (x_check(hd, 1) ^ known1 >> 7) | (x_check(hd, 2) ^ known2 >> 7) << 1 | x_check(hd, 3) << 2,
        "par": parity(hd),
        "lrb_pos": pack(lrb, 7),
        "lrb_c1": pack([term(1, j) for j in lrb], 7),
        "lrb_c3": pack([term(3, j) for j in lrb], 7),
        "lrb_c5": pack([term(5, j) for j in lrb], 7),
        "lrb_c7": pack([term(7, j) for j in lrb], 7),
        "lrb_cx": pack([0 if j == PARITY_POSITION else x_check(1 << j, 1) | x_check(1 << j, 2) << 1
                        | x_check(1 << j, 3) << 2 for j in lrb], 3),
        "lrb_w": pack([weights[mag[j]] for j in lrb], 8),
        "weight": pack(weights, 8),
        "mag_row": pack(mag, 2),
    }


# rows


def clean_row(rng):
    """A random word with S1 = 0 and P = 0, as every row is."""
    word = rng.getrandbits(POSITIONS)
    s1 = syndrome(word, 1)
    if s1:
        word ^= 1 << POWER.index(s1)
    if parity(word):
        word ^= 1 << PARITY_POSITION
    return word


def make_row(rng, kind):
    level = rng.choice(LEVELS)
    mag = [rng.choice((1, 2, 3, 3, 3)) for _ in range(POSITIONS)]
    if rng.random() < 0.5:
        weights = [rng.randrange(256) for _ in range(4)]
    else:
        weights = rng.choice(([1, 2, 4, 8], [0, 3, 9, 27], [255, 255, 255, 255], [0, 0, 0, 0], [7, 7, 90, 200]))

    if kind == "random":
        hd = rng.getrandbits(POSITIONS)
        mag = [rng.randrange(4) for _ in range(POSITIONS)]
        k1 = rng.randrange(256)
        k2 = rng.randrange(256)
        return hd, mag, level, k1, k2, weights

    sent = clean_row(rng)
    k1 = label(sent, 1)
    k2 = label(sent, 2)
    count = rng.choices(range(6), weights=(10, 20, 25, 25, 12, 8))[0]
    errors = set()
    while len(errors) < count:
        if rng.random() < 0.1:
            errors.add(PARITY_POSITION)
        else:
            errors.add(rng.randrange(POSITIONS))
    for j in errors:
        if rng.random() < 0.7:
            mag[j] = rng.choice((0, 0, 1))
    for _ in range(rng.randrange(4)):
        mag[rng.randrange(POSITIONS)] = 0
    if kind == "last" or rng.random() < 0.05:
        mag[PARITY_POSITION] = 0
    if kind == "mismatch":
        which = rng.randrange(4)
        if which == 0:
            k1 ^= 0x80
        elif which == 1:
            k2 ^= 0x80
        elif which == 2:
            k1 ^= 1 << rng.randrange(8)
        else:
            k2 ^= 1 << rng.randrange(8)
    return sent ^ mask(errors), mag, level, k1, k2, weights


ROW_KINDS = ("near", "near", "near", "near", "mismatch", "last", "random")


def check_model(model, row, inputs, results):
    """Differences between this reference and the project model."""
    hd, mag, level, k1, k2, weights = row
    context = model.row_context(hd, mag, level, k1, k2, weights)
    differences = []
    for name, value in inputs.items():
        if getattr(context, name) != value:
            differences.append(f"input {name}")
    report = model.decode_row(hd, mag, level, k1, k2, weights)
    for pattern, expected in enumerate(results):
        candidate = report.candidates[pattern]
        if int(candidate.ok) != expected["ok"]:
            differences.append(f"pattern {pattern} ok")
        elif expected["ok"]:
            same = (candidate.label == expected["label"] and candidate.count == expected["count"]
                    and list(candidate.positions) == expected["positions"]
                    and list(candidate.flip_weights) == expected["slots"])
            if not same:
                differences.append(f"pattern {pattern} fields")
    return differences


def write_row(out, inputs):
    out.write("R {:064x} {:07x} {:07x} {:07x} {:07x} {:07x} {:03x} {:08x} {:08x}\n".format(
        inputs["mag_row"], inputs["lrb_pos"], inputs["lrb_c1"], inputs["lrb_c3"], inputs["lrb_c5"],
        inputs["lrb_c7"], inputs["lrb_cx"], inputs["lrb_w"], inputs["weight"]))


def write_pattern(out, tag, pattern, level, inputs, expected):
    ok = expected["ok"]
    positions = expected.get("positions", []) if ok else []
    slots = expected.get("slots", [0] * 7) if ok else [0] * 7
    out.write("P {:02x} {:x} {:x} {:02x} {:02x} {:02x} {:02x} {:x} {:x} {:x} {:02x} {:x} {:06x} {:014x}\n".format(
        tag, pattern, level, inputs["syn1"], inputs["syn3"], inputs["syn5"], inputs["syn7"], inputs["xres"],
        inputs["par"], ok, expected.get("label", 0) if ok else 0, expected.get("count", 0) if ok else 0,
        pack(positions, 7), pack(slots, 8)))


def random_run(args, out, model):
    rng = random.Random(args.seed)
    cover = Counter()
    tag = 0
    rows = 0
    model_differences = 0
    while cover["patterns"] < args.patterns:
        kind = rng.choice(ROW_KINDS)
        row = make_row(rng, kind)
        hd, mag, level, k1, k2, weights = row
        lrb = least_reliable(mag)
        inputs = lane_inputs(*row)
        results = [decode_pattern(hd, mag, level, k1, k2, weights, lrb, t) for t in range(16)]
        if model is not None:
            differences = check_model(model, row, inputs, results)
            if differences:
                model_differences += 1
                if model_differences <= 10:
                    print(f"MODEL DIFFERS row {rows}: {differences[:4]}")
        write_row(out, inputs)
        for t in rng.sample(range(16), 16):
            expected = results[t]
            write_pattern(out, tag, t, level, inputs, expected)
            tag = (tag + 1) & 0xFF
            cover["patterns"] += 1
            cover[f"level {level}"] += 1
            cover[f"result {expected['why']}"] += 1
            if expected["ok"]:
                cover[f"ok level {level} |A|={expected['count']}"] += 1
                if PARITY_POSITION in expected["positions"]:
                    cover["ok with 127 in A"] += 1
                if expected["undone"]:
                    cover["ok with a flipped LRB in A"] += 1
                if expected["zero"]:
                    cover["ok with all error syndromes 0"] += 1
            if PARITY_POSITION in lrb and t >> lrb.index(PARITY_POSITION) & 1:
                cover["127 flipped as an LRB"] += 1
        rows += 1
        cover[f"row kind {kind}"] += 1
    cover["rows"] = rows
    if model is not None:
        cover["rows differing from the model"] = model_differences
    return cover


def sweep_run(args, out):
    """Every error syndrome at every level, pattern 0, against the error-set
    dictionaries alone (the lane contract's rule without a row)."""
    rng = random.Random(args.seed)
    mag = [rng.randrange(4) for _ in range(POSITIONS)]
    weights = [rng.randrange(256) for _ in range(4)]
    inputs = lane_inputs(0, mag, 1, 0, 0, weights)
    write_row(out, inputs)
    cover = Counter()
    tag = 0
    for level in LEVELS:
        table = error_sets(level)
        ranges = [range(128) if level > index else [0] for index in range(3)]
        for e1, e3, e5 in itertools.product(*ranges):
            # syndromes outside the key are free, and one of them is the label's
            e3 = e3 if level >= 2 else rng.randrange(128)
            e5 = e5 if level == 3 else rng.randrange(128)
            syn7 = rng.randrange(128)
            xres = rng.randrange(8)
            par = rng.randrange(2)
            found = table.get((e1, e3, e5)[:level])
            expected = {"ok": 0, "why": "no set"}
            if found is not None:
                positions = list(found)
                if (par ^ len(positions)) & 1:
                    positions.append(PARITY_POSITION)
                if len(positions) > level:
                    expected = {"ok": 0, "why": "size"}
                else:
                    checks = xres
                    for j in found:
                        checks ^= x_check(1 << j, 1) | x_check(1 << j, 2) << 1 | x_check(1 << j, 3) << 2
                    own = {1: e3, 2: e5, 3: syn7}[level]
                    for j in found:
                        own ^= term(2 * level + 1, j)
                    valid = (level < 2 or not checks & 1) and (level < 3 or not checks & 2)
                    expected = {"ok": int(valid), "why": "ok" if valid else "x check",
                                "label": (checks >> (level - 1) & 1) << 7 | own, "count": len(positions),
                                "positions": positions,
                                "slots": [0] * 4 + [weights[mag[j]] for j in positions] + [0] * (3 - len(positions))}
            values = dict(inputs, syn1=e1, syn3=e3, syn5=e5, syn7=syn7, xres=xres, par=par)
            write_pattern(out, tag, 0, level, values, expected)
            tag = (tag + 1) & 0xFF
            cover["patterns"] += 1
            cover[f"level {level} {expected['why']}"] += 1
    return cover


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=200000)
    parser.add_argument("--sweep", action="store_true", help="every error syndrome instead of random rows")
    parser.add_argument("--model", help="repository model folder to compare against")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    model = None
    if args.model and not args.sweep:
        sys.path.insert(0, args.model)
        from gcdmodel import row as model

    with open(args.out, "w") as out:
        cover = sweep_run(args, out) if args.sweep else random_run(args, out, model)
    for name in sorted(cover):
        print(f"COVER {name}: {cover[name]}")
    if cover.get("rows differing from the model"):
        print("FAIL reference and model differ")
        sys.exit(1)


if __name__ == "__main__":
    main()
