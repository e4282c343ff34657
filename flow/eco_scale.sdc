# The core lies between the output FIFO's read port and the skid buffer.
# Its inputs come from flops and its outputs pass one mux into flops, so it
# gets 400 ps of the 1111 ps cycle and leaves the rest for clock to output,
# wires and setup at the slow corner.
set_max_delay 400 -from [all_inputs] -to [all_outputs]
