# The scaling core has no clock: its paths are timed in the block
