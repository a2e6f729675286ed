WORD_BITS = 24
WORD_MAX = (1 << 23) - 1
WORD_MIN = -(1 << 23)
ACC_MAX = (1 << 47) - 1
ACC_MIN = -(1 << 47)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value):
    if value > WORD_MAX:
        return WORD_MAX, True
    if value < WORD_MIN:
        return WORD_MIN, True
    return value, False


# CHI-SQUARE CUT
CHI2_CUT_RESET = WORD_MAX


def over_cut(chi2, cut):
    """Result flag 4: the chi-square above CHI2_CUT, both read as 24-bit two's complement."""
    return to_signed(chi2, WORD_BITS) > to_signed(cut, WORD_BITS)


# LANE ACCUMULATION
def mac(terms, shift):
    """Accumulate exact products in order and round once, as a lane does.

    terms is a list of (a, b, negate). Returns (result, saturated).
    """
    total = 0
    overflow = 0
    for a, b, negate in terms:
        product = a * b
        if negate:
            product = -product
        total += product
        if overflow == 0 and not ACC_MIN <= total <= ACC_MAX:
            overflow = 1 if total > 0 else -1
    if overflow > 0:
        return WORD_MAX, True
    if overflow < 0:
        return WORD_MIN, True
    if shift > 0:
        total += 1 << (shift - 1)
    return saturate(total >> shift)


# DIVIDER
def divide(a, b, scale):
    """Quotient a * 2^scale / b, rounded half away from zero. Returns (result, exception, saturated)."""
    if b == 0:
        return (WORD_MAX if a >= 0 else WORD_MIN), True, False
    numerator = abs(a) << (scale + 1)
    twice = numerator // abs(b)
    magnitude = (twice + 1) >> 1
    value = -magnitude if (a < 0) != (b < 0) else magnitude
    value, clipped = saturate(value)
    return value, False, clipped


def isqrt(value):
    if value < 0:
        raise ValueError("negative")
    if value == 0:
        return 0
    root = 1 << ((value.bit_length() + 1) // 2)
    while True:
        better = (root + value // root) // 2
        if better >= root:
            return root
        root = better


def square_root(a, scale):
    """Root of a * 2^scale, rounded to nearest. Returns (result, exception, saturated)."""
    if a < 0:
        return 0, True, False
    twice = isqrt(a << (scale + 2))
    value = (twice + 1) >> 1
    value, clipped = saturate(value)
    return value, False, clipped


# FIELD INTERPOLATION
GRID_POINTS = (16, 16, 8)
FRACTION_BITS = 12
ONE = 1 << FRACTION_BITS


def bank_of(ix, iy, iz):
    return (ix & 1) | (iy & 1) << 1 | (iz & 1) << 2


def bank_address(ix, iy, iz):
    return (ix >> 1) | (iy >> 1) << 3 | (iz >> 1) << 6


def point_index(ix, iy, iz):
    return ix + 16 * iy + 256 * iz


def parity_ok(word):
    return bin(word & ((1 << 64) - 1)).count("1") % 2 == 0


def pack_field_word(bx, by, bz):
    word = (bx & 0x1FFFFF) | (by & 0x1FFFFF) << 21 | (bz & 0x1FFFFF) << 42
    if not parity_ok(word):
        word |= 1 << 63
    return word


def unpack_field_word(word):
    return (to_signed(word, 21), to_signed(word >> 21, 21), to_signed(word >> 42, 21))


def grid_axis(position, origin, shift, points):
    relative = position - origin
    index = relative >> shift
    fraction = (relative >> (shift - FRACTION_BITS)) & (ONE - 1)
    limit = points - 2
    if index < 0:
        return 0, 0, True
    if index > limit:
        return limit, ONE, True
    return index, fraction, False


def interpolate(field_words, position, origin, shifts):
    """Trilinear field at position (x, y, z). field_words is indexed by point_index.

    Returns ((bx, by, bz), parity_error, out_of_grid); components are 24-bit with f = 18.
    """
    axes = [grid_axis(position[k], origin[k], shifts[k], GRID_POINTS[k]) for k in range(3)]
    out_of_grid = any(axis[2] for axis in axes)
    weights = [(ONE - axis[1], axis[1]) for axis in axes]
    sums = [0, 0, 0]
    parity_error = False
    for dz in range(2):
        for dy in range(2):
            for dx in range(2):
                ix, iy, iz = axes[0][0] + dx, axes[1][0] + dy, axes[2][0] + dz
                word = field_words[point_index(ix, iy, iz)]
                if not parity_ok(word):
                    parity_error = True
                wxy = (weights[0][dx] * weights[1][dy] + (ONE >> 1)) >> FRACTION_BITS
                weight = (wxy * weights[2][dz] + (ONE >> 1)) >> FRACTION_BITS
                components = unpack_field_word(word)
                for c in range(3):
                    sums[c] += weight * components[c]
    result = tuple(saturate((s + (ONE >> 1)) >> FRACTION_BITS)[0] for s in sums)
    return result, parity_error, out_of_grid
