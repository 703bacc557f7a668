#!/usr/bin/env python3
# ============================================================================
# check_polynomial.py
# Proves the MISR feedback polynomial primitive over GF(2)
# ============================================================================
"""Check that a feedback polynomial over GF(2) is primitive.

By default the polynomial is read from MISR_POLYNOMIAL in acl_bist_pkg, the
one the slice's MISRs use. A polynomial f of degree n is primitive when it
is irreducible and x has order 2^n - 1 modulo f. Irreducibility is shown
with Rabin's test. The order is shown from the prime factors of 2^n - 1,
which are typed in for n = 128 and found by factoring for other degrees.
The script prints PASS and exits 0 only for a primitive polynomial.
"""

import argparse
import math
import pathlib
import random
import re
import sys

PACKAGE = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "slice" / "acl_bist_pkg.sv"

# 2^128 - 1 is the product of the Fermat numbers F0 to F6, and F5 and F6
# split as 641 * 6700417 and 274177 * 67280421310721.
FACTORS_2_128_MINUS_1 = (3, 5, 17, 257, 641, 65537, 274177, 6700417, 67280421310721)

# ----------------------------------------------------------------------------
# GF(2) polynomials as integers, bit i the coefficient of x^i
# ----------------------------------------------------------------------------


def degree(poly):
    return poly.bit_length() - 1


def poly_mod(value, modulus):
    modulus_degree = degree(modulus)
    while value and degree(value) >= modulus_degree:
        value ^= modulus << (degree(value) - modulus_degree)
    return value


def poly_mulmod(left, right, modulus):
    product = 0
    while right:
        if right & 1:
            product ^= left
        right >>= 1
        left <<= 1
        if degree(left) == degree(modulus):
            left ^= modulus
    return product


def poly_powmod(base, exponent, modulus):
    result = 1
    base = poly_mod(base, modulus)
    while exponent:
        if exponent & 1:
            result = poly_mulmod(result, base, modulus)
        base = poly_mulmod(base, base, modulus)
        exponent >>= 1
    return result


def poly_gcd(left, right):
    while right:
        left, right = right, poly_mod(left, right)
    return left


def x_to_2_to_the(k, modulus):
    """x^(2^k) mod modulus, by k squarings."""
    value = poly_mod(0b10, modulus)
    for _ in range(k):
        value = poly_mulmod(value, value, modulus)
    return value


# ----------------------------------------------------------------------------
# Integer factoring
# ----------------------------------------------------------------------------


def is_prime(number):
    if number < 2:
        return False
    small = (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37, 41)
    for prime in small:
        if number % prime == 0:
            return number == prime
    odd = number - 1
    twos = 0
    while odd % 2 == 0:
        odd //= 2
        twos += 1
    # These bases decide every number below 3.3e24 exactly.
    for base in small:
        value = pow(base, odd, number)
        if value in (1, number - 1):
            continue
        for _ in range(twos - 1):
            value = pow(value, 2, number)
            if value == number - 1:
                break
        else:
            return False
    if number >= 3_317_044_064_679_887_385_961_981:
        raise ValueError(f"{number} is beyond the exact Miller-Rabin range")
    return True


def pollard_rho(number):
    if number % 2 == 0:
        return 2
    generator = random.Random(number)
    while True:
        constant = generator.randrange(1, number)
        slow = fast = generator.randrange(2, number)
        divisor = 1
        while divisor == 1:
            slow = (slow * slow + constant) % number
            fast = (fast * fast + constant) % number
            fast = (fast * fast + constant) % number
            divisor = math.gcd(abs(slow - fast), number)
        if divisor != number:
            return divisor


def prime_factors(number):
    if number == 1:
        return set()
    if is_prime(number):
        return {number}
    divisor = pollard_rho(number)
    return prime_factors(divisor) | prime_factors(number // divisor)


def factors_of_order(n):
    order = (1 << n) - 1
    if n == 128:
        product = math.prod(FACTORS_2_128_MINUS_1)
        if product != order:
            raise ValueError("the typed factors of 2^128 - 1 do not multiply out")
        for factor in FACTORS_2_128_MINUS_1:
            if not is_prime(factor):
                raise ValueError(f"typed factor {factor} is not prime")
        return set(FACTORS_2_128_MINUS_1)
    return prime_factors(order)


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------


def is_irreducible(poly):
    """Rabin's test: x^(2^n) = x mod f, and gcd(x^(2^(n/p)) - x, f) = 1."""
    n = degree(poly)
    if x_to_2_to_the(n, poly) != poly_mod(0b10, poly):
        return False
    for prime in prime_factors(n):
        if poly_gcd(x_to_2_to_the(n // prime, poly) ^ 0b10, poly) != 1:
            return False
    return True


def has_full_order(poly):
    n = degree(poly)
    order = (1 << n) - 1
    for prime in factors_of_order(n):
        if poly_powmod(0b10, order // prime, poly) == 1:
            return False
    return True


def from_taps(text):
    poly = 0
    for tap in text.split(","):
        poly |= 1 << int(tap)
    return poly


def from_package(path):
    text = path.read_text()
    found = re.search(r"MISR_POLYNOMIAL\s*=\s*(\d+)'h([0-9a-fA-F_]+)", text)
    if not found:
        raise ValueError(f"no MISR_POLYNOMIAL in {path}")
    width = int(found.group(1))
    return (1 << width) | int(found.group(2).replace("_", ""), 16)


def describe(poly):
    taps = [bit for bit in range(degree(poly), -1, -1) if poly >> bit & 1]
    return " + ".join("1" if tap == 0 else "x" if tap == 1 else f"x^{tap}" for tap in taps)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", help="exponents of the polynomial, such as 128,7,2,1,0")
    parser.add_argument("--package", type=pathlib.Path, default=PACKAGE)
    args = parser.parse_args()

    try:
        poly = from_taps(args.taps) if args.taps else from_package(args.package)
        if degree(poly) < 2 or not poly & 1:
            print(f"FAIL {describe(poly)}: not a feedback polynomial")
            return 1
        if not is_irreducible(poly):
            print(f"FAIL {describe(poly)}: reducible")
            return 1
        if not has_full_order(poly):
            print(f"FAIL {describe(poly)}: irreducible, but x has order below 2^{degree(poly)} - 1")
            return 1
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"PASS {describe(poly)} is primitive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
