# CLOCK TREE
# The SRAMs are clocked one buffer ahead of their read registers. At 6.666 ns the
# read access leaves the first flop little more than its setup, and the earlier
# clock also takes the hold delay cells off the paths into the macro pins.
set sram_clock_feed_level 2

# REPAIR
# Setup repair at the placement left 31 buf_1 rebuffer cells in one line on the
# loader's advance net (u_loader_next/loading at -0.991 ns, 42 stages, against
# +0.094 ns before the repair).
set rebuffer_chain_length 4
