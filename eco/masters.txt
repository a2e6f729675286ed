AND2x2_ASAP7_75t_L
AND3x1_ASAP7_75t_L
AND4x1_ASAP7_75t_L
AND4x2_ASAP7_75t_L
AND5x1_ASAP7_75t_L
AO21x1_ASAP7_75t_L
AO21x2_ASAP7_75t_L
AO221x1_ASAP7_75t_L
AO22x1_ASAP7_75t_L
BUFx2_ASAP7_75t_L
BUFx4f_ASAP7_75t_L
INVx1_ASAP7_75t_L
INVx2_ASAP7_75t_L
INVx3_ASAP7_75t_L
NAND2x1_ASAP7_75t_L
NAND2x2_ASAP7_75t_L
NOR2x1_ASAP7_75t_L
NOR3x1_ASAP7_75t_L
OR2x2_ASAP7_75t_L
OR3x1_ASAP7_75t_L
OR4x1_ASAP7_75t_L
SDFHx1_ASAP7_75t_L
XOR2x2_ASAP7_75t_L
