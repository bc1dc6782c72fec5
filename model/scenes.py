# ======================================================================
# scenes.py  Synthetic Bayer frames for the test cases
# ======================================================================

import random

import numpy as np

from .codec import (BEAT_BITS, BLOCK_SIZE, MAX_K, PLANE_SAMPLES, SAMPLE_MASK, encode_block,
                    join_planes, plane_code_length, prediction, unmap_residual)

FLAT_LEVEL        = 512
CHANNEL_GAINS     = (0.85, 1.0, 1.0, 0.65)
LINK_BLOCK_BITS   = 640
SKY_SIGMA         = 0.4
FOLIAGE_SIGMA     = 44.0


def blocks_of(image):
    """Block rows x block columns x 8 x 8 from a sample image."""
    height, width = image.shape
    return image.reshape(height // BLOCK_SIZE, BLOCK_SIZE, width // BLOCK_SIZE, BLOCK_SIZE).transpose(0, 2, 1, 3)


def to_samples(image):
    return np.clip(np.rint(image), 0, SAMPLE_MASK).astype(np.int64)


def padded_block_bits(frame, weights=None):
    """Mean size in bits of the encoded blocks, each padded to whole beats."""
    sizes = np.array([[len(encode_block(block)[0]) * BEAT_BITS for block in row] for row in frame], dtype=float)
    if weights is None:
        return float(sizes.mean())
    weights = np.broadcast_to(np.asarray(weights, dtype=float), sizes.shape)
    return float((sizes * weights).sum() / weights.sum())


# ----------------------------------------------------------------------
# Smooth scene
# ----------------------------------------------------------------------
def smooth_scene(block_rows, block_cols, col_offset=0, seed=1):
    """Gradients, soft edges and a soft disc, in frame pixels from block column col_offset."""
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:block_rows * BLOCK_SIZE, 0:block_cols * BLOCK_SIZE].astype(float)
    x += col_offset * BLOCK_SIZE
    level = 330.0 + 0.22 * x + 2.0 * y

    # Soft edges
    for _ in range(5):
        angle = rng.uniform(0.0, np.pi)
        x0 = rng.uniform(0.0, 1000.0)
        y0 = rng.uniform(0.0, 48.0)
        step = rng.choice([-1.0, 1.0]) * rng.uniform(60.0, 110.0)
        distance = (x - x0) * np.cos(angle) + (y - y0) * np.sin(angle)
        level += step * np.tanh(distance / rng.uniform(2.0, 6.0))

    # Soft disc
    cx = rng.uniform(100.0, 900.0)
    cy = rng.uniform(8.0, 40.0)
    radius = np.hypot(x - cx, y - cy)
    level += 60.0 * (1.0 - np.tanh((radius - 30.0) / 6.0))

    gains = np.empty_like(level)
    gains[0::2, 0::2] = CHANNEL_GAINS[0]
    gains[0::2, 1::2] = CHANNEL_GAINS[1]
    gains[1::2, 0::2] = CHANNEL_GAINS[2]
    gains[1::2, 1::2] = CHANNEL_GAINS[3]
    return level * gains


def noisy_frame(block_rows, block_cols, sigma, col_offset=0, seed=1):
    scene = smooth_scene(block_rows, block_cols, col_offset, seed)
    noise = np.random.default_rng(seed + 1000).standard_normal(scene.shape)
    return blocks_of(to_samples(scene + sigma * noise))


def noisy_high_gain_frame(block_rows, block_cols, col_offset=0, seed=1, weights=None,
                          target_bits=LINK_BLOCK_BITS, steps=14):
    """Noisy frame whose mean padded block is as large as possible without passing target_bits.

    The noise field is fixed by the seed and only scaled, so the search is a bisection
    on its scale. Return (frame, sigma, mean padded bits)."""
    scene = smooth_scene(block_rows, block_cols, col_offset, seed)
    noise = np.random.default_rng(seed + 1000).standard_normal(scene.shape)

    def frame_at(sigma):
        return blocks_of(to_samples(scene + sigma * noise))

    low, high = 0.0, 200.0
    low_bits = padded_block_bits(frame_at(low), weights)
    if low_bits > target_bits:
        raise ValueError("the scene alone passes the target block size")
    for _ in range(steps):
        middle = 0.5 * (low + high)
        bits = padded_block_bits(frame_at(middle), weights)
        if bits <= target_bits:
            low, low_bits = middle, bits
        else:
            high = middle
    return frame_at(low), low, low_bits


