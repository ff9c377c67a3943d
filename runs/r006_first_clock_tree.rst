Run 006: first clock tree, stock settings
=========================================

To see where the clock targets stand before the flow's own clock-tree stage
had run, the stock tree builder was run on the placed database of run 005
(commit 79405b1) with the flow's settings (clusters of 8, buffers every
100 um), followed by legalization, and the project's clock check read it
with placement parasitics (``make check-clocks``)::

   Corner slow, parasitics estimated from placement
   clock      flops  srams   min ns  mean ns   max ns  skew ns   SRAM max
   core_clk    9871      6    2.295    2.639    2.704    0.409      2.555
   axi_clk      104      0    0.618    0.639    0.652    0.034          -
   FAIL core_clk insertion 2.704 ns, limit 2.700
   PASS core_clk skew 0.409 ns, limit 0.600
   FAIL axi_clk mean insertion -2.000 ns from core_clk, limit 0.300

At the fast corner the core tree reaches 1.446 ns with 0.338 ns of skew, and
the AXI tree sits 1.069 ns earlier than the core tree.

.. list-table::
   :header-rows: 1

   * - Target
     - Slow
     - Fast
   * - Insertion at most 2.7 ns (core_clk)
     - 2.704, missed by 4 ps
     - 1.446
   * - Skew at most 0.6 ns (core_clk)
     - 0.409
     - 0.338
   * - axi_clk tree within 0.3 ns of the core mean
     - -2.000, missed
     - -1.069, missed

The core tree is 2.6 ns deep because every branch below a register-file
clock gate is balanced against the whole 2.4 x 1.5 mm die. The AXI tree
drives only 104 flops in the south-west and is built on its own, so it comes
out 2 ns early. Next: delay the AXI tree to the core tree's mean (buffers on
its root net after the tree is built, or a shared trunk), and shorten the
core tree with the trunk along the band that the plan describes.
This run was made outside the flow and is not in the flow's databases.
