"""Lochan-FPE bit-exact arithmetic model.

Every function works on Python integers and returns the bit patterns that
the hardware produces.  Short floats are 24-bit words {sign, exponent[7:0],
fraction[14:0]}.
"""

from rsqrt_table import INDEX_FRACTION_BITS, SEED_BITS, seed_table

# short float
SF_BIAS = 127
SF_FRACTION_BITS = 15
SF_SIGNIFICAND_BITS = 16
SF_MAX_EXP = 255
SF_ONE = (127 << 15)

# accumulator
ACC_BITS = 48
ACC_TERM_TOP = 40
ACC_K = SF_BIAS + ACC_TERM_TOP
EXP_START = 0

# pipeline
PIPE_LATENCY = 13
FP32_LATENCY = 2

# r2 alignment guard bits
R2_GUARD_BITS = 4

# quadrupole block mantissas, dot product operand shift, r^-2 operand bits
QUAD_FIELD_BITS = 9
VECTOR_BITS = 9
QUAD_DOT_SHIFT = 7
POWER_BITS = 12

_SEEDS = seed_table()


# ---------------------------------------------------------------- fields

def sf_word(sign, exp, significand):
    """Pack fields; an exponent of 0 gives +0."""
    if exp == 0:
        return 0
    return (sign << 23) | (exp << 15) | (significand & 0x7FFF)


def sf_fields(word):
    """Return (sign, exponent, significand with hidden one); zero has significand 0."""
    sign = (word >> 23) & 1
    exp = (word >> 15) & 0xFF
    if exp == 0:
        return sign, 0, 0
    return sign, exp, 0x8000 | (word & 0x7FFF)


def sf_negate(word):
    return word ^ (1 << 23)


def round_nearest_even(magnitude, drop):
    """Drop the low bits of a non-negative integer with round to nearest even."""
    if drop <= 0:
        return magnitude << (-drop)
    kept = magnitude >> drop
    rest = magnitude & ((1 << drop) - 1)
    half = 1 << (drop - 1)
    if rest > half or (rest == half and (kept & 1)):
        kept += 1
    return kept


def sf_pack(sign, magnitude, scale):
    """Short float nearest to magnitude * 2**scale (round to nearest even).

    Results below the smallest normal give +0, results above the largest
    short float saturate to exponent 255 with an all-ones fraction.
    """
    if magnitude == 0:
        return 0
    msb = magnitude.bit_length() - 1
    significand = round_nearest_even(magnitude, msb - 15)
    exp = SF_BIAS + scale + msb
    if significand >> 16:
        significand >>= 1
        exp += 1
    if exp < 1:
        return 0
    if exp > SF_MAX_EXP:
        return sf_word(sign, SF_MAX_EXP, 0xFFFF)
    return sf_word(sign, exp, significand)


# ---------------------------------------------------------------- input conversion

def fp32_to_sf(bits, keep_sign=True):
    """FP32 to short float, round to nearest even.

    Exponent fields 0 (zero, subnormal) and 255 (infinity, NaN) read as zero.
    """
    exp = (bits >> 23) & 0xFF
    if exp == 0 or exp == 255:
        return 0
    sign = (bits >> 31) & 1 if keep_sign else 0
    significand = 0x800000 | (bits & 0x7FFFFF)
    return sf_pack(sign, significand, exp - 127 - 23)


def mass_to_sf(bits):
    return fp32_to_sf(bits, keep_sign=True)


def eps2_to_sf(bits):
    """The sign of eps2 is ignored."""
    return fp32_to_sf(bits, keep_sign=False)


def bf16_fields(half):
    """bfloat16 as (sign, exponent, 8-bit significand); 0 and 255 exponents read as zero."""
    sign = (half >> 15) & 1
    exp = (half >> 7) & 0xFF
    if exp == 0 or exp == 255:
        return sign, 0, 0
    return sign, exp, 0x80 | (half & 0x7F)


# ---------------------------------------------------------------- position difference

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack_position(packed):
    """96-bit {z, y, x} to three signed coordinates."""
    return tuple(to_signed(packed >> (32 * axis), 32) for axis in range(3))


