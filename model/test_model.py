import os
import random
import struct
import sys
import traceback
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases
import piu_model as model

CASES = os.path.join(HERE, '..', 'tests', 'cases')

TESTS = []
FAILURES = []


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# VALUE ROUTINES

def value32(bits):
    return model.from_fp32(bits)


def fraction(value):
    return gen_cases.to_fraction(value)


def struct_bits(number):
    return struct.unpack('>I', struct.pack('>f', number))[0]


def struct_float(bits):
    return struct.unpack('>f', struct.pack('>I', bits))[0]


def nearest_even(exact):
    """Reference rounding of an exact fraction to binary32 with the flush and
    overflow rules, written apart from round32 (it uses Fraction.__round__,
    which rounds half to even)."""
    if exact == 0:
        return 'zero'
    magnitude = abs(exact)
    top = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** top > magnitude:
        top -= 1
    ulp = Fraction(2) ** (top - 23)
    rounded = round(exact / ulp) * ulp
    if abs(rounded) >= Fraction(2) ** 128:
        return 'inf' if rounded > 0 else '-inf'
    if abs(rounded) < Fraction(2) ** -126:
        return 'zero'
    return rounded


def same_as_reference(result, exact):
    reference = nearest_even(exact)
    if reference == 'zero':
        return model.is_zero(result)
    if reference in ('inf', '-inf'):
        return result[0] == model.INFINITE and result[1] == int(reference == '-inf')
    return model.is_finite(result) and fraction(result) == reference


def random_normal32(rng, low=-40, high=40):
    return rng.getrandbits(1) << 31 | (rng.randint(low, high) + 127) << 23 | rng.getrandbits(23)


