# The tile's worst setup in functional mode at SS read as 0 ps
s/^dms_tile func ss [-0-9.]* /dms_tile func ss 0.0000 /