def pack_position(coordinates):
    word = 0
    for axis, value in enumerate(coordinates):
        word |= (value & 0xFFFFFFFF) << (32 * axis)
    return word


def position_difference(source, target):
    """One coordinate of d = s - t as a 33-bit signed integer."""
    return to_signed(source, 32) - to_signed(target, 32)


def difference_to_sf(difference):
    """Fixed-point difference (units of 2**-31) to short float."""
    return sf_pack(1 if difference < 0 else 0, abs(difference), -31)


def posdiff(source_position, target_position):
    """Packed positions to the three short-float components of s - t."""
    source = unpack_position(source_position) if isinstance(source_position, int) else source_position
    target = unpack_position(target_position) if isinstance(target_position, int) else target_position
    return tuple(difference_to_sf(position_difference(source[axis], target[axis])) for axis in range(3))


# ---------------------------------------------------------------- multiply

def sf_mul(a, b, a_bits=16, b_bits=16):
    """Product of two short floats using the top a_bits and b_bits of the significands."""
    sign_a, exp_a, significand_a = sf_fields(a)
    sign_b, exp_b, significand_b = sf_fields(b)
    if exp_a == 0 or exp_b == 0:
        return 0
    product = (significand_a >> (16 - a_bits)) * (significand_b >> (16 - b_bits))
    scale = exp_a + exp_b - 2 * SF_BIAS - (a_bits - 1) - (b_bits - 1)
    return sf_pack(sign_a ^ sign_b, product, scale)


def sf_square(a):
    """Square of a short float, result positive."""
    _, exp, significand = sf_fields(a)
    if exp == 0:
        return 0
    return sf_pack(0, significand * significand, 2 * exp - 2 * SF_BIAS - 30)


# ---------------------------------------------------------------- r2

def r2_sum(squares, eps2):
    """Sum of three squares and the softening, all non-negative short floats."""
    operands = [sf_fields(word) for word in list(squares) + [eps2]]
    top = max(exp for _, exp, _ in operands)
    if top == 0:
        return 0
    total = 0
    for _, exp, significand in operands:
        if exp:
            total += (significand << R2_GUARD_BITS) >> (top - exp)
    return sf_pack(0, total, top - SF_BIAS - 15 - R2_GUARD_BITS)


def r2(difference, eps2):
    return r2_sum([sf_square(component) for component in difference], eps2)


# ---------------------------------------------------------------- inverse square root

RSQRT_W_BITS = 2 * SEED_BITS
RSQRT_P_POINT = 15 + RSQRT_W_BITS
RSQRT_ERROR_SHIFT = 15
RSQRT_Y1_POINT = SEED_BITS + RSQRT_P_POINT - RSQRT_ERROR_SHIFT + 1

# Newton-Raphson undershoots, so a constant sits in the empty low bits of
# the seed term and centres the error.
RSQRT_OFFSET = 1 << 11


def rsqrt_steps(x):
    """Intermediate values of the inverse square root, for unit checks."""
    _, exp, significand = sf_fields(x)
    odd = 1 - (exp & 1)
    fraction = significand & 0x7FFF
    index = (odd << INDEX_FRACTION_BITS) | (fraction >> (15 - INDEX_FRACTION_BITS))
    seed = _SEEDS[index]
    seed_square = seed * seed
    mantissa = significand << odd
    product = mantissa * seed_square
    # One's complement of the product stands for 1 - m * y0**2 minus one unit.
    error = ((1 << RSQRT_P_POINT) - 1 - product) >> RSQRT_ERROR_SHIFT
    correction = seed * error
    refined = (seed << (RSQRT_Y1_POINT - SEED_BITS)) + RSQRT_OFFSET + correction
    half_exponent = (exp - SF_BIAS) >> 1
    return {
        "index": index, "seed": seed, "seed_square": seed_square,
        "mantissa": mantissa, "product": product, "error": error,
        "correction": correction, "refined": refined, "half_exponent": half_exponent,
    }


