#!/usr/bin/env python3
"""Derive the composite-field constants of aes_gcm_sbox and check them."""

import sys

AES_POLY = 0x11B
NIBBLE_POLY = 0x13  # x^4 + x + 1


def multiply8(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= AES_POLY
        b >>= 1
    return product


def multiply4(a, b):
    product = 0
    for bit in range(4):
        if (b >> bit) & 1:
            product ^= a
        a <<= 1
        if a & 0x10:
            a ^= NIBBLE_POLY
    return product


def inverse4(a):
    return next((b for b in range(16) if multiply4(a, b) == 1), 0)


def table_sbox(value):
    inverse = next((b for b in range(1, 256) if multiply8(value, b) == 1), 0)
    rotate = lambda x, n: ((x << n) | (x >> (8 - n))) & 0xFF
    return (inverse ^ rotate(inverse, 1) ^ rotate(inverse, 2) ^ rotate(inverse, 3)
            ^ rotate(inverse, 4) ^ 0x63)


def lambda_constant():
    # Y^2 + Y + lambda must have no root in GF(16)
    roots = {multiply4(t, t) ^ t for t in range(16)}
    return min(value for value in range(1, 16) if value not in roots)


def composite_multiply(a, b, lam):
    a1, a0, b1, b0 = a >> 4, a & 15, b >> 4, b & 15
    high = multiply4(a1, b1) ^ multiply4(a1, b0) ^ multiply4(a0, b1)
    low = multiply4(multiply4(a1, b1), lam) ^ multiply4(a0, b0)
    return (high << 4) | low


def composite_power(a, n, lam):
    result = 1
    for _ in range(n):
        result = composite_multiply(result, a, lam)
    return result


def composite_inverse(a, lam):
    a1, a0 = a >> 4, a & 15
    d = multiply4(multiply4(a1, a1), lam) ^ multiply4(a1, a0) ^ multiply4(a0, a0)
    d_inv = inverse4(d)
    return (multiply4(a1, d_inv) << 4) | multiply4(a0 ^ a1, d_inv)


def linear_part(value):
    rotate = lambda x, n: ((x << n) | (x >> (8 - n))) & 0xFF
    return value ^ rotate(value, 1) ^ rotate(value, 2) ^ rotate(value, 3) ^ rotate(value, 4)



def apply(rows, value):
    return sum((bin(rows[bit] & value).count("1") & 1) << bit for bit in range(8))


def rows_of(columns):
    return [sum(((columns[col] >> bit) & 1) << col for col in range(8)) for bit in range(8)]


def main():
    lam = lambda_constant()

    # Find a root of the AES polynomial in the composite field
    for beta in range(2, 256):
        power = [composite_power(beta, n, lam) for n in range(9)]
        if power[8] ^ power[4] ^ power[3] ^ power[1] ^ power[0] == 0:
            break
    else:
        raise SystemExit("no root of the AES polynomial found")
    to_composite = rows_of(power[:8])

    # Invert the basis change
    from_columns = [0] * 8
    for value in range(256):
        image = apply(to_composite, value)
        for bit in range(8):
            if image == 1 << bit:
                from_columns[bit] = value
    from_composite = rows_of([linear_part(column) for column in from_columns])

    failures = 0
    for value in range(256):
        image = apply(from_composite, composite_inverse(apply(to_composite, value), lam)) ^ 0x63
        if image != table_sbox(value):
            failures += 1
    print(f"lambda = 4'h{lam:x}")
    print("to composite rows (bit 0 first):", ", ".join(f"8'h{row:02x}" for row in to_composite))
    print("from composite rows with affine (bit 0 first):",
          ", ".join(f"8'h{row:02x}" for row in from_composite))
    print(f"{256 - failures} of 256 S-box values match the table")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
