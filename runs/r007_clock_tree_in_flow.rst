Run 007: the flow's clock-tree stage on run 005
===============================================

The flow's clock-tree stage (``do-cts`` with the post-tree hook, which
re-reads the constraints against the built tree and repairs setup and hold)
was run on the legalized database of run 005 (commit 79405b1) on 8 threads,
in 11 minutes. The hook times the flow mode, in which scan_en and test_mode
are free::

   final | ... |   -2.402 |  -636.5 | -10673.8 |  13982 | u_axi_slave.s_axi_rvalid
   [WARNING RSZ-0062] Unable to repair all setup violations.
   final |       0 |    1109 |  ... |   0.031 |   0.000 | (hold)

Read afterwards in the functional mode with both corners loaded, propagated
clocks and placement parasitics::

   worst slack max -2.321
   tns max -1358.441
   worst slack min -0.153
   tns min -0.766

The clock trees are those of run 006 (core_clk 2.704 ns insertion and
0.409 ns skew at slow, axi_clk 2.0 ns early). The hook's repair spends most
of its effort on the scan-enable and reset-bypass paths that the flow mode
times at the functional period (13,982 endpoints there against about 1,300
in the functional mode), so it should repair setup with the test controls
held low, as the placement hook now does, and hold in both modes. Hold in the
functional mode is 0.15 ns short after a repair made in the flow mode.