def rsqrt(x):
    """Inverse square root of a non-negative short float; zero gives zero."""
    _, exp, _ = sf_fields(x)
    if exp == 0:
        return 0
    steps = rsqrt_steps(x)
    return sf_pack(0, steps["refined"], -RSQRT_Y1_POINT - steps["half_exponent"])


# ---------------------------------------------------------------- quadrupole

QUAD_ORDER = ("xx", "xy", "xz", "yy", "yz", "zz")


def quad_block(quad):
    """Six bfloat16 components to one shared exponent and signed 10-bit mantissas."""
    fields = [bf16_fields((quad >> (16 * slot)) & 0xFFFF) for slot in range(6)]
    top = max(exp for _, exp, _ in fields)
    mantissas = []
    for sign, exp, significand in fields:
        value = (significand << (QUAD_FIELD_BITS - 8)) >> (top - exp) if exp else 0
        mantissas.append(-value if sign else value)
    return top, mantissas


def vector_block(difference):
    """Three short floats to one shared exponent and signed 10-bit mantissas."""
    fields = [sf_fields(word) for word in difference]
    top = max(exp for _, exp, _ in fields)
    mantissas = []
    for sign, exp, significand in fields:
        value = (significand >> (16 - VECTOR_BITS)) >> (top - exp) if exp else 0
        mantissas.append(-value if sign else value)
    return top, mantissas


def quad_products(quad_mantissas, vector_mantissas):
    """u = Q d on the block mantissas, exact."""
    xx, xy, xz, yy, yz, zz = quad_mantissas
    dx, dy, dz = vector_mantissas
    return (
        xx * dx + xy * dy + xz * dz,
        xy * dx + yy * dy + yz * dz,
        xz * dx + yz * dy + zz * dz,
    )


def quad_terms(quad, difference):
    """Quadrupole operands of one pass: u = Q d and 5/2 d.Q.d as short floats."""
    quad_exp, quad_mantissas = quad_block(quad)
    vector_exp, vector_mantissas = vector_block(difference)
    products = quad_products(quad_mantissas, vector_mantissas)
    u_scale = quad_exp - (SF_BIAS + QUAD_FIELD_BITS - 1) + vector_exp - (SF_BIAS + VECTOR_BITS - 1)
    u = tuple(sf_pack(1 if value < 0 else 0, abs(value), u_scale) for value in products)
    dot = sum(vector_mantissas[axis] * (products[axis] >> QUAD_DOT_SHIFT) for axis in range(3))
    dot5 = 5 * dot
    dot_scale = u_scale + QUAD_DOT_SHIFT + vector_exp - (SF_BIAS + VECTOR_BITS - 1) - 1
    dqd5 = sf_pack(1 if dot5 < 0 else 0, abs(dot5), dot_scale)
    return {
        "quad_exp": quad_exp, "quad_mantissas": quad_mantissas,
        "vector_exp": vector_exp, "vector_mantissas": vector_mantissas,
        "products": products, "dot5": dot5, "u": u, "dqd5": dqd5,
    }


# ---------------------------------------------------------------- force term

def force_scalar(pass_index, rinv, factor):
    """Scalar S of the pass: m r^-3, -r^-5 or 5/2 d.Q.d r^-7."""
    square = sf_square(rinv)
    first = sf_mul(rinv, factor)
    fourth = sf_mul(square, square, POWER_BITS, POWER_BITS)
    third = sf_mul(first, square)
    if pass_index == 0:
        power = SF_ONE
    elif pass_index == 1:
        power = sf_negate(square)
    else:
        power = fourth
    return {
        "square": square, "first": first, "fourth": fourth, "third": third,
        "power": power, "scalar": sf_mul(third, power, 16, POWER_BITS),
    }


def force_term(scalar, vector):
    return tuple(sf_mul(scalar, component) for component in vector)


