# a command that no timer knows, so every session stops
$a set_block_budget 1
