#!/usr/bin/env python3
"""Accuracy of the bit-exact model against the float64 reference.

usage: accuracy.py [--groups N] [--seed S]
"""

import argparse
import math
import random
import sys

import fpe_model
import fpe_reference as reference

SLOTS = 4
TARGETS = 4 * SLOTS


def coordinate(value):
    return max(-(1 << 31), min((1 << 31) - 1, round(value * 2.0 ** 31)))


def random_point(rng, center, spread):
    return tuple(coordinate(center[axis] + rng.uniform(-spread, spread)) for axis in range(3))


def make_cell(rng, center, size, count, particle_mass):
    """A cluster of particles reduced to mass, centre of mass and quadrupole."""
    points = [[center[axis] + rng.uniform(-size, size) for axis in range(3)] for _ in range(count)]
    masses = [particle_mass * rng.uniform(0.5, 1.5) for _ in range(count)]
    total = sum(masses)
    com = [sum(m * p[axis] for m, p in zip(masses, points)) / total for axis in range(3)]
    q = [[0.0] * 3 for _ in range(3)]
    for m, p in zip(masses, points):
        x = [p[axis] - com[axis] for axis in range(3)]
        r2 = sum(c * c for c in x)
        for i in range(3):
            for j in range(3):
                q[i][j] += m * (3.0 * x[i] * x[j] - (r2 if i == j else 0.0))
    components = (q[0][0], q[0][1], q[0][2], q[1][1], q[1][2], q[2][2])
    quad = 0
    for slot, value in enumerate(components):
        quad |= reference.bf16_bits(value) << (16 * slot)
    return {
        "pos": tuple(coordinate(c) for c in com),
        "mass": reference.fp32_bits(total),
        "quad": quad,
    }


def make_group(rng, kind):
    """Targets in a small box, sources around them, as a tree walk would give."""
    center = [rng.uniform(-0.5, 0.5) for _ in range(3)]
    targets = [random_point(rng, center, 0.02) for _ in range(TARGETS)]
    entries = []
    if kind in ("particle", "mixed"):
        for _ in range(96):
            entries.append({
                "pos": random_point(rng, center, 0.1),
                "mass": reference.fp32_bits(rng.uniform(0.5, 1.5) / 4096),
                "quad": None,
            })
    if kind in ("cell", "mixed"):
        for _ in range(32):
            # cell of half size h at distance about 4h: opening angle 0.5
            size = rng.uniform(0.01, 0.05)
            direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
            norm = math.sqrt(sum(c * c for c in direction))
            distance = 4.0 * size * rng.uniform(1.0, 2.0)
            cell_center = [center[axis] + distance * direction[axis] / norm for axis in range(3)]
            entries.append(make_cell(rng, cell_center, size, 24, 1.0 / 4096))
    eps2 = reference.fp32_bits(rng.choice([0.0, 1e-6, 1e-4]))
    return targets, entries, eps2


def rsqrt_error():
    """Worst and mean error of the inverse square root in units of the last place.

    Every significand is tried at both exponent parities.  The exact value is
    taken with an integer square root at 40 extra bits.
    """
    worst = 0.0
    total = 0.0
    count = 0
    for exp in (126, 127):
        for fraction in range(1 << 15):
            x = fpe_model.sf_word(0, exp, fraction)
            _, result_exp, significand = fpe_model.sf_fields(fpe_model.rsqrt(x))
            # (exact / ulp)^2 = 2^(2 * (142 - result_exp) + 142 - exp) / x_significand
            power = 2 * (142 - result_exp) + 142 - exp + 80
            exact = math.isqrt((1 << power) // (0x8000 | fraction)) / 2.0 ** 40
            error = significand - exact
            worst = max(worst, abs(error))
            total += error
            count += 1
    return worst, total / count


def model_acceleration(bits):
    return [reference.fp32_value(word) for word in bits]


def norm(vector):
    return math.sqrt(sum(c * c for c in vector))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # each kind: relative errors of the total and of the quadrupole part
    report = {}
    for kind in ("particle", "cell", "mixed"):
        errors = []
        quad_errors = []
        for group in range(args.groups):
            targets, entries, eps2 = make_group(rng, kind)
            model_bits = fpe_model.run_group(targets, entries, eps2, SLOTS)
            exact = reference.run_group(targets, entries, eps2)
            monopole_entries = [dict(entry, quad=None) if entry["quad"] is not None else entry for entry in entries]
            for target, bits, truth in zip(targets, model_bits, exact):
                got = model_acceleration(bits)
                errors.append(norm([g - t for g, t in zip(got, truth)]) / norm(truth))
                if kind != "particle":
                    mono_bits = fpe_model.target_result(target, monopole_entries, eps2)
                    mono_truth = reference.target_acceleration(target, monopole_entries, eps2)
                    quad_got = [g - m for g, m in zip(got, model_acceleration(mono_bits))]
                    quad_truth = [t - m for t, m in zip(truth, mono_truth)]
                    quad_errors.append(norm([g - t for g, t in zip(quad_got, quad_truth)]) / norm(quad_truth))
            print(f"{kind} group {group + 1}/{args.groups} done", flush=True)
        report[kind] = (errors, quad_errors)

    worst, mean = rsqrt_error()
    print()
    print(f"rsqrt: worst {worst:.3f} ulp, mean {mean:+.4f} ulp over all significands")
    print(f"seed {args.seed}, {args.groups} groups of {TARGETS} targets per kind")
    for kind, (errors, quad_errors) in report.items():
        rms = math.sqrt(sum(e * e for e in errors) / len(errors))
        line = f"{kind:9s} total: rms {rms:.2e} max {max(errors):.2e}"
        if quad_errors:
            quad_rms = math.sqrt(sum(e * e for e in quad_errors) / len(quad_errors))
            line += f"   quadrupole part: rms {quad_rms:.2e} max {max(quad_errors):.2e}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
