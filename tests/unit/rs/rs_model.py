#!/usr/bin/env python3

import argparse
import itertools
import os
import random

POLYNOMIAL = 0x409
EXPONENT = [1]
for _ in range(1022):
    value = EXPONENT[-1] << 1
    if value & 0x400:
        value ^= POLYNOMIAL
    EXPONENT.append(value)
LOGARITHM = {value: power for power, value in enumerate(EXPONENT)}
assert len(LOGARITHM) == 1023

# power of x for each line symbol
LINE_POWER = [29 - k for k in range(13)] + [3, 2] + [31 - k for k in range(15, 28)] + [1, 0]
DATA_LINES = list(range(13)) + list(range(15, 28))
PARITY_LINES = [13, 14, 28, 29]
POWER_LINE = {power: line for line, power in enumerate(LINE_POWER)}

KINDS = {
    0: "clean",
    1: "one error",
    2: "lone parity error",
    3: "two data errors",
    4: "data and parity error",
    5: "two parity errors",
    6: "burst across bit 150",
    7: "three errors",
    8: "three errors, built to miscorrect",
    9: "chosen syndromes",
    10: "four or more errors",
}


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXPONENT[(LOGARITHM[a] + LOGARITHM[b]) % 1023]


def divide(a, b):
    if a == 0:
        return 0
    return EXPONENT[(LOGARITHM[a] - LOGARITHM[b]) % 1023]


def alpha(power):
    return EXPONENT[power % 1023]


def symbols_of(bits, count):
    return [(bits >> (10 * k)) & 0x3FF for k in range(count)]


def bits_of(symbols):
    bits = 0
    for k, symbol in enumerate(symbols):
        bits |= symbol << (10 * k)
    return bits


def evaluate(line_symbols, point_power):
    total = 0
    for line, symbol in enumerate(line_symbols):
        total ^= multiply(symbol, alpha(point_power * LINE_POWER[line]))
    return total


def encode(data):
    """data is 260 bits, d_0 in bits 9..0; returns the 300-bit codeword."""
    data_symbols = symbols_of(data, 26)
    line = [0] * 30
    for j, symbol in enumerate(data_symbols):
        line[DATA_LINES[j]] = symbol
    # long division of d(x) x^0 by g(x), coefficients highest power first
    generator = [1]
    for root in range(4):
        product = [0] * (len(generator) + 1)
        for k, coefficient in enumerate(generator):
            product[k] ^= coefficient
            product[k + 1] ^= multiply(coefficient, alpha(root))
        generator = product
    remainder = [0] * 30
    for j, symbol in enumerate(data_symbols):
        remainder[j] = symbol
    for k in range(26):
        factor = remainder[k]
        if factor:
            for m in range(5):
                remainder[k + m] ^= multiply(factor, generator[m])
    for power in range(4):
        line[POWER_LINE[power]] = remainder[29 - power]
    codeword = bits_of(line)
    assert all(evaluate(line, i) == 0 for i in range(4))
    return codeword


def data_of(codeword):
    return (codeword & ((1 << 130) - 1)) | (((codeword >> 150) & ((1 << 130) - 1)) << 130)


# A bounded-distance search over every pattern of one or two symbol errors,
# which shares no step with the Peterson, Chien and Forney hardware.
def decode(received):
    """Returns (data, uncorrectable, corrected) as the decoder must give them."""
    line = symbols_of(received, 30)
    syndrome = [evaluate(line, i) for i in range(4)]
    if not any(syndrome):
        return data_of(received), 0, 0
    for power in range(30):
        value = syndrome[0]
        if value and all(syndrome[i] == multiply(value, alpha(i * power)) for i in range(4)):
            line[POWER_LINE[power]] ^= value
            return data_of(bits_of(line)), 0, 1
    for first, second in itertools.combinations(range(30), 2):
        x1 = alpha(first)
        x2 = alpha(second)
        value_2 = divide(syndrome[1] ^ multiply(syndrome[0], x1), x1 ^ x2)
        value_1 = syndrome[0] ^ value_2
        if value_1 == 0 or value_2 == 0:
            continue
        if all(syndrome[i] == multiply(value_1, alpha(i * first)) ^ multiply(value_2, alpha(i * second)) for i in (2, 3)):
            line[POWER_LINE[first]] ^= value_1
            line[POWER_LINE[second]] ^= value_2
            return data_of(bits_of(line)), 0, 2
    return data_of(received), 1, 0


def error_pattern(lines_and_values):
    line = [0] * 30
    for position, value in lines_and_values:
        line[position] ^= value
    return bits_of(line)


def random_value(rng):
    return rng.randrange(1, 1024)


def weight_five_codeword(rng, lines):
    """A codeword of weight 5 on the given line symbols (MDS, so one exists)."""
    powers = [LINE_POWER[line] for line in lines]
    # solve sum v_k alpha^(i p_k) = 0 for i = 0..3 with v_4 = 1
    matrix = [[alpha(i * powers[k]) for k in range(4)] + [alpha(i * powers[4])] for i in range(4)]
    for column in range(4):
        pivot = next(r for r in range(column, 4) if matrix[r][column])
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        scale = divide(1, matrix[column][column])
        matrix[column] = [multiply(x, scale) for x in matrix[column]]
        for r in range(4):
            if r != column and matrix[r][column]:
                factor = matrix[r][column]
                matrix[r] = [x ^ multiply(factor, y) for x, y in zip(matrix[r], matrix[column])]
    scale = random_value(rng)
    values = [multiply(matrix[k][4], scale) for k in range(4)] + [scale]
    return list(zip(lines, values))


