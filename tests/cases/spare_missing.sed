# Group 07 without its first NAND2
/^    - spare_g07_nand2_1 /d
s/ ( spare_g07_nand2_1 [A-Z0-9]* )//g
