# Register arrays as flip-flops, ahead of canonicalization

# Slang hands unpacked register arrays (the solver's s_normal, t_normal,
# addend and others) to Yosys as memories. Synthesis then widens each into a
# single word, so every element came out as a bit of s_normal[0] and the RTL
# check could not pair them. Mapping them here keeps one named flip-flop per
# element. Tables without write ports stay memories and become logic as before.
memory_collect
memory_map t:\$mem_v2 r:WR_PORTS=0 %d
