# Every RVT INVx1 of the tile sized up to INVx2 in its place, some 43 um2 more, which takes
# the tile past 58% with the spares counted
s/^\(    - [^ ]* \)INVx1_ASAP7_75t_R /\1INVx2_ASAP7_75t_R /
