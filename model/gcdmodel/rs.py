"""Shortened RS codes of length 128 over GF(2^8), roots beta^1 .. beta^(n-k)."""

from .gf import LABEL_FIELD as F

LENGTH = 128


def syndromes(word, redundancy):
    """T_s for s = 1 .. n-k."""
    result = []
    for s in range(1, redundancy + 1):
        total = 0
        for position, symbol in enumerate(word):
            if symbol:
                total ^= F.mul(symbol, F.alpha(position * s))
        result.append(total)
    return result


def is_codeword(word, redundancy):
    return not any(syndromes(word, redundancy))


# polynomials: coefficient lists, lowest power first

def _trim(poly):
    while len(poly) > 1 and poly[-1] == 0:
        poly = poly[:-1]
    return poly


def _degree(poly):
    poly = _trim(poly)
    return -1 if poly == [0] else len(poly) - 1


def _add(a, b):
    if len(a) < len(b):
        a, b = b, a
    total = list(a)
    for index, value in enumerate(b):
        total[index] ^= value
    return _trim(total)


def _mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x:
            for j, y in enumerate(b):
                product[i + j] ^= F.mul(x, y)
    return _trim(product)


def _divmod(a, b):
    a = _trim(list(a))
    b = _trim(b)
    quotient = [0] * max(1, len(a) - len(b) + 1)
    while _degree(a) >= _degree(b):
        shift = len(a) - len(b)
        factor = F.div(a[-1], b[-1])
        quotient[shift] = factor
        a = _add(a, [0] * shift + [F.mul(factor, value) for value in b])
    return _trim(quotient), a


def _evaluate(poly, x):
    total = 0
    for coefficient in reversed(poly):
        total = F.mul(total, x) ^ coefficient
    return total


def _derivative(poly):
    # characteristic 2: only odd powers survive
    return _trim([poly[i] if i % 2 else 0 for i in range(1, len(poly))] or [0])


def encode(message, redundancy):
    """Systematic codeword: parity at positions 0 .. n-k-1, message above."""
    generator = [1]
    for s in range(1, redundancy + 1):
        generator = _mul(generator, [F.alpha(s), 1])
    shifted = [0] * redundancy + list(message)
    _, remainder = _divmod(shifted, generator)
    parity = remainder + [0] * (redundancy - len(remainder))
    return parity[:redundancy] + list(message)


def decode(received, erasures, redundancy):
    """Nearest codeword with 2e + f <= n-k, or None.

    We solve the key equation with Euclid's algorithm on the erasure-folded
    syndromes and then check the result against the definition, so a
    decoding that does not meet the rule is never reported as success.
    """
    erasures = sorted(set(erasures))
    syndrome = syndromes(received, redundancy)
    if not any(syndrome):
        return list(received)
    if len(erasures) > redundancy:
        return None

    # erasure locator and folded syndromes
    erasure_locator = [1]
    for position in erasures:
        erasure_locator = _mul(erasure_locator, [1, F.alpha(position)])
    folded = _mul(erasure_locator, syndrome)[:redundancy]

    # Euclid on x^(n-k) and the folded syndromes
    previous_remainder = [0] * redundancy + [1]
    remainder = _trim(folded + [0])
    previous_factor = [0]
    factor = [1]
    while 2 * _degree(remainder) >= redundancy + len(erasures):
        quotient, next_remainder = _divmod(previous_remainder, remainder)
        next_factor = _add(previous_factor, _mul(quotient, factor))
        previous_remainder, remainder = remainder, next_remainder
        previous_factor, factor = factor, next_factor
    locator = _mul(factor, erasure_locator)

    # roots among the 128 positions
    positions = [r for r in range(LENGTH) if _evaluate(locator, F.alpha(-r)) == 0]
    if _degree(locator) < 1 or len(positions) != _degree(locator):
        return None

    # Forney values, first root beta^1
    evaluator = _mul(syndrome, locator)[:redundancy]
    slope = _derivative(locator)
    corrected = list(received)
    for position in positions:
        inverse = F.alpha(-position)
        denominator = _evaluate(slope, inverse)
        if denominator == 0:
            return None
        corrected[position] ^= F.div(_evaluate(evaluator, inverse), denominator)

    errors = sum(1 for r in range(LENGTH) if corrected[r] != received[r] and r not in erasures)
    if 2 * errors + len(erasures) > redundancy or not is_codeword(corrected, redundancy):
        return None
    return corrected
