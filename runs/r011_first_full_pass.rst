Run 011: first full pass to GDS and the whole sign-off run
==========================================================

Run 011 took commit 41007af through the whole flow (``make flow-final
FLOW_CORES=8``) and then through the whole sign-off run
(``signoff run signoff/hyacinth_cf.toml -j 8 --record``). Its RTL is that of
commit 8563d9b: the solver's subtractions moved into its multipliers with a
second update stage, the register bank decoded from the bridge's next
address, the sequencer's own solve counter, the loader's one-hot write select
and nine core reset copies. The lane, rejection and converter changes and the
clock-tree scripts came later and are not in it. The power feed points were
regenerated for this outline with ``scripts/power_sources.tcl``.

Synthesis and floorplan
-----------------------

The sign-off size check read 95,890 logic cells (102,072 with buffers and
ties) and 10,185 registers. The floorplan hook sized the core from that
netlist::

   Outline: 101044 cells 1485248 um2, 6 SRAMs 361015 um2
   Outline: core 2339.04 x 1462.86 um, utilization 54.0%

Placement
---------

``repair_design`` took 837 s and inserted 11,208 buffers. The setup repair
at placement, with scan_en and test_mode held low, went from -1.833 ns to
+0.001 ns in 92 s::

   0*   | ... | -1.833 | -51.6 | -280.1 | 651 | u_solver/g_multiplier\[0\].u_multiplier/carry_q\[41\]$_DFF_P_/D
   final| ... |  0.001 |  -7.2 |    0.0 |   0 | u_solver/g_multiplier\[0\].u_multiplier/sum_q\[7\]$_DFF_P_/D

After detailed placement (``make flow-place-report``: slow corner, ideal
clocks, placement parasitics, functional mode)::

   placed design: 111299 instances
   worst slack max -0.006
   tns max -0.006
   u_rejection/scaled_q[19]$_DFF_P_/D                                  -0.006 (VIOLATED)
   u_solver/g_multiplier[0].u_multiplier/difference[15]$_SDFF_PP1_/D   0.010 (MET)
   u_lane_1/u_q2_multiplier/partial_sum[15]$_DFF_PN0_/D                 0.026 (MET)

This meets the placement target of -0.36 ns. The cell area was
1,931,837 um\ :sup:`2` with the macros (56%).

Clock tree
----------

The tree is the stock builder's (clusters of 8, buffers every 100 um), and
the post-tree hook repaired setup with the test controls held low and hold
with them free (1,247 hold buffers). The flow's own two-corner view after
the hook read setup 0.000 ns and hold +0.031 ns. ``make check-clocks`` on
this database with placement parasitics read core_clk insertion 2.732 ns and
skew 0.400 ns at slow (1.470 and 0.368 ns at fast), and the axi_clk tree
2.131 ns (slow) and 1.131 ns (fast) before the core mean.

Routing
-------

Global routing, with 1,350 antenna diodes at the SRAM pins, had no
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          256368        150569           58.73%             0 /  0 /  0
   Metal3          488003        263952           54.09%             0 /  0 /  0
   Metal4          633678        199952           31.55%             0 /  0 /  0
   Metal5          822795        200961           24.42%             0 /  0 /  0
   Total          2200844        815434           37.05%             0 /  0 /  0

Detailed routing went from 30,093 violations to 173 in four iterations, and
then held three or four Metal3 spacing violations between the clk pin and
the s_axi_rdata[16] and [23] pins on the west edge until the 27th iteration
cleared them (5,183 s). The pin placer had put those two pins on the half
tracks on either side of the clock pin, and commit 5b5d373 now keeps the
AXI, scan and reset pins 2 um away from it. Two rounds of antenna repair
(23 and then 7 nets) left none. The whole routing stage took 2 h 04 min,
with 5.94 m of wire and 794,496 vias, and the final cell area is
2,081,950 um\ :sup:`2` with the macros (61%).

.. image:: r011/layout_routed.png
   :width: 700

Sign-off
--------

SIGNOFF_SUMMARY

Own checks
----------

OWN_SUMMARY

What follows
------------

NEXT_STEPS
