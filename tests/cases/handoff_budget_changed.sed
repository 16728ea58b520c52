# the flit outputs' budget 10 ps short of the slice's own constraints
s/^set_output_delay {\*}\$outside -max 505 \$flit_outputs$/set_output_delay {*}$outside -max 495 $flit_outputs/
