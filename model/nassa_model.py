# =============================================================================
# nassa_model.py : bit-exact reference model of Nassa-DSL
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

# =============================================================================
# Constants
# =============================================================================

SITE_BEATS       = 61
RESULT_BEATS     = 7
DIRECTIONS       = 8
MANTISSA_MIN     = -32768
MANTISSA_MAX     = 32767
EXPONENT_MIN     = -128
EXPONENT_MAX     = 127
SHIFT_LIMIT      = 15
ACCUMULATOR_BITS = 40
INDEX_MASK       = (1 << 24) - 1
RESET_LATTICE    = (8, 8, 8, 8)

# Projection table for a forward direction (s = +1). A backward direction
# multiplies every coefficient and factor by -1. Each lane holds
# (upper spin, partner spin, partner coefficient, lower spin, lower factor):
#   h = psi[upper] + coefficient * psi[partner]
#   upper target gets +chi, lower target gets factor * chi
I_POS = (0, 1)
I_NEG = (0, -1)
ONE   = (1, 0)
M_ONE = (-1, 0)

PROJECTION = {
    "x": ((0, 3, I_NEG, 3, I_POS), (1, 2, I_NEG, 2, I_POS)),
    "y": ((0, 3, ONE,   3, ONE),   (1, 2, M_ONE, 2, M_ONE)),
    "z": ((0, 2, I_NEG, 2, I_POS), (1, 3, I_POS, 3, I_NEG)),
    "t": ((0, 2, M_ONE, 2, M_ONE), (1, 3, M_ONE, 3, M_ONE)),
}
AXES = ("x", "y", "z", "t")


# =============================================================================
# Integer helpers
# =============================================================================

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def field16(word, index):
    return signed(word >> (16 * index), 16)


