# A hold pad's power row on a master that no LEF of the kit has
# expect: no SIZE
0,/\tBUFx2_ASAP7_75t_L\t/s//\tBUFx2_ASAP7_75t_Q\t/
