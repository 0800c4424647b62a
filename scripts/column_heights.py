#!/usr/bin/env python3
"""Column heights of the lane multiplier trees"""

import random
import sys

LANE = 64
SUM = 128

# Rows of each tree held in R3, between E2 and E3
ROWS_AT_R3 = 4

# Modes as (element width, dot)
MODES = [(64, 0), (32, 0), (16, 0), (8, 0), (16, 1), (8, 1)]


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def extend(value, width, signed, to):
    if signed and value >> (width - 1):
        value -= 1 << width
    return value % (1 << to)


def booth_digit(b, i, width, signed):
    # Bits above the element are its sign (signed) or zero (unsigned)
    def bit(n):
        if n < 0:
            return 0
        if n >= width:
            return (b >> (width - 1)) & 1 if signed else 0
        return (b >> n) & 1
    return -2 * bit(2 * i + 1) + bit(2 * i) + bit(2 * i - 1)


def regions(width, dot):
    # Column range of each element's sum, and the element's base column
    count = LANE // width
    if not dot:
        return [(2 * width * k, 2 * width) for k in range(count)]
    group = 2 * 4 * width
    return [(group * (k // 4), group) for k in range(count)]


def tree_of(width, k, digit):
    return (width * k + 2 * min(digit, width // 2 - 1)) // (LANE // 2)


def bit_matrix(width, dot, signed, a, b):
    """Bits as (tree, column, value), and the constant row.

    The low tree (0) takes the digits of B[31:0], the high tree (1) the rest.
    """
    bits = []
    constant = {}
    digits = width // 2 + (0 if signed else 1)
    for k, (base, size) in enumerate(regions(width, dot)):
        ea = field(a, width * k, width)
        eb = field(b, width * k, width)
        row_width = width + 2
        magnitude_mask = (1 << row_width) - 1
        for d in range(digits):
            tree = tree_of(width, k, d)
            column = base + 2 * d
            if d == width // 2:
                # Unsigned top digit: zero or A at weight 2^W, never negative
                value = ea if (eb >> (width - 1)) & 1 else 0
                for j in range(width):
                    if column + j < base + size:
                        bits.append((tree, column + j, (value >> j) & 1))
                continue
            digit = booth_digit(eb, d, width, signed)
            multiplicand = extend(ea, width, signed, row_width)
            magnitude = (multiplicand * abs(digit)) & magnitude_mask
            negative = 1 if digit < 0 else 0
            row = magnitude ^ (magnitude_mask if negative else 0)

            # Invert the row sign and move -2^(W+1) into the constant row
            row ^= 1 << (width + 1)
            offset = column - base
            constant[base] = (constant.get(base, 0) - (1 << (width + 1 + offset))) % (1 << size)
            for j in range(row_width):
                if column + j < base + size:
                    bits.append((tree, column + j, (row >> j) & 1))
            bits.append((tree, column, negative))
    return bits, constant


def expected_sum(width, dot, signed, a, b):
    """The lane's 128 sum bits as the specification defines them."""
    products = [extend(field(a, width * k, width), width, signed, SUM) *
                extend(field(b, width * k, width), width, signed, SUM)
                for k in range(LANE // width)]
    if not dot:
        return sum((p % (1 << 2 * width)) << (2 * width * k) for k, p in enumerate(products))
    if width == 16:
        return sum(products) % (1 << SUM)
    return sum((sum(products[4 * g:4 * g + 4]) % (1 << 64)) << (64 * g) for g in range(2))


def check_mode(width, dot, signed, trials):
    # Sum the bit matrix for extreme and random operands against the products
    extremes = [0, 1, (1 << LANE) - 1, 0x8000000000000000, 0x7FFFFFFFFFFFFFFF,
                0x8080808080808080, 0x5555555555555555, 0xAAAAAAAAAAAAAAAA]
    rng = random.Random(width * 4 + dot * 2 + signed)
    cases = [(x, y) for x in extremes for y in extremes]
    cases += [(rng.getrandbits(LANE), rng.getrandbits(LANE)) for _ in range(trials)]
    for a, b in cases:
        bits, constant = bit_matrix(width, dot, signed, a, b)
        got = 0
        for base, size in set(regions(width, dot)):
            total = constant.get(base, 0)
            total += sum(v << (col - base) for _, col, v in bits if base <= col < base + size)
            got |= (total % (1 << size)) << base
        if got != expected_sum(width, dot, signed, a, b):
            raise SystemExit(f"bit matrix wrong: fmt {width} dot {dot} sgn {signed} "
                             f"a={a:#x} b={b:#x}")


def dadda_levels(height, rows):
    # Full-adder levels that take a column of this height down to the given rows
    limits = [rows]
    while limits[-1] < height:
        limits.append(limits[-1] * 3 // 2)
    return len(limits) - 1


def heights(width, dot, signed):
    bits, constant = bit_matrix(width, dot, signed, 0, 0)
    tree_height = [[0] * SUM, [0] * SUM]
    for tree, column, _ in bits:
        tree_height[tree][column] += 1
    constant_row = 0
    for base, value in constant.items():
        constant_row |= value << base

    # Merge inputs: both trees at their R3 rows, the C row and the constant row
    merge = [min(ROWS_AT_R3, tree_height[0][j]) + min(ROWS_AT_R3, tree_height[1][j]) + 1
             + ((constant_row >> j) & 1) for j in range(SUM)]
    return tree_height, merge


def tallest(column_heights):
    top = max(column_heights)
    return top, column_heights.index(top)


def main():
    trials = int(sys.argv[1]) if len(sys.argv) > 1 else 200
    rows = []
    for width, dot in MODES:
        for signed in (1, 0):
            print(f"checking fmt {width} dot {dot} sgn {signed}", file=sys.stderr)
            check_mode(width, dot, signed, trials)
            tree_height, merge = heights(width, dot, signed)
            low, column = tallest(tree_height[0])
            high = max(tree_height[1])
            rows.append((width, dot, signed, low, high, column,
                         dadda_levels(max(low, high), ROWS_AT_R3), max(merge),
                         dadda_levels(max(merge), 2)))

    # Print the table in reStructuredText
    header = ("fmt", "dot", "sgn", "low tree", "high tree", "column", "E2 levels",
              "merge", "E3 levels")
    table = [header] + [tuple(str(x) for x in row) for row in rows]
    widths = [max(len(r[i]) for r in table) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(x.ljust(w) for x, w in zip(row, widths)).rstrip())
    print(rule)
    print(f"tallest column {max(max(r[3], r[4]) for r in rows)}, E2 {max(r[6] for r in rows)} levels "
          f"to {ROWS_AT_R3} rows, E3 {max(r[8] for r in rows)} levels", file=sys.stderr)


if __name__ == "__main__":
    main()
