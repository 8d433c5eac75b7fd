#!/usr/bin/env python3
"""Check of the functional ECO patch's prover (flow/eco_func_patch.py: Aig, prove).

Pairs of functions that agree on the patch's 16,384 random values but differ where a rare term
holds (an AND of 24 inputs against 0, a 24-input comparator against another that differs in one
minterm) must not be proven equal; equal pairs in different forms (commuted, De Morgan, an
8-bit adder against its ripple form) must be. Exits non-zero on any other outcome, and if ABC
does not run.

With --random, pairs count as equal where they agree on the random values alone (the patch's
choice before the proof), and the check must fail.
"""

import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import eco_func_patch as patch  # noqa: E402


def random_prover(aig, pairs):
    """Indices of the pairs that agree on WIDTH random values of the inputs."""
    values = {0: 0}
    for name, literal in aig.inputs.items():
        values[literal >> 1] = random.Random(f"1:{name}").getrandbits(patch.WIDTH)
    for node, fanins in enumerate(aig.fanins):
        if fanins is not None:
            a, b = (values[lit >> 1] ^ (patch.MASK if lit & 1 else 0) for lit in fanins)
            values[node] = a & b

    def value(lit):
        return values[lit >> 1] ^ (patch.MASK if lit & 1 else 0)

    return {k for k, (x, y) in enumerate(pairs) if value(x) == value(y)}


def main():
    trust_random = "--random" in sys.argv[1:]
    aig = patch.Aig()
    inputs = [aig.input(f"x{k}") for k in range(24)]

    def conj_all(literals):
        result = 1
        for literal in literals:
            result = aig.conj(result, literal)
        return result

    def disj_all(literals):
        result = 0
        for literal in literals:
            result = aig.disj(result, literal)
        return result

    rare = conj_all(inputs)
    pattern = [random.Random(1).getrandbits(1) for _ in inputs]
    match = conj_all([literal ^ (1 - bit) for literal, bit in zip(inputs, pattern)])
    other = list(pattern)
    other[5] ^= 1
    match_other = conj_all([literal ^ (1 - bit) for literal, bit in zip(inputs, other)])
    a, b = inputs[:8], inputs[8:16]

    def add(x, y, ripple):
        carry = 0
        total = []
        for p, q in zip(x, y):
            total.append(aig.xor(aig.xor(p, q), carry))
            if ripple:
                carry = aig.disj(aig.conj(p, q), aig.conj(carry, aig.xor(p, q)))
            else:
                carry = aig.disj(aig.disj(aig.conj(p, q), aig.conj(p, carry)), aig.conj(q, carry))
        return total

    sum_ripple = add(a, b, True)
    sum_majority = add(b, a, False)
    different = [(rare, 0), (match, match_other), (aig.disj(inputs[0], rare), inputs[0] ^ 0)]
    # The last "different" pair is in fact equal (x0 | rare == x0): kept apart below
    equal = [(aig.conj(inputs[0], inputs[1]), aig.conj(inputs[1], inputs[0])),
             (disj_all(inputs[:6]), conj_all([x ^ 1 for x in inputs[:6]]) ^ 1)]
    equal += list(zip(sum_ripple, sum_majority))
    equal.append(different.pop())
    if trust_random:
        proven_different = random_prover(aig, different)
        proven_equal = random_prover(aig, equal)
    else:
        with tempfile.TemporaryDirectory() as folder:
            proven_different = patch.prove(aig, different, folder, "different", 2000)
            proven_equal = patch.prove(aig, equal, folder, "equal", 2000)
    failures = []
    if proven_different:
        failures.append(f"pairs {sorted(proven_different)} of the different ones were proven equal")
    if len(proven_equal) != len(equal):
        failures.append(f"only {len(proven_equal)} of {len(equal)} equal pairs were proven")
    for failure in failures:
        print(f"prove_test: FAIL: {failure}")
    if failures:
        return 1
    print(f"prove_test: pass ({len(different)} different pairs not proven, {len(equal)} equal pairs proven)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
