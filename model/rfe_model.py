# ======================================================================
# rfe_model.py  Bit-exact tile and top models
# ======================================================================

from dataclasses import dataclass

import numpy as np

from .choices import ERROR_HEADER, ERROR_LENGTH, ERROR_ROW, TRUNCATED_BLOCK_ERROR, substitute_flags
from .codec import BEAT_BITS, BEAT_MASK, BLOCK_SIZE, EdgeFlags, Header, decode_block, encode_block
from .demosaic import demosaic_array

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------
MIN_STRIPE_COLS  = 4
MAX_STRIPE_COLS  = 256
HALO_WORDS       = 256
HALO_BEATS       = 4
HALO_BEAT_BITS   = 40
PIXELS_PER_BEAT  = 4
PIXEL_BITS       = 30
STREAM_SLOT_BITS = 32
TILES            = 8
LINK_WORDS       = 4
ROWS_ABORTED_MAX = 255

# Strip of the window network: rows -2 to 9, columns -4 to 9 of the block.
STRIP_ROW0 = 2
STRIP_COL0 = 4
UNKNOWN    = -1


class ModelError(Exception):
    pass


def clamp_stripe_cols(value):
    return min(MAX_STRIPE_COLS, max(MIN_STRIPE_COLS, value))


# ----------------------------------------------------------------------
# Stripe streams
# ----------------------------------------------------------------------
def block_flags(frame_rows, frame_cols, row, col):
    return EdgeFlags(first_row=row == 0,
                     last_row=row == frame_rows - 1,
                     first_col=col == 0,
                     last_col=col == frame_cols - 1)


def stripe_blocks(frame, first_col, width, cache=None, col_offset=0, frame_cols=None):
    """Encoded blocks of one stripe: a list of block rows, each a list of word lists.

    `frame` may be a part of a larger frame that starts at block column col_offset
    and has frame_cols block columns, which sets the edge flags."""
    frame_rows = frame.shape[0]
    frame_cols = frame.shape[1] if frame_cols is None else frame_cols
    if first_col + width > frame.shape[1]:
        raise ModelError("stripe runs past the frame")
    cache = {} if cache is None else cache
    rows = []
    for row in range(frame_rows):
        blocks = []
        for col in range(first_col, first_col + width):
            if (row, col) not in cache:
                flags = block_flags(frame_rows, frame_cols, row, col + col_offset)
                cache[(row, col)] = encode_block(frame[row, col], flags)[0]
            blocks.append(cache[(row, col)])
        rows.append(blocks)
    return rows


def flatten_rows(rows):
    """Tile beats (last, data) of a stripe given as block rows of word lists."""
    beats = []
    for blocks in rows:
        words = [word for block in blocks for word in block]
        beats.extend((int(i == len(words) - 1), word) for i, word in enumerate(words))
    return beats


# ----------------------------------------------------------------------
# Tile: input parsing and error rules
# ----------------------------------------------------------------------
@dataclass
class DeliveredBlock:
    samples: np.ndarray
    flags: EdgeFlags
    last_beat: int = None
    substituted: bool = False
    length_error: bool = False


def split_rows(beats):
    rows = []
    start = 0
    for index, (last, _) in enumerate(beats):
        if last:
            rows.append((start, [word for _, word in beats[start:index + 1]]))
            start = index + 1
    if start != len(beats):
        raise ModelError("stream ends inside a block row")
    return rows


def parse_row(words, first_index, width):
    """Blocks that one row delivers before substitution, and the row's error bits."""
    delivered = []
    position = 0
    while position < len(words) and len(delivered) < width:
        header = Header.unpack(words[position])
        if not header.is_valid():
            return delivered, ERROR_HEADER

        count = header.block_beats()
        if position + count > len(words):
            return delivered, TRUNCATED_BLOCK_ERROR

        decoded = decode_block(words[position:position + count])
        position += count
        delivered.append(DeliveredBlock(decoded.samples, header.flags, first_index + position - 1,
                                        length_error=decoded.length_error))
        if decoded.length_error:
            return delivered, ERROR_LENGTH

    if len(delivered) < width or position < len(words):
        return delivered, ERROR_ROW
    return delivered, 0


# ----------------------------------------------------------------------
# Tile: window network, halo and output
# ----------------------------------------------------------------------
@dataclass
class BlockRecord:
    last_beat: int
    first_pixel_beat: int
    substituted: bool
    length_error: bool


@dataclass
class TileResult:
    stripe_cols: int
    block_rows: int
    pixel_beats: list
    halo_beats: list
    blocks: list
    status: int
    block_count: int
    image: np.ndarray


def output_columns(position, flags):
    """First and last block-local column that a block emits, or None."""
    if position == 0:
        return (0, 5) if flags.first_col else None
    return (-2, 7) if flags.last_col else (-2, 5)


