Run 012: the frozen RTL with the new clock tree
===============================================

Run 012 started from commit fda6f95, the frozen RTL with the fixed outline
(core 2,316.00 x 1,447.74 um). Its worktree moved to commit 955313b while
detailed placement ran, so that the clock-tree stage used the new tree
scripts. The two commits have the same RTL, constraints and placement
scripts, and the synthesis settings differ only in the clock-tree entries of
flow/config.mk.

The sign-off size check read 94,122 logic cells (100,317 with buffers and
ties) and 9,876 registers. The floorplan hook gave::

   Outline: 99334 cells 1449239 um2, 6 SRAMs 361015 um2
   Outline: core 2316.00 x 1447.74 um, utilization 54.0%

Placed timing (the report script of ``make flow-place-report``, slow corner,
ideal clocks, placement parasitics)::

   placed design: 110751 instances
   worst slack max 0.015
   tns max 0.000

The clock tree was built with buffers every 500 um on balanced levels, and
the hook trimmed the gated branches, the SRAM clock pins and the AXI tree to
the core mean::

   AXI tree with 4 chain stages: slow -0.068 ns, fast -0.072 ns from the core mean

``make check-clocks`` on the clock-tree database (placement parasitics)
passed at both corners::

   core_clk    9764  6  1.790  2.001  2.127  0.338  2.07    (slow)
   PASS axi_clk mean insertion -0.067 ns from core_clk, limit 0.300
   core_clk    9764  6  1.020  1.151  1.284  0.264  1.082   (fast)
   PASS axi_clk mean insertion -0.079 ns from core_clk, limit 0.300

Against run 011's stock tree on the same measure (2.732 ns insertion, AXI
tree 2.131 ns early) the core tree is 0.6 ns shorter and the AXI tree sits
at the core mean. After the hook the flow read setup -0.046 ns (TNS
-0.196 ns) and hold +0.079 ns. Global routing had no overflow (38.4% of the
resources). Detailed routing held at 3 or 4 violations from its 8th iteration
on, all Metal3 spacing between the clk pin and its AXI neighbours
(s_axi_araddr[12], s_axi_wdata[21]), since this run's floorplan predates the
pin fix of commit 5b5d373, and the run was stopped in its 26th
iteration. It has no routed or sign-off figures, and run 013 took its place.

.. image:: r012/layout_cts.png
   :width: 700
