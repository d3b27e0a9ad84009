# Group 07's XOR2 moved onto the place of the group's tie cell, 2 um west of its own
/^    - spare_g07_tielo_1 /h
/^    - spare_g07_xor2_1 /{
  G
  s/( [0-9]* [0-9]* ) \([A-Z]*\) ;\n.*( \([0-9]* [0-9]*\) ) [A-Z]* ;$/( \2 ) \1 ;/
}
