# ======================================================================
# choices.py  Model rules for unspecified error and edge cases
# ======================================================================
#
# Rules that the model adds to the written behaviour of the tile are kept
# here together.

from .codec import EdgeFlags

ERROR_HEADER = 0x1
ERROR_LENGTH = 0x2
ERROR_ROW    = 0x4

# A block whose header asks for more beats than remain up to blk_in_last is
# treated as the end of a short row. It is substituted like the blocks that
# the row lacks, and only the row error is set.
TRUNCATED_BLOCK_ERROR = ERROR_ROW


def substitute_flags(position, stripe_cols, row_first_row, stripe_first_col, stripe_last_col):
    """Edge flags of a substituted block.

    A substituted block keeps the shape of the row's output. It takes FIRST_ROW
    from the valid header of block 0 of the same row (0 when block 0 is itself
    substituted), and FIRST_COL or LAST_COL from the last valid header that the
    tile saw at block 0 or block W-1 of any row."""
    return EdgeFlags(first_row=row_first_row,
                     first_col=stripe_first_col and position == 0,
                     last_col=stripe_last_col and position == stripe_cols - 1)


# The first error of a row, in the order of its beats, ends every check of
# that row. A block with a length error is completed from its own header
# before the discard starts, so it is emitted as decoded and the later beats
# of the row set no further sticky bit. Substituted blocks have no beat of
# their own, and their record holds no beat index.
