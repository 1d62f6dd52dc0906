from dataclasses import dataclass, field
from fractions import Fraction

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000

CENTER = 0
CENTROID = 1
BOTH = 2
RESERVED = 3

QUADS_PER_WAVE = 8
QUADS_PER_HALF = 4
REGISTER_COUNT = 4096
BANK_COUNT = 4

DEFAULT_SAMPLE_POS0 = 0xBD153FD1
DEFAULT_SAMPLE_POS1 = 0x9773F95B
DEFAULT_PRIORITY = 0x00FAC688
DEFAULT_CONTROL = 0x00000000
CONTROL_FORCE_CENTER = 0x00000001
STANDARD_POSITIONS = ((1, -3), (-1, 3), (5, 1), (-3, -5), (-5, 5), (-7, -1), (3, 7), (7, -7))
BLOCK_ID = 0x50495303
STATUS_COMMIT_PENDING = 0x1
STATUS_CONFIG_VALID = 0x2
STATUS_IDLE = 0x4


# fp32 fields

def unpack(bits):
    """Return (kind, sign, value) with denormals read as zero of their sign."""
    sign = bits >> 31 & 1
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf", sign, None)
    if exponent == 0:
        return ("zero", sign, Fraction(0))
    magnitude = ((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return ("finite", sign, -magnitude if sign else magnitude)


def is_nan(bits):
    return bits & 0x7F800000 == 0x7F800000 and bits & 0x7FFFFF != 0


def center_value(bits):
    """A value written at the pixel center: denormal to signed zero, NaN to the quiet NaN."""
    kind, sign, _ = unpack(bits)
    if kind == "nan":
        return QUIET_NAN
    if kind == "zero":
        return sign << 31
    return bits & 0xFFFFFFFF


def round_to_single(exact):
    """Round a nonzero rational once to 24 significant bits, nearest even, then flush or overflow."""
    sign = 1 if exact < 0 else 0
    magnitude = -exact if sign else exact
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    # the flush test is made on the rounded value, so 2^-126 - 2^-151 rounds up and is kept
    if exponent > 127:
        return sign << 31 | POSITIVE_INFINITY
    if exponent < -126:
        return sign << 31
    return sign << 31 | (exponent + 127) << 23 | (significand & 0x7FFFFF)


def scaled_term(bits, offset):
    """The exact term derivative * offset / 16 as (kind, sign, value)."""
    kind, sign, value = unpack(bits)
    product_sign = sign ^ (1 if offset < 0 else 0)
    if kind == "nan":
        return ("nan", 0, None)
    if kind == "inf":
        if offset == 0:
            return ("nan", 0, None)
        return ("inf", product_sign, None)
    if kind == "zero" or offset == 0:
        return ("zero", product_sign, Fraction(0))
    return ("finite", product_sign, value * offset / 16)


def evaluate(value_bits, dx_bits, dy_bits, sx, sy):
    """I + dI/dx * sx / 16 + dI/dy * sy / 16, exact, rounded once."""
    terms = [unpack(value_bits), scaled_term(dx_bits, sx), scaled_term(dy_bits, sy)]
    kinds = [kind for kind, _, _ in terms]

    if "nan" in kinds:
        return QUIET_NAN

    infinity_signs = {sign for kind, sign, _ in terms if kind == "inf"}
    if len(infinity_signs) == 2:
        return QUIET_NAN
    if infinity_signs:
        return infinity_signs.pop() << 31 | POSITIVE_INFINITY

    exact = sum(value for _, _, value in terms)
    if exact == 0:
        every_negative_zero = all(kind == "zero" and sign == 1 for kind, sign, _ in terms)
        return SIGN_BIT if every_negative_zero else 0
    return round_to_single(exact)


# configuration

def signed_nibble(value):
    value &= 0xF
    return value - 16 if value & 8 else value


def decode_positions(sample_pos0, sample_pos1):
    positions = []
    for index in range(8):
        word = sample_pos0 if index < 4 else sample_pos1
        byte = word >> (8 * (index % 4)) & 0xFF
        positions.append((signed_nibble(byte), signed_nibble(byte >> 4)))
    return tuple(positions)


def encode_positions(positions):
    words = [0, 0]
    for index, (sx, sy) in enumerate(positions):
        byte = (sy & 0xF) << 4 | (sx & 0xF)
        words[index // 4] |= byte << (8 * (index % 4))
    return tuple(words)


def decode_priority(register):
    return tuple(register >> (3 * entry) & 7 for entry in range(8))


def encode_priority(order):
    register = 0
    for entry, sample in enumerate(order):
        register |= (sample & 7) << (3 * entry)
    return register


def decode_control(register):
    """FORCE_CENTER of a CONTROL value; the other bits are not stored."""
    return bool(register & CONTROL_FORCE_CENTER)


@dataclass(frozen=True)
class Config:
    positions: tuple = STANDARD_POSITIONS
    priority: tuple = tuple(range(8))
    force_center: bool = False

    @classmethod
    def from_registers(cls, sample_pos0, sample_pos1, priority, control=DEFAULT_CONTROL):
        return cls(decode_positions(sample_pos0, sample_pos1), decode_priority(priority), decode_control(control))


# position selection

def select_sample(mask, priority):
    """Index of the sample whose position is used, or None for the center."""
    mask &= 0xFF
    if mask in (0x00, 0xFF):
        return None
    for sample in priority:
        if mask >> sample & 1:
            return sample
    return None


# quads

@dataclass
class Quad:
    i: tuple = (0, 0, 0, 0)
    j: tuple = (0, 0, 0, 0)
    di_dx: int = 0
    di_dy: int = 0
    dj_dx: int = 0
    dj_dy: int = 0
    mask: tuple = (0, 0, 0, 0)
    base: int = 0
    mode: int = CENTER
    first: bool = False
    last: bool = False

    def to_tdata(self):
        tdata = 0
        for pixel in range(4):
            tdata |= (self.i[pixel] & 0xFFFFFFFF) << (64 * pixel)
            tdata |= (self.j[pixel] & 0xFFFFFFFF) << (64 * pixel + 32)
            tdata |= (self.mask[pixel] & 0xFF) << (384 + 8 * pixel)
        tdata |= (self.di_dx & 0xFFFFFFFF) << 256
        tdata |= (self.di_dy & 0xFFFFFFFF) << 288
        tdata |= (self.dj_dx & 0xFFFFFFFF) << 320
        tdata |= (self.dj_dy & 0xFFFFFFFF) << 352
        tdata |= (self.base & 0xFFF) << 416
        tdata |= (self.mode & 3) << 428
        tdata |= int(self.first) << 430
        tdata |= int(self.last) << 431
        return tdata

    @classmethod
    def from_tdata(cls, tdata):
        def word(low):
            return tdata >> low & 0xFFFFFFFF
        return cls(
            i=tuple(word(64 * pixel) for pixel in range(4)),
            j=tuple(word(64 * pixel + 32) for pixel in range(4)),
            di_dx=word(256), di_dy=word(288), dj_dx=word(320), dj_dy=word(352),
            mask=tuple(tdata >> (384 + 8 * pixel) & 0xFF for pixel in range(4)),
            base=tdata >> 416 & 0xFFF,
            mode=tdata >> 428 & 3,
            first=bool(tdata >> 430 & 1),
            last=bool(tdata >> 431 & 1),
        )


def effective_mode(mode):
    return CENTER if mode == RESERVED else mode


def offsets_of_mode(mode):
    return (0, 1, 2, 3) if effective_mode(mode) == BOTH else (0, 1)


def quad_samples(quad, mode, config=Config()):
    """Sample index per pixel, None where the pixel uses its center."""
    if effective_mode(mode) == CENTER or config.force_center:
        return (None,) * 4
    return tuple(select_sample(quad.mask[pixel], config.priority) for pixel in range(4))


def pixel_values(quad, pixel, sample, config):
    """(I, J) of one pixel at a sample, or at its center when sample is None."""
    if sample is None:
        return center_value(quad.i[pixel]), center_value(quad.j[pixel])
    sx, sy = config.positions[sample]
    return (evaluate(quad.i[pixel], quad.di_dx, quad.di_dy, sx, sy),
            evaluate(quad.j[pixel], quad.dj_dx, quad.dj_dy, sx, sy))


def quad_words(quad, mode, config=Config()):
    """{offset: (pixel 0..3 values)} for the words that one quad writes."""
    samples = quad_samples(quad, mode, config)
    centers = [pixel_values(quad, pixel, None, config) for pixel in range(4)]
    chosen = [pixel_values(quad, pixel, samples[pixel], config) for pixel in range(4)]

    mode = effective_mode(mode)
    if mode == CENTER:
        return {0: tuple(v[0] for v in centers), 1: tuple(v[1] for v in centers)}
    if mode == CENTROID:
        return {0: tuple(v[0] for v in chosen), 1: tuple(v[1] for v in chosen)}
    return {
        0: tuple(v[0] for v in centers),
        1: tuple(v[1] for v in centers),
        2: tuple(v[0] for v in chosen),
        3: tuple(v[1] for v in chosen),
    }


# waves

@dataclass
class Wave:
    base: int
    mode: int
    quads: list = field(default_factory=list)
    requested_mode: int = CENTER


@dataclass
class HalfRowWrite:
    half: int
    offset: int
    register: int
    lanes: tuple

    @property
    def bank(self):
        return self.register % BANK_COUNT

    @property
    def data(self):
        return pack_lanes(self.lanes, 32)


def pack_lanes(values, width):
    packed = 0
    for lane, value in enumerate(values):
        packed |= (value & ((1 << width) - 1)) << (width * lane)
    return packed


def register_index(base, offset):
    return (base + offset) % REGISTER_COUNT


def wave_writes(wave, config=Config()):
    """Half-row writes of a wave, half by half and offset by offset."""
    writes = []
    for half in (0, 1):
        members = wave.quads[QUADS_PER_HALF * half:QUADS_PER_HALF * (half + 1)]
        if not members:
            continue
        words = [quad_words(quad, wave.mode, config) for quad in members]
        for offset in offsets_of_mode(wave.mode):
            lanes = []
            for position in range(QUADS_PER_HALF):
                if position < len(words):
                    lanes.extend(words[position][offset])
                else:
                    lanes.extend((0, 0, 0, 0))
            writes.append(HalfRowWrite(half, offset, register_index(wave.base, offset), tuple(lanes)))
    return writes


@dataclass
class WaveComplete:
    quads: int
    mask: int
    sample: int


def wave_complete(wave, config=Config()):
    masks = []
    samples = []
    for quad in wave.quads:
        masks.extend(quad.mask)
        samples.extend(0 if s is None else s for s in quad_samples(quad, wave.mode, config))
    return WaveComplete(len(wave.quads), pack_lanes(masks, 8), pack_lanes(samples, 3))


@dataclass
class WaveStream:
    closed: list = field(default_factory=list)
    open_wave: Wave = None
    errors: set = field(default_factory=set)
    repair_cycles: int = 0


def assemble_waves(quads):
    """Apply the open, close and repair rules to a stream of accepted quads."""
    stream = WaveStream()

    def open_wave(quad):
        if quad.mode == RESERVED:
            stream.errors.add("RESERVED_MODE")
            stream.repair_cycles += 1
        stream.open_wave = Wave(quad.base, effective_mode(quad.mode), [], quad.mode)

    for quad in quads:
        if stream.open_wave is None:
            if not quad.first:
                stream.errors.add("OPEN_REPAIR")
                stream.repair_cycles += 1
            open_wave(quad)
        elif quad.first:
            stream.errors.add("CLOSE_REPAIR")
            stream.repair_cycles += 1
            stream.closed.append(stream.open_wave)
            open_wave(quad)

        stream.open_wave.quads.append(quad)
        if quad.last or len(stream.open_wave.quads) == QUADS_PER_WAVE:
            stream.closed.append(stream.open_wave)
            stream.open_wave = None
    return stream


# staging memories

def staging_address(slot, half, offset):
    return (slot & 0xF) << 3 | (half & 1) << 2 | (offset & 3)


def staging_group(position, offset):
    """Lane group that holds the word of quad position q = k mod 4 at this offset."""
    return (position + offset) % 4


def read_position(group, offset):
    """Quad position returned by a group when a half-row at this offset is read."""
    return (group - offset) % 4


# registers

def status_word(commit_pending, config_valid, idle):
    return (STATUS_COMMIT_PENDING if commit_pending else 0) | (STATUS_CONFIG_VALID if config_valid else 0) \
        | (STATUS_IDLE if idle else 0)


@dataclass
class PixEdge:
    """What happens at one pix_clk edge: a quad that opens a wave, a message taken, pix reset held."""
    opens: bool = False
    taken: bool = False
    in_reset: bool = False


def idle_register(edges):
    """idle_q after each edge: the wave count with the opening quads of that edge, but a message
    taken at that edge counted from the next one on, and 0 in pix reset, which drops every wave."""
    count = 0
    idle = []
    for edge in edges:
        if edge.in_reset:
            count = 0
            idle.append(False)
            continue
        if edge.taken and count == 0:
            raise ValueError("a message taken with no wave inside")
        idle.append(count + edge.opens == 0)
        count += edge.opens - edge.taken
    return idle
