# ======================================================================
# __init__.py  Reference model of the front end
# ======================================================================

from .codec import (EdgeFlags, Header, decode_block, decode_plane, encode_block, encode_plane,
                    split_planes, join_planes)
from .demosaic import demosaic_array, demosaic_pixel, frame_image, reference_frame
from .rfe_model import (ModelError, TileResult, TopResult, clamp_stripe_cols, dma_order, flatten_rows,
                        place_tiles, run_tile, run_top, split_link, stripe_blocks)
