# ======================================================================
# test_model.py  Tests of the reference model and case files
# ======================================================================

import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

REPO = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPO))

from model import scenes                                                     # noqa: E402
from model.choices import ERROR_HEADER, ERROR_LENGTH, ERROR_ROW              # noqa: E402
from model.codec import (MAX_BLOCK_BEATS, EdgeFlags, Header, codeword, decode_block, decode_plane,  # noqa: E402
                         encode_block, encode_plane, map_residual, next_context, plane_code_length,
                         rice_parameter, sample_parameters, split_planes,
                         unmap_residual)
from model.demosaic import demosaic_array, demosaic_pixel, reference_frame    # noqa: E402
from model.rfe_model import (ModelError, clamp_stripe_cols, dma_order, flatten_rows,  # noqa: E402
                             place_tiles, run_tile, run_top, split_link, stripe_blocks)

CASES = REPO / "tests" / "cases"


def middle_stripe(frame):
    """Blocks of a frame encoded as a stripe that touches neither frame edge."""
    return stripe_blocks(frame, 0, frame.shape[1], col_offset=1, frame_cols=frame.shape[1] + 2)


def pixel_beat_data(result, record_index, count):
    first = result.blocks[record_index].first_pixel_beat
    return [data for _, data in result.pixel_beats[first:first + count]]


# ----------------------------------------------------------------------
# Codec
# ----------------------------------------------------------------------
def test_residual_mapping():
    assert map_residual(512, 512) == 0
    assert map_residual(511, 512) == 1
    assert map_residual(513, 512) == 2
    assert map_residual(0, 512) == 1023
    assert map_residual(1023, 512) == 1022
    assert map_residual(0, 1023) == 2
    for predicted in (0, 300, 1023):
        for sample in range(1024):
            assert unmap_residual(map_residual(sample, predicted), predicted) == sample


def test_context_and_parameter():
    assert [rice_parameter(m) for m in (0, 1, 2, 3, 4, 127, 128, 1023)] == [0, 0, 1, 1, 2, 6, 7, 7]
    assert next_context(1, 1023) == 257
    assert next_context(1023, 1023) == 1023
    assert next_context(4, 0) == 3


def test_codewords():
    assert codeword(0, 0) == (0b0, 1)
    assert codeword(5, 1) == (0b1011, 4)
    assert codeword(13, 0) == ((1 << 13) - 1, 14)
    assert codeword(14, 0) == ((1 << 14) - 1 | 14 << 14, 24)
    assert codeword(1023, 6) == ((1 << 24) - 1, 24)
    assert codeword(1023, 7) == (0b1111111 | 0b1111111 << 8, 15)


def test_parameter_lags_two_samples():
    # A jump at sample 2 escapes, leaves sample 3 at K 0 and raises the parameter from sample 4 on.
    mapped = [0, 0, 600] + [0] * 13
    assert sample_parameters(mapped, 0) == [0, 0, 0, 0, 7, 6, 6, 6, 5, 5, 4, 4, 3, 3, 3, 2]
    assert plane_code_length(mapped, 0) == 93
    assert plane_code_length([0] * 16, 0) == 16


def test_header_fields():
    header = Header((16, 17, 383, 384), (0, 3, 5, 7), EdgeFlags(True, False, True, False))
    word = header.pack()
    assert word >> 56 == 0xB7
    assert word & 0x1FF == 16
    assert (word >> 27) & 0x1FF == 384
    assert (word >> 39) & 0x7 == 3
    assert (word >> 48) & 0xF == 0b0101
    assert Header.unpack(word) == header
    assert header.is_valid()
    assert not Header((15, 16, 16, 16), (0,) * 4).is_valid()
    assert not Header((16, 16, 16, 385), (0,) * 4).is_valid()
    assert not Header((16,) * 4, (0,) * 4, reserved=1).is_valid()
    assert not Header((16,) * 4, (0,) * 4, sync=0xB6).is_valid()


def test_round_trip():
    rng = np.random.default_rng(1)
    blocks = [rng.integers(0, 1024, (8, 8)) for _ in range(150)]
    blocks += [scenes.noisy_frame(1, 1, sigma, seed=seed)[0, 0] for seed in range(30) for sigma in (3.0, 50.0)]
    blocks += [scenes.burst_block(rng) for _ in range(30)]
    for block in blocks:
        words, header = encode_block(block)
        decoded = decode_block(words)
        assert decoded.header_valid and not decoded.length_error
        assert (decoded.samples == block).all()
        assert len(words) == header.block_beats() <= MAX_BLOCK_BEATS
        for plane, samples in enumerate(split_planes(block)):
            lengths = [encode_plane(samples, k)[1] for k in range(8)]
            assert header.lengths[plane] == min(lengths)
            assert header.ks[plane] == lengths.index(min(lengths))


