# the issue register's data moved onto the new AND, past the new NAND
s/^move\t_0013_\teco_net_2$/move\t_0013_\teco_net_4/
