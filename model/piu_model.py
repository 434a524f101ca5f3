from collections import namedtuple

# VALUES

# A value is (kind, sign, mantissa, exponent). A finite value stands for
# (-1)**sign * mantissa * 2**exponent with a nonnegative integer mantissa, so
# every product and sum below is exact until round32 rounds it.
FINITE = 0
INFINITE = 1
NAN = 2

NAN_VALUE = (NAN, 0, 0, 0)
NAN_BITS = 0x7FC00000


def zero(sign=0):
    return (FINITE, sign, 0, 0)


def infinity(sign=0):
    return (INFINITE, sign, 0, 0)


def is_nan(value):
    return value[0] == NAN


def is_finite(value):
    return value[0] == FINITE


def is_zero(value):
    return value[0] == FINITE and value[2] == 0


# ROUNDING

def round32(sign, mantissa, exponent):
    """Round (-1)**sign * mantissa * 2**exponent to binary32, ties to even.

    The significand is rounded to 24 bits with an unbounded exponent. Only
    then is the magnitude held to the range: 2**128 or more is infinite, and
    a nonzero magnitude below 2**-126 is flushed to zero of its sign.
    """
    if mantissa == 0:
        return zero(sign)

    excess = mantissa.bit_length() - 24
    if excess > 0:
        kept = mantissa >> excess
        dropped = mantissa - (kept << excess)
        half = 1 << (excess - 1)
        if dropped > half or (dropped == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            excess += 1
        mantissa = kept
        exponent += excess

    top = mantissa.bit_length() - 1 + exponent
    if top >= 128:
        return infinity(sign)
    if top < -126:
        return zero(sign)
    return (FINITE, sign, mantissa, exponent)


# CONVERSIONS

def from_fp16(bits):
    sign = bits >> 15 & 1
    field = bits >> 10 & 0x1F
    fraction = bits & 0x3FF
    if field == 0x1F:
        return infinity(sign) if fraction == 0 else NAN_VALUE
    if field == 0:
        return (FINITE, sign, fraction, -24)
    return (FINITE, sign, fraction | 0x400, field - 25)


def from_fp32(bits):
    """Read a binary32 register value. A subnormal reads as zero of its sign."""
    sign = bits >> 31 & 1
    field = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0xFF:
        return infinity(sign) if fraction == 0 else NAN_VALUE
    if field == 0:
        return zero(sign)
    return (FINITE, sign, fraction | 0x800000, field - 150)


def to_fp32(value):
    """Encode a binary32 value. Every NaN is encoded as 0x7FC00000."""
    kind, sign, mantissa, exponent = value
    if kind == NAN:
        return NAN_BITS
    if kind == INFINITE:
        return sign << 31 | 0x7F800000
    if mantissa == 0:
        return sign << 31

    while mantissa & 1 == 0 and mantissa.bit_length() > 24:
        mantissa >>= 1
        exponent += 1
    shift = 24 - mantissa.bit_length()
    field = exponent - shift + 150
    if shift < 0 or not 1 <= field <= 254:
        raise ValueError('value is not a normal binary32 number')
    return sign << 31 | field << 23 | (mantissa << shift) & 0x7FFFFF


def from_int(number):
    return (FINITE, int(number < 0), abs(number), 0)


def times64(value):
    kind, sign, mantissa, exponent = value
    if kind != FINITE:
        return value
    return (FINITE, sign, mantissa, exponent + 6)


# OPERATIONS

def _exact_sum(sign_x, mantissa_x, exponent_x, sign_y, mantissa_y, exponent_y):
    exponent = min(exponent_x, exponent_y)
    term_x = mantissa_x << (exponent_x - exponent)
    term_y = mantissa_y << (exponent_y - exponent)
    total = (-term_x if sign_x else term_x) + (-term_y if sign_y else term_y)

    # An exact zero sum is +0 unless both terms are -0, as in IEEE 754.
    if total == 0:
        both_zero = mantissa_x == 0 and mantissa_y == 0
        return zero(sign_x & sign_y if both_zero else 0)
    return round32(int(total < 0), abs(total), exponent)


def mul(x, y):
    kind_x, sign_x, mantissa_x, exponent_x = x
    kind_y, sign_y, mantissa_y, exponent_y = y
    sign = sign_x ^ sign_y

    if kind_x == NAN or kind_y == NAN:
        return NAN_VALUE
    if kind_x == INFINITE or kind_y == INFINITE:
        if is_zero(x) or is_zero(y):
            return NAN_VALUE
        return infinity(sign)

    return round32(sign, mantissa_x * mantissa_y, exponent_x + exponent_y)


def add(x, y):
    kind_x, sign_x, mantissa_x, exponent_x = x
    kind_y, sign_y, mantissa_y, exponent_y = y

    if kind_x == NAN or kind_y == NAN:
        return NAN_VALUE
    if kind_x == INFINITE and kind_y == INFINITE:
        return x if sign_x == sign_y else NAN_VALUE
    if kind_x == INFINITE:
        return x
    if kind_y == INFINITE:
        return y

    return _exact_sum(sign_x, mantissa_x, exponent_x, sign_y, mantissa_y, exponent_y)


def fma(p, d, c):
    """p*d + c for binary32 p and c and an integer d, rounded once."""
    kind_p, sign_p, mantissa_p, exponent_p = p
    kind_c, sign_c, mantissa_c, exponent_c = c
    sign_product = sign_p ^ int(d < 0)

    if kind_p == NAN or kind_c == NAN:
        return NAN_VALUE
    if kind_p == INFINITE:
        if d == 0:
            return NAN_VALUE
        if kind_c == INFINITE and sign_c != sign_product:
            return NAN_VALUE
        return infinity(sign_product)
    if kind_c == INFINITE:
        return c

    return _exact_sum(sign_product, mantissa_p * abs(d), exponent_p, sign_c, mantissa_c, exponent_c)


# PAIR ARITHMETIC

PairResult = namedtuple('PairResult', 'p c y byte byte_changed special_input nan_result')


def anchor_terms(scale, sa, ba, ra):
    ka = mul(scale, sa)
    t = mul(sa, from_int(ra))
    u = add(t, times64(ba))
    la = mul(scale, u)
    ma = mul(scale, ba)
    return ka, la, ma


def pair_terms(anchor, sb, bb, rb, d):
    ka, la, ma = anchor
    p = mul(ka, sb)
    v = mul(sb, from_int(rb))
    w1 = mul(bb, la)
    w2 = mul(ma, v)
    c = add(w1, w2)
    y = fma(p, d, c)
    return p, c, y


def _round_half_up(sign, mantissa, exponent):
    numerator = -mantissa if sign else mantissa
    if exponent >= 0:
        return numerator << exponent
    shift = -exponent
    return (numerator + (1 << (shift - 1))) >> shift


def _round_half_even(sign, mantissa, exponent):
    numerator = -mantissa if sign else mantissa
    if exponent >= 0:
        return numerator << exponent
    shift = -exponent
    biased = numerator + (1 << (shift - 1))
    result = biased >> shift
    if biased & ((1 << shift) - 1) == 0 and result & 1:
        result -= 1
    return result


def requantize(y, special_input, changed=False):
    """Byte z of a pair, before or after the requantization change."""
    if special_input or is_nan(y):
        return 0

    low = -127 if changed else -128
    kind, sign, mantissa, exponent = y
    if kind == INFINITE:
        return low if sign else 127

    if changed:
        value = _round_half_even(sign, mantissa, exponent)
    else:
        value = _round_half_up(sign, mantissa, exponent)
    return max(low, min(127, value))


def pair_from_values(scale, sa, ba, ra, sb, bb, rb, d):
    special_input = any(not is_finite(x) for x in (scale, sa, ba, sb, bb))
    anchor = anchor_terms(scale, sa, ba, ra)
    p, c, y = pair_terms(anchor, sb, bb, rb, d)
    return PairResult(p, c, y,
                      requantize(y, special_input),
                      requantize(y, special_input, changed=True),
                      special_input,
                      is_nan(y))


def pair(scale_bits, sa_bits, ba_bits, ra, sb_bits, bb_bits, rb, d):
    """Pair result from the raw register and sideband encodings."""
    return pair_from_values(from_fp32(scale_bits),
                            from_fp16(sa_bits), from_fp16(ba_bits), ra,
                            from_fp16(sb_bits), from_fp16(bb_bits), rb, d)


# ROWS AND BEATS

Row = namedtuple('Row', 'elements scale bias int4')
Side = namedtuple('Side', 'scale bias row int4 last second')


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def row_sum(row):
    return sum(row.elements)


def dot(row_a, row_b):
    return sum(qa * qb for qa, qb in zip(row_a.elements, row_b.elements))


def decode_side(side):
    return Side(side & 0xFFFF,
                side >> 16 & 0xFFFF,
                side >> 32 & 0x1F,
                side >> 37 & 1,
                side >> 38 & 1,
                side >> 39 & 1)


def encode_side(scale=0, bias=0, row=0, int4=0, last=0, second=0):
    return (scale & 0xFFFF | (bias & 0xFFFF) << 16 | (row & 0x1F) << 32
            | (int4 & 1) << 37 | (last & 1) << 38 | (second & 1) << 39)


def int8_elements(data):
    return [signed(data >> 8 * e, 8) for e in range(32)]


def int4_elements(data):
    return [signed(data >> 4 * e, 4) for e in range(64)]


def pack(elements, width):
    data = 0
    for position, element in enumerate(elements):
        data |= (element & ((1 << width) - 1)) << (width * position)
    return data


def row_beats(index, row, last, second_fill=(0, 0, 0, 0)):
    """Beats (side, data) of one row. second_fill gives the ignored fields
    (scale, bias, int4, last) of an int8 row's second beat."""
    first = encode_side(row.scale, row.bias, index, row.int4, last, 0)
    if row.int4:
        return [(first, pack(row.elements, 4))]
    fill_scale, fill_bias, fill_int4, fill_last = second_fill
    second = encode_side(fill_scale, fill_bias, index, fill_int4, fill_last, 1)
    return [(first, pack(row.elements[:32], 8)),
            (second, pack(row.elements[32:], 8))]


# FRAMING

class Sample:
    def __init__(self, first_beat):
        self.first_beat = first_beat
        self.rows = []
        self.partial = None        # first half of an int8 row in flight
        self.pending = None        # its sideband
        self.early = False

    @property
    def count(self):
        return max(1, len(self.rows))

    @property
    def dense(self):
        if self.rows:
            return list(self.rows[0].elements)
        if self.partial is not None:
            return self.partial + [0] * 32
        return [0] * 64


class Framer:
    """Ingress framing. Beats go in one at a time in accepted order."""

    def __init__(self):
        self.samples = []
        self.frame = False
        self.current = None
        self.quiet = True          # drops are silent after reset and a bad beat
        self.dropped = []

    def close(self, early):
        sample = self.current
        sample.early = early
        sample.pending = None
        if sample.rows:
            sample.partial = None
        self.current = None
        if early:
            self.frame = True

    def accept(self, side, data, index):
        fields = decode_side(side)

        # OPEN ON ROW 0
        if fields.row == 0 and not fields.second:
            if self.current is not None:
                self.close(early=True)
            self.current = Sample(index)
            self.samples.append(self.current)
            self._first_beat(fields, data)
            return

        # NO SAMPLE OPEN
        sample = self.current
        if sample is None:
            self.dropped.append(index)
            if not self.quiet:
                self.frame = True
            return

        # EXPECTED BEAT
        if sample.pending is None:
            good = not fields.second and fields.row == len(sample.rows)
        else:
            good = fields.second and fields.row == sample.pending.row
        if not good:
            self.close(early=True)
            self.quiet = True
            self.dropped.append(index)
            return

        if fields.second:
            self._second_beat(data)
        else:
            self._first_beat(fields, data)

    def _first_beat(self, fields, data):
        sample = self.current
        if fields.int4:
            row = Row(int4_elements(data), fields.scale, fields.bias, 1)
            self._complete(row, fields.last)
        else:
            sample.partial = int8_elements(data)
            sample.pending = fields

    def _second_beat(self, data):
        sample = self.current
        fields = sample.pending
        row = Row(sample.partial + int8_elements(data), fields.scale, fields.bias, 0)
        sample.partial = None
        sample.pending = None
        self._complete(row, fields.last)

    def _complete(self, row, last):
        sample = self.current
        sample.rows.append(row)
        if last or len(sample.rows) == 32:
            self.close(early=False)
            self.quiet = False


def frame_beats(beats):
    framer = Framer()
    for index, (side, data) in enumerate(beats):
        framer.accept(side, data, index)
    return framer


# OUTPUT VECTOR

def pair_order(count):
    return [(i, j) for i in range(1, count) for j in range(i)]


def vector(sample, scale_bits, changed=False):
    """Output bytes (0..255) of a sample and whether a pair byte was defined."""
    out = [element & 0xFF for element in sample.dense]
    special = False
    if sample.count < 2:
        return out, special

    scale = from_fp32(scale_bits)
    rows = sample.rows
    sums = [row_sum(row) for row in rows]
    values = [(from_fp16(row.scale), from_fp16(row.bias)) for row in rows]
    anchors = {}
    for i, j in pair_order(sample.count):
        sa, ba = values[i]
        sb, bb = values[j]
        if i not in anchors:
            anchors[i] = anchor_terms(scale, sa, ba, sums[i])
        p, c, y = pair_terms(anchors[i], sb, bb, sums[j], dot(rows[i], rows[j]))
        special_input = any(not is_finite(x) for x in (scale, sa, ba, sb, bb))
        out.append(requantize(y, special_input, changed) & 0xFF)
        special = special or special_input or is_nan(y)
    return out, special


def words(vector_bytes):
    """Egress words (last, data) of one output vector."""
    padded = vector_bytes + [0] * (-len(vector_bytes) % 16)
    count = len(padded) // 16
    result = []
    for number in range(count):
        chunk = padded[16 * number:16 * number + 16]
        data = 0
        for position, byte in enumerate(chunk):
            data |= byte << (8 * position)
        result.append((int(number == count - 1), data))
    return result