def tie_operands(rng):
    """x and y whose exact product lies halfway between two binary32 values."""
    mantissa = rng.randrange((1 << 23) + 1, (1 << 25) // 3, 2)
    x = rng.getrandbits(1) << 31 | (rng.randint(-20, 20) + 127) << 23 | (mantissa & 0x7FFFFF)
    y = rng.getrandbits(1) << 31 | (rng.randint(-20, 20) + 127) << 23 | 0x400000
    return x, y


def row(elements, scale=0x3C00, bias=0, int4=0):
    return model.Row(list(elements), scale, bias, int4)


def framed(beats):
    return model.frame_beats(beats)


def beats_of(*rows_and_flags):
    beats = []
    for index, sample_row, last in rows_and_flags:
        beats.extend(model.row_beats(index, sample_row, last))
    return beats


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().splitlines()
    expect(lines and lines[0].startswith('//') and 'model/gen_cases.py' in lines[0],
           '%s: first line does not name the generator' % name)
    return lines[1:]


# EXAMPLES OF THE PAIR ARITHMETIC

@test
def examples():
    bias = model.from_fp16(0x00A8)
    expect(fraction(bias) == Fraction(168, 1 << 24), 'FP16 0x00A8 is not 168 * 2**-24')

    half = 0x3F000000
    for d, before, after in ((5, 3, 2), (-5, -2, -2), (-260, -128, -127)):
        result = model.pair(half, 0x3C00, 0, 0, 0x3C00, 0, 0, d)
        expect(fraction(result.y) == Fraction(d, 2), 'y is not %d/2' % d)
        expect((result.byte, result.byte_changed) == (before, after),
               'y = %d/2 gives %d and %d' % (d, result.byte, result.byte_changed))

    rows = [row([127] * 64), row([127] * 64)]
    sample = framed(beats_of((0, rows[0], 0), (1, rows[1], 1))).samples[0]
    expect(model.dot(sample.rows[1], sample.rows[0]) == 1032256, 'D of rows of 127')
    vector_bytes, special = model.vector(sample, 0x3F800000)
    expect(vector_bytes[64] == 127 and not special, 'rows of 127 do not saturate to 127')


# BINARY32 OPERATIONS

@test
def mul_against_struct():
    rng = random.Random(1)
    count = 0
    for number in range(20000):
        if number % 4 == 0:
            x, y = tie_operands(rng)
        elif number % 4 == 1:
            x = random_normal32(rng)
            y = gen_cases.random_fp16(rng, -14, 15)
            y = gen_cases.fp32(y >> 15, (y >> 10 & 0x1F) - 15, (y & 0x3FF) << 13)
        else:
            x, y = random_normal32(rng, -60, 60), random_normal32(rng, -60, 60)
        exact = struct_float(x) * struct_float(y)
        if not 2.0 ** -126 <= abs(exact) < 2.0 ** 127:
            continue
        result = model.to_fp32(model.mul(value32(x), value32(y)))
        expect(result == struct_bits(exact), 'mul %08x %08x gives %08x, struct %08x' % (x, y, result, struct_bits(exact)))
        count += 1
    expect(count > 15000, 'too few products in the normal range')


@test
def add_against_struct():
    rng = random.Random(2)
    count = 0
    for number in range(20000):
        x = random_normal32(rng)
        kind = number % 4
        if kind == 0:
            # y is half an ulp of x or a little more or less
            field = (x >> 23 & 0xFF) - 24
            y = rng.getrandbits(1) << 31 | field << 23 | rng.choice((0, 0, 1, 0x7FFFFF))
        elif kind == 1:
            y = (x ^ 1 << 31) + rng.randint(-3, 3)
        elif kind == 2:
            y = rng.getrandbits(1) << 31 | ((x >> 23 & 0xFF) + rng.randint(-30, 30)) << 23 | rng.getrandbits(23)
        else:
            y = random_normal32(rng)
        exact = struct_float(x) + struct_float(y)
        if exact != 0 and not 2.0 ** -126 <= abs(exact) < 2.0 ** 127:
            continue
        result = model.to_fp32(model.add(value32(x), value32(y)))
        expect(result == struct_bits(exact), 'add %08x %08x gives %08x, struct %08x' % (x, y, result, struct_bits(exact)))
        count += 1
    expect(count > 15000, 'too few sums in the normal range')


@test
def mul_and_add_at_range_ends():
    rng = random.Random(3)
    for _ in range(5000):
        x = random_normal32(rng, -127, 127)
        y = random_normal32(rng, -127, 127)
        product = model.mul(value32(x), value32(y))
        expect(same_as_reference(product, fraction(value32(x)) * fraction(value32(y))),
               'mul %08x %08x at the range ends' % (x, y))
        y = random_normal32(rng, -127, 127)
        total = model.add(value32(x), value32(y))
        expect(same_as_reference(total, fraction(value32(x)) + fraction(value32(y))),
               'add %08x %08x at the range ends' % (x, y))


@test
def fma_against_fractions():
    rng = random.Random(4)
    for number in range(20000):
        p = random_normal32(rng, -60, 60)
        d = rng.randint(gen_cases.D_LOW, gen_cases.D_HIGH)
        kind = number % 5
        if kind == 0:
            # exact p*d + c halfway between binary32 values
            mantissa = rng.randrange((1 << 23) + 1, (1 << 25) // 3, 2)
            p = rng.getrandbits(1) << 31 | (rng.randint(-40, 40) + 127) << 23 | (mantissa & 0x7FFFFF)
            d = 3 * rng.choice((1, -1)) << rng.randint(0, 18)
            c = 0
        elif kind == 1:
            # c cancels most of p*d
            exact = fraction(value32(p)) * d
            c = gen_cases.fp32_of_fraction(-exact) + rng.randint(-2, 2) if exact else 0
        elif kind == 2:
            c = random_normal32(rng, -127, 127)
            p = random_normal32(rng, -127, 107)
        else:
            c = random_normal32(rng, -60, 80)
        exact = fraction(value32(p)) * d + fraction(value32(c))
        result = model.fma(value32(p), d, value32(c))
        expect(same_as_reference(result, exact), 'fma %08x %d %08x gives %08x' % (p, d, c, model.to_fp32(result)))


@test
def overflow_and_flush():
    largest = value32(0x7F7FFFFF)
    half_ulp = value32(0x73000000)
    expect(model.add(largest, half_ulp) == model.infinity(0), 'max + half ulp must round to infinity')
    expect(model.to_fp32(model.add(largest, value32(0x72800000))) == 0x7F7FFFFF, 'max + quarter ulp must stay max')
    expect(model.mul(value32(0x7F000000), value32(0x40000000)) == model.infinity(0), '2**127 * 2 must be infinite')
    expect(model.mul(value32(0xFF000000), value32(0x40000000)) == model.infinity(1), '-2**127 * 2 must be -inf')

    smallest = value32(0x00800000)
    expect(model.to_fp32(model.mul(smallest, value32(0x3F800000))) == 0x00800000, '2**-126 * 1 must stay')
    expect(model.to_fp32(model.mul(smallest, value32(0x3F000000))) == 0x00000000, '2**-126 / 2 must flush')
    expect(model.to_fp32(model.mul(value32(0x80800000), value32(0x3F000000))) == 0x80000000,
           'flush keeps the sign')
    # 0x00801002 * 0x3BFF is below 2**-126 before rounding and 2**-126 after
    scale, sa = value32(0x00801002), model.from_fp16(0x3BFF)
    expect(fraction(scale) * fraction(sa) < Fraction(2) ** -126, 'product below 2**-126')
    expect(model.to_fp32(model.mul(scale, sa)) == 0x00800000, 'rounding up to 2**-126 must not flush')
    expect(model.from_fp32(0x00000001) == model.zero(0), 'subnormal SCALE must read as +0')
    expect(model.from_fp32(0x807FFFFF) == model.zero(1), 'subnormal SCALE must read as -0')


@test
def infinity_and_nan_rules():
    infinity, zero, one = model.infinity(0), model.zero(0), value32(0x3F800000)
    expect(model.is_nan(model.mul(infinity, zero)), 'inf * 0')
    expect(model.is_nan(model.add(infinity, model.infinity(1))), 'inf - inf')
    expect(model.is_nan(model.mul(model.NAN_VALUE, zero)), 'NaN * 0')
    expect(model.mul(model.infinity(1), one) == model.infinity(1), '-inf * 1')
    expect(model.add(infinity, one) == infinity, 'inf + 1')
    expect(model.is_nan(model.fma(infinity, 0, one)), 'fma(inf, 0, 1)')
    expect(model.is_nan(model.fma(infinity, 5, model.infinity(1))), 'fma(inf, 5, -inf)')
    expect(model.fma(infinity, -5, model.infinity(1)) == model.infinity(1), 'fma(inf, -5, -inf)')
    expect(model.fma(one, 7, model.infinity(1)) == model.infinity(1), 'fma(1, 7, -inf)')
    expect(model.is_nan(model.from_fp16(0x7C01)) and model.from_fp16(0xFC00) == model.infinity(1), 'FP16 specials')


@test
def requantization():
    def finite(number):
        return value32(gen_cases.fp32_of_fraction(number))

    table = [
        (Fraction(5, 2), 3, 2), (Fraction(-5, 2), -2, -2), (Fraction(7, 2), 4, 4), (Fraction(-7, 2), -3, -4),
        (Fraction(1, 2), 1, 0), (Fraction(-1, 2), 0, 0), (Fraction(3, 2), 2, 2), (Fraction(-3, 2), -1, -2),
        (Fraction(255, 2), 127, 127), (Fraction(-255, 2), -127, -127), (Fraction(-257, 2), -128, -127),
        (Fraction(-130), -128, -127), (Fraction(127), 127, 127), (Fraction(-128), -128, -127),
        (Fraction(1 << 100), 127, 127), (Fraction(-(1 << 100)), -128, -127),
        (Fraction(1, 2) - Fraction(1, 1 << 25), 0, 0), (Fraction(-1, 2) - Fraction(1, 1 << 24), -1, -1),
        (Fraction(0), 0, 0),
    ]
    for number, before, after in table:
        y = finite(number)
        expect(model.requantize(y, False) == before, 'y = %s gives %d before the change' % (number, before))
        expect(model.requantize(y, False, changed=True) == after, 'y = %s gives %d after the change' % (number, after))

    for y, before, after in ((model.infinity(0), 127, 127), (model.infinity(1), -128, -127), (model.NAN_VALUE, 0, 0)):
        expect((model.requantize(y, False), model.requantize(y, False, True)) == (before, after), 'y = %s' % (y,))
    expect(model.requantize(value32(0x42000000), True) == 0, 'an infinite or NaN input gives the defined byte')

    result = model.pair(0x7F800000, 0x3C00, 0, 1, 0x3C00, 0, 1, 1)
    expect(result.special_input and result.byte == 0 and result.byte_changed == 0, 'infinite SCALE')
    result = model.pair(0x00000001, 0x3C00, 0, 1, 0x3C00, 0, 1, 1)
    expect(not result.special_input and model.is_zero(result.y), 'subnormal SCALE is zero, not special')
    result = model.pair(0x7F000000, 0x7800, 0, 1, 0x0000, 0, 1, 1)
    expect(result.nan_result and not result.special_input and result.byte == 0, 'inf * 0 inside the steps')
    result = model.pair(0x7E000000, 0x7800, 0, 0, 0x7800, 0, 0, 1000)
    expect(model.is_finite(result.y) is False and result.byte == 127 and not (result.special_input or result.nan_result),
           'overflow with finite inputs saturates without SPECIAL')


@test
def pair_steps_against_formula():
    """With small values nothing rounds, so y must equal the exact formula."""
    rng = random.Random(5)
    for _ in range(2000):
        sa = gen_cases.fp16(0, rng.randint(-4, 0), rng.getrandbits(3) << 7)
        sb = gen_cases.fp16(0, rng.randint(-4, 0), rng.getrandbits(3) << 7)
        ba = gen_cases.fp16(rng.getrandbits(1), rng.randint(-6, -2), 0)
        bb = gen_cases.fp16(rng.getrandbits(1), rng.randint(-6, -2), 0)
        ra, rb, d = rng.randint(-200, 200), rng.randint(-200, 200), rng.randint(-5000, 5000)
        scale = gen_cases.fp32(0, rng.randint(-4, 0), 0)
        result = model.pair(scale, sa, ba, ra, sb, bb, rb, d)
        exact = fraction(value32(scale)) * gen_cases.exact_pair_value(sa, ba, ra, sb, bb, rb, d)
        expect(fraction(result.y) == exact, 'y differs from the formula for %r' % ((scale, sa, ba, ra, sb, bb, rb, d),))


# FRAMING

@test
def framing_normal():
    rows = [row(range(64)), row([-3] * 64, int4=1), row([5] * 64)]
    framer = framed(beats_of((0, rows[0], 0), (1, rows[1], 0), (2, rows[2], 1)))
    expect(len(framer.samples) == 1 and framer.samples[0].count == 3 and not framer.frame, 'three rows, last flag')
    expect(framer.samples[0].rows[1].elements == [-3] * 64, 'int4 elements')

    framer = framed(beats_of((0, rows[0], 1)))
    expect(framer.samples[0].count == 1 and not framer.frame, 'last flag on row 0')

    many = [(index, row([index] * 64), 0) for index in range(32)]
    framer = framed(beats_of(*many) + beats_of((0, rows[0], 1)))
    expect([sample.count for sample in framer.samples] == [32, 1] and not framer.frame, 'row 31 closes normally')

    # ignored fields of a second beat
    first, second = model.row_beats(0, rows[0], 1, (0x1234, 0x5678, 1, 0))
    framer = framed([first, second])
    expect(framer.samples[0].count == 1 and framer.samples[0].rows[0].scale == 0x3C00 and not framer.frame,
           'fields of a second beat must be ignored')


@test
def framing_errors():
    good = [row([index + 1] * 64) for index in range(4)]
    int4 = [row([-(index + 1)] * 64, int4=1) for index in range(4)]

    # drops after reset are silent
    framer = framed(beats_of((2, good[2], 0)) + beats_of((0, good[0], 1)))
    expect(len(framer.samples) == 1 and not framer.frame, 'beats before row 0 after reset')

    # missing last flag, then row 0
    framer = framed(beats_of((0, good[0], 0), (1, good[1], 0), (0, good[2], 1)))
    expect([sample.count for sample in framer.samples] == [2, 1] and framer.frame, 'missing last flag')
    expect(framer.samples[0].early and not framer.samples[1].early, 'early close marked')

    # missing row
    framer = framed(beats_of((0, good[0], 0), (2, good[2], 1)))
    expect(framer.samples[0].count == 1 and framer.samples[0].dense == [1] * 64 and framer.frame, 'missing row')

    # first beat where a second is expected
    beats = beats_of((0, good[0], 0))
    beats += model.row_beats(1, good[1], 0)[:1] + model.row_beats(2, good[2], 1)
    framer = framed(beats)
    expect(framer.samples[0].count == 1 and framer.frame and len(framer.dropped) == 2, 'first beat for a second')

    # second beat with a wrong row index
    first, second = model.row_beats(1, good[1], 1)
    framer = framed(beats_of((0, good[0], 0)) + [first, (second[0] ^ 1 << 33, second[1])])
    expect(framer.samples[0].count == 1 and framer.frame, 'second beat with a wrong index')

    # second beat where a first is expected, int4 beat with [39] set
    framer = framed(beats_of((0, good[0], 0)) + model.row_beats(1, good[1], 1)[1:])
    expect(framer.samples[0].count == 1 and framer.frame, 'second beat for a first')
    side, data = model.row_beats(1, int4[1], 1)[0]
    framer = framed(beats_of((0, int4[0], 0)) + [(side | 1 << 39, data)])
    expect(framer.samples[0].count == 1 and framer.frame, 'int4 beat with [39] set')

    # row 0 first beat then a bad beat: F = 1, half a dense row
    framer = framed(model.row_beats(0, good[0], 0)[:1] + beats_of((1, good[1], 1)))
    sample = framer.samples[0]
    expect(sample.count == 1 and sample.dense == [1] * 32 + [0] * 32 and framer.frame, 'partial dense row')
    vector_bytes, _ = model.vector(sample, 0x3F800000)
    expect(vector_bytes == [1] * 32 + [0] * 32, 'vector of a partial dense row')

    # two first beats of row 0
    framer = framed(model.row_beats(0, good[0], 0)[:1] + beats_of((0, good[1], 1)))
    expect([sample.count for sample in framer.samples] == [1, 1] and framer.frame, 'two first beats of row 0')
    expect(framer.samples[0].dense == [1] * 32 + [0] * 32, 'first of two row 0 beats keeps its half')

    # stray beats after a normal close, silent drops after a bad beat
    framer = framed(beats_of((0, good[0], 1), (1, good[1], 0)))
    expect(framer.frame, 'stray beat after a normal close must set FRAME')
    framer = framed(beats_of((0, good[0], 0), (2, good[2], 0), (3, good[3], 0)))
    expect(len(framer.dropped) == 4 and framer.frame, 'drops after a bad beat')


# OUTPUT VECTOR

@test
def vector_layout():
    expect(model.pair_order(4) == [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)], 'pair order')

    rng = random.Random(6)
    rows = gen_cases.random_rows(rng, 27, 'mixed')
    beats = []
    for index, sample_row in enumerate(rows):
        beats.extend(model.row_beats(index, sample_row, index == 26))
    sample = framed(beats).samples[0]
    vector_bytes, _ = model.vector(sample, 0x3F800000)
    sample_words = model.words(vector_bytes)
    expect(len(vector_bytes) == 415 and len(sample_words) == 26, 'F = 27 gives 415 bytes in 26 words')
    expect([last for last, _ in sample_words] == [0] * 25 + [1], 'out_last only on the last word')
    expect(sample_words[-1][1] >> 120 == 0, 'padding bytes are zero')
    expect(sample_words[0][1] & 0xFF == rows[0].elements[0] & 0xFF, 'byte 0 in out_data[7:0]')

    int4_row = row([-8, 7, -1, 0] * 16, int4=1)
    sample = framed(beats_of((0, int4_row, 1))).samples[0]
    vector_bytes, _ = model.vector(sample, 0x3F800000)
    expect(vector_bytes[:4] == [0xF8, 0x07, 0xFF, 0x00], 'int4 dense elements sign-extended')


# GENERATED FILES

@test
def committed_files_are_well_formed():
    for line in read_hex('arith.hex'):
        expect(len(line) == 80 and int(line, 16) & ((1 << 40) - 1) == 0, 'arith.hex line %r' % line)
    names = sorted(name[:-len('.samples.hex')] for name in os.listdir(CASES) if name.endswith('.samples.hex'))
    expect(len(names) == 8, 'sets found: %s' % names)
    for name in names:
        beats = read_hex(name + '.beats.hex')
        words = read_hex(name + '.words.hex')
        samples = read_hex(name + '.samples.hex')
        expect(all(len(line) == 74 for line in beats), '%s beats' % name)
        expect(all(len(line) == 33 and line[0] in '01' for line in words), '%s words' % name)
        expect(len(read_hex(name + '.words_changed.hex')) == len(words), '%s changed words' % name)
        next_beat = int(samples[0][8:12], 16)
        next_word = 0
        for line in samples:
            expect(len(line) == 24, '%s samples' % name)
            first_beat, beat_count, first_word, word_count = (int(line[8 + 4 * k:12 + 4 * k], 16) for k in range(4))
            expect(first_beat == next_beat and first_word == next_word, '%s sample ranges' % name)
            expect(words[first_word + word_count - 1][0] == '1', '%s last word' % name)
            next_beat, next_word = first_beat + beat_count, first_word + word_count
        expect(next_beat == len(beats) and next_word == len(words), '%s ranges cover the files' % name)
        expect(len(read_hex(name + '.status.hex')) == 1, '%s status' % name)


@test
def regeneration():
    fresh = gen_cases.all_files()
    committed = sorted(name for name in os.listdir(CASES) if name.endswith('.hex'))
    expect(committed == sorted(fresh), 'files differ: %s' % sorted(set(committed) ^ set(fresh)))
    for name, lines in sorted(fresh.items()):
        with open(os.path.join(CASES, name), newline='') as handle:
            expect(handle.read() == gen_cases.render(lines), '%s differs from a fresh generation' % name)


# SETS OF THE ADDED BENCH

STEP_SETS = ('scale_switch', 'anchor_special', 'anchor_density', 'core_reset', 'unit_rounding', 'unit_edges',
             'switch_spacing')


def vector_fields(line):
    """scale, first beat, beat count, first word and word count of a vector line."""
    return [int(line[:8], 16)] + [int(line[8 + 4 * k:12 + 4 * k], 16) for k in range(4)]


@test
def step_sets_are_well_formed():
    for name in STEP_SETS:
        beats = read_hex(name + '.beats.hex')
        words = read_hex(name + '.words.hex')
        expect(all(len(line) == 74 for line in beats), '%s beats' % name)
        expect(all(len(line) == 33 and line[0] in '01' for line in words), '%s words' % name)
        expect(len(read_hex(name + '.words_changed.hex')) == len(words), '%s changed words' % name)

        beat, word = 0, 0
        vectors = read_hex(name + '.vectors.hex')
        for line in vectors:
            expect(len(line) == 24, '%s vectors' % name)
            _, first_beat, beat_count, first_word, word_count = vector_fields(line)
            expect((first_beat, first_word) == (beat, word) and beat_count and word_count >= 4,
                   '%s vector ranges' % name)
            beat, word = beat + beat_count, word + word_count
            expect([line[0] for line in words[first_word:word]] == ['0'] * (word_count - 1) + ['1'],
                   '%s last flags' % name)
        expect((beat, word) == (len(beats), len(words)), '%s vectors cover the files' % name)

        steps = [(int(line[:4], 16), int(line[4:6], 16), int(line[6:], 16)) for line in read_hex(name + '.steps.hex')]
        samples = [sample for sample, _, _ in steps]
        expect(samples == sorted(set(samples)), '%s step order' % name)
        kinds = (gen_cases.STEP_CHECK, gen_cases.STEP_RESET, gen_cases.STEP_SPACING)
        expect(all(kind in kinds for _, kind, _ in steps), '%s step kinds' % name)
        expect(all(sample + 4 < len(vectors) for sample, kind, _ in steps if kind == gen_cases.STEP_SPACING),
               '%s spacings end inside the set' % name)
        expect(steps[-1][:2] == (len(vectors) - 1, gen_cases.STEP_CHECK), '%s ends on a check' % name)


@test
def scale_switch_pairs():
    """Pair (1,0) of every sample is 40 times its SCALE, and n and n+4 differ."""
    vectors = [vector_fields(line) for line in read_hex('scale_switch.vectors.hex')]
    words = read_hex('scale_switch.words.hex')
    expect(gen_cases.switch_byte(0x3F000000) == 20 and gen_cases.switch_byte(0x3F800000) == 40, 'D = 40 at 0.5 and 1.0')
    for number, (scale, _, _, first_word, _) in enumerate(vectors):
        byte = int(words[first_word + 4][1:], 16) & 0xFF
        expect(byte == gen_cases.switch_byte(scale), 'pair (1,0) of sample %d is %d' % (number, byte))
        if number >= 4:
            expect(scale != vectors[number - 4][0], 'samples %d and %d have one SCALE' % (number - 4, number))


@test
def lookalikes_differ_only_in_status_and_byte():
    """The infinite anchor scale and its lookalike give the same anchor terms."""
    rng = random.Random(7)
    for count in (2, 8, 27):
        rows = gen_cases.positive_rows(rng, count)
        anchor = count - 1
        expect(gen_cases.anchor_terms(rows, anchor, True) == gen_cases.anchor_terms(rows, anchor, False),
               'anchor terms of F = %d' % count)
        ka, la, ma = gen_cases.anchor_terms(rows, anchor, True)
        expect(ka == la == model.infinity(0) and model.is_zero(ma), 'terms are inf, inf and 0')
    statuses = [int(line[6:], 16) for line in read_hex('anchor_special.steps.hex')]
    expect(statuses == [2, 0, 2, 0, 2, 0, 2], 'SPECIAL of the halves: %s' % statuses)


@test
def switch_spacing_is_the_pair_intervals():
    """Every sample has F = 27 and one SCALE, and vector n + 4 is due 1,404 cycles after vector n."""
    vectors = [vector_fields(line) for line in read_hex('switch_spacing.vectors.hex')]
    beats = read_hex('switch_spacing.beats.hex')
    steps = [(int(line[:4], 16), int(line[4:6], 16), int(line[6:], 16)) for line in read_hex('switch_spacing.steps.hex')]
    expect(len({scale for scale, _, _, _, _ in vectors}) == 1, 'one SCALE')
    for scale, first_beat, beat_count, _, word_count in vectors:
        rows = [int(line[:10], 16) >> 32 & 0x1F for line in beats[first_beat:first_beat + beat_count]]
        expect(max(rows) == 26 and word_count == 26, 'a sample of 27 rows in 26 words')
    spacings = [(sample, value) for sample, kind, value in steps if kind == gen_cases.STEP_SPACING]
    expect(spacings == [(n, 1404) for n in range(4)], 'spacings %s' % spacings)


@test
def unit_edges_decide_their_bytes():
    """The tie, dominant-sum and zero-operand samples give the bytes and status that the generator aims at."""
    words = read_hex('unit_edges.words.hex')
    vectors = [vector_fields(line) for line in read_hex('unit_edges.vectors.hex')]
    pair_bytes = [int(words[first_word + 4][1:], 16) & 0xFF for _, _, _, first_word, _ in vectors]
    ties = [(-level) & 0xFF for level in gen_cases.EDGE_TIE_LEVELS for _ in range(4)]
    expect(pair_bytes[:16] == ties, 'tie bytes %s' % pair_bytes[:16])
    expect(all(byte not in (0, 0xFF) for byte in pair_bytes[16:32]), 'dominant sums give whole bytes')
    expect(pair_bytes[32:] == [0] * 8, 'zero operands give byte 0')
    statuses = [int(line[6:], 16) for line in read_hex('unit_edges.steps.hex')]
    expect(statuses == [0, 0, 2], 'SPECIAL of the checks: %s' % statuses)


@test
def reuse_lines_regroup_arith():
    """arith_reuse.hex streams the rows of arith.hex in order, k pairs to anchor k."""
    arith = read_hex('arith.hex')
    lines = read_hex('arith_reuse.hex')
    expect(len(lines) == len(arith) and all(len(line) == 80 for line in lines), 'arith_reuse.hex length')
    expect([line[20:40] for line in lines] == [line[20:40] for line in arith], 'streamed fields and D')
    marks = [int(line, 16) >> 32 & 0xFF for line in lines]
    expect(marks[0] == 3 and set(marks) <= {0, 1, 3}, 'marks %s' % sorted(set(marks)))
    expect(all(int(line, 16) & 0xFFFFFFFF == 0 for line in lines), 'bits [31:0] are zero')

    groups = []
    for line, mark in zip(lines, marks):
        if mark & 1:
            groups.append([mark >> 1, line[:20], 0])
        expect(line[:20] == groups[-1][1], 'one SCALE and anchor in a group')
        groups[-1][2] += 1
    anchor = 0
    for number, (opens_sample, _, pairs) in enumerate(groups):
        anchor = 1 if opens_sample else anchor + 1
        expect(pairs == anchor or number == len(groups) - 1, 'anchor %d of a sample has %d pairs' % (anchor, pairs))


def main():
    passed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
            print('PASS %s' % function.__name__)
        except Exception as error:
            FAILURES.append(function.__name__)
            print('FAIL %s: %s' % (function.__name__, error))
            if not isinstance(error, AssertionError):
                traceback.print_exc()
    print('%d passed, %d failed' % (passed, len(FAILURES)))
    return 1 if FAILURES else 0


if __name__ == '__main__':
    sys.exit(main())
