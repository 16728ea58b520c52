# an OR where the revision's AND belongs, which leaves the base's issue condition
s/^cell\teco_cell_3\tAND2x2_ASAP7_75t_R\t/cell\teco_cell_3\tOR2x2_ASAP7_75t_R\t/