def parity_error_for_syndrome(target):
    """An error on the four parity symbols only that gives the chosen syndromes."""
    powers = [0, 1, 2, 3]
    matrix = [[alpha(i * p) for p in powers] + [target[i]] for i in range(4)]
    for column in range(4):
        pivot = next(r for r in range(column, 4) if matrix[r][column])
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        scale = divide(1, matrix[column][column])
        matrix[column] = [multiply(x, scale) for x in matrix[column]]
        for r in range(4):
            if r != column and matrix[r][column]:
                factor = matrix[r][column]
                matrix[r] = [x ^ multiply(factor, y) for x, y in zip(matrix[r], matrix[column])]
    return error_pattern((POWER_LINE[p], matrix[k][4]) for k, p in enumerate(powers))


def build_cases(rng, three_error_count):
    cases = []

    def add(kind, error, data=None):
        if data is None:
            data = rng.getrandbits(260)
        cases.append((kind, data, error))

    add(0, 0, 0)
    add(0, 0, (1 << 260) - 1)
    for _ in range(30):
        add(0, 0)

    # every line symbol, with a random, an all-ones, a one-bit and a top-bit value
    for line in range(30):
        for value in (random_value(rng), 0x3FF, 1 << rng.randrange(10), 0x200):
            add(1, error_pattern([(line, value)]))

    for line in PARITY_LINES:
        for _ in range(5):
            add(2, error_pattern([(line, random_value(rng))]))

    for index in range(200):
        first, second = rng.sample(DATA_LINES, 2)
        value = random_value(rng)
        # equal values give S0 = 0
        other = value if index % 5 == 0 else random_value(rng)
        add(3, error_pattern([(first, value), (second, other)]))

    for line in PARITY_LINES:
        for data_line in DATA_LINES:
            add(4, error_pattern([(data_line, random_value(rng)), (line, random_value(rng))]))

    for first, second in itertools.combinations(PARITY_LINES, 2):
        for _ in range(5):
            add(5, error_pattern([(first, random_value(rng)), (second, random_value(rng))]))

    # bit errors within bits 145..155 that reach both packets
    add(6, ((1 << 11) - 1) << 145)
    for _ in range(99):
        start = rng.randrange(145, 150)
        end = rng.randrange(150, 156)
        burst = ((1 << (end - start + 1)) - 1) << start
        add(6, burst & (rng.getrandbits(300) | (1 << start) | (1 << end)))

    for _ in range(three_error_count):
        lines = rng.sample(range(30), 3)
        add(7, error_pattern((line, random_value(rng)) for line in lines))

    # three symbols of a weight-5 codeword land within two of another codeword
    for _ in range(20):
        lines = rng.sample(range(30), 5)
        add(8, error_pattern(weight_five_codeword(rng, lines)[:3]))

    for target in ([0, 0, 0, 1], [0, 0, 1, 0], [0, 1, 0, 0], [1, 0, 0, 0],
                   [0, 0, 1, 1], [0, 1, 1, 0], [1, 1, 0, 0], [1, 0, 0, 1]):
        for _ in range(4):
            add(9, parity_error_for_syndrome([random_value(rng) if t else 0 for t in target]))
    for _ in range(20):
        add(9, parity_error_for_syndrome([rng.randrange(1024) for _ in range(4)]))
    # S0, S1, S2 fit one error in range, S3 does not
    for power in range(0, 30, 3):
        value = random_value(rng)
        x = alpha(power)
        wrong = multiply(value, alpha(3 * power)) ^ random_value(rng)
        add(9, parity_error_for_syndrome([value, multiply(value, x), multiply(value, multiply(x, x)), wrong]))

    for _ in range(100):
        lines = rng.sample(range(30), rng.randrange(4, 31))
        add(10, error_pattern((line, random_value(rng)) for line in lines))

    return cases


def write_vectors(path, cases):
    width = 283
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (width, len(cases)))
        for kind, data, error in cases:
            codeword = encode(data)
            expected, uncorrectable, corrected = decode(codeword ^ error)
            result = (kind << 264) | (uncorrectable << 262) | (corrected << 260) | expected
            word = (result << 860) | (error << 560) | (codeword << 260) | data
            handle.write("%0*x\n" % (width, word))


def three_error_statistics(rng, count):
    flagged = 0
    for _ in range(count):
        lines = rng.sample(range(30), 3)
        error = error_pattern((line, random_value(rng)) for line in lines)
        if decode(error)[1]:
            flagged += 1
    return flagged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "..", "cases", "rs"))
    parser.add_argument("--seed", type=int, default=30)
    parser.add_argument("--three-errors", type=int, default=800)
    parser.add_argument("--statistics", type=int, default=0,
                        help="also decode this many random three-symbol errors and print the share flagged")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cases = build_cases(rng, arguments.three_errors)
    os.makedirs(arguments.out, exist_ok=True)
    write_vectors(os.path.join(arguments.out, "rs_vectors.hex"), cases)
    counts = {}
    for kind, _, _ in cases:
        counts[kind] = counts.get(kind, 0) + 1
    for kind in sorted(counts):
        print("%-36s %5d" % (KINDS[kind], counts[kind]))
    print("%-36s %5d" % ("total", len(cases)))

    if arguments.statistics:
        flagged = three_error_statistics(random.Random(arguments.seed + 1), arguments.statistics)
        print("three errors flagged %d of %d (%.4f%%)" % (flagged, arguments.statistics,
                                                       100.0 * flagged / arguments.statistics))


if __name__ == "__main__":
    main()
