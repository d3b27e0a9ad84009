# Group 07's first NAND2 put to use with in_first at A, its output still open
s/ ( spare_g07_nand2_1 A )//
s/^\(    - in_first\) (/\1 ( spare_g07_nand2_1 A ) (/
