#!/usr/bin/env python3

import argparse
import os
import random
import sys

POSITIONS = 192
FIRST_ROOT = 247
SLOTS = 4
DIRECT = 0xF

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _exponent in range(255):
    EXP[_exponent] = _value
    LOG[_value] = _exponent
    _value <<= 1
    if _value & 0x100:
        _value ^= 0x11D
for _exponent in range(255, 512):
    EXP[_exponent] = EXP[_exponent - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def power(exponent):
    return EXP[exponent % 255]


def inverse(a):
    return 0 if a == 0 else EXP[(255 - LOG[a]) % 255]


def evaluate(coefficients, x):
    result = 0
    x_power = 1
    for coefficient in coefficients:
        result ^= mul(coefficient, x_power)
        x_power = mul(x_power, x)
    return result


def syndromes(errors):
    result = [0] * 8
    for position, value in errors:
        exponent = 191 - position
        for index in range(8):
            result[index] ^= mul(value, power(exponent * (index + FIRST_ROOT)))
    return result


def ribm(syndrome_list):
    delta = list(syndrome_list) + [0, 0, 0, 0, 1]
    theta = list(delta)
    gamma = 1
    order = 0
    for _ in range(8):
        above = delta[1:] + [0]
        first = delta[0]
        delta_next = [mul(gamma, above[i]) ^ mul(first, theta[i]) for i in range(13)]
        if first != 0 and order >= 0:
            theta = above
            gamma = first
            order = -order - 1
        else:
            order += 1
        delta = delta_next
    return delta[4:9], delta[0:4]


def chien_forney(locator, evaluator):
    degree = 0
    for index in range(1, 5):
        if locator[index]:
            degree = index
    roots = 0
    positions = []
    values = []
    for position in range(POSITIONS):
        x_inverse = power(-(191 - position))
        if evaluate(locator, x_inverse) != 0:
            continue
        roots += 1
        if len(positions) < SLOTS:
            odd = mul(locator[1], x_inverse) ^ mul(locator[3], mul(x_inverse, mul(x_inverse, x_inverse)))
            positions.append(position)
            values.append(mul(evaluate(evaluator, x_inverse), inverse(odd)))
    return degree, min(roots, 7), positions, values


def pack(values, count):
    word = 0
    for index, value in enumerate(values[:count]):
        word |= value << (8 * index)
    return word


def polynomial_from_roots(positions, scale):
    coefficients = [scale]
    for position in positions:
        x = power(191 - position)
        shifted = [0] + coefficients
        coefficients = [c ^ mul(x, s) for c, s in zip(coefficients + [0], shifted)]
    return (coefficients + [0] * 5)[:5]


def error_cases(rng, count):
    cases = []
    # clusters inside one block and across block edges of every width
    for start in (0, 20, 23, 24, 27, 30, 31, 32, 60, 95, 96, 150, 160, 168, 186, 188):
        for size in range(1, 7):
            positions = [p for p in range(start, start + size) if p < POSITIONS]
            cases.append([(p, rng.randint(1, 255)) for p in positions])
    cases.append([(0, 1), (191, 255)])
    cases.append([(191, 1)])
    cases.append([(p, 0x80) for p in (0, 64, 128, 191)])
    for index in range(count):
        size = index % 7
        positions = rng.sample(range(POSITIONS), size)
        cases.append([(p, rng.randint(1, 255)) for p in positions])
    return cases


def direct_cases(rng, count):
    cases = [
        ([0] * 5, [0] * 4),
        ([0] * 5, [rng.randint(0, 255) for _ in range(4)]),
        ([1, 0, 0, 0, 0], [0] * 4),
        ([0, 0, 0, 0, 7], [3, 0, 0, 0]),
    ]
    # roots past position 191 must not be counted
    for extra in range(8):
        real = rng.sample(range(POSITIONS), rng.randint(0, 3))
        phantom = [POSITIONS + rng.randint(0, 31)]
        locator = polynomial_from_roots(real + phantom, rng.randint(1, 255))
        cases.append((locator, [rng.randint(0, 255) for _ in range(4)]))
    for index in range(count):
        if index % 3 == 0:
            locator = [rng.randint(0, 255) for _ in range(5)]
        else:
            roots = rng.sample(range(POSITIONS), rng.randint(0, 4))
            locator = polynomial_from_roots(roots, rng.randint(1, 255))
            if index % 5 == 0:
                locator = [0] + locator[:4]
        cases.append((locator, [rng.randint(0, 255) for _ in range(4)]))
    return cases


def main():
    parser = argparse.ArgumentParser(description="Reference riBM, Chien search and Forney values for the unit benches.")
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=1400, help="random error patterns")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    solver_lines = []
    chien_lines = []
    mismatches = 0

    for errors in error_cases(rng, args.count):
        locator, evaluator = ribm(syndromes(errors))
        degree, roots, positions, values = chien_forney(locator, evaluator)
        errors = sorted(errors)
        if 1 <= len(errors) <= SLOTS:
            expected = ([p for p, _ in errors], [v for _, v in errors])
            if (positions, values) != expected or roots != len(errors) or degree != len(errors):
                mismatches += 1
        solver_lines.append(f"{pack(syndromes(errors), 8):016x} {pack(locator, 5):010x} {pack(evaluator, 4):08x}")
        listed = errors if len(errors) <= SLOTS else []
        chien_lines.append(
            f"{pack(locator, 5):010x} {pack(evaluator, 4):08x} {degree:x} {roots:x} "
            f"{pack(positions, SLOTS):08x} {pack(values, SLOTS):08x} {len(errors):x} "
            f"{pack([p for p, _ in listed], SLOTS):08x} {pack([v for _, v in listed], SLOTS):08x}")

    for locator, evaluator in direct_cases(rng, args.count // 4):
        degree, roots, positions, values = chien_forney(locator, evaluator)
        chien_lines.append(
            f"{pack(locator, 5):010x} {pack(evaluator, 4):08x} {degree:x} {roots:x} "
            f"{pack(positions, SLOTS):08x} {pack(values, SLOTS):08x} {DIRECT:x} 00000000 00000000")

    # The model itself must recover every pattern of up to four errors.
    if mismatches:
        print(f"golden: {mismatches} patterns of up to four errors not recovered by the model", file=sys.stderr)
        return 1

    # One codeword a line, hexadecimal fields. The injected errors are listed
    # only for patterns of up to four, and an error count of f marks a locator
    # made directly rather than by the solver.
    with open(os.path.join(args.out, "solver.vec"), "w") as handle:
        handle.write("\n".join(solver_lines) + "\n")
    with open(os.path.join(args.out, "chien.vec"), "w") as handle:
        handle.write("\n".join(chien_lines) + "\n")
    print(f"golden: {len(solver_lines)} solver and {len(chien_lines)} Chien vectors, seed {args.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
