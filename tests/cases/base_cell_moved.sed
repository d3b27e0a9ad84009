# Hold buffer hold4045 one site (54 units) east of its released place
s/^\(    - hold4045 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( \)25164 50220 ) N ;$/\125218 50220 ) N ;/
