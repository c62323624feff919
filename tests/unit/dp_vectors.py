#!/usr/bin/env python3
"""Write unit test vectors from the bit-exact model.

usage: dp_vectors.py OUTPUT_DIR [--seed S] [--count N]
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import fpe_model as model  # noqa: E402
import fpe_reference as reference  # noqa: E402

SLOTS = 4


def hexes(*values):
    return " ".join(f"{value:x}" for value in values)


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} vectors to {path}", flush=True)


def random_sf(rng, low=1, high=255):
    """A short float, sometimes zero or with an all-ones or all-zero fraction."""
    pick = rng.random()
    if pick < 0.03:
        return 0
    exp = rng.randint(low, high)
    if pick < 0.08:
        fraction = 0x7FFF
    elif pick < 0.12:
        fraction = 0
    else:
        fraction = rng.getrandbits(15)
    return model.sf_word(rng.getrandbits(1), exp, fraction)


def random_coordinate(rng):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice([0, -(1 << 31), (1 << 31) - 1])
    return rng.randint(-(1 << 31), (1 << 31) - 1)


def near(rng, value, spread_bits):
    return max(-(1 << 31), min((1 << 31) - 1, value + rng.randint(-(1 << spread_bits), 1 << spread_bits)))


def random_position(rng, around=None):
    if around is not None and rng.random() < 0.7:
        bits = rng.randint(0, 31)
        return tuple(near(rng, around[axis], bits) for axis in range(3))
    return tuple(random_coordinate(rng) for _ in range(3))


def random_fp32(rng):
    pick = rng.random()
    if pick < 0.03:
        return 0
    if pick < 0.05:
        return rng.choice([0x7F800000, 0xFF800000, 0x7FC00001, 0x00000001, 0x807FFFFF, 0x7F7FFFFF])
    if pick < 0.6:
        return reference.fp32_bits(rng.uniform(-1.0, 1.0) * 2.0 ** rng.randint(-40, 10))
    return rng.getrandbits(32)


def random_eps2(rng):
    pick = rng.random()
    if pick < 0.3:
        return 0
    if pick < 0.9:
        return reference.fp32_bits(rng.uniform(0.0, 1.0) * 2.0 ** rng.randint(-40, 0))
    return random_fp32(rng)


def random_quad(rng):
    pick = rng.random()
    if pick < 0.05:
        return 0
    words = []
    base = rng.randint(100, 140)
    for _ in range(6):
        if pick < 0.1:
            words.append(rng.getrandbits(16))
        elif rng.random() < 0.1:
            words.append(rng.choice([0, 0x7F80, 0xFF81, 0x0001]))
        else:
            exp = max(1, min(254, base - rng.randint(0, 14)))
            words.append((rng.getrandbits(1) << 15) | (exp << 7) | rng.getrandbits(7))
    quad = 0
    for slot, word in enumerate(words):
        quad |= word << (16 * slot)
    return quad


def fp32_edges():
    """FP32 words of both signs at exponent fields 0, 1, 2, 254 and 255.

    The fractions round down, tie to even both ways, round up, and carry
    into the exponent.
    """
    fractions = (0, 1, 0x7F, 0x80, 0x81, 0x17F, 0x180, 0x181, 0x400000, 0x7FFF7F, 0x7FFF80, 0x7FFFFF)
    return [(sign << 31) | (exp << 23) | fraction
            for exp in (0, 1, 2, 254, 255) for sign in (0, 1) for fraction in fractions]


def shared_units(rng, count, out):
    lines = {"sfmul_16x16": [], "sfmul_16x12": [], "sfmul_12x12": [], "sfsq": [],
             "sfpack_32": [], "sfpack_22": [], "sfpack_28": [], "sfconv": []}
    for value in fp32_edges():
        lines["sfconv"].append(hexes(value, model.fp32_to_sf(value)))
    for _ in range(count):
        a = random_sf(rng)
        b = random_sf(rng)
        lines["sfmul_16x16"].append(hexes(a, b, model.sf_mul(a, b)))
        lines["sfmul_16x12"].append(hexes(a, b, model.sf_mul(a, b, 16, 12)))
        lines["sfmul_12x12"].append(hexes(a, b, model.sf_mul(a, b, 12, 12)))
        c = random_sf(rng, 1, 190)
        lines["sfsq"].append(hexes(c, model.sf_square(c)))
        for width in (32, 22, 28):
            magnitude = rng.getrandbits(rng.randint(0, width))
            scale = rng.randint(-420, 130)
            sign = rng.getrandbits(1)
            lines[f"sfpack_{width}"].append(hexes(sign, magnitude, scale & 0x7FF, model.sf_pack(sign, magnitude, scale)))
        value = random_fp32(rng)
        lines["sfconv"].append(hexes(value, model.fp32_to_sf(value)))
    for name, body in lines.items():
        write(os.path.join(out, f"{name}.txt"), body)


def posdiff_vectors(rng, count, out):
    lines = []
    for _ in range(count):
        source = random_position(rng)
        target = random_position(rng, source)
        d = model.posdiff(source, target)
        lines.append(hexes(model.pack_position(source), model.pack_position(target), *d))
    write(os.path.join(out, "posdiff.txt"), lines)


def difference_vector(rng):
    source = random_position(rng)
    target = random_position(rng, source)
    return model.posdiff(source, target)


def r2_vectors(rng, count, out):
    lines = []
    for _ in range(count):
        d = difference_vector(rng)
        eps2 = model.eps2_to_sf(random_eps2(rng))
        lines.append(hexes(*d, eps2, model.r2(d, eps2)))
    write(os.path.join(out, "r2.txt"), lines)


def rsqrt_vectors(rng, out):
    """Every significand at both exponent parities, then random exponents."""
    lines = []
    for fraction in range(1 << 15):
        for exp in (rng.randint(1, 127) * 2, rng.randint(0, 127) * 2 + 1):
            x = model.sf_word(0, exp, fraction)
            lines.append(hexes(x, model.rsqrt(x)))
    for x in (0, model.sf_word(0, 1, 0), model.sf_word(0, 255, 0x7FFF), model.sf_word(0, 255, 0)):
        lines.append(hexes(x, model.rsqrt(x)))
    write(os.path.join(out, "rsqrt.txt"), lines)


def quad_vectors(rng, count, out):
    lines = []
    for _ in range(count):
        d = difference_vector(rng)
        quad = random_quad(rng)
        result = model.quad_terms(quad, d)
        lines.append(hexes(quad, *d, *result["u"], result["dqd5"]))
    write(os.path.join(out, "quad.txt"), lines)


def force_vectors(rng, count, out):
    lines = []
    for _ in range(count):
        pass_index = rng.randint(0, 3)
        rinv = random_sf(rng, 62, 190)
        rinv &= 0x7FFFFF
        factor = random_sf(rng)
        vector = [random_sf(rng, 90, 135) for _ in range(3)]
        power_pass = min(pass_index, 2)
        scalar = model.force_scalar(power_pass, rinv, factor)["scalar"]
        term = model.force_term(scalar, vector)
        lines.append(hexes(pass_index, rinv, factor, *vector, *term))
    write(os.path.join(out, "force.txt"), lines)


def pipe_vectors(rng, count, out):
    lines = []
    for _ in range(count):
        source = random_position(rng)
        target = random_position(rng, source)
        mass = random_fp32(rng)
        quad = random_quad(rng)
        eps2 = random_eps2(rng)
        pass_index = rng.randint(0, 2)
        slot = rng.randint(0, 7)
        last = rng.getrandbits(1)
        term = model.pipe_term(source, mass, quad, target, eps2, pass_index)
        lines.append(hexes(slot, pass_index, last, model.pack_position(source), mass, quad,
                           model.pack_position(target), eps2, *term))
    write(os.path.join(out, "pipe.txt"), lines)


def accum_term(rng, scale, signs=None):
    """Vector term with component exponents near a drifting scale.

    With fixed signs the components pile up at the scale, which drives the
    sums into overflow.
    """
    words = []
    for axis in range(3):
        pick = rng.random()
        if signs is not None:
            exp = scale if pick < 0.9 else max(1, scale - rng.randint(0, 3))
            words.append(model.sf_word(signs[axis], exp, 0x4000 | rng.getrandbits(15)))
        elif pick < 0.05:
            words.append(0)
        elif pick < 0.1:
            words.append(model.sf_word(rng.getrandbits(1), 255, 0x7FFF))
        else:
            exp = max(1, min(255, scale + rng.randint(-30, 3)))
            words.append(model.sf_word(rng.getrandbits(1), exp, rng.getrandbits(15)))
    return words


def accum_vectors(rng, cycles, out):
    """Cycle-by-cycle stimulus and the expected stage-two write of each term.

    The first half mixes exponents; the second half piles same-signed terms
    onto a few slots so that sums overflow, also at frame 255.
    """
    states = [model.cleared_state() for _ in range(SLOTS)]
    scales = [rng.randint(1, 255) for _ in range(SLOTS)]
    signs = [None] * SLOTS
    lines = []
    previous_slot = None
    for cycle in range(cycles):
        pile = cycle >= cycles // 2
        choices = [slot for slot in range(SLOTS) if slot != previous_slot]
        if rng.random() < 0.2:
            lines.append(hexes(0, 0, 0, 0, 0, 0, 0, 0, 0, 0))
            previous_slot = None
            continue
        slot = rng.choice(choices)
        if pile and signs[slot] is None:
            signs[slot] = [rng.getrandbits(1) for _ in range(3)]
            scales[slot] = rng.choice([255, 250, rng.randint(1, 250), rng.randint(1, 250)])
        if not pile:
            if rng.random() < 0.02:
                scales[slot] = rng.randint(1, 255)
            scales[slot] = max(1, min(255, scales[slot] + rng.randint(-2, 2)))
        term = accum_term(rng, scales[slot], signs[slot])
        last = 1 if rng.random() < (0.004 if pile else 0.03) else 0
        sums, exp = model.accumulate(states[slot], term)
        if last:
            states[slot] = model.cleared_state()
            signs[slot] = None
        else:
            states[slot] = (sums, exp)
        lines.append(hexes(1, slot, last, *term, *[value & ((1 << 48) - 1) for value in sums], exp))
        previous_slot = slot
    write(os.path.join(out, "accum.txt"), lines)


def fp32_vectors(rng, count, out):
    lines = []
    for _ in range(count):
        pick = rng.random()
        if pick < 0.05:
            total = rng.choice([0, 1, -1, (1 << 47) - 1, -(1 << 47)])
        else:
            total = rng.getrandbits(rng.randint(1, 48))
            total = model.to_signed(total, 48) if rng.random() < 0.5 else -total
            total = max(-(1 << 47), min((1 << 47) - 1, total))
        exp = rng.randint(0, 255)
        lines.append(hexes(total & ((1 << 48) - 1), exp, model.fp32_result(total, exp)))
    write(os.path.join(out, "fp32.txt"), lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    shared_units(rng, args.count, args.out)
    posdiff_vectors(rng, args.count, args.out)
    r2_vectors(rng, args.count, args.out)
    rsqrt_vectors(rng, args.out)
    quad_vectors(rng, args.count, args.out)
    force_vectors(rng, args.count, args.out)
    pipe_vectors(rng, args.count, args.out)
    accum_vectors(rng, 4 * args.count, args.out)
    fp32_vectors(rng, args.count, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
