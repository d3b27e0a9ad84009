# One fill cell of row 100 removed
/^    - FILLER_100_1000 FILLER_ASAP7_75t_R /d
