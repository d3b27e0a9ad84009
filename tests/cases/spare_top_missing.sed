# Group 09 of the top without its XOR2
/^    - spare_g09_xor2_1 /d
s/ ( spare_g09_xor2_1 [A-Z0-9]* )//g
