# The framing flag's clear no longer gated by axi_phase: its NOR2 takes a constant 0 instead
/spare_g07_nor2_1 (/,/;/ s/\.B(_02294_)/.B(1'b0)/