def build_strip(block, position, halo_word, carry):
    samples = block.samples
    strip = np.full((12, 14), UNKNOWN, dtype=np.int64)
    strip[2:10, 4:12] = samples

    # Rows above
    if block.flags.first_row:
        strip[0, 4:12] = samples[2]
        strip[1, 4:12] = samples[1]
    elif halo_word is not None:
        strip[0:2, 4:12] = halo_word

    # Columns left and right
    if position > 0:
        strip[0:10, 0:4] = carry
    elif block.flags.first_col:
        strip[0:10, 3] = strip[0:10, 5]
        strip[0:10, 2] = strip[0:10, 6]
    if position > 0 and block.flags.last_col:
        strip[0:10, 12] = strip[0:10, 10]
        strip[0:10, 13] = strip[0:10, 9]

    # Rows below
    strip[10] = strip[8]
    strip[11] = strip[7]
    return strip


def halo_write_beats(samples):
    beats = []
    for j in range(HALO_BEATS):
        row = 6 + j // 2
        data = 0
        for c in range(4):
            data |= int(samples[row, 4 * (j % 2) + c]) << (10 * c)
        beats.append(data)
    return beats


def pack_pixel_beats(pixels):
    beats = []
    for start in range(0, len(pixels), PIXELS_PER_BEAT):
        data = 0
        for j, pixel in enumerate(pixels[start:start + PIXELS_PER_BEAT]):
            data |= int(pixel) << (PIXEL_BITS * j)
        beats.append(data)
    return beats


def run_tile(beats, stripe_cols, halo=None):
    """Expected outputs of one tile for a stream of (last, data) tile beats.

    `halo` holds the top's halo words (2 x 8 sample arrays or None) and is updated
    in place. None marks words that the tile has not written."""
    width = clamp_stripe_cols(stripe_cols)
    halo = [None] * HALO_WORDS if halo is None else halo
    rows = split_rows(beats)

    pixel_beats = []
    halo_beats = []
    records = []
    image = np.full((len(rows) * BLOCK_SIZE, width * BLOCK_SIZE), UNKNOWN, dtype=np.int64)
    sticky = 0
    rows_aborted = 0
    stripe_first_col = False
    stripe_last_col = False

    for row_index, (first_index, words) in enumerate(rows):
        delivered, error = parse_row(words, first_index, width)
        sticky |= error
        if error:
            rows_aborted = min(ROWS_ABORTED_MAX, rows_aborted + 1)

        # Substitution
        if delivered and not delivered[0].substituted:
            row_first_row = delivered[0].flags.first_row
            stripe_first_col = delivered[0].flags.first_col
        else:
            row_first_row = False
        if len(delivered) == width:
            stripe_last_col = delivered[-1].flags.last_col
        while len(delivered) < width:
            flags = substitute_flags(len(delivered), width, row_first_row, stripe_first_col, stripe_last_col)
            zeros = np.zeros((BLOCK_SIZE, BLOCK_SIZE), dtype=np.int64)
            delivered.append(DeliveredBlock(zeros, flags, substituted=True))

        # Window network
        carry = None
        for position, block in enumerate(delivered):
            strip = build_strip(block, position, halo[position], carry)
            carry = strip[0:10, 8:12].copy()
            halo[position] = block.samples[6:8].copy()

            first_beat = None
            columns = output_columns(position, block.flags)
            if columns is not None:
                low, high = columns
                window = strip[:, STRIP_COL0 + low - 2:STRIP_COL0 + high + 3]
                if (window == UNKNOWN).any():
                    raise ModelError(f"row {row_index} block {position} needs halo data that was never written")
                pixels = demosaic_array(window)
                top = row_index * BLOCK_SIZE
                left = position * BLOCK_SIZE + low
                image[top:top + BLOCK_SIZE, left:left + pixels.shape[1]] = pixels
                first_beat = len(pixel_beats)
                pixel_beats.extend((0, data) for data in pack_pixel_beats(pixels.reshape(-1)))

            halo_beats.extend((0, data) for data in halo_write_beats(block.samples))
            records.append(BlockRecord(block.last_beat, first_beat, block.substituted, block.length_error))

        pixel_beats[-1] = (1, pixel_beats[-1][1])
        halo_beats[-1] = (1, halo_beats[-1][1])

    status = sticky | (rows_aborted << 8)
    block_count = (len(rows) * width) & 0xFFFFFFFF
    return TileResult(width, len(rows), pixel_beats, halo_beats, records, status, block_count, image)


# ----------------------------------------------------------------------
# Top: stripes, link and output streams
# ----------------------------------------------------------------------
@dataclass
class LinkBeat:
    last: int
    dest: int
    keep: int
    data: int