def test_forced_parameter_round_trip():
    mapped, length = scenes.longest_plane(initial_k=0, restarts=4, seed=3)
    block = scenes.block_from_residuals([mapped] * 4)
    words, header = encode_block(block, initial_ks=(0, 0, 0, 0))
    assert header.lengths == (length,) * 4
    assert (decode_block(words).samples == block).all()


def test_flat_block_is_minimum():
    words, header = encode_block(np.full((8, 8), 512))
    assert header.lengths == (16, 16, 16, 16) and header.ks == (0, 0, 0, 0)
    assert len(words) == 2


def test_decoder_reads_zeros_past_plane():
    samples = [int(x) for x in np.random.default_rng(2).integers(0, 1024, 16)]
    code, length, k = encode_plane(samples)
    garbage = ((1 << 200) - 1) << length
    assert decode_plane(code | garbage, length, k) == (samples, length)
    short_samples, consumed = decode_plane(code, length - 5, k)
    assert consumed != length - 5
    assert short_samples == decode_plane(code & ((1 << (length - 5)) - 1), 1000, k)[0]


def test_length_error():
    block = np.random.default_rng(3).integers(0, 1024, (8, 8))
    words, header = encode_block(block)
    for plane in range(4):
        for delta in (-1, 1):
            lengths = list(header.lengths)
            lengths[plane] += delta
            wrong = [Header(tuple(lengths), header.ks).pack()] + words[1:] + [0]
            decoded = decode_block(wrong)
            assert decoded.header_valid and decoded.plane_errors[plane]


# ----------------------------------------------------------------------
# Demosaic
# ----------------------------------------------------------------------
def test_pixel_by_hand():
    window = np.zeros((5, 5), dtype=int)
    window[2, 2] = 16
    assert demosaic_pixel(window, 0, 0) == (16 << 20) | (8 << 10) | 12
    assert demosaic_pixel(window, 1, 1) == (12 << 20) | (8 << 10) | 16
    assert demosaic_pixel(window, 0, 1) == (10 << 20) | (16 << 10) | 10
    flat = np.full((5, 5), 700)
    for phase in ((0, 0), (0, 1), (1, 0), (1, 1)):
        assert demosaic_pixel(flat, *phase) == (700 << 20) | (700 << 10) | 700
    far = np.zeros((5, 5), dtype=int)
    far[0, 2] = far[4, 2] = far[2, 0] = far[2, 4] = 1023
    assert demosaic_pixel(far, 0, 0) == 0
    sideways = np.zeros((5, 5), dtype=int)
    sideways[2, 1] = sideways[2, 3] = 100
    assert demosaic_pixel(sideways, 0, 1) == 100 << 20
    assert demosaic_pixel(sideways, 1, 0) == 100
    bright = np.full((5, 5), 1023)
    bright[0, 2] = bright[4, 2] = bright[2, 0] = bright[2, 4] = 0
    assert demosaic_pixel(bright, 0, 0) >> 10 & 1023 == 1023