# ----------------------------------------------------------------------
# Flat and mixed scenes
# ----------------------------------------------------------------------
def flat_frame(block_rows, block_cols):
    """Every sample at the prediction seed, so every plane codes in 16 bits."""
    return np.full((block_rows, block_cols, BLOCK_SIZE, BLOCK_SIZE), FLAT_LEVEL, dtype=np.int64)


def mixed_frame(block_rows, block_cols, col_offset=0, frame_cols=None, seed=3):
    """Flat sky with faint noise on the left half of the frame, noisy foliage on the right."""
    frame_cols = block_cols if frame_cols is None else frame_cols
    rng = np.random.default_rng(seed)
    shape = (block_rows * BLOCK_SIZE, block_cols * BLOCK_SIZE)
    sky = FLAT_LEVEL + SKY_SIGMA * rng.standard_normal(shape)
    foliage = smooth_scene(block_rows, block_cols, col_offset, seed) + FOLIAGE_SIGMA * rng.standard_normal(shape)
    columns = np.arange(shape[1]) // BLOCK_SIZE + col_offset
    image = np.where(columns[None, :] < frame_cols // 2, sky, foliage)
    return blocks_of(to_samples(image))


# ----------------------------------------------------------------------
# Escape-heavy blocks
# ----------------------------------------------------------------------
def plane_from_residuals(mapped):
    samples = []
    for i, u in enumerate(mapped):
        samples.append(unmap_residual(u, prediction(samples, i)))
    return samples


def block_from_residuals(planes):
    return join_planes([plane_from_residuals(mapped) for mapped in planes])


# Mapped values at which a codeword grows, the end points of the search.
RESIDUAL_STEPS = (0, 1, 2, 3, 13, 14, 15, 27, 28, 29, 55, 56, 57, 111, 112, 113,
                  223, 224, 225, 447, 448, 449, 895, 896, 897, 1023)


def longest_plane(initial_k=None, restarts=8, seed=7):
    """Mapped residuals of a long plane code, by coordinate ascent from random starts.

    With initial_k None the length is that of the encoder's best K, otherwise of the given K.
    Return (mapped, length)."""
    rng = random.Random(seed)

    def length(mapped):
        if initial_k is None:
            return min(plane_code_length(mapped, k) for k in range(MAX_K + 1))
        return plane_code_length(mapped, initial_k)

    best, best_length = None, -1
    for _ in range(restarts):
        mapped = [rng.choice(RESIDUAL_STEPS) for _ in range(PLANE_SAMPLES)]
        current = length(mapped)
        improved = True
        while improved:
            improved = False
            for i in range(PLANE_SAMPLES):
                for value in RESIDUAL_STEPS:
                    previous = mapped[i]
                    mapped[i] = value
                    trial = length(mapped)
                    if trial > current:
                        current = trial
                        improved = True
                    else:
                        mapped[i] = previous
        if current > best_length:
            best, best_length = list(mapped), current
    return best, best_length


def random_full_range_block(rng):
    return rng.integers(0, SAMPLE_MASK + 1, (BLOCK_SIZE, BLOCK_SIZE))


def burst_block(rng, jumps=3):
    """Flat block with a few large steps, which the context meets with a short K."""
    mapped = []
    for _ in range(4):
        plane = [0] * PLANE_SAMPLES
        for i in rng.choice(PLANE_SAMPLES, size=jumps, replace=False):
            plane[int(i)] = int(rng.integers(600, SAMPLE_MASK + 1))
        mapped.append(plane)
    return block_from_residuals(mapped)
