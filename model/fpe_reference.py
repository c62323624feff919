"""Lochan-FPE float64 reference of the same physics.

Inputs are the hardware's bit patterns, decoded with the same special-value
rules as the bit-exact model, so that the two differ only by arithmetic.
"""

import math
import struct

import fpe_model


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def bf16_bits(value):
    """Nearest bfloat16 (round to nearest even) of a float."""
    bits = fp32_bits(value)
    rest = bits & 0xFFFF
    kept = bits >> 16
    if rest > 0x8000 or (rest == 0x8000 and (kept & 1)):
        kept += 1
    return kept & 0xFFFF


def input_value(bits, exp_bits, fraction_bits):
    """Value of an FP32 or bfloat16 input; exponent 0 or all ones reads as zero."""
    exp_max = (1 << exp_bits) - 1
    exp = (bits >> fraction_bits) & exp_max
    if exp == 0 or exp == exp_max:
        return 0.0
    sign = -1.0 if (bits >> (exp_bits + fraction_bits)) & 1 else 1.0
    significand = 1.0 + (bits & ((1 << fraction_bits) - 1)) / (1 << fraction_bits)
    bias = (1 << (exp_bits - 1)) - 1
    return sign * math.ldexp(significand, exp - bias)


def mass_value(bits):
    return input_value(bits, 8, 23)


def eps2_value(bits):
    return abs(input_value(bits, 8, 23))


def quad_values(quad):
    """Packed bfloat16 {zz, yz, yy, xz, xy, xx} to a symmetric 3x3 list."""
    xx, xy, xz, yy, yz, zz = (input_value((quad >> (16 * slot)) & 0xFFFF, 8, 7) for slot in range(6))
    return [[xx, xy, xz], [xy, yy, yz], [xz, yz, zz]]


def position_values(position):
    if isinstance(position, int):
        position = fpe_model.unpack_position(position)
    return [fpe_model.to_signed(value, 32) * 2.0 ** -31 for value in position]


def entry_acceleration(target, entry, eps2):
    """Monopole and quadrupole parts of one entry's acceleration on a target."""
    source = position_values(entry["pos"])
    point = position_values(target)
    d = [source[axis] - point[axis] for axis in range(3)]
    radius2 = sum(component * component for component in d) + eps2
    if radius2 == 0.0:
        return [0.0] * 3, [0.0] * 3
    rinv = 1.0 / math.sqrt(radius2)
    mass = mass_value(entry["mass"])
    monopole = [mass * component * rinv ** 3 for component in d]
    quadrupole = [0.0] * 3
    if entry.get("quad") is not None:
        q = quad_values(entry["quad"])
        u = [sum(q[row][col] * d[col] for col in range(3)) for row in range(3)]
        dqd = sum(d[axis] * u[axis] for axis in range(3))
        quadrupole = [-u[axis] * rinv ** 5 + 2.5 * dqd * d[axis] * rinv ** 7 for axis in range(3)]
    return monopole, quadrupole


def target_acceleration(target, entries, eps2_bits):
    eps2 = eps2_value(eps2_bits)
    total = [0.0] * 3
    for entry in entries:
        monopole, quadrupole = entry_acceleration(target, entry, eps2)
        for axis in range(3):
            total[axis] += monopole[axis] + quadrupole[axis]
    return total


def run_group(targets, entries, eps2_bits):
    return [target_acceleration(target, entries, eps2_bits) for target in targets]
