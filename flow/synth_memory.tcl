# UNPACKED ARRAYS
# Map the arrays to flops word by word while the hierarchy is intact. Left as
# memories, they reach opt_mem_widen in synth, which joins neighbouring words
# (u_fetch.tail_q became 4 words of 64 bits), and each flop then takes the index
# of the wide word, which names another bit in the RTL.
memory_collect
memory_map
opt_clean