def test_pixel_matches_array():
    rng = np.random.default_rng(4)
    clamped_low = clamped_high = 0
    for trial in range(400):
        if trial % 3 == 0:
            padded = rng.choice([0, 1023], size=(9, 9))
        else:
            padded = rng.integers(0, 1024, (9, 9))
        row_parity, col_parity = trial % 2, (trial // 2) % 2
        result = demosaic_array(padded, row_parity, col_parity)
        for r in range(5):
            for c in range(5):
                expected = demosaic_pixel(padded[r:r + 5, c:c + 5], (r + row_parity) % 2, (c + col_parity) % 2)
                assert result[r, c] == expected
                channels = (expected >> 20, expected >> 10 & 1023, expected & 1023)
                clamped_low += channels.count(0)
                clamped_high += channels.count(1023)
    assert clamped_low and clamped_high


# ----------------------------------------------------------------------
# Tile against the frame reference
# ----------------------------------------------------------------------
def test_one_stripe_frame():
    frame = scenes.noisy_frame(3, 4, 30.0, seed=5)
    result = run_tile(flatten_rows(stripe_blocks(frame, 0, 4)), 4)
    assert (result.image == reference_frame(frame)).all()
    assert result.status == 0 and result.block_count == 12


@pytest.mark.parametrize("width, rows", [(4, 3), (5, 2), (7, 2)])
def test_stripes_match_frame(width, rows):
    frame = scenes.noisy_frame(rows, 8 * (width - 1) + 1, 30.0, seed=width)
    result = run_top(frame, [width] * 8, 0xFF)
    image, writes = place_tiles(result, frame.shape)
    assert (writes == 1).all()
    assert (image == reference_frame(frame)).all()


def test_full_width_row():
    frame = scenes.noisy_frame(1, 2041, 30.0, seed=6)
    result = run_top(frame, [256] * 8, 0xFF)
    image, writes = place_tiles(result, frame.shape)
    assert (writes == 1).all()
    assert (image == reference_frame(frame)).all()
    assert [len(result.tile_results[t].pixel_beats) for t in range(8)] == [4092] + [4080] * 6 + [4084]


def test_video_stripes():
    frame = scenes.noisy_frame(2, 15, 30.0, seed=7)
    result = run_top(frame, [8, 8] + [256] * 6, 0x03)
    image, writes = place_tiles(result, frame.shape)
    assert (writes == 1).all() and (image == reference_frame(frame)).all()
    assert {beat.dest for beat in result.link} == {0, 1}
    assert sorted(result.output_beats) == [0, 1]


def test_seam_is_sensitive_to_the_carry():
    frame = scenes.noisy_frame(1, 8 * 3 + 1, 30.0, seed=8)
    reference = reference_frame(frame)
    changed = frame.copy()
    changed[0, 3, :, 4] ^= 1
    assert (reference_frame(changed)[:, 8 * 3 + 6] != reference[:, 8 * 3 + 6]).any()
    result = run_top(changed, [4] * 8, 0xFF)
    assert (place_tiles(result, frame.shape)[0] == reference_frame(changed)).all()


# ----------------------------------------------------------------------
# Tile output format
# ----------------------------------------------------------------------
def test_region_sizes_and_last():
    frame = scenes.noisy_frame(2, 4, 30.0, seed=9)
    edge = run_tile(flatten_rows(stripe_blocks(frame, 0, 4)), 4)
    assert [edge.blocks[i + 1].first_pixel_beat - edge.blocks[i].first_pixel_beat for i in range(3)] == [12, 16, 16]
    assert len(edge.pixel_beats) == 2 * (12 + 16 + 16 + 20)
    middle = run_tile(flatten_rows(middle_stripe(frame)), 4)
    assert middle.blocks[0].first_pixel_beat is None
    assert len(middle.pixel_beats) == 2 * 48
    assert [i for i, (last, _) in enumerate(middle.pixel_beats) if last] == [47, 95]
    assert [i for i, (last, _) in enumerate(middle.halo_beats) if last] == [15, 31]


def test_beats_cross_row_ends():
    frame = scenes.noisy_frame(1, 2, 30.0, seed=10)
    result = run_tile(flatten_rows(stripe_blocks(frame, 0, 2)), 2)
    pixels = reference_frame(frame)
    second = result.pixel_beats[1][1]
    expected = [pixels[0, 4], pixels[0, 5], pixels[1, 0], pixels[1, 1]]
    assert [(second >> (30 * j)) & ((1 << 30) - 1) for j in range(4)] == expected


def test_halo_beats():
    frame = scenes.noisy_frame(1, 3, 30.0, seed=11)
    result = run_tile(flatten_rows(middle_stripe(frame)), 3)
    for position in range(3):
        for j in range(4):
            data = result.halo_beats[4 * position + j][1]
            row = 6 + j // 2
            columns = [4 * (j % 2) + c for c in range(4)]
            assert [(data >> (10 * c)) & 1023 for c in range(4)] == [frame[0, position, row, col] for col in columns]


def test_stripe_cols_clamp():
    assert [clamp_stripe_cols(v) for v in (0, 1, 3, 4, 255, 256, 257, 511)] == [4, 4, 4, 4, 255, 256, 256, 256]
    frame = scenes.noisy_frame(1, 4, 30.0, seed=12)
    beats = flatten_rows(middle_stripe(frame))
    assert run_tile(beats, 0).pixel_beats == run_tile(beats, 4).pixel_beats


def test_first_row_needs_halo():
    frame = scenes.noisy_frame(2, 3, 30.0, seed=13)
    rows = stripe_blocks(frame, 0, 3, col_offset=1, frame_cols=5)
    run_tile(flatten_rows(rows), 3)
    with pytest.raises(ModelError):
        run_tile(flatten_rows(rows[1:]), 3)


# ----------------------------------------------------------------------
# Error rules
# ----------------------------------------------------------------------
def clean_equivalent(frame, replaced):
    """Stream of a middle stripe in which some blocks are replaced by the given samples."""
    frame = frame.copy()
    for (row, col), samples in replaced.items():
        frame[row, col] = samples
    return run_tile(flatten_rows(middle_stripe(frame)), frame.shape[1])


def zeros():
    return np.zeros((8, 8), dtype=np.int64)


def test_header_error_substitutes_the_rest():
    frame = scenes.noisy_frame(3, 6, 30.0, seed=14)
    rows = middle_stripe(frame)
    rows[1][2] = [rows[1][2][0] ^ (1 << 60)] + rows[1][2][1:]
    result = run_tile(flatten_rows(rows), 6)
    assert result.status == ERROR_HEADER | 1 << 8
    assert [record.substituted for record in result.blocks[6:12]] == [False] * 2 + [True] * 4
    assert all(record.last_beat is None for record in result.blocks[8:12])
    expected = clean_equivalent(frame, {(1, col): zeros() for col in range(2, 6)})
    assert result.pixel_beats == expected.pixel_beats
    assert result.halo_beats == expected.halo_beats


def test_length_error_mid_row():
    frame = scenes.noisy_frame(3, 6, 30.0, seed=15)
    rows = middle_stripe(frame)
    header = Header.unpack(rows[1][3][0])
    lengths = list(header.lengths)
    lengths[1] -= 1
    rows[1][3] = [Header(tuple(lengths), header.ks, header.flags).pack()] + rows[1][3][1:]
    decoded = decode_block(rows[1][3])
    assert decoded.length_error
    result = run_tile(flatten_rows(rows), 6)
    assert result.status == ERROR_LENGTH | 1 << 8
    assert result.blocks[9].length_error and not result.blocks[9].substituted
    replaced = {(1, 3): decoded.samples}
    replaced.update({(1, col): zeros() for col in (4, 5)})
    assert result.pixel_beats == clean_equivalent(frame, replaced).pixel_beats


def test_length_error_in_last_block_keeps_next_row():
    frame = scenes.noisy_frame(3, 4, 30.0, seed=16)
    rows = middle_stripe(frame)
    header = Header.unpack(rows[0][3][0])
    lengths = list(header.lengths)
    lengths[0] += 1
    rows[0][3] = [Header(tuple(lengths), header.ks, header.flags).pack()] + rows[0][3][1:] + [0]
    decoded = decode_block(rows[0][3])
    result = run_tile(flatten_rows(rows), 4)
    assert result.status == ERROR_LENGTH | 1 << 8
    assert not any(record.substituted for record in result.blocks)
    assert result.pixel_beats == clean_equivalent(frame, {(0, 3): decoded.samples}).pixel_beats


def test_short_and_long_rows():
    frame = scenes.noisy_frame(3, 5, 30.0, seed=17)
    rows = middle_stripe(frame)
    extra = encode_block(frame[0, 0])[0]
    sent = [rows[0][:4], rows[1][:4] + [extra, extra], rows[2][:4]]
    result = run_tile(flatten_rows(sent), 4)
    assert result.status == ERROR_ROW | 1 << 8
    assert len(result.blocks) == 12
    assert result.pixel_beats == run_tile(flatten_rows([row[:4] for row in rows]), 4).pixel_beats
    short = run_tile(flatten_rows([rows[0][:4], rows[1][:4], rows[2][:2]]), 4)
    assert short.status == ERROR_ROW | 1 << 8
    assert [record.last_beat is None for record in short.blocks[8:]] == [False, False, True, True]
    assert short.pixel_beats == clean_equivalent(frame[:, :4], {(2, 2): zeros(), (2, 3): zeros()}).pixel_beats


def test_truncated_block():
    frame = scenes.noisy_frame(2, 4, 30.0, seed=18)
    rows = middle_stripe(frame)
    rows[1][3] = rows[1][3][:-1]
    result = run_tile(flatten_rows(rows), 4)
    assert result.status == ERROR_ROW | 1 << 8
    assert result.blocks[7].substituted


def test_substitute_keeps_edge_shape():
    frame = scenes.noisy_frame(2, 4, 30.0, seed=19)
    rows = stripe_blocks(frame, 0, 4)
    rows[1][0] = [rows[1][0][0] ^ (1 << 56)] + rows[1][0][1:]
    result = run_tile(flatten_rows(rows), 4)
    assert len(result.pixel_beats) == 2 * (12 + 16 + 16 + 20)


def test_rows_aborted_saturates():
    good = encode_block(np.full((8, 8), 512), EdgeFlags(first_row=True))[0]
    bad = [good[0] ^ (1 << 56)] + good[1:]
    rows = [[good, bad] for _ in range(300)]
    assert run_tile(flatten_rows(rows), 2).status == 0xFF01


# ----------------------------------------------------------------------
# Top link and streams
# ----------------------------------------------------------------------
@pytest.fixture(scope="module")
def mixed_top():
    frame = scenes.mixed_frame(2, 8 * 4 + 1, seed=20)
    return run_top(frame, [5] * 8, 0xFF)


def test_link_round_trip(mixed_top):
    assert split_link(mixed_top.link) == mixed_top.tile_streams


def test_link_beat_rules(mixed_top):
    for beat in mixed_top.link:
        used = bin(beat.keep).count("1") // 8
        assert beat.keep == (1 << (8 * used)) - 1
        assert used == 4 or beat.last
        assert beat.data >> (64 * used) == 0
    for tile, stream in mixed_top.tile_streams.items():
        assert sum(beat.last for beat in mixed_top.link if beat.dest == tile) == 2


def test_dma_order(mixed_top):
    keys = []
    starts = {}
    for tile in range(8):
        rows = stripe_blocks(scenes.mixed_frame(2, 33, seed=20), 4 * tile, 5)
        owners = []
        for row, blocks in enumerate(rows):
            words = [(row, position) for position, block in enumerate(blocks) for _ in block]
            previous = None
            ordinal = 0
            for start in range(0, len(words), 4):
                ordinal = ordinal + 1 if words[start] == previous else 0
                previous = words[start]
                owners.append(words[start] + (ordinal,))
        starts[tile] = iter(owners)
    for beat in mixed_top.link:
        keys.append(next(starts[beat.dest]) + (beat.dest,))
    assert keys == sorted(keys)
    assert len(keys) == len(mixed_top.link)


def test_output_slots(mixed_top):
    for tile, beats in mixed_top.output_beats.items():
        source = mixed_top.tile_results[tile].pixel_beats
        assert [last for last, _ in beats] == [last for last, _ in source]
        for (_, data), (_, pixels) in zip(beats, source):
            for j in range(4):
                assert (data >> (32 * j + 30)) & 0b11 == 0
                assert (data >> (32 * j)) & ((1 << 30) - 1) == (pixels >> (30 * j)) & ((1 << 30) - 1)


def test_dma_order_interleaves_beats_of_a_round():
    frame = scenes.random_full_range_block(np.random.default_rng(21))
    rows = [[encode_block(frame)[0]] * 2]
    link = dma_order({0: rows, 1: rows})
    assert [beat.dest for beat in link][:4] == [0, 1, 0, 1]
    assert split_link(link) == {0: flatten_rows(rows), 1: flatten_rows(rows)}


# ----------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------
WIDTHS = {"blk_in.hex": 17, "pix_out.hex": 31, "halo_wr.hex": 11, "blocks.hex": 8, "meta.hex": 8, "link.hex": 73}


def read_vectors(path):
    lines = path.read_text().splitlines()
    assert lines[0] == "// Generated by tests/cases/gen_cases.py; do not edit."
    return lines[1:]


def test_case_files_match_meta():
    folders = sorted(CASES.glob("tile_*")) + sorted(CASES.glob("top_*"))
    assert len(folders) == 14
    for folder in folders:
        lengths = {}
        for path in folder.glob("*.hex"):
            lines = read_vectors(path)
            width = 33 if path.name.startswith("pix_t") else WIDTHS[path.name]
            assert all(len(line) == width and all(c in "0123456789abcdef" for c in line) for line in lines), path
            lengths[path.name] = len(lines)
        meta = [int(line, 16) for line in read_vectors(folder / "meta.hex")]
        if folder.name.startswith("tile_"):
            assert meta[0:3] == [lengths["blk_in.hex"], lengths["pix_out.hex"], lengths["halo_wr.hex"]]
            assert meta[5] == lengths["blocks.hex"] == meta[3] * meta[6]
        else:
            assert meta[0] == lengths["link.hex"]
            assert meta[1:9] == [lengths[f"pix_t{t}.hex"] for t in range(8)]


def test_committed_cases_are_current():
    run = subprocess.run([sys.executable, str(CASES / "gen_cases.py"), "--check"], capture_output=True, text=True)
    assert run.returncode == 0, run.stderr