@dataclass
class TopResult:
    stripe_cols: list
    tile_enable: int
    first_cols: dict
    tile_streams: dict
    tile_results: dict
    link: list
    output_beats: dict


def stripe_first_cols(stripe_cols, tile_enable):
    """Frame block column of each enabled tile's block 0. Enabled stripes share one column."""
    first_cols = {}
    column = 0
    for tile in range(TILES):
        if tile_enable >> tile & 1:
            first_cols[tile] = column
            column += clamp_stripe_cols(stripe_cols[tile]) - 1
    return first_cols, column + 1


def tile_link_beats(tile, rows):
    """Link beats of one tile, each with its DMA sort key."""
    beats = []
    for row_index, blocks in enumerate(rows):
        words = [(position, word) for position, block in enumerate(blocks) for word in block]
        previous_owner = None
        ordinal = 0
        for start in range(0, len(words), LINK_WORDS):
            chunk = words[start:start + LINK_WORDS]
            last = int(start + LINK_WORDS >= len(words))
            data = 0
            for i, (_, word) in enumerate(chunk):
                data |= word << (BEAT_BITS * i)
            keep = (1 << (8 * len(chunk))) - 1
            owner = chunk[0][0]
            ordinal = ordinal + 1 if owner == previous_owner else 0
            previous_owner = owner
            key = (row_index, owner, ordinal, tile)
            beats.append((key, LinkBeat(last, tile, keep, data)))
    return beats


def dma_order(tile_rows):
    """Link beats in rounds by block row and block, interleaved beat by beat across tiles."""
    beats = []
    for tile, rows in sorted(tile_rows.items()):
        beats.extend(tile_link_beats(tile, rows))
    beats.sort(key=lambda item: item[0])
    return [beat for _, beat in beats]


def split_link(link):
    """Tile beats that the splitter forwards for each tile destination."""
    streams = {}
    for beat in link:
        valid = 0
        while valid < LINK_WORDS and (beat.keep >> (8 * valid)) & 0xFF == 0xFF:
            valid += 1
        if beat.keep >> (8 * valid) != 0 or valid == 0 or (valid < LINK_WORDS and not beat.last):
            raise ModelError("link beat with a null byte outside the trailing words of a row end")
        stream = streams.setdefault(beat.dest, [])
        for i in range(valid):
            last = int(bool(beat.last) and i == valid - 1)
            stream.append((last, (beat.data >> (BEAT_BITS * i)) & BEAT_MASK))
    return streams


def stream_beat(pixel_beat):
    data = 0
    for j in range(PIXELS_PER_BEAT):
        pixel = (pixel_beat >> (PIXEL_BITS * j)) & ((1 << PIXEL_BITS) - 1)
        data |= pixel << (STREAM_SLOT_BITS * j)
    return data


def run_top(frame, stripe_cols, tile_enable):
    """Link beats and expected output streams of the top for a frame of Bayer blocks."""
    frame = np.asarray(frame)
    stripe_cols = list(stripe_cols)
    first_cols, frame_cols = stripe_first_cols(stripe_cols, tile_enable)
    if first_cols and frame_cols != frame.shape[1]:
        raise ModelError(f"enabled stripes cover {frame_cols} block columns, the frame has {frame.shape[1]}")

    cache = {}
    tile_rows = {tile: stripe_blocks(frame, column, clamp_stripe_cols(stripe_cols[tile]), cache)
                 for tile, column in first_cols.items()}
    tile_streams = {tile: flatten_rows(rows) for tile, rows in tile_rows.items()}
    tile_results = {tile: run_tile(tile_streams[tile], stripe_cols[tile]) for tile in first_cols}
    output_beats = {tile: [(last, stream_beat(data)) for last, data in tile_results[tile].pixel_beats]
                    for tile in first_cols}
    link = dma_order(tile_rows)
    return TopResult(stripe_cols, tile_enable, first_cols, tile_streams, tile_results, link, output_beats)


def place_tiles(result, frame_shape):
    """Frame image assembled from every tile's emitted pixels, with a count of writes per pixel."""
    block_rows, block_cols = frame_shape[:2]
    image = np.full((block_rows * BLOCK_SIZE, block_cols * BLOCK_SIZE), UNKNOWN, dtype=np.int64)
    writes = np.zeros(image.shape, dtype=np.int64)
    for tile, tile_result in result.tile_results.items():
        left = result.first_cols[tile] * BLOCK_SIZE
        emitted = tile_result.image != UNKNOWN
        target = image[:, left:left + emitted.shape[1]]
        target[emitted] = tile_result.image[emitted]
        writes[:, left:left + emitted.shape[1]] += emitted
    return image, writes
