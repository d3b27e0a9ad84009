# The framing flag's register fed from its own output, so that no reset reaches it
/spare_g07_sdfh_1 (/,/;/ s/\.D([^)]*)/.D(spare_g07_sdfh_1_out)/
