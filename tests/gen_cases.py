#!/usr/bin/env python3
# Top-level bench cases

import argparse
import random
import re
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fpe_model  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "fpe_top"
COMMAND = "python3 tests/gen_cases.py"

MAGIC = 0xA5
KIND_TARGETS = 1
KIND_LIST = 2
KIND_RESULT = 3
EPS2_RESET = 0x33800000
LIST_CAPACITY = 256
INDEX_STRIDE = 16


def read_slots():
    text = (ROOT / "rtl" / "fpe_pkg.sv").read_text()
    match = re.search(r"parameter\s+int\s+SLOTS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit("SLOTS not found in rtl/fpe_pkg.sv")
    return int(match.group(1))


SLOTS = read_slots()
TARGETS = 4 * SLOTS


# value helpers

def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16_bits(value):
    bits = fp32_bits(value)
    rest = bits & 0xFFFF
    kept = bits >> 16
    if rest > 0x8000 or (rest == 0x8000 and (kept & 1)):
        kept += 1
    return kept & 0xFFFF


def coordinate(value):
    return max(-(1 << 31), min((1 << 31) - 1, round(value * 2.0 ** 31)))


def point(rng, center, spread):
    return tuple(coordinate(center[axis] + rng.uniform(-spread, spread)) for axis in range(3))


def random_center(rng, reach=0.5):
    return tuple(rng.uniform(-reach, reach) for _ in range(3))


def random_mass(rng):
    return fp32_bits(10.0 ** rng.uniform(-6.0, -2.0))


def random_quad(rng, scale):
    parts = [bf16_bits(rng.uniform(-scale, scale)) for _ in range(6)]
    word = 0
    for slot, part in enumerate(parts):
        word |= part << (16 * slot)
    return word


def pack_quad(components):
    word = 0
    for slot, part in enumerate(components):
        word |= (part & 0xFFFF) << (16 * slot)
    return word


def u32(value):
    return value & 0xFFFFFFFF


# packet builders

def header(kind, tag, count, cells=0, magic=MAGIC, noise=0):
    word = (magic << 56) | (kind << 48) | ((tag & 0xFF) << 32) | ((cells & 0x1FF) << 16) | (count & 0x1FF)
    return word | noise


def header_noise(rng):
    """Random bits in the fields that the header ignores."""
    mask = (0xF << 52) | (0xFF << 40) | (0x7F << 25) | (0x7F << 9)
    return rng.getrandbits(64) & mask


def triple_beats(values):
    """Pairs of (x, y, z) words in three beats each, as targets and results travel."""
    beats = []
    for index in range(0, len(values), 2):
        first = values[index]
        second = values[index + 1]
        beats.append((u32(first[1]) << 32) | u32(first[0]))
        beats.append((u32(second[0]) << 32) | u32(first[2]))
        beats.append((u32(second[2]) << 32) | u32(second[1]))
    return beats


def entry_beats(entry, rng):
    x, y, z = entry["pos"]
    beats = [(u32(y) << 32) | u32(x), (entry["mass"] << 32) | u32(z)]
    if entry["quad"] is not None:
        quad = entry["quad"]
        reserved = rng.getrandbits(32) if rng else 0
        beats.append(quad & ((1 << 64) - 1))
        beats.append((reserved << 32) | ((quad >> 64) & 0xFFFFFFFF))
    return beats


def make_targets(rng, center=None, spread=2.0 ** -6):
    center = center or random_center(rng)
    return [point(rng, center, spread) for _ in range(TARGETS)], center


def make_entries(rng, particles, cells, center, spread=0.25):
    entries = []
    for _ in range(particles):
        entries.append({"pos": point(rng, center, spread), "mass": random_mass(rng), "quad": None})
    for _ in range(cells):
        mass = random_mass(rng)
        scale = struct.unpack("<f", struct.pack("<I", mass))[0] * 2.0 ** -10
        entries.append({"pos": point(rng, center, spread), "mass": mass, "quad": random_quad(rng, scale)})
    return entries


# r2 rounding patterns

EPS2_FULL = 0x33FFFF00      # just below 2^-23, significand all ones
R2_GUARD = fpe_model.R2_GUARD_BITS


def r2_total(difference, eps2):
    """Aligned sum of the r2 unit ahead of its rounding, as fpe_r2 adds it."""
    squares = [fpe_model.sf_square(fpe_model.difference_to_sf(value)) for value in difference]
    operands = [fpe_model.sf_fields(word) for word in squares + [fpe_model.eps2_to_sf(eps2)]]
    top = max(exp for _, exp, _ in operands)
    return sum((significand << R2_GUARD) >> (top - exp) for _, exp, significand in operands if exp)


def slice_window(alignment, value):
    """Lowest and highest sum whose rounding slice at this alignment holds value and rounds up."""
    low = ((value << 1) | 1) << (R2_GUARD - 1 + alignment)
    high = low + (1 << (R2_GUARD - 1 + alignment)) - 1
    # A tie on an even slice stays down, so a bit below the round bit must be set.
    if not value & 1:
        low += 1
    return low, high


def smallest_reaching(function, goal, low, high):
    """Smallest integer in [low, high] at which a rising function reaches goal, or None."""
    if function(high) < goal:
        return None
    while low < high:
        middle = (low + high) // 2
        if function(middle) >= goal:
            high = middle
        else:
            low = middle + 1
    return low


def square_exponent(difference):
    return fpe_model.sf_fields(fpe_model.sf_square(fpe_model.difference_to_sf(difference)))[1]


def component_pairs(alignment, low, eps2, rng):
    """Candidates for the two larger components of a difference."""
    if alignment == 2:
        # Step the significand down from the largest square at the softening's exponent
        softening = fpe_model.sf_fields(fpe_model.eps2_to_sf(eps2))[1]
        ceiling = smallest_reaching(square_exponent, softening + 1, 1, 1 << 31) - 1
        for i in range(48):
            for j in range(i, 48):
                yield ceiling - 16 * i, ceiling - 16 * j
        return
    for _ in range(4000):
        first = rng.randrange(1 << 27, 1 << 28)
        gap = low >> rng.randrange(4, 9)
        second = smallest_reaching(lambda d: r2_total((first, d, 0), eps2), low - gap, 0, first)
        if second:
            yield first, second - 1


def rounding_difference(alignment, value, eps2, rng):
    """A difference whose r2 sum fills the slice of the alignment with value and rounds up.

    The third component is searched, because the sum rises with it while it
    stays below the first. Alignment 2 needs all four operands near full
    scale at one exponent, so the softening must have a full significand.
    """
    low, high = slice_window(alignment, value)
    for first, second in component_pairs(alignment, low, eps2, rng):
        third = smallest_reaching(lambda d: r2_total((first, second, d), eps2), low, 0, first)
        if third is not None and r2_total((first, second, third), eps2) <= high:
            return first, second, third
    return None


# quadrupole leading zeros

QUAD_TOP_EXP = 117          # bfloat16 exponent of the largest component, near 2^-10
VECTOR_SHIFT = 20           # a difference mantissa m is the coordinate m << 20
U_WIDTH = 20                # magnitude bits of u in fpe_quad
DOT5_WIDTH = 26             # magnitude bits of 5 H in fpe_quad
AXES = ((0, 1, 2), (1, 3, 4), (2, 4, 5))    # quadrupole word slot of Q[i][j]


def quad_from_mantissas(mantissas):
    """Quadrupole word whose block mantissas are exactly the given signed values.

    A magnitude below 256 sits below the top exponent by its distance, and one
    of 256 or more must be even and at the top exponent.
    """
    parts = []
    for value in mantissas:
        magnitude = abs(value)
        if magnitude == 0:
            parts.append(0)
            continue
        if magnitude >= 256:
            exponent, significand = QUAD_TOP_EXP, magnitude >> 1
        else:
            distance = 9 - magnitude.bit_length()
            exponent, significand = QUAD_TOP_EXP - distance, magnitude << (distance - 1)
        parts.append(((1 if value < 0 else 0) << 15) | (exponent << 7) | (significand & 0x7F))
    word = pack_quad(parts)
    if fpe_model.quad_block(word) != (QUAD_TOP_EXP, list(mantissas)):
        raise ValueError(f"quadrupole mantissas {mantissas} have no exact bfloat16 form")
    return word


def small_mantissa(rng, even_above=False):
    """Signed mantissa of 0 to 9 bits, each length equally likely."""
    bits = rng.randrange(10)
    if bits == 0:
        return 0
    magnitude = rng.randrange(1 << (bits - 1), 1 << bits)
    if even_above and magnitude >= 256:
        magnitude &= ~1
    return rng.choice((-1, 1)) * magnitude


def top_mantissa(rng, even=False):
    magnitude = rng.randrange(128, 256) * 2 if even else rng.randrange(256, 512)
    return rng.choice((-1, 1)) * magnitude


def quad_matrix(components):
    return [[components[AXES[i][j]] for j in range(3)] for i in range(3)]


def lane_pattern(lane, zeros, rng):
    """Block mantissas of Q and d whose u has the given leading zeros in one lane.

    The lane's difference component is 0, so neither the monopole (the mass
    is 0) nor the 5/2 d.Q.d pass adds to that axis, and its result is the
    u pass alone. A full-width u needs all three products, so zero leading
    zeros is not isolated.
    """
    others = [axis for axis in range(3) if axis != lane]
    goal = U_WIDTH - zeros
    for _ in range(200000):
        if zeros == 0:
            vector = [top_mantissa(rng) for _ in range(3)]
            components = [top_mantissa(rng, even=True) for _ in range(6)]
        else:
            vector = [0, 0, 0]
            top = rng.choice(others)
            vector[top] = top_mantissa(rng)
            vector[others[0] if top == others[1] else others[1]] = small_mantissa(rng)
            components = [small_mantissa(rng, even_above=True) for _ in range(6)]
            components[AXES[lane][lane]] = top_mantissa(rng, even=True)
        matrix = quad_matrix(components)
        u = sum(matrix[lane][axis] * vector[axis] for axis in range(3))
        if abs(u).bit_length() == goal:
            return components, vector
    raise SystemExit(f"no u with {zeros} leading zeros in lane {lane}")


def dot_pattern(axis, zeros, rng):
    """Block mantissas of Q and d whose 5 H has the given leading zeros.

    Row and column of one axis of Q are 0 while its difference component is
    not, so that axis sees the 5/2 d.Q.d pass alone. Only a few bits of H
    are then left, so the widest values use all of Q and are not isolated.
    """
    others = [other for other in range(3) if other != axis]
    goal = DOT5_WIDTH - zeros
    for _ in range(400000):
        if zeros < 2:
            vector = [top_mantissa(rng) for _ in range(3)]
            components = [top_mantissa(rng, even=True) for _ in range(6)]
        else:
            vector = [0, 0, 0]
            top = rng.choice(others)
            vector[top] = top_mantissa(rng)
            vector[others[0] if top == others[1] else others[1]] = small_mantissa(rng)
            vector[axis] = rng.choice((-1, 1)) * rng.randrange(1, 256)
            components = [small_mantissa(rng, even_above=True) for _ in range(6)]
            components[AXES[top][rng.choice(others)]] = top_mantissa(rng, even=True)
            for other in range(3):
                components[AXES[axis][other]] = 0
        matrix = quad_matrix(components)
        u = [sum(matrix[row][column] * vector[column] for column in range(3)) for row in range(3)]
        dot = sum(vector[row] * (u[row] >> fpe_model.QUAD_DOT_SHIFT) for row in range(3))
        if abs(5 * dot).bit_length() == goal:
            return components, vector
    raise SystemExit(f"no 5 H with {zeros} leading zeros")


def quad_entry(components, vector, source):
    """A massless cell at the source, and the target that gives the vector."""
    quad = quad_from_mantissas(components)
    target = tuple(source[axis] - (vector[axis] << VECTOR_SHIFT) for axis in range(3))
    difference = fpe_model.posdiff(source, target)
    if fpe_model.vector_block(difference)[1] != list(vector):
        raise ValueError(f"difference mantissas {vector} have no exact short-float form")
    return {"pos": source, "mass": 0, "quad": quad}, target


class Segment:
    def __init__(self, label, eps2):
        self.label = label
        self.eps2 = eps2
        self.beats = []
        self.results = []
        self.terms = 0
        self.packets = 0
        self.errors = 0
        self.last_code = 0
        self.first_list = 0


class Case:
    """One case file set: stimulus beats, expected result beats and an index."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(f"{name}:{seed}")
        self.segments = []
        self.waiting = []
        self.eps2 = EPS2_RESET

    def segment(self, label, eps2=None):
        if eps2 is not None:
            self.eps2 = eps2
        current = Segment(label, self.eps2)
        self.segments.append(current)
        return current

    @property
    def current(self):
        return self.segments[-1]

    def forget_waiting(self):
        """Drop the waiting groups, as a core reset does."""
        self.waiting = []

    def send(self, words, last_at=None):
        """Append beats; tlast goes on the final beat unless last_at says otherwise."""
        final = len(words) - 1 if last_at is None else last_at
        for index, word in enumerate(words):
            self.current.beats.append((1 if index == final else 0, word))

    def targets(self, tag, positions=None, noise=0):
        if positions is None:
            positions, _ = make_targets(self.rng)
        self.send([header(KIND_TARGETS, tag, TARGETS, noise=noise)] + triple_beats(positions))
        self.waiting.append((tag, positions))
        return positions

    def expect_group(self, tag, positions, entries, dropped=False):
        results = fpe_model.run_group(positions, entries, self.eps2, slots=SLOTS)
        word = (MAGIC << 56) | ((1 if dropped else 0) << 52) | (KIND_RESULT << 48) | ((tag & 0xFF) << 32) | TARGETS
        beats = [word] + triple_beats(results)
        for index, beat in enumerate(beats):
            self.current.results.append((1 if index == len(beats) - 1 else 0, beat))
        self.current.packets += 1

    def list(self, tag, entries, noise=0):
        particles = sum(1 for entry in entries if entry["quad"] is None)
        cells = len(entries) - particles
        if entries[:particles] != [entry for entry in entries if entry["quad"] is None]:
            raise ValueError("particles must come before cells")
        words = [header(KIND_LIST, tag, particles, cells, noise=noise)]
        for entry in entries:
            words += entry_beats(entry, self.rng)
        self.send(words)
        if not self.waiting or self.waiting[0][0] != tag:
            raise ValueError(f"list {tag} has no waiting group")
        _, positions = self.waiting.pop(0)
        self.expect_group(tag, positions, entries)
        self.current.terms += TARGETS * max(1, particles + 3 * cells)
        if self.current.first_list == 0:
            self.current.first_list = particles + cells

    def group(self, tag, particles, cells, noise=0):
        positions, center = make_targets(self.rng)
        self.targets(tag, positions, noise=noise)
        entries = make_entries(self.rng, particles, cells, center)
        self.list(tag, entries, noise=noise)

    def error(self, code):
        self.current.errors += 1
        self.current.last_code = code

    def dropped_list(self, tag, code):
        """Malformed list with the oldest group's tag: an empty list runs in its place."""
        self.error(code)
        _, positions = self.waiting.pop(0)
        self.expect_group(tag, positions, [], dropped=True)
        self.current.terms += TARGETS

    def write(self):
        OUTPUT.mkdir(parents=True, exist_ok=True)
        title = f"// Generated by tests/gen_cases.py for case {self.name}; regenerate with {COMMAND}"
        stimulus = [title]
        expected = [title]
        index = [title]
        stim_count = 0
        expect_count = 0
        for number, part in enumerate(self.segments):
            stimulus.append(f"// segment {number} {part.label}")
            expected.append(f"// segment {number} {part.label}")
            index.append(f"// segment {number} {part.label}")
            fields = [stim_count, len(part.beats), expect_count, len(part.results), part.terms,
                      part.packets, part.errors, part.last_code, part.eps2, part.first_list]
            fields += [0] * (INDEX_STRIDE - len(fields))
            index += [f"{value & 0xFFFFFFFF:08x}" for value in fields]
            stimulus += [f"{last:01x}{word:016x}" for last, word in part.beats]
            expected += [f"{last:01x}{word:016x}" for last, word in part.results]
            stim_count += len(part.beats)
            expect_count += len(part.results)
        for suffix, lines in (("stim", stimulus), ("expect", expected), ("index", index)):
            (OUTPUT / f"{self.name}_{suffix}.hex").write_text("\n".join(lines) + "\n")
        print(f"{self.name}: {len(self.segments)} segments, {stim_count} input beats, {expect_count} result beats")


# cases

def case_workload(seed):
    case = Case("workload", seed)
    case.segment("peak")
    for tag in range(6):
        case.group(tag, LIST_CAPACITY, 0)
    return case


def case_cells(seed):
    case = Case("cells", seed)
    rng = case.rng
    case.segment("mixed")
    shapes = [(6, 3), (0, 1), (64, 64), (0, LIST_CAPACITY), (200, 56), (17, 9)]
    groups = []
    for tag, (particles, cells) in enumerate(shapes):
        positions, center = make_targets(rng)
        groups.append((tag + 0x40, positions, make_entries(rng, particles, cells, center)))

    # Edge quadrupoles: all zero, one component only, signed and unread exponents
    zero_cell = groups[0][2][6]
    zero_cell["quad"] = 0
    groups[0][2][7]["quad"] = pack_quad([bf16_bits(1.0e-6), 0, 0, 0, 0, 0])
    groups[0][2][8]["quad"] = pack_quad([bf16_bits(-2.0e-6), bf16_bits(3.0e-7), 0x7F80, 0x0001,
                                         bf16_bits(-1.0e-9), bf16_bits(5.0e-6)])

    # Special input values: a source on a target, unread and negative masses
    positions, center = make_targets(rng)
    specials = make_entries(rng, 9, 2, center)
    specials[0]["pos"] = positions[0]
    for entry, mass in zip(specials[1:8], (0x7FC00000, 0x7F800000, 0x00000001, 0x00000000, 0x80000000,
                                           fp32_bits(-3.0e-3), 0xFF800000)):
        entry["mass"] = mass
    specials[9]["quad"] = pack_quad([0x7FC0, bf16_bits(2.0e-6), 0, 0xFF80, bf16_bits(-1.0e-6), 0x8000])
    specials[10]["quad"] = pack_quad([0x7F7F, 0xFF7F, 0x7F7F, 0x0080, 0x7F00, 0x807F])
    groups.append((0x50, positions, specials))

    # The largest masses saturate the terms, then the sums at exponent 255 and the FP32 results
    positions, center = make_targets(rng, center=(0.0, 0.0, 0.0))
    saturating = make_entries(rng, 200, 2, center, spread=0.9)
    for entry in saturating[:200]:
        entry["mass"] = 0xFF7FFFFF if rng.random() < 0.2 else 0x7F7FFFFF
    groups.append((0x51, positions, saturating))

    # Ordinary terms that all point along +x, so that the x sums overflow
    # and are halved while the exponent grows
    positions, _ = make_targets(rng, center=(0.0, 0.0, 0.0), spread=2.0 ** -12)
    pulling = make_entries(rng, 160, 0, (0.5, 0.0, 0.0), spread=2.0 ** -10)
    for entry in pulling:
        entry["mass"] = fp32_bits(1.0e-3)
    groups.append((0x5E, positions, pulling))

    # Saturated terms that all point along +x and -y, so that the x and y
    # sums clamp at exponent 255 with opposite signs
    positions, _ = make_targets(rng, center=(0.0, 0.0, 0.0), spread=2.0 ** -12)
    pushing = make_entries(rng, 200, 0, (0.5, -0.5, 0.0), spread=2.0 ** -10)
    for entry in pushing:
        entry["mass"] = 0x7F7FFFFF
    groups.append((0x5F, positions, pushing))

    # Components far below the largest one of their term, so that the sums
    # reach the result conversion with 16 to 30 bits fewer than a full term
    source = (1 << 29, 0, 0)
    for number in range(2 * max(1, 16 // TARGETS)):
        positions = []
        for index in range(TARGETS):
            down_y = 16 + (index + number * TARGETS) % 15
            down_z = 16 + (4 * index + 3 * number + 7) % 15
            positions.append((source[0] - (1 << 30), source[1] - (1 << (30 - down_y)),
                              source[2] + (1 << (30 - down_z))))
        entry = {"pos": source, "mass": fp32_bits(1.0e-3), "quad": None}
        groups.append((0x52 + number, positions, [entry]))

    # A large x term and a y term 2^-32 to 2^-40 of it leave a sum of a few bits
    positions, _ = make_targets(rng, center=(0.0, 0.0, 0.0), spread=0.0)
    for number, ratio in enumerate((32, 34, 36, 38, 40)):
        large = {"pos": (1 << 29, 0, 0), "mass": fp32_bits(1.0e-3), "quad": None}
        small = {"pos": (0, 1 << 29, 0), "mass": fp32_bits(1.0e-3 * 2.0 ** -ratio), "quad": None}
        groups.append((0x70 + number, positions, [large, small]))

    # Send targets two groups ahead of their lists
    lead = 2
    for index in range(len(groups) + lead):
        if index < len(groups):
            case.targets(groups[index][0], groups[index][1])
        if index >= lead:
            tag, _, entries = groups[index - lead]
            case.list(tag, entries)

    # Fill each rounding slice of the r2 sum with ones but one bit, or with
    # all ones, and round it up, so that a wrong carry out doubles r2
    case.segment("r2_rounding", EPS2_FULL)
    values = [0xFFFF] + [0xFFFF ^ (1 << bit) for bit in range(15)]
    differences = []
    for alignment in range(3):
        for value in values:
            difference = rounding_difference(alignment, value, EPS2_FULL, rng)
            # The largest square significand is 0xFFFE, so four operands
            # cannot round the top slice up from 0xFFFE or 0xFFFF.
            if difference is None and (alignment < 2 or value < 0xFFFE):
                raise SystemExit(f"no r2 sum fills slice {alignment} with {value:04x}")
            if difference is not None:
                differences.append(difference)
    print(f"cells: {len(differences)} r2 rounding patterns")

    # Give each pattern to the same slot of all four partitions, with the
    # components turned among the axes and random signs
    for number in range(0, len(differences), SLOTS):
        positions, center = make_targets(rng)
        source = point(rng, center, 0.0)
        for index in range(TARGETS):
            difference = differences[(number + index % SLOTS) % len(differences)]
            turn = (index // SLOTS) % 3
            turned = difference[turn:] + difference[:turn]
            positions[index] = tuple(source[axis] - rng.choice((-1, 1)) * turned[axis] for axis in range(3))
        tag = 0xA0 + number // SLOTS
        case.targets(tag, positions)
        case.list(tag, [{"pos": source, "mass": fp32_bits(1.0e-3), "quad": None}])

    # Give every lane of u each count of leading zeros, and 5 H every count
    # that a multiple of 5 can have, each in one group for all targets
    case.segment("quad_zeros", EPS2_RESET)
    patterns = [lane_pattern(lane, zeros, rng) for lane in range(3) for zeros in range(U_WIDTH + 1)]
    patterns += [dot_pattern(zeros % 3, zeros, rng) for zeros in list(range(24)) + [DOT5_WIDTH]]
    print(f"cells: {len(patterns)} quadrupole zero patterns")
    for number, (components, vector) in enumerate(patterns):
        source = point(rng, random_center(rng), 0.0)
        entry, target = quad_entry(components, vector, source)
        tag = 0x10 + number
        case.targets(tag, [target] * TARGETS)
        case.list(tag, [entry])

    # Masses at the exponent fields next to 0 and 255, one source to a group
    case.segment("small_masses", EPS2_SMALLEST)
    for number, (mass, pulls) in enumerate(SMALL_MASSES):
        mass_group(case, 0xC0 + number, mass, pulls, cell=(number == 1))
    case.segment("subnormal_masses", EPS2_SUBNORMAL)
    for number, mass in enumerate(SUBNORMAL_MASSES):
        mass_group(case, 0xE0 + number, mass, False)
    return case


# Each target sits at its own distance from the source, from one position
# step to about 0.9, so that a mass of 2^-126 gives a normal
# result at all but the farthest, where the term flushes to zero.
EDGE_SOURCE = (0x01234567, -0x07654321, 0x02468ACE)
EDGE_OFFSETS = ((1, 0, 0), (0, -1, 0), (0, 0, 1 << 8), (1 << 12, -(1 << 12), 0),
                (1 << 20, 3 << 18, -(5 << 17)), (-(1 << 26), 1 << 25, 1 << 24),
                (1 << 29, 0, -(1 << 29)), (-(1 << 30), 1 << 30, -(1 << 30)))
EPS2_SMALLEST = 0x00800000  # exponent field 1, too small to move any r2
EPS2_SUBNORMAL = 0x807FFFFF  # exponent field 0 with a fraction that would round up

# mass and whether it gives any non-zero result
SMALL_MASSES = (
    (0x00800000, True), (0x80800000, True), (0x00800080, True), (0x00800180, True),
    (0x008000C1, True), (0x00FFFF7F, True), (0x00FFFF80, True), (0x80FFFFFF, True),
    (0x01000000, True), (0x817FFFFF, True),
    (0x7F000000, True), (0xFF7FFF80, True), (0x7F800001, False), (0xFFFFFFFF, False),
)
SUBNORMAL_MASSES = (0x007FFFFF, 0x807FFFFF, 0x007FFF80, 0x807FFF7F, 0x00400000, 0x80000001, 0x00000080)


def mass_group(case, tag, mass, pulls, cell=False):
    """One group around a single source of the given mass.

    A cell has a quadrupole of zero, so that its result is the monopole alone.
    """
    offsets = [EDGE_OFFSETS[index % len(EDGE_OFFSETS)] for index in range(TARGETS)]
    positions = [tuple(EDGE_SOURCE[axis] - offset[axis] for axis in range(3)) for offset in offsets]
    case.targets(tag, positions)
    case.list(tag, [{"pos": EDGE_SOURCE, "mass": mass, "quad": 0 if cell else None}])

    # Check that the mass reaches the results as the arithmetic chapter says
    payload = case.current.results[-(3 * TARGETS // 2):]
    if any(word for _, word in payload) != pulls:
        raise SystemExit(f"mass {mass:08x} {'gives no' if pulls else 'gives a'} result")


def case_random(seed):
    case = Case(f"random{seed}", seed)
    rng = case.rng
    case.segment("traffic")
    shapes = []
    for _ in range(10):
        particles = rng.choice([0, 1, 2, 5, 9, 16, 33])
        cells = rng.choice([0, 0, 1, 3, 7, 12])
        shapes.append((particles, cells))
    # Put one empty list among the random ones
    shapes[rng.randrange(len(shapes))] = (0, 0)

    # Follow each long list directly with a one-particle list and an empty list
    where = rng.randrange(1, 6)
    block = [(LIST_CAPACITY, 0), (1, 0), (1, 0), (LIST_CAPACITY, 0), (0, 0), (1, 0)]
    shapes[where:where] = block
    block_end = where + len(block)

    groups = []
    for tag, (particles, cells) in enumerate(shapes):
        positions, center = make_targets(rng)
        groups.append((tag + 0x80, positions, make_entries(rng, particles, cells, center)))

    # Targets run ahead of their lists by a random lead, and every target
    # group of the long-list block is loaded before its first list
    sent = 0
    for number, (tag, _, entries) in enumerate(groups):
        lead = rng.randrange(1, 4)
        if where <= number < block_end:
            lead = max(lead, block_end - number)
        while sent < len(groups) and sent < number + lead:
            case.targets(groups[sent][0], groups[sent][1], noise=header_noise(rng))
            sent += 1
        case.list(tag, entries, noise=header_noise(rng))
    return case


def case_idle_host(seed):
    case = Case("idle_host", seed)
    case.segment("single")
    case.group(0x11, 20, 4)
    return case


def case_stall(seed):
    case = Case("stall", seed)
    rng = case.rng
    groups = LIST_CAPACITY // TARGETS
    case.segment("queue")
    for tag in range(groups + 4):
        case.group(tag, 2, 1)

    # Fill the result buffer to two groups short, then a long list, a
    # one-particle list and an empty list sent back to back
    case.segment("long_then_short")
    for tag in range(groups - 2):
        case.group(0x20 + tag, 1, 1)
    tail = []
    for tag, shape in zip((0x40, 0x41, 0x42), ((LIST_CAPACITY, 0), (1, 0), (0, 0))):
        positions, center = make_targets(rng)
        case.targets(tag, positions)
        tail.append((tag, make_entries(rng, shape[0], shape[1], center)))
    for tag, entries in tail:
        case.list(tag, entries)

    # As many target groups as may wait, then their lists
    case.segment("lead_targets")
    lead = []
    for tag in range(groups):
        positions, center = make_targets(rng)
        case.targets(0x60 + tag, positions)
        lead.append((0x60 + tag, center))
    # A target packet with a bad count loads nothing, even with no room left
    case.segment("lead_lists")
    case.send([header(KIND_TARGETS, 0x7F, TARGETS + 1)] + triple_beats(make_targets(rng)[0]))
    case.error(2)
    for tag, center in lead:
        case.list(tag, make_entries(rng, rng.randrange(1, 9), rng.randrange(0, 3), center))

    # One target group more than may wait: the stream stops after its header
    case.segment("over_limit")
    for tag in range(groups + 1):
        case.targets(0x80 + tag)
    case.forget_waiting()

    case.segment("after_reset")
    case.group(0x90, 3, 1)
    return case


def case_errors(seed):
    case = Case("errors", seed)
    rng = case.rng

    case.segment("valid")
    case.group(1, 3, 1)

    case.segment("empty")
    positions = case.targets(2)
    case.list(2, [])

    # Code 1: wrong magic, and kinds 0 and 3
    case.segment("magic")
    case.send([header(KIND_TARGETS, 3, TARGETS, magic=0x5A)])
    case.error(1)
    case.send([header(KIND_LIST, 3, 2, magic=0x00), 0x1234, 0x5678])
    case.error(1)

    case.segment("kind")
    case.send([header(0, 3, TARGETS)])
    case.error(1)
    case.send([header(3, 3, 1), 0x9ABC, 0xDEF0])
    case.error(1)

    # Code 2: target count, then list size, each with the beats that its header implies
    case.segment("target_count")
    bad_count = TARGETS - 2
    positions, _ = make_targets(rng)
    case.send([header(KIND_TARGETS, 3, bad_count)] + triple_beats(positions[:bad_count]))
    case.error(2)
    case.group(3, 4, 2)

    case.segment("list_size")
    case.targets(4)
    _, center = make_targets(rng)
    oversize = make_entries(rng, 200, 57, center)
    words = [header(KIND_LIST, 4, 200, 57)]
    for entry in oversize:
        words += entry_beats(entry, rng)
    case.send(words)
    case.dropped_list(4, 2)

    # Code 3: tlast early
    case.segment("target_short")
    positions, _ = make_targets(rng)
    words = [header(KIND_TARGETS, 5, TARGETS)] + triple_beats(positions)
    case.send(words[:10])
    case.error(3)
    case.group(5, 2, 2)

    case.segment("list_short")
    case.targets(6)
    entries = make_entries(rng, 10, 2, center)
    words = [header(KIND_LIST, 6, 10, 2)]
    for entry in entries:
        words += entry_beats(entry, rng)
    case.send(words[:7])
    case.dropped_list(6, 3)

    # Code 4: no tlast on the implied last beat
    case.segment("target_long")
    positions, _ = make_targets(rng)
    words = [header(KIND_TARGETS, 7, TARGETS)] + triple_beats(positions) + [0x1111, 0x2222, 0x3333]
    case.send(words)
    case.error(4)
    case.group(7, 3, 0)

    case.segment("list_long")
    case.targets(8)
    entries = make_entries(rng, 4, 1, center)
    words = [header(KIND_LIST, 8, 4, 1)]
    for entry in entries:
        words += entry_beats(entry, rng)
    case.send(words + [0x4444, 0x5555])
    case.dropped_list(8, 4)

    # Header-only packets: a target header with tlast, then empty lists without a match
    case.segment("header_only")
    case.send([header(KIND_TARGETS, 13, TARGETS)])
    case.error(3)
    case.send([header(KIND_LIST, 13, 0, 0)])
    case.error(5)
    positions = case.targets(14)
    case.send([header(KIND_LIST, 15, 0, 0)])
    case.error(6)
    case.list(14, [])

    # Code 5: list with no group waiting
    case.segment("no_group")
    entries = make_entries(rng, 3, 0, center)
    words = [header(KIND_LIST, 9, 3, 0)]
    for entry in entries:
        words += entry_beats(entry, rng)
    case.send(words)
    case.error(5)

    # Code 6: wrong tag, then the right one
    case.segment("wrong_tag")
    positions, center = make_targets(rng)
    case.targets(10, positions)
    entries = make_entries(rng, 3, 1, center)
    words = [header(KIND_LIST, 11, 3, 1)]
    for entry in entries:
        words += entry_beats(entry, rng)
    case.send(words)
    case.error(6)
    case.list(10, make_entries(rng, 5, 1, center))

    # Header checks in code order, each case in its own segment so that
    # ERRORS.LAST shows the code that won
    case.segment("count_before_short")
    case.send([header(KIND_TARGETS, 16, TARGETS - 1)])
    case.error(2)

    case.segment("magic_before_count")
    case.send([header(KIND_TARGETS, 16, TARGETS + 3, magic=0x7E), 0x1357, 0x2468])
    case.error(1)

    case.segment("size_before_no_group")
    words = [header(KIND_LIST, 17, 250, 7)]
    for entry in make_entries(rng, 2, 0, center):
        words += entry_beats(entry, rng)
    case.send(words)
    case.error(2)

    # Code 2 with a tag other than the oldest group's: nothing runs in its place
    case.segment("size_other_tag")
    first, first_center = make_targets(rng)
    second, second_center = make_targets(rng)
    case.targets(18, first)
    case.targets(19, second)
    words = [header(KIND_LIST, 19, 256, 1)]
    for entry in make_entries(rng, 3, 1, second_center):
        words += entry_beats(entry, rng)
    case.send(words)
    case.error(2)
    case.list(18, make_entries(rng, 2, 1, first_center))
    case.list(19, make_entries(rng, 4, 0, second_center))

    # Code 2 on a header with tlast and the oldest group's tag: an empty list runs
    case.segment("size_header_only")
    case.targets(20)
    case.send([header(KIND_LIST, 20, 200, 100)])
    case.dropped_list(20, 2)

    case.segment("tag_before_short")
    positions, center = make_targets(rng)
    case.targets(21, positions)
    words = [header(KIND_LIST, 22, 6, 1)]
    for entry in make_entries(rng, 6, 1, center):
        words += entry_beats(entry, rng)
    case.send(words[:4])
    case.error(6)
    case.list(21, make_entries(rng, 2, 2, center))

    # A list header with tlast, and an empty list with payload beats
    case.segment("list_header_short")
    case.targets(24)
    case.send([header(KIND_LIST, 24, 3, 0)])
    case.dropped_list(24, 3)

    case.segment("empty_list_long")
    case.targets(25)
    case.send([header(KIND_LIST, 25, 0, 0), 0x8888, 0x9999])
    case.dropped_list(25, 4)

    case.segment("no_group_before_long")
    words = [header(KIND_LIST, 23, 2, 0)]
    for entry in make_entries(rng, 2, 0, center):
        words += entry_beats(entry, rng)
    case.send(words + [0x6666, 0x7777])
    case.error(5)

    case.segment("after")
    case.group(12, 6, 2)
    return case


EPS2_WIDE = 0x3C800000      # 2^-6
EPS2_ZERO = 0x00000000
EPS2_NEGATIVE = 0xBC800000  # -2^-6, read without its sign
EPS2_OLD = 0x38800000       # 2^-14
EPS2_NEW = 0x3B800000       # 2^-8
EPS2_INFINITE = 0x7F800000  # exponent 255, read as zero
EPS2_LARGEST = 0x7F7FFFFF   # exponent 254, rounds up to a short float at 255
EPS2_HUGE = 0x7E800000      # exponent 253, 2^126


def case_axil(seed):
    case = Case("axil", seed)
    case.segment("counters", EPS2_RESET)
    case.group(1, 5, 2)
    case.segment("bad_magic")
    case.send([header(KIND_TARGETS, 2, TARGETS, magic=0x3C)])
    case.error(1)

    for label, value in (("eps_wide", EPS2_WIDE), ("eps_zero", EPS2_ZERO), ("eps_negative", EPS2_NEGATIVE)):
        case.segment(label, value)
        case.group(0x20 + len(case.segments), 12, 3)

    # A list whose header is accepted before an EPS2 write, then one sent after its response
    case.segment("eps_old_targets", EPS2_OLD)
    positions, center = make_targets(case.rng)
    case.targets(0x30, positions)
    case.segment("eps_old_list", EPS2_OLD)
    case.list(0x30, make_entries(case.rng, 40, 4, center))
    case.segment("eps_new", EPS2_NEW)
    case.group(0x31, 6, 2)

    # CTRL.ENABLE falling inside a long packet, then a packet held off
    case.segment("enable_long", EPS2_RESET)
    case.group(0x40, 100, 0)
    case.segment("enable_next", EPS2_RESET)
    case.group(0x41, 3, 1)

    # Softening exponents next to 255: only 255 reads as zero, and the others
    # make r2 so large that every term flushes to zero
    for label, value in (("eps_infinite", EPS2_INFINITE), ("eps_largest", EPS2_LARGEST), ("eps_huge", EPS2_HUGE)):
        case.segment(label, value)
        case.group(0x50 + len(case.segments), 6, 2)
    return case


EPS2_KEPT = 0x38800000


def case_reset_cross(seed):
    case = Case("reset_cross", seed)
    rng = case.rng

    def traffic(label, groups, eps2=None):
        case.segment(label, eps2)
        for tag in range(groups):
            case.group(tag, rng.choice([1, 3, 8, 20]), rng.choice([0, 1, 2]))
        case.forget_waiting()

    traffic("core_pre", 6, EPS2_KEPT)
    traffic("core_post", 2, EPS2_KEPT)
    traffic("axil_pre", 4, EPS2_KEPT)
    traffic("axil_post", 2, EPS2_RESET)
    traffic("tap_traffic", 4, EPS2_RESET)
    for number in range(8):
        traffic(f"random_{number}", 4, EPS2_RESET)
    traffic("random_post", 1, EPS2_RESET)

    case.segment("clear_group", EPS2_RESET)
    case.group(0x55, 1, 0)
    case.segment("clear_bad", EPS2_RESET)
    case.send([header(KIND_LIST, 0x66, 0, magic=0x99)])
    case.error(1)
    return case


def case_bist(seed):
    case = Case("bist", seed)
    case.segment("before")
    case.group(0x21, 8, 2)
    case.segment("held")
    case.group(0x23, 5, 1)
    case.segment("after")
    case.group(0x22, 9, 3)
    return case


CASES = {
    "workload": case_workload,
    "cells": case_cells,
    "random1": lambda seed: case_random(1),
    "random2": lambda seed: case_random(2),
    "idle_host": case_idle_host,
    "stall": case_stall,
    "errors": case_errors,
    "axil": case_axil,
    "reset_cross": case_reset_cross,
    "bist": case_bist,
}


def main():
    parser = argparse.ArgumentParser(description="Write the top-level bench cases into tests/cases/fpe_top.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    names = args.names or list(CASES)
    print(f"SLOTS = {SLOTS}, {TARGETS} targets a group")
    for name in names:
        CASES[name](args.seed).write()
    return 0


if __name__ == "__main__":
    sys.exit(main())
