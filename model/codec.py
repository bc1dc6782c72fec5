# ======================================================================
# codec.py  Block header, Rice encoder and decoder
# ======================================================================

from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------
# Block format
# ----------------------------------------------------------------------
BLOCK_SIZE      = 8
PLANE_SAMPLES   = 16
SAMPLE_BITS     = 10
SAMPLE_MASK     = (1 << SAMPLE_BITS) - 1
BEAT_BITS       = 64
BEAT_MASK       = (1 << BEAT_BITS) - 1
HEADER_SYNC     = 0xB7
MIN_PLANE_LEN   = 16
MAX_PLANE_LEN   = 384
MAX_K           = 7
ESCAPE_PREFIX   = 14
ESCAPE_BITS     = ESCAPE_PREFIX + SAMPLE_BITS
MAX_BLOCK_BEATS = 25
PREDICTION_SEED = 512

PLANE_NAMES   = ("R", "GR", "GB", "B")
PLANE_OFFSETS = ((0, 0), (0, 1), (1, 0), (1, 1))


# ----------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------
@dataclass(frozen=True)
class EdgeFlags:
    first_row: bool = False
    last_row: bool = False
    first_col: bool = False
    last_col: bool = False


@dataclass(frozen=True)
class Header:
    lengths: tuple
    ks: tuple
    flags: EdgeFlags = field(default_factory=EdgeFlags)
    reserved: int = 0
    sync: int = HEADER_SYNC

    def pack(self):
        word = 0
        for plane in range(4):
            word |= (self.lengths[plane] & 0x1FF) << (9 * plane)
            word |= (self.ks[plane] & 0x7) << (36 + 3 * plane)
        word |= int(self.flags.first_row) << 48
        word |= int(self.flags.last_row) << 49
        word |= int(self.flags.first_col) << 50
        word |= int(self.flags.last_col) << 51
        word |= (self.reserved & 0xF) << 52
        word |= (self.sync & 0xFF) << 56
        return word

    @classmethod
    def unpack(cls, word):
        lengths = tuple((word >> (9 * plane)) & 0x1FF for plane in range(4))
        ks = tuple((word >> (36 + 3 * plane)) & 0x7 for plane in range(4))
        flags = EdgeFlags(first_row=bool((word >> 48) & 1),
                          last_row=bool((word >> 49) & 1),
                          first_col=bool((word >> 50) & 1),
                          last_col=bool((word >> 51) & 1))
        return cls(lengths, ks, flags, (word >> 52) & 0xF, (word >> 56) & 0xFF)

    def is_valid(self):
        return (self.sync == HEADER_SYNC
                and self.reserved == 0
                and all(MIN_PLANE_LEN <= length <= MAX_PLANE_LEN for length in self.lengths))

    def block_bits(self):
        return BEAT_BITS + sum(self.lengths)

    def block_beats(self):
        return -(-self.block_bits() // BEAT_BITS)

    def plane_starts(self):
        starts = []
        position = BEAT_BITS
        for length in self.lengths:
            starts.append(position)
            position += length
        return starts


# ----------------------------------------------------------------------
# Plane layout and residuals
# ----------------------------------------------------------------------
def split_planes(block):
    planes = []
    for dy, dx in PLANE_OFFSETS:
        planes.append([int(block[2 * (i // 4) + dy, 2 * (i % 4) + dx]) for i in range(PLANE_SAMPLES)])
    return planes


def join_planes(planes):
    block = np.zeros((BLOCK_SIZE, BLOCK_SIZE), dtype=np.int64)
    for (dy, dx), samples in zip(PLANE_OFFSETS, planes):
        for i, value in enumerate(samples):
            block[2 * (i // 4) + dy, 2 * (i % 4) + dx] = value
    return block


def prediction(samples, i):
    if i == 0:
        return PREDICTION_SEED
    if i % 4:
        return samples[i - 1]
    return samples[i - 4]


def map_residual(sample, predicted):
    signed = (sample - predicted) & SAMPLE_MASK
    if signed >= 512:
        signed -= 1024
    return 2 * signed if signed >= 0 else -2 * signed - 1


def unmap_residual(mapped, predicted):
    signed = mapped >> 1 if mapped % 2 == 0 else -((mapped + 1) >> 1)
    return (predicted + signed) & SAMPLE_MASK


def plane_residuals(samples):
    return [map_residual(samples[i], prediction(samples, i)) for i in range(PLANE_SAMPLES)]


# ----------------------------------------------------------------------
# Rice context
# ----------------------------------------------------------------------
def next_context(context, mapped):
    return (3 * context + mapped + 2) >> 2


def rice_parameter(context):
    if context < 1:
        return 0
    return min(MAX_K, context.bit_length() - 1)


def sample_parameters(mapped, initial_k):
    # Sample i takes its parameter from the context after sample i - 2.
    params = []
    contexts = [1 << initial_k]
    for i in range(PLANE_SAMPLES):
        params.append(initial_k if i < 2 else rice_parameter(contexts[i - 1]))
        contexts.append(next_context(contexts[-1], mapped[i]))
    return params


# ----------------------------------------------------------------------
# Codewords
# ----------------------------------------------------------------------
def codeword(mapped, k):
    quotient = mapped >> k
    if quotient >= ESCAPE_PREFIX:
        return ((1 << ESCAPE_PREFIX) - 1) | (mapped << ESCAPE_PREFIX), ESCAPE_BITS
    low = mapped & ((1 << k) - 1)
    return ((1 << quotient) - 1) | (low << (quotient + 1)), quotient + 1 + k


def codeword_length(mapped, k):
    quotient = mapped >> k
    return ESCAPE_BITS if quotient >= ESCAPE_PREFIX else quotient + 1 + k


def plane_code_length(mapped, initial_k):
    params = sample_parameters(mapped, initial_k)
    return sum(codeword_length(u, k) for u, k in zip(mapped, params))


def encode_plane(samples, initial_k=None):
    """Return (code, length, k). Without initial_k the shortest K wins, ties to the lower K."""
    mapped = plane_residuals(samples)
    if initial_k is None:
        lengths = [plane_code_length(mapped, k) for k in range(MAX_K + 1)]
        initial_k = lengths.index(min(lengths))
    code = 0
    length = 0
    for u, k in zip(mapped, sample_parameters(mapped, initial_k)):
        bits, size = codeword(u, k)
        code |= bits << length
        length += size
    return code, length, initial_k


def encode_block(block, flags=EdgeFlags(), initial_ks=None):
    """Encode one 8 x 8 block. Return (words, header)."""
    codes = []
    lengths = []
    ks = []
    for plane, samples in enumerate(split_planes(block)):
        forced = None if initial_ks is None else initial_ks[plane]
        code, length, k = encode_plane(samples, forced)
        codes.append(code)
        lengths.append(length)
        ks.append(k)

    header = Header(tuple(lengths), tuple(ks), flags)
    bits = header.pack()
    position = BEAT_BITS
    for code, length in zip(codes, lengths):
        bits |= code << position
        position += length
    return words_of(bits, header.block_beats()), header


def words_of(bits, count):
    return [(bits >> (BEAT_BITS * i)) & BEAT_MASK for i in range(count)]


def bits_of(words):
    bits = 0
    for i, word in enumerate(words):
        bits |= word << (BEAT_BITS * i)
    return bits


# ----------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------
def trailing_ones(value):
    return (value ^ (value + 1)).bit_length() - 1


def decode_plane(code, length, initial_k):
    """Decode 16 codewords from a plane of `length` bits. Bits past the plane read as zeros.

    Return (samples, bits consumed)."""
    code &= (1 << length) - 1
    samples = []
    context_history = [1 << initial_k]
    position = 0
    for i in range(PLANE_SAMPLES):
        k = initial_k if i < 2 else rice_parameter(context_history[i - 1])
        window = code >> position
        quotient = min(ESCAPE_PREFIX, trailing_ones(window))
        if quotient == ESCAPE_PREFIX:
            mapped = (window >> ESCAPE_PREFIX) & SAMPLE_MASK
            position += ESCAPE_BITS
        else:
            mapped = (quotient << k) | ((window >> (quotient + 1)) & ((1 << k) - 1))
            position += quotient + 1 + k
        context_history.append(next_context(context_history[-1], mapped))
        samples.append(unmap_residual(mapped, prediction(samples, i)))
    return samples, position


@dataclass
class DecodedBlock:
    header: Header
    header_valid: bool
    samples: np.ndarray = None
    plane_errors: tuple = ()

    @property
    def length_error(self):
        return any(self.plane_errors)


def decode_block(words):
    """Decode a block from its beats. `words` must hold at least the header's beat count."""
    header = Header.unpack(words[0])
    if not header.is_valid():
        return DecodedBlock(header, False)

    bits = bits_of(words[:header.block_beats()])
    planes = []
    errors = []
    for start, length, k in zip(header.plane_starts(), header.lengths, header.ks):
        samples, consumed = decode_plane(bits >> start, length, k)
        planes.append(samples)
        errors.append(consumed != length)
    return DecodedBlock(header, True, join_planes(planes), tuple(errors))