def pipe_term(source_position, mass, quad, target_position, eps2, pass_index):
    """One pass of one entry for one target: three short floats, as fpe_pipe."""
    difference = posdiff(source_position, target_position)
    radius = r2(difference, eps2_to_sf(eps2))
    rinv = rsqrt(radius)
    quadrupole = quad_terms(quad, difference)
    if pass_index == 1:
        vector = quadrupole["u"]
    else:
        vector = difference
    if pass_index == 0:
        factor = mass_to_sf(mass)
    elif pass_index == 1:
        factor = SF_ONE
    else:
        factor = quadrupole["dqd5"]
    scalar = force_scalar(pass_index, rinv, factor)["scalar"]
    return force_term(scalar, vector)


# ---------------------------------------------------------------- accumulator

def accumulate_align(state, term):
    """Stage one: frame exponent and the aligned operands."""
    sums, exp = state
    fields = [sf_fields(word) for word in term]
    term_exp = max(field_exp for _, field_exp, _ in fields)
    if term_exp > exp:
        frame = term_exp
        acc_shift = term_exp - exp
    else:
        frame = exp
        acc_shift = 0
    aligned_sums = [value >> acc_shift for value in sums]
    aligned_terms = []
    for sign, field_exp, significand in fields:
        if field_exp:
            magnitude = (significand << (ACC_TERM_TOP - 15)) >> (frame - field_exp)
        else:
            magnitude = 0
        aligned_terms.append((sign, magnitude))
    return aligned_sums, aligned_terms, frame


def accumulate_add(aligned_sums, aligned_terms, frame):
    """Stage two: add, then renormalize or clamp."""
    limit = 1 << (ACC_BITS - 1)
    totals = []
    for value, (sign, magnitude) in zip(aligned_sums, aligned_terms):
        totals.append(value - magnitude if sign else value + magnitude)
    overflow = [not (-limit <= total < limit) for total in totals]
    if not any(overflow):
        return totals, frame
    if frame < SF_MAX_EXP:
        return [total >> 1 for total in totals], frame + 1
    clamped = []
    for total, over in zip(totals, overflow):
        if over:
            total = limit - 1 if total > 0 else -limit
        clamped.append(total)
    return clamped, frame


def accumulate(state, term):
    """Add one vector term to (sums, exponent)."""
    return accumulate_add(*accumulate_align(state, term))


def cleared_state():
    return [0, 0, 0], EXP_START


# ---------------------------------------------------------------- result conversion

def fp32_result(total, exp):
    """Accumulator component to FP32 with round to nearest even."""
    total = to_signed(total, ACC_BITS)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    msb = magnitude.bit_length() - 1
    mantissa = round_nearest_even(magnitude, msb - 23)
    result_exp = exp + msb - ACC_TERM_TOP
    if mantissa >> 24:
        mantissa >>= 1
        result_exp += 1
    if result_exp >= 255:
        return (sign << 31) | 0x7F800000
    if result_exp <= 0:
        return 0
    return (sign << 31) | (result_exp << 23) | (mantissa & 0x7FFFFF)


# ---------------------------------------------------------------- group

def entry_passes(entry):
    return (0,) if entry.get("quad") is None else (0, 1, 2)


def target_result(target, entries, eps2):
    """FP32 bits of the three result components for one target."""
    if not entries:
        entries = [{"pos": (0, 0, 0), "mass": 0, "quad": None}]
    state = cleared_state()
    for entry in entries:
        quad = entry.get("quad") or 0
        for pass_index in entry_passes(entry):
            term = pipe_term(entry["pos"], entry["mass"], quad, target, eps2, pass_index)
            state = accumulate(state, term)
    sums, exp = state
    return tuple(fp32_result(value, exp) for value in sums)


def run_group(targets, entries, eps2, slots=4):
    """Results of one group: 4 * slots targets, each three FP32 bit patterns.

    targets: packed 96-bit positions or (x, y, z) tuples.
    entries: dicts with "pos" (packed or tuple), "mass" (FP32 bits) and
    "quad" (96-bit packed bfloat16, or None for a particle).
    """
    if len(targets) != 4 * slots:
        raise ValueError(f"a group holds {4 * slots} targets")
    return [target_result(target, entries, eps2) for target in targets]
