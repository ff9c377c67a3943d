Run 009: first register-file port report
========================================

The project's port report (``make check-regfile-ports``) read the clock-tree
database of run 007 (commit 79405b1), one corner a session, with propagated
clocks and placement parasitics. It is not yet the routed report that the
specification asks for::

   port             check  slack ns  worst path
   read lane 0      setup     3.450  ...g_port[0].g_group[3].select_q[11] -> u_lane_0/z_1[13]
   read lane 1      setup     3.304  ...g_port[1].g_group[0].select_q[3]  -> u_lane_1/y_1[9]
   read rejection   setup     3.026  ...g_port[2].g_group[1].select_q[13] -> u_rejection/residual_q[3]
   read readout     setup    -0.313  ...g_port[3].g_group[3].select_q[4]  -> u_registers/access_rdata[27]
   write loader     setup    -0.955  u_loader/entry_written_index[0] -> g_entry[11].u_hit_gate.u_cell/GATE
   write lane 0     setup     0.204  u_lane_0/lane_index[0] -> g_entry[7].u_result_gate.u_cell/GATE
   write lane 1     setup     0.225  u_lane_1/lane_index[0] -> g_entry[7].u_result_gate.u_cell/GATE
   regfile_ports FAIL          (slow; every hold slack positive, worst 0.203 ns)
   regfile_ports PASS          (fast; hold, worst 0.136 ns on the loader write)

The same-cycle reads into the lanes, the plan's first known risk, have more
than 3 ns to spare. The misses are the readout port, which feeds the register
bank's read mux (the deepest path of run 005 too), and the loader's write
enable into the entries' clock gates, which must arrive half a cycle early
at the gate's latch and comes from the index decode. Decoding the write index
into one-hot flops a cycle earlier in the loader is the fix.
