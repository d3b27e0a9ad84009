# Group 01 of the top, at the south end of the strip's west column, left out whole with its
# tie net
/^    - spare_g01_tie /,/;$/d
/^    - spare_g01_/d
s/ ( spare_g01_[a-z0-9]*_[0-9]* [A-Z0-9]* )//g
