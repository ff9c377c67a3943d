# Registers as the RTL names them, ahead of canonicalization

# Slang hands unpacked register arrays (the solver's s_normal, t_normal,
# addend and others) to Yosys as memories. Synthesis then widens each into a
# single word, so every element came out as a bit of s_normal[0] and the RTL
# check could not pair them. Mapping them here keeps one named flip-flop per
# element. Tables without write ports stay memories and become logic as before.
memory_collect
memory_map t:\$mem_v2 r:WR_PORTS=0 %d

# Every flip-flop is kept and no state machine is recoded, so each RTL register
# reaches the netlist under its own name. Otherwise synthesis merges registers
# that load the same value (s_axi_awready into s_axi_wready, table_word into
# readout_word) and re-encodes the control registers' state, and the RTL check
# cannot pair them or anything they feed.
setattr -set keep 1 t:\$*dff*
setattr -set fsm_encoding {"none"} w:*
