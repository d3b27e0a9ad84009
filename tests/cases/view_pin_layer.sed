# out_first drawn on M3 in place of M4
/^  PIN out_first$/,/^  END out_first$/s/LAYER M4 ;/LAYER M3 ;/
