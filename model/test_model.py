#!/usr/bin/env python3
import importlib.util
import math
import os
import random
import struct
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")


def load_model():
    # PIS_MODEL points the test at another copy of the model, so that a broken copy can be tried
    path = os.environ.get("PIS_MODEL", os.path.join(HERE, "pis_model.py"))
    spec = importlib.util.spec_from_file_location("pis_model", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules["pis_model"] = module
    spec.loader.exec_module(module)
    return module


model = load_model()
sys.path.insert(0, HERE)
import gen_cases  # noqa: E402

passed = 0
failed = 0


def check(condition, message):
    global passed, failed
    if condition:
        passed += 1
        return
    failed += 1
    if failed <= 40:
        print("FAIL", message)


def check_bits(got, expected, message):
    check(got == expected, f"{message}: got {got:#010x}, expected {expected:#010x}")


def bits_of(value):
    bits = gen_cases.exact_bits(Fraction(value))
    assert bits is not None, value
    return bits


def negative(bits):
    return bits ^ 0x80000000


ONE = 0x3F800000
TWO = 0x40000000
HALF = 0x3F000000
MAX = 0x7F7FFFFF
QNAN = 0x7FC00000
PINF = 0x7F800000
NINF = 0xFF800000


def test_known_vectors():
    evaluate = model.evaluate
    check_bits(evaluate(ONE, TWO, 0x0D800000, -8, 1), 0x0B800000, "1.0 + 2.0*-8/16 + 2^-100/16 = 2^-104")
    check_bits(evaluate(HALF, ONE, 0x12800000, -8, 1), 0x10800000, "0.5 + 1.0*-8/16 + 2^-90/16 = 2^-94")
    check_bits(evaluate(negative(ONE), negative(TWO), negative(0x0D800000), -8, 1), 0x8B800000,
               "negated finding 4 vector")
    check_bits(evaluate(ONE, TWO, negative(0x0D800000), -8, 1), 0x8B800000, "cancellation leaves -2^-104")
    check_bits(evaluate(ONE, ONE, ONE, 0, 0), ONE, "zero offsets")
    check_bits(evaluate(ONE, bits_of(3), bits_of(Fraction(1, 2)), 4, -8), bits_of(Fraction(3, 2)), "plain sum")


def test_ties():
    evaluate = model.evaluate
    ulp = Fraction(1, 2 ** 23)
    half_ulp_derivative = bits_of(ulp / 2 * 16)
    check_bits(evaluate(ONE, half_ulp_derivative, 0, 1, 0), ONE, "1 + half ulp ties to even 1.0")
    check_bits(evaluate(ONE + 1, half_ulp_derivative, 0, 1, 0), ONE + 2, "odd + half ulp ties up")
    check_bits(evaluate(ONE, bits_of(3 * ulp / 2 * 16), 0, 1, 0), ONE + 2, "1 + 1.5 ulp ties to 1 + 2 ulp")
    check_bits(evaluate(negative(ONE + 1), negative(half_ulp_derivative), 0, 1, 0), negative(ONE + 2),
               "negative tie")

    below = bits_of((ulp / 2 - Fraction(1, 2 ** 40)) * 16)
    above = bits_of((ulp / 2 + Fraction(1, 2 ** 40)) * 16)
    check_bits(evaluate(ONE, below, 0, 1, 0), ONE, "just below a tie")
    check_bits(evaluate(ONE, above, 0, 1, 0), ONE + 1, "just above a tie")
    check_bits(evaluate(ONE, half_ulp_derivative, bits_of(Fraction(1, 2 ** 70)), 1, 1), ONE + 1,
               "a tie broken by a term 46 binades down")
    check_bits(evaluate(ONE, half_ulp_derivative, negative(bits_of(Fraction(1, 2 ** 70))), 1, 1), ONE,
               "a tie broken downwards by a tiny negative term")

    # the largest term is a tie by itself and the two smaller terms cancel
    tie = bits_of(Fraction(0x1000005, 3) * Fraction(16, 2 ** 24))
    five_sixteenths = bits_of(Fraction(5, 16))
    check_bits(evaluate(five_sixteenths, tie, ONE, 3, -5), ONE + 2, "largest term a tie, others cancel")
    check_bits(evaluate(five_sixteenths + 1, tie, ONE, 3, -5), ONE + 3, "cancellation off by +1 ulp")
    check_bits(evaluate(five_sixteenths - 1, tie, ONE, 3, -5), ONE + 2, "cancellation off by -1 ulp")
    check_bits(evaluate(negative(five_sixteenths), negative(tie), negative(ONE), 3, -5), negative(ONE + 2),
               "negative tie, others cancel")


def test_special_values():
    evaluate = model.evaluate
    for nan in (0x7FC00000, 0x7FA00000, 0xFF800001, 0x7F800001, 0xFFFFFFFF):
        check_bits(evaluate(nan, ONE, ONE, 1, 1), QNAN, f"NaN value {nan:#x}")
        check_bits(evaluate(ONE, nan, ONE, 1, 1), QNAN, f"NaN dx {nan:#x}")
        check_bits(evaluate(ONE, ONE, nan, 1, 1), QNAN, f"NaN dy {nan:#x}")
        check_bits(evaluate(ONE, nan, ONE, 0, 1), QNAN, f"NaN dx times a zero offset {nan:#x}")
    check_bits(evaluate(ONE, PINF, ONE, 0, 1), QNAN, "inf dx times zero")
    check_bits(evaluate(ONE, ONE, NINF, 1, 0), QNAN, "inf dy times zero")
    check_bits(evaluate(PINF, NINF, ONE, 3, 1), QNAN, "inf plus a product of -inf")
    check_bits(evaluate(ONE, PINF, PINF, 3, -2), QNAN, "products of opposite infinities")
    check_bits(evaluate(PINF, PINF, ONE, 3, 1), PINF, "infinities of one sign")
    check_bits(evaluate(ONE, PINF, ONE, -1, 1), NINF, "inf times a negative offset")
    check_bits(evaluate(NINF, MAX, MAX, 7, 7), NINF, "inf plus large finite terms")
    check_bits(evaluate(ONE, 0x00000000, PINF, -4, 2), PINF, "zero product beside an infinity")

    check_bits(evaluate(ONE, TWO, 0, -8, 1), 0, "exact cancellation is +0")
    check_bits(evaluate(negative(ONE), negative(TWO), 0x80000000, -8, 1), 0, "negative cancellation is +0")
    check_bits(evaluate(0x80000000, 0x00000000, 0x80000000, -8, 1), 0x80000000, "every term -0")
    check_bits(evaluate(0x80000000, 0x80000000, 0x80000000, -8, 1), 0, "-0 times a negative offset is +0")
    check_bits(evaluate(0x80000000, ONE, ONE, 0, 0), 0, "-0 plus zero products of positive derivatives")
    check_bits(evaluate(0x80000000, negative(ONE), negative(ONE), 0, 0), 0x80000000,
               "zero offsets keep the derivative's sign")
    check_bits(evaluate(0x00000001, 0, 0, 1, 1), 0, "denormal value read as +0")
    check_bits(evaluate(0x80000001, 0x80000000, 0x80000000, 1, 1), 0x80000000, "denormal value read as -0")
    check_bits(evaluate(ONE, 0x00400000, 0x807FFFFF, 7, 7), ONE, "denormal derivatives read as zero")


def test_flush_and_overflow():
    evaluate = model.evaluate
    value = bits_of(Fraction(1, 2 ** 125))
    dx = bits_of(Fraction(-15, 2 ** 126))

    def dy(steps):
        return bits_of(-(Fraction(1, 2 ** 126) + steps * Fraction(1, 2 ** 149)))

    check_bits(evaluate(value, dx, dy(0), 1, 1), 0x00800000, "exactly 2^-126 is kept")
    check_bits(evaluate(value, dx, dy(4), 1, 1), 0x00800000, "2^-126 - 2^-151 rounds up to 2^-126")
    check_bits(evaluate(value, dx, dy(8), 1, 1), 0, "2^-126 - 2^-150 is flushed")
    check_bits(evaluate(value, dx, dy(12), 1, 1), 0, "2^-126 - 3*2^-151 rounds below and is flushed")
    check_bits(evaluate(negative(value), negative(dx), negative(dy(8)), 1, 1), 0x80000000,
               "a negative flushed result is -0")
    check_bits(evaluate(bits_of(Fraction(1, 2 ** 125)), bits_of(Fraction(1, 2 ** 125)), 0x00800000, -8, -8), 0,
               "2^-127 is flushed")
    check_bits(evaluate(ONE, TWO, 0x00800000, -8, 1), 0, "a lone third term below 2^-126 flushes")

    ulp_of_max = Fraction(2 ** 104)
    check_bits(evaluate(MAX, bits_of(ulp_of_max / 2 * 16), 0, 1, 1), PINF, "MAX + half ulp ties up to inf")
    check_bits(evaluate(MAX, bits_of((ulp_of_max / 2 - 2 ** 84) * 16), 0, 1, 1), MAX, "MAX + under half ulp")
    check_bits(evaluate(negative(MAX), negative(bits_of(ulp_of_max / 2 * 16)), 0, 1, 1), NINF, "-inf")
    check_bits(evaluate(MAX, MAX, 0, 7, 7), PINF, "overflow of a sum of finite terms")
    check_bits(evaluate(MAX, negative(MAX), MAX, 7, 7), MAX, "large products that cancel")


def test_center_values():
    check_bits(model.center_value(0x00000001), 0x00000000, "center denormal")
    check_bits(model.center_value(0x807FFFFF), 0x80000000, "center negative denormal")
    check_bits(model.center_value(0x7FA00000), QNAN, "center NaN with a payload")
    check_bits(model.center_value(0xFF800001), QNAN, "center negative signalling NaN")
    check_bits(model.center_value(PINF), PINF, "center inf")
    check_bits(model.center_value(0x80000000), 0x80000000, "center -0")
    check_bits(model.center_value(0x00800000), 0x00800000, "center min normal")

    quad = model.Quad(i=(0x00000001, 0x7FA00000, ONE, 0x80000003), j=(ONE, ONE, 0x7FC00001, ONE),
                      di_dx=QNAN, di_dy=PINF, dj_dx=QNAN, dj_dy=NINF, mask=(0xFF, 0x00, 0xFF, 0x00))
    for mode in (model.CENTER, model.CENTROID, model.BOTH, model.RESERVED):
        words = model.quad_words(quad, mode, model.Config())
        check(words[0] == (0x00000000, QNAN, ONE, 0x80000000), f"bypassed I in mode {mode}: {words[0]}")
        check(words[1] == (ONE, ONE, QNAN, ONE), f"bypassed J in mode {mode}: {words[1]}")
        check(set(words) == set(model.offsets_of_mode(mode)), f"offsets of mode {mode}")
        check(words.get(2, words[0]) == words[0], f"both-mode centroid words equal the center in mode {mode}")


def test_selection():
    order = tuple(range(8))
    check(model.select_sample(0x00, order) is None, "empty mask uses the center")
    check(model.select_sample(0xFF, order) is None, "full mask uses the center")
    check(model.select_sample(0x0C, order) == 2, "first covered sample in order 0..7")
    check(model.select_sample(0x0C, tuple(reversed(order))) == 3, "reversed order")
    check(model.select_sample(0x80, (3, 3, 3, 3, 3, 3, 3, 3)) is None, "no covered sample named")
    check(model.select_sample(0x88, (7, 3, 0, 0, 0, 0, 0, 0)) == 7, "priority entry 0 first")
    check(model.select_sample(0x7F, (7, 6, 5, 4, 3, 2, 1, 0)) == 6, "first entry uncovered")

    config = model.Config(priority=(5, 1, 0, 2, 3, 4, 6, 7))
    quad = model.Quad(i=(ONE,) * 4, j=(ONE,) * 4, di_dx=bits_of(16), di_dy=bits_of(32),
                      dj_dx=bits_of(-16), dj_dy=0, mask=(0x22, 0x01, 0xFF, 0x80))
    samples = model.quad_samples(quad, model.CENTROID, config)
    check(samples == (5, 0, None, 7), f"samples by priority: {samples}")
    words = model.quad_words(quad, model.CENTROID, config)
    expected_i = []
    for sample in samples:
        sx, sy = (0, 0) if sample is None else config.positions[sample]
        expected_i.append(bits_of(1 + sx + 2 * sy))
    check(words[0] == tuple(expected_i), f"centroid I values {words[0]}")
    check(model.quad_samples(quad, model.CENTER, config) == (None,) * 4, "center mode uses no sample")


def test_force_center():
    positions = ((3, -2), (-4, 5), (6, 1), (-7, -3), (2, 7), (-1, -6), (5, -5), (-8, 4))
    priority = (6, 2, 7, 0, 5, 1, 3, 4)
    plain = model.Config(positions, priority)
    forced = model.Config(positions, priority, force_center=True)
    derivatives = dict(di_dx=bits_of(Fraction(3, 4)), di_dy=bits_of(-2), dj_dx=bits_of(5),
                       dj_dy=bits_of(Fraction(1, 8)))
    quad = model.Quad(i=(ONE, TWO, HALF, bits_of(3)), j=(bits_of(7), HALF, ONE, TWO),
                      mask=(0x44, 0x02, 0xC1, 0x30), **derivatives)
    check(model.quad_samples(quad, model.CENTROID, plain) == (6, 1, 6, 5), "the order picks a sample in every pixel")
    check(plain.force_center is False and model.Config().force_center is False, "FORCE_CENTER is clear by default")

    # every pixel of a forced wave takes its center, as a pixel with mask 0xFF does
    covered = model.Quad(i=quad.i, j=quad.j, mask=(0xFF,) * 4, **derivatives)
    centers = model.quad_words(quad, model.CENTER, plain)
    for mode in (model.CENTROID, model.BOTH):
        samples = model.quad_samples(quad, mode, forced)
        check(samples == (None,) * 4, f"forced samples in mode {mode}: {samples}")
        words = model.quad_words(quad, mode, forced)
        check(words == model.quad_words(covered, mode, plain), f"forced words in mode {mode} equal a covered quad's")
        check(words[0] == centers[0] and words[1] == centers[1], f"forced centroid words in mode {mode} are centers")
        check(words != model.quad_words(quad, mode, plain), f"the bit changes the words in mode {mode}")
        message = model.wave_complete(model.Wave(base=0, mode=mode, quads=[quad] * 8), forced)
        check(message.sample == 0, f"forced wc_sample is 0 in mode {mode}")
        check(message.mask == model.pack_lanes(quad.mask * 8, 8), f"forced wc_mask keeps the masks in mode {mode}")
    words = model.quad_words(quad, model.BOTH, forced)
    check(words[2] == words[0] and words[3] == words[1], "both mode writes the centers twice when forced")
    check(model.quad_words(quad, model.CENTER, forced) == centers, "center mode ignores the bit")
    check(model.quad_words(quad, model.RESERVED, forced) == centers, "reserved mode ignores the bit")

    # forced centers keep the input rules and never read the derivatives
    special = model.Quad(i=(0x00000001, 0x7FA00000, 0x80000003, PINF), j=(0xFF800001, ONE, 0x807FFFFF, NINF),
                         di_dx=QNAN, di_dy=PINF, dj_dx=NINF, dj_dy=0x7FA00000, mask=(0x01, 0x80, 0x5A, 0x3C))
    words = model.quad_words(special, model.BOTH, forced)
    check(words[2] == (0x00000000, QNAN, 0x80000000, PINF), f"forced special I values {words[2]}")
    check(words[3] == (QNAN, ONE, 0x80000000, NINF), f"forced special J values {words[3]}")
    check(model.quad_words(special, model.BOTH, plain)[2][0] == QNAN, "unforced, the NaN derivative reaches pixel 0")

    # only bit 0 of CONTROL is stored
    for control, expected in ((0x0, False), (0x1, True), (0xFFFFFFFE, False), (0xFFFFFFFF, True), (0x80000001, True)):
        config = model.Config.from_registers(model.DEFAULT_SAMPLE_POS0, model.DEFAULT_SAMPLE_POS1,
                                             model.DEFAULT_PRIORITY, control)
        check(config.force_center is expected, f"CONTROL {control:#010x} gives FORCE_CENTER {expected}")
    check(model.Config.from_registers(model.DEFAULT_SAMPLE_POS0, model.DEFAULT_SAMPLE_POS1, model.DEFAULT_PRIORITY)
          == model.Config(), "the reset registers give the default configuration")
    check(model.DEFAULT_CONTROL == 0, "CONTROL resets to 0")


def test_registers():
    check(model.BLOCK_ID == 0x50495303, "ID of revision 3.2")
    check(model.status_word(True, False, False) == 0x1, "STATUS with COMMIT_PENDING alone")
    check(model.status_word(False, True, True) == 0x6, "STATUS with CONFIG_VALID and IDLE")
    check(model.status_word(True, True, True) == 0x7, "STATUS with every bit")


def idle_of(*edges):
    steps = []
    for text in edges:
        steps.append(model.PixEdge(opens="o" in text, taken="t" in text, in_reset="r" in text))
    return model.idle_register(steps)


def test_idle():
    # one wave: IDLE falls at the edge of its first quad and rises one edge after its message
    check(idle_of("", "o", "", "", "t", "", "") == [True, False, False, False, False, True, True],
          "one wave, from its first quad to one edge after its message")

    # a wave that opens at the edge at which the last message is taken leaves no gap
    idle = idle_of("", "o", "", "ot", "", "", "t", "", "")
    check(idle == [True, False, False, False, False, False, False, True, True],
          f"a wave opening at the last message: {idle}")
    check(True not in idle[1:7], "no 1 from the first quad to the last message")

    # an open repair into an idle block counts like a first quad, whenever its slot comes
    check(idle_of("", "o", "", "", "", "t", "") == [True, False, False, False, False, False, True],
          "open repair into an idle block")

    # two waves inside and their messages one after the other
    check(idle_of("o", "o", "t", "", "t", "") == [False, False, False, False, False, True], "two waves")

    # pix reset drops the waves: 0 from the first edge in reset, 1 at the edge after the release
    check(idle_of("", "o", "r", "r", "", "") == [True, False, False, False, True, True], "pix reset in a wave")
    check(idle_of("", "r", "r", "", "o") == [True, False, False, True, False], "pix reset of an idle block")

    raised = False
    try:
        idle_of("", "t")
    except ValueError:
        raised = True
    check(raised, "a message with no wave inside is refused")


def test_configuration():
    check(model.decode_positions(model.DEFAULT_SAMPLE_POS0, model.DEFAULT_SAMPLE_POS1)
          == model.STANDARD_POSITIONS, "reset SAMPLE_POS decode to the standard pattern")
    check(model.decode_priority(model.DEFAULT_PRIORITY) == tuple(range(8)), "reset PRIORITY is 0..7")
    check(model.encode_positions(model.STANDARD_POSITIONS)
          == (model.DEFAULT_SAMPLE_POS0, model.DEFAULT_SAMPLE_POS1), "standard pattern encodes to reset values")
    check(model.encode_priority(tuple(range(8))) == model.DEFAULT_PRIORITY, "order 0..7 encodes")
    check(model.decode_positions(0x000000F8, 0)[0] == (-8, -1), "signed nibbles")


def test_tdata():
    quad = model.Quad(i=(1, 2, 3, 4), j=(5, 6, 7, 8), di_dx=9, di_dy=10, dj_dx=11, dj_dy=12,
                      mask=(0x12, 0x34, 0x56, 0x78), base=0xABC, mode=2, first=True, last=False)
    tdata = quad.to_tdata()
    check(tdata >> 64 & 0xFFFFFFFF == 2 and tdata >> 96 & 0xFFFFFFFF == 6, "pixel 1 I and J")
    check(tdata >> 352 & 0xFFFFFFFF == 12, "dJ/dy at 383:352")
    check(tdata >> 392 & 0xFF == 0x34, "mask of pixel 1")
    check(tdata >> 416 & 0xFFF == 0xABC and tdata >> 428 & 3 == 2, "base and mode")
    check(tdata >> 430 == 1, "first set, last clear")
    check(model.Quad.from_tdata(tdata) == quad, "tdata round trip")


def quad(number, first=False, last=False, base=0, mode=model.CENTER):
    value = bits_of(number + 1)
    return model.Quad(i=(value,) * 4, j=(negative(value),) * 4, mask=(number & 0xFF,) * 4,
                      base=base, mode=mode, first=first, last=last)


def test_wave_rules():
    stream = model.assemble_waves([quad(n, first=(n == 0)) for n in range(10)])
    check(len(stream.closed) == 1 and len(stream.closed[0].quads) == 8, "a wave closes at its eighth quad")
    check(stream.open_wave is not None and len(stream.open_wave.quads) == 2, "the ninth quad opens a wave")
    check(stream.errors == {"OPEN_REPAIR"}, f"quad nine without first is an open repair: {stream.errors}")

    stream = model.assemble_waves([quad(0, first=True, base=8), quad(1, last=True, base=20, mode=model.BOTH),
                                   quad(2, first=True, last=True, base=40, mode=model.CENTROID)])
    check([len(w.quads) for w in stream.closed] == [2, 1], "last closes, first and last is one quad")
    check(stream.closed[0].base == 8 and stream.closed[0].mode == model.CENTER, "base and mode of the opener")
    check(stream.errors == set() and stream.repair_cycles == 0, "no repair")

    quads = [quad(n, first=(n == 0)) for n in range(4)] + [quad(9, first=True, last=True)]
    stream = model.assemble_waves(quads)
    check([len(w.quads) for w in stream.closed] == [4, 1], "first while open closes the open wave")
    check(stream.errors == {"CLOSE_REPAIR"} and stream.repair_cycles == 1, "close repair costs one cycle")
    writes = model.wave_writes(stream.closed[0])
    check(sorted((w.half, w.offset) for w in writes) == [(0, 0), (0, 1)],
          "a repaired four-quad wave writes no half 1")

    stream = model.assemble_waves([quad(0, first=True, mode=model.RESERVED)])
    check(stream.open_wave.mode == model.CENTER and stream.errors == {"RESERVED_MODE"}, "mode 3 runs as center")
    check(stream.repair_cycles == 1, "a reserved mode costs one cycle")


def test_half_row_writes():
    config = model.Config()
    wave = model.Wave(base=4095, mode=model.CENTER, quads=[quad(n) for n in range(8)])
    writes = model.wave_writes(wave, config)
    check([(w.half, w.offset, w.register, w.bank) for w in writes]
          == [(0, 0, 4095, 3), (0, 1, 0, 0), (1, 0, 4095, 3), (1, 1, 0, 0)], "center writes, register wraps")
    check(writes[2].lanes[4 * 1 + 2] == bits_of(6), "lane m = 4q + p of half 1 holds quad 4 + q")
    check(writes[1].data >> (32 * 5) & 0xFFFFFFFF == negative(bits_of(2)), "rfw_data lane 5 bits 191:160")

    wave = model.Wave(base=10, mode=model.BOTH, quads=[quad(n) for n in range(5)])
    writes = model.wave_writes(wave, config)
    check([(w.half, w.offset) for w in writes] == [(h, r) for h in (0, 1) for r in range(4)], "both mode")
    check(len({w.bank for w in writes[:4]}) == 4, "the four offsets of a wave use four banks")
    check(all(w.lanes[4:] == (0,) * 12 for w in writes[4:]), "absent quads are written as +0.0")
    check(all(w.lanes[:4] != (0,) * 4 for w in writes[4:]), "quad 4 fills lanes 0..3 of half 1")

    wave = model.Wave(base=0, mode=model.CENTROID, quads=[quad(n) for n in range(3)])
    writes = model.wave_writes(wave, config)
    check(len(writes) == 2 and all(w.half == 0 for w in writes), "a half with no quad is not written")
    check(all(w.lanes[12:] == (0,) * 4 for w in writes), "quad 3 of a three-quad wave is zero")


def test_wave_complete():
    config = model.Config(priority=tuple(reversed(range(8))))
    quads = [quad(n) for n in range(3)]
    quads[1].mask = (0x06, 0xFF, 0x00, 0x81)
    message = model.wave_complete(model.Wave(base=0, mode=model.CENTROID, quads=quads), config)
    check(message.quads == 3, "wc_quads")
    check(message.mask >> (8 * 4) & 0xFFFFFFFF == 0x8100FF06, "wc_mask of quad 1")
    check(message.mask >> (8 * 12) == 0, "wc_mask of absent quads is zero")
    lanes = [message.sample >> (3 * lane) & 7 for lane in range(32)]
    check(lanes[4:8] == [2, 0, 0, 7], f"wc_sample of quad 1: {lanes[4:8]}")
    check(lanes[12:] == [0] * 20, "wc_sample of absent quads is zero")

    message = model.wave_complete(model.Wave(base=0, mode=model.CENTER, quads=quads), config)
    check(message.sample == 0, "center mode reports sample 0")
    check(message.mask >> (8 * 4) & 0xFFFFFFFF == 0x8100FF06, "center mode reports the masks")


def test_staging():
    for offset in range(4):
        groups = [model.staging_group(position, offset) for position in range(4)]
        check(sorted(groups) == [0, 1, 2, 3], f"one half-row at offset {offset} hits every group once")
        for position in range(4):
            check(model.read_position(model.staging_group(position, offset), offset) == position,
                  "read rotate inverts the write rotate")
    for position in range(4):
        groups = [model.staging_group(position, offset) for offset in range(4)]
        check(sorted(groups) == [0, 1, 2, 3], f"the words of quad position {position} hit every group once")
    check(model.staging_address(15, 1, 3) == 0x7F and model.staging_address(5, 0, 2) == 0x2A,
          "address {slot, half, offset}")
    for base in range(8):
        banks = [model.register_index(base, offset) % 4 for offset in range(4)]
        check(len(set(banks)) == 4, "offsets of one wave fall in different banks")


def test_against_double_arithmetic():
    # where a double sum of the exact products is exact, casting it to fp32 is the single rounding
    generator = random.Random(7)
    compared = 0
    for _ in range(4000):
        centre = generator.randint(-100, 100)
        operands = []
        for _ in range(3):
            exponent = centre + generator.randint(-12, 12)
            operands.append(generator.getrandbits(1) << 31 | (exponent + 127) << 23 | generator.getrandbits(23))
        sx = generator.randint(-8, 7)
        sy = generator.randint(-8, 7)
        value, dx, dy = (struct.unpack(">f", struct.pack(">I", bits))[0] for bits in operands)
        terms = [value, dx * sx / 16, dy * sy / 16]
        total = math.fsum(terms)
        if total == 0 or math.fsum([total] + [-term for term in terms]) != 0:
            continue
        if not 2.0 ** -125 < abs(total) < 2.0 ** 127:
            continue
        expected = struct.unpack(">I", struct.pack(">f", total))[0]
        check_bits(model.evaluate(*operands, sx, sy), expected, f"double check {operands} {sx} {sy}")
        compared += 1
    check(compared > 3000, f"{compared} vectors compared with double arithmetic")


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().splitlines()
    return lines


def classify(value, dx, dy, sx, sy):
    terms = [model.unpack(value), model.scaled_term(dx, sx), model.scaled_term(dy, sy)]
    if any(kind in ("nan", "inf") for kind, _, _ in terms):
        return {"special"}
    exact = [term_value for _, _, term_value in terms]
    classes = set()
    for first, second in ((0, 1), (0, 2), (1, 2)):
        if exact[first] != 0 and exact[first] + exact[second] == 0:
            classes.add(f"cancel{first}{second}")
    total = sum(exact)
    if total == 0:
        return classes | {"zero"}
    magnitude = abs(total)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    if scaled - scaled.numerator // scaled.denominator == Fraction(1, 2):
        classes.add("tie")
    if exponent < -126:
        classes.add("flush")
    if exponent >= 127:
        classes.add("overflow")
    return classes


def test_vector_files():
    generated = gen_cases.build()
    for name, text in generated.items():
        with open(os.path.join(CASES, name)) as handle:
            check(handle.read() == text, f"tests/cases/{name} is up to date with model/gen_cases.py")

    vectors = read_hex(gen_cases.VECTOR_FILE)
    configs = read_hex(gen_cases.CONFIG_FILE)
    check(vectors[0].startswith("// generated by model/gen_cases.py"), "vector file names its generator")
    vectors = vectors[1:]
    configs = configs[1:]
    check(len(vectors) == 4096 and len(configs) == 32, f"{len(vectors)} vectors in {len(configs)} blocks")
    check(os.path.getsize(os.path.join(CASES, gen_cases.VECTOR_FILE)) < 1 << 20, "vector file under 1 MB")

    counts = {}
    bad_format = bad_value = bad_position = 0
    for number, line in enumerate(vectors):
        if len(line) != 35 or any(c not in "0123456789abcdef" for c in line):
            bad_format += 1
            continue
        sample = int(line[0], 16)
        sx = model.signed_nibble(int(line[1], 16))
        sy = model.signed_nibble(int(line[2], 16))
        value, dx, dy, expected = (int(line[3 + 8 * field:11 + 8 * field], 16) for field in range(4))
        if number % 2 and int(vectors[number - 1][0], 16) != sample:
            bad_position += 1
        if sample == gen_cases.CENTER_SAMPLE:
            bad_value += model.center_value(value) != expected
            counts["center"] = counts.get("center", 0) + 1
            continue
        block = int(configs[number // 128], 16)
        positions = model.decode_positions(block & 0xFFFFFFFF, block >> 32)
        bad_position += sample > 7 or positions[sample] != (sx, sy)
        bad_value += model.evaluate(value, dx, dy, sx, sy) != expected
        for name in classify(value, dx, dy, sx, sy):
            counts[name] = counts.get(name, 0) + 1
        if model.is_nan(expected):
            counts["nan"] = counts.get("nan", 0) + 1
    check(bad_format == 0, f"{bad_format} vectors with a bad format")
    check(bad_value == 0, f"{bad_value} vectors whose result disagrees with the model")
    check(bad_position == 0, f"{bad_position} vectors whose sample disagrees with its block")

    minimum = {"cancel01": 150, "cancel02": 150, "cancel12": 150, "tie": 400, "flush": 60, "overflow": 60,
               "special": 150, "zero": 40, "nan": 60, "center": 100}
    for name, least in minimum.items():
        check(counts.get(name, 0) >= least, f"{counts.get(name, 0)} vectors of class {name}, want {least}")
    return counts


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    for test in tests:
        try:
            test()
        except Exception as error:
            check(False, f"{test.__name__} raised {type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
