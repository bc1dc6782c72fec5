# ======================================================================
# demosaic.py  Gradient-corrected demosaic and frame reference
# ======================================================================

import numpy as np

from .codec import BLOCK_SIZE, SAMPLE_MASK


def to_pixel_value(total):
    return min(SAMPLE_MASK, max(0, (total + 8) >> 4))


def pack_pixel(red, green, blue):
    return (red << 20) | (green << 10) | blue


# ----------------------------------------------------------------------
# One pixel
# ----------------------------------------------------------------------
def demosaic_pixel(window, row_parity, col_parity):
    """Packed RGB pixel from a 5 x 5 window (window[dy + 2][dx + 2]) at a site of the given phase."""
    def w(dy, dx):
        return int(window[dy + 2][dx + 2])

    centre = w(0, 0)
    near4 = w(-1, 0) + w(1, 0) + w(0, -1) + w(0, 1)
    far4 = w(-2, 0) + w(2, 0) + w(0, -2) + w(0, 2)
    diag4 = w(-1, -1) + w(-1, 1) + w(1, -1) + w(1, 1)
    horiz2 = w(0, -1) + w(0, 1)
    vert2 = w(-1, 0) + w(1, 0)
    far_horiz2 = w(0, -2) + w(0, 2)
    far_vert2 = w(-2, 0) + w(2, 0)

    green_at_rb = to_pixel_value(8 * centre + 4 * near4 - 2 * far4)
    same_row = to_pixel_value(10 * centre + 8 * horiz2 - 2 * diag4 - 2 * far_horiz2 + far_vert2)
    same_col = to_pixel_value(10 * centre + 8 * vert2 - 2 * diag4 - 2 * far_vert2 + far_horiz2)
    opposite = to_pixel_value(12 * centre + 4 * diag4 - 3 * far4)

    if row_parity == 0 and col_parity == 0:
        return pack_pixel(centre, green_at_rb, opposite)
    if row_parity == 0:
        return pack_pixel(same_row, centre, same_col)
    if col_parity == 0:
        return pack_pixel(same_col, centre, same_row)
    return pack_pixel(opposite, green_at_rb, centre)


# ----------------------------------------------------------------------
# Whole arrays
# ----------------------------------------------------------------------
def demosaic_array(padded, row_parity=0, col_parity=0):
    """Demosaic every pixel of `padded` that has two samples of margin on each side.

    Element (0, 0) of the result is a site of the given phase."""
    padded = np.asarray(padded, dtype=np.int64)
    height = padded.shape[0] - 4
    width = padded.shape[1] - 4

    def w(dy, dx):
        return padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width]

    def convert(total):
        return np.clip((total + 8) >> 4, 0, SAMPLE_MASK)

    centre = w(0, 0)
    near4 = w(-1, 0) + w(1, 0) + w(0, -1) + w(0, 1)
    far4 = w(-2, 0) + w(2, 0) + w(0, -2) + w(0, 2)
    diag4 = w(-1, -1) + w(-1, 1) + w(1, -1) + w(1, 1)
    horiz2 = w(0, -1) + w(0, 1)
    vert2 = w(-1, 0) + w(1, 0)
    far_horiz2 = w(0, -2) + w(0, 2)
    far_vert2 = w(-2, 0) + w(2, 0)

    green_at_rb = convert(8 * centre + 4 * near4 - 2 * far4)
    same_row = convert(10 * centre + 8 * horiz2 - 2 * diag4 - 2 * far_horiz2 + far_vert2)
    same_col = convert(10 * centre + 8 * vert2 - 2 * diag4 - 2 * far_vert2 + far_horiz2)
    opposite = convert(12 * centre + 4 * diag4 - 3 * far4)

    rows = (np.arange(height)[:, None] + row_parity) % 2
    cols = (np.arange(width)[None, :] + col_parity) % 2
    red_site = (rows == 0) & (cols == 0)
    gr_site = (rows == 0) & (cols == 1)
    gb_site = (rows == 1) & (cols == 0)
    blue_site = (rows == 1) & (cols == 1)

    red = np.select([red_site, gr_site, gb_site, blue_site], [centre, same_row, same_col, opposite])
    green = np.where(red_site | blue_site, green_at_rb, centre)
    blue = np.select([red_site, gr_site, gb_site, blue_site], [opposite, same_col, same_row, centre])
    return (red << 20) | (green << 10) | blue


# ----------------------------------------------------------------------
# Frame reference
# ----------------------------------------------------------------------
def frame_image(frame):
    """Sample image (rows x columns) of a frame held as block rows x block columns x 8 x 8."""
    frame = np.asarray(frame)
    block_rows, block_cols = frame.shape[:2]
    return frame.transpose(0, 2, 1, 3).reshape(block_rows * BLOCK_SIZE, block_cols * BLOCK_SIZE)


def reference_frame(frame):
    """Demosaic a whole frame straight from its samples.

    Rows below each block row mirror about its last row, rows above come from the
    frame or mirror at its top, and columns mirror at its left and right edges."""
    image = frame_image(frame).astype(np.int64)
    height, width = image.shape
    columns = [2, 1] + list(range(width)) + [width - 2, width - 3]
    result = np.zeros((height, width), dtype=np.int64)
    for top in range(0, height, BLOCK_SIZE):
        last = top + BLOCK_SIZE - 1
        above = [top - 2, top - 1] if top > 0 else [2, 1]
        rows = above + list(range(top, last + 1)) + [last - 1, last - 2]
        result[top:last + 1] = demosaic_array(image[np.ix_(rows, columns)])
    return result
