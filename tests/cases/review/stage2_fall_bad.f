-DSTAGE2_FALL_BAD_CASE