def pack16(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cconj(a):
    return (a[0], -a[1])


def cscale(a, s):
    return (a[0] * s, a[1] * s)


def sign_width(value):
    """Least width in which value is a two's complement number."""
    return (value if value >= 0 else ~value).bit_length() + 1


def round_shift(value, shift):
    """value * 2**-shift, rounded to nearest with ties to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# =============================================================================
# Site format
# =============================================================================

@dataclass
class Site:
    index: int = 0
    spinor_exponent: int = 0
    clover_exponent: int = 0
    neighbor_exponents: list = field(default_factory=lambda: [0] * DIRECTIONS)
    # spinor[spin][color] = (re, im)
    spinor: list = field(default_factory=lambda: [[(0, 0)] * 3 for _ in range(4)])
    # clover[block][row][column] = (re, im) for column >= row, diagonal im 0
    clover: list = field(default_factory=lambda: [[[(0, 0)] * 6 for _ in range(6)] for _ in range(2)])
    # links[d][i][j], neighbors[d][spin][color]
    links: list = field(default_factory=lambda: [[[(0, 0)] * 3 for _ in range(3)] for _ in range(DIRECTIONS)])
    neighbors: list = field(default_factory=lambda: [[[(0, 0)] * 3 for _ in range(4)] for _ in range(DIRECTIONS)])
    # ignored bits, kept so that a site survives unpack and pack unchanged
    reserved: int = 0
    link_padding: list = field(default_factory=lambda: [0] * DIRECTIONS)


def clover_order():
    """(block, row, column, part) of the 72 clover mantissas in beat order."""
    order = []
    for row in range(6):
        for block in range(2):
            order.append((block, row, row, 0))
            for column in range(row + 1, 6):
                order.append((block, row, column, 0))
                order.append((block, row, column, 1))
    return order


CLOVER_ORDER = clover_order()


def unpack_spinor(beats):
    spinor = [[None] * 3 for _ in range(4)]
    for color, beat in enumerate(beats):
        for spin in range(4):
            spinor[spin][color] = (field16(beat, 2 * spin), field16(beat, 2 * spin + 1))
    return spinor


def pack_spinor(spinor):
    return [pack16([part for spin in range(4) for part in spinor[spin][color]])
            for color in range(3)]


def unpack_link(beats):
    values = [field16(beats[v // 8], v % 8) for v in range(18)]
    link = [[(values[2 * (3 * i + j)], values[2 * (3 * i + j) + 1]) for j in range(3)]
            for i in range(3)]
    padding = beats[2] >> 32
    return link, padding


def pack_link(link, padding):
    values = [part for i in range(3) for j in range(3) for part in link[i][j]]
    beats = [pack16(values[0:8]), pack16(values[8:16]), pack16(values[16:18])]
    beats[2] |= padding << 32
    return beats


def unpack_site(beats):
    if len(beats) != SITE_BEATS:
        raise ValueError(f"a site has {SITE_BEATS} beats, got {len(beats)}")
    header = beats[0]
    site = Site()
    site.index = header & INDEX_MASK
    site.spinor_exponent = signed(header >> 24, 8)
    site.clover_exponent = signed(header >> 32, 8)
    site.neighbor_exponents = [signed(header >> (40 + 8 * d), 8) for d in range(DIRECTIONS)]
    site.reserved = header >> 104
    site.spinor = unpack_spinor(beats[1:4])

    # clover blocks
    mantissas = [field16(beats[4 + k // 8], k % 8) for k in range(72)]
    parts = {}
    for value, (block, row, column, part) in zip(mantissas, CLOVER_ORDER):
        parts[block, row, column, part] = value
    for block in range(2):
        for row in range(6):
            for column in range(row, 6):
                site.clover[block][row][column] = (parts[block, row, column, 0],
                                                   parts.get((block, row, column, 1), 0))

    # neighbors and links
    for d in range(DIRECTIONS):
        base = 13 + 6 * d
        site.neighbors[d] = unpack_spinor(beats[base:base + 3])
        site.links[d], site.link_padding[d] = unpack_link(beats[base + 3:base + 6])
    return site


def pack_site(site):
    header = site.index & INDEX_MASK
    header |= (site.spinor_exponent & 0xFF) << 24
    header |= (site.clover_exponent & 0xFF) << 32
    for d, exponent in enumerate(site.neighbor_exponents):
        header |= (exponent & 0xFF) << (40 + 8 * d)
    header |= site.reserved << 104

    beats = [header] + pack_spinor(site.spinor)

    # clover blocks
    mantissas = [site.clover[block][row][column][part]
                 for block, row, column, part in CLOVER_ORDER]
    beats += [pack16(mantissas[8 * k:8 * k + 8]) for k in range(9)]

    # neighbors and links
    for d in range(DIRECTIONS):
        beats += pack_spinor(site.neighbors[d])
        beats += pack_link(site.links[d], site.link_padding[d])
    return beats


def with_index(beats, index):
    """Beats of a site with header bits [23:0] replaced by index."""
    return [(beats[0] & ~INDEX_MASK) | (index & INDEX_MASK)] + list(beats[1:])


# =============================================================================
# Alignment
# =============================================================================

@dataclass
class Aligned:
    scale: int
    spinor: list
    neighbors: list
    spinor_shift: int
    neighbor_shifts: list


def shift_spinor(spinor, shift):
    return [[(re >> shift, im >> shift) for re, im in colors] for colors in spinor]


def align(site):
    clover_scale = site.spinor_exponent + site.clover_exponent
    scale = max(clover_scale, *site.neighbor_exponents)
    spinor_shift = min(scale - clover_scale, SHIFT_LIMIT)
    neighbor_shifts = [min(scale - e, SHIFT_LIMIT) for e in site.neighbor_exponents]
    return Aligned(scale=scale,
                   spinor=shift_spinor(site.spinor, spinor_shift),
                   neighbors=[shift_spinor(n, s) for n, s in zip(site.neighbors, neighbor_shifts)],
                   spinor_shift=spinor_shift,
                   neighbor_shifts=neighbor_shifts)


# =============================================================================
# Products and accumulation
# =============================================================================

def clover_entry(block, row, column):
    if column >= row:
        return block[row][column]
    return cconj(block[column][row])


def hopping_matrix(link, forward):
    if forward:
        return link
    return [[cconj(link[j][i]) for j in range(3)] for i in range(3)]


def accumulate(site, aligned, projection=PROJECTION):
    """24 accumulators acc[spin][color] = [re, im] in the schedule's order."""
    acc = [[[0, 0] for _ in range(3)] for _ in range(4)]

    def add(spin, color, product):
        acc[spin][color][0] += product[0]
        acc[spin][color][1] += product[1]

    # clover rows, lane b applies block b
    for row in range(6):
        for column in range(6):
            for block in range(2):
                entry = clover_entry(site.clover[block], row, column)
                v = aligned.spinor[2 * block + column // 3][column % 3]
                add(2 * block + row // 3, row % 3, cmul(entry, v))

    # hopping terms
    for d in range(DIRECTIONS):
        s = 1 if d % 2 == 0 else -1
        psi = aligned.neighbors[d]
        weights = hopping_matrix(site.links[d], forward=(s == 1))
        lanes = projection[AXES[d // 2]]

        halves = []
        for upper, partner, coefficient, _, _ in lanes:
            c = cscale(coefficient, s)
            halves.append([cadd(psi[upper][j], cmul(c, psi[partner][j])) for j in range(3)])

        for i in range(3):
            for j in range(3):
                for lane, (upper, _, _, lower, factor) in enumerate(lanes):
                    product = cmul(weights[i][j], halves[lane][j])
                    add(upper, i, product)
                    add(lower, i, cmul(cscale(factor, s), product))

    limit = 1 << (ACCUMULATOR_BITS - 1)
    for spin in range(4):
        for color in range(3):
            for part in acc[spin][color]:
                assert -limit <= part < limit, "accumulator overflow"
    return acc


# =============================================================================
# Renormalization
# =============================================================================

@dataclass
class Result:
    index: int
    exponent: int
    # mantissas[spin][color] = (re, im)
    mantissas: list
    saturated: bool
    accumulators: list = None
    scale: int = 0


def renormalize(acc, scale):
    values = [part for spin in acc for color in spin for part in color]
    width = max(sign_width(a) for a in values)
    k = width - 16
    exponent = scale - 15 + k

    # exponent clamps
    clamped = False
    if exponent < EXPONENT_MIN:
        k += EXPONENT_MIN - exponent
        exponent = EXPONENT_MIN
        clamped = True
    elif exponent > EXPONENT_MAX:
        k -= exponent - EXPONENT_MAX
        exponent = EXPONENT_MAX
        clamped = True

    # rounding and saturation
    saturated = clamped
    mantissas = [[None] * 3 for _ in range(4)]
    for spin in range(4):
        for color in range(3):
            parts = []
            for a in acc[spin][color]:
                m = round_shift(a, k)
                if m > MANTISSA_MAX or m < MANTISSA_MIN:
                    m = min(max(m, MANTISSA_MIN), MANTISSA_MAX)
                    saturated = True
                parts.append(m)
            mantissas[spin][color] = tuple(parts)
    return exponent, mantissas, saturated


def compute(site, projection=PROJECTION):
    aligned = align(site)
    acc = accumulate(site, aligned, projection)
    exponent, mantissas, saturated = renormalize(acc, aligned.scale)
    return Result(index=site.index, exponent=exponent, mantissas=mantissas,
                  saturated=saturated, accumulators=acc, scale=aligned.scale)


def pack_result(result):
    header = (result.index & INDEX_MASK) | ((result.exponent & 0xFF) << 24)
    header |= int(result.saturated) << 32
    beats = [header]
    for color in range(3):
        for spins in ((0, 1), (2, 3)):
            beats.append(pack16([part for spin in spins for part in result.mantissas[spin][color]]))
    return beats


def unpack_result(beats):
    if len(beats) != RESULT_BEATS:
        raise ValueError(f"a result has {RESULT_BEATS} beats, got {len(beats)}")
    header = beats[0]
    mantissas = [[None] * 3 for _ in range(4)]
    for color in range(3):
        for offset, spins in enumerate(((0, 1), (2, 3))):
            beat = beats[2 * color + 1 + offset]
            for position, spin in enumerate(spins):
                mantissas[spin][color] = (field16(beat, 2 * position),
                                          field16(beat, 2 * position + 1))
    return Result(index=header & INDEX_MASK, exponent=signed(header >> 24, 8),
                  mantissas=mantissas, saturated=bool((header >> 32) & 1))


def site_result(beats):
    """The 7 result beats of a site given as 61 beats."""
    return pack_result(compute(unpack_site(beats)))


# =============================================================================
# Floating-point cross-check
# =============================================================================

GAMMA = {
    "x": np.array([[0, 0, 0, 1j], [0, 0, 1j, 0], [0, -1j, 0, 0], [-1j, 0, 0, 0]]),
    "y": np.array([[0, 0, 0, -1], [0, 0, 1, 0], [0, 1, 0, 0], [-1, 0, 0, 0]], dtype=complex),
    "z": np.array([[0, 0, 1j, 0], [0, 0, 0, -1j], [-1j, 0, 0, 0], [0, 1j, 0, 0]]),
    "t": np.array([[0, 0, 1, 0], [0, 0, 0, 1], [1, 0, 0, 0], [0, 1, 0, 0]], dtype=complex),
}
IDENTITY4 = np.eye(4, dtype=complex)


def complex_array(nested, scale):
    return np.array([[complex(re, im) for re, im in row] for row in nested]) * scale


def clover_matrix(block, scale):
    matrix = np.zeros((6, 6), dtype=complex)
    for row in range(6):
        matrix[row, row] = block[row][row][0]
        for column in range(row + 1, 6):
            re, im = block[row][column]
            matrix[row, column] = complex(re, im)
            matrix[column, row] = complex(re, -im)
    assert np.array_equal(matrix, matrix.conj().T)
    return matrix * scale


def float_operator(spinor, clover, links, neighbors):
    """r = A psi + sum (1 - gamma) L psi(x+mu) + (1 + gamma) L^dagger psi(x-mu).

    Spinors are 4x3 (spin, color) complex arrays, links 3x3 and clover
    blocks 6x6 complex arrays.
    """
    result = np.zeros((4, 3), dtype=complex)

    # clover blocks
    for block in range(2):
        v = spinor[2 * block:2 * block + 2, :].reshape(6)
        result[2 * block:2 * block + 2, :] += (clover[block] @ v).reshape(2, 3)

    # hopping terms
    for mu, axis in enumerate(AXES):
        gamma = GAMMA[axis]
        forward = links[2 * mu]
        backward = links[2 * mu + 1].conj().T
        result += (IDENTITY4 - gamma) @ neighbors[2 * mu] @ forward.T
        result += (IDENTITY4 + gamma) @ neighbors[2 * mu + 1] @ backward.T
    return result


def float_inputs(site, aligned=None):
    """Operator inputs as values, taken after alignment when aligned is given."""
    if aligned is None:
        spinor = complex_array(site.spinor, 2.0 ** (site.spinor_exponent - 15))
        neighbors = [complex_array(n, 2.0 ** (e - 15))
                     for n, e in zip(site.neighbors, site.neighbor_exponents)]
        clover_scale = 2.0 ** (site.clover_exponent - 15)
    else:
        # aligned mantissas sit at 2**(S - 15), the clover at 2**-15
        spinor = complex_array(aligned.spinor, 2.0 ** (aligned.scale - 15))
        neighbors = [complex_array(n, 2.0 ** (aligned.scale - 15)) for n in aligned.neighbors]
        clover_scale = 2.0 ** -15
    clover = [clover_matrix(site.clover[block], clover_scale) for block in range(2)]
    links = [complex_array(link, 2.0 ** -15) for link in site.links]
    return spinor, clover, links, neighbors


def alignment_bound(site, aligned):
    """Bound on |r| error from the truncating alignment shifts, per component."""
    unit = np.sqrt(2.0) * 2.0 ** (aligned.scale - 15)
    spinor_error = np.full((4, 3), unit if aligned.spinor_shift else 0.0)
    neighbor_errors = [np.full((4, 3), unit if shift else 0.0) for shift in aligned.neighbor_shifts]
    _, clover, links, _ = float_inputs(site, aligned)
    clover = [np.abs(c) for c in clover]
    links = [np.abs(link) for link in links]

    bound = np.zeros((4, 3))
    for block in range(2):
        v = spinor_error[2 * block:2 * block + 2, :].reshape(6)
        bound[2 * block:2 * block + 2, :] += (clover[block] @ v).reshape(2, 3)
    for mu, axis in enumerate(AXES):
        projector_forward = np.abs(IDENTITY4 - GAMMA[axis])
        projector_backward = np.abs(IDENTITY4 + GAMMA[axis])
        bound += projector_forward @ neighbor_errors[2 * mu] @ links[2 * mu].T
        bound += projector_backward @ neighbor_errors[2 * mu + 1] @ links[2 * mu + 1]
    return bound


def cross_check(site, result=None):
    """Compare the integer result with a numpy evaluation of the operator.

    Two comparisons are made. On the aligned inputs the float value is exact
    (every term is a multiple of 2**(S - 30) below 2**(S + 7)), so every
    mantissa must be within half an output step of it. On the raw inputs the
    truncation of the alignment shifts is added to the allowance. A
    saturated mantissa must lie on the correct side of its bound. Returns a
    list of messages, empty when the site agrees.
    """
    if result is None:
        result = compute(site)
    aligned = align(site)
    step = 2.0 ** (result.exponent - 15)
    exact = float_operator(*float_inputs(site, aligned))
    raw = float_operator(*float_inputs(site))
    allowance = alignment_bound(site, aligned)

    errors = []
    for spin in range(4):
        for color in range(3):
            for part, name in enumerate(("re", "im")):
                m = result.mantissas[spin][color][part]
                got = m * step
                pick = (lambda z: z.real) if part == 0 else (lambda z: z.imag)
                want = pick(exact[spin, color])
                nearby = pick(raw[spin, color])
                label = f"spin {spin} color {color} {name}"
                if m == MANTISSA_MAX and result.saturated:
                    ok = want >= (m - 0.5) * step
                elif m == MANTISSA_MIN and result.saturated:
                    ok = want <= (m + 0.5) * step
                else:
                    ok = abs(got - want) <= 0.5 * step
                if not ok:
                    errors.append(f"{label}: model {got!r}, aligned operator {float(want)!r}")
                    continue
                if m in (MANTISSA_MAX, MANTISSA_MIN) and result.saturated:
                    continue
                if abs(got - nearby) > 0.5 * step + allowance[spin, color]:
                    errors.append(f"{label}: model {got!r}, operator {float(nearby)!r}, "
                                  f"allowance {float(allowance[spin, color])!r}")
    return errors


# =============================================================================
# Lattice walk
# =============================================================================

@dataclass
class Command:
    origin: tuple
    extent: tuple
    parity: int = 0


PARITY_ALL, PARITY_EVEN, PARITY_ODD, PARITY_ANY = range(4)


def pack_command(command):
    word = 0
    for axis in range(4):
        word |= (command.origin[axis] & 0xFF) << (8 * axis)
        word |= ((command.extent[axis] - 1) & 0xFF) << (32 + 8 * axis)
    return word | (command.parity & 3) << 64


def unpack_command(word):
    origin = tuple((word >> (8 * axis)) & 0xFF for axis in range(4))
    extent = tuple(((word >> (32 + 8 * axis)) & 0xFF) + 1 for axis in range(4))
    return Command(origin=origin, extent=extent, parity=(word >> 64) & 3)


def walk(command, dims=RESET_LATTICE):
    """Linear site indices of a command in the lattice sequencer's order."""
    lx, ly, lz, lt = dims
    ox, oy, oz, ot = command.origin
    ex, ey, ez, et = command.extent
    indices = []
    for dt in range(et):
        for dz in range(ez):
            for dy in range(ey):
                for dx in range(ex):
                    x, y, z, t = (ox + dx) % lx, (oy + dy) % ly, (oz + dz) % lz, (ot + dt) % lt
                    odd = (x + y + z + t) & 1
                    if command.parity == PARITY_EVEN and odd:
                        continue
                    if command.parity == PARITY_ODD and not odd:
                        continue
                    indices.append((x + lx * (y + ly * (z + lz * t))) & INDEX_MASK)
    return indices
