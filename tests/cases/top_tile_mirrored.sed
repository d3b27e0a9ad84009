# gen_tile[1] mirrored about the vertical axis in the forward row
s/^\( *- gen_tile\\\[1\\\]\.u_tile dms_tile + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/
