# the new AND on the register's inverted output instead of the inverter's
s/^connect\teco_cell_3\tA\t_0010_$/connect\teco_cell_3\tA\t_0001_/
