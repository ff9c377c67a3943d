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

The run used 8 cores (``-j 8``). These checks passed: lock, design, size, bench, coverage, mutants, equiv, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, lvs,
corners, parasitics, clocks, sdc, constrained and exceptions. The IR-drop
check fed the grid at the 585 VDD and 546 VSS crossings of an assumed 100 um
TopMetal2 grid. The kit's DRC deck was still running after 70 minutes when
this record was written, so DRC, and the goals, faults and record checks
that come after it, are not read yet.

Setup, hold and recovery fail, in the functional mode at the slow corner
most of all::

   fail recovery/func/slow_1p08V_125C: -0.3809 ns, u_core_reset.domain_stage[2] to u_loader/rf_load_select[14]/RESET_B; 16 of 6483 endpoints
   fail setup/func/slow_1p08V_125C: -1.253 ns, u_rejection/kept_count[4] to u_register_file/g_port[1].g_group[0].select_q[9]; 381 of 20908 endpoints, 74.06 ns in all
   fail hold/func/slow_1p08V_125C: -0.17058 ns, u_tables/u_rt_1/write_data_q[5] to .../u_macro/A_DIN[5]; 55 endpoints
   fail hold/func/typ_1p20V_25C: -0.098121 ns, u_tables/u_geometry_2/address_q[6] to .../u_macro/A_ADDR[6]; 50 endpoints
   fail hold/func/fast_1p32V_m40C: -0.095518 ns, the same pin; 51 endpoints

The setup path runs from the rejection unit's kept count through the
sequencer's issue logic into the register file's select flops, and ends on a
nor3_2 that drives 177 fF at a 1.74 ns slew. The recovery path is one of the
core reset copies, which leaves through the scan bypass gate and then a
chain of buf_1 fanout buffers with slews up to 1.25 ns. Neither was visible
to repair, which only ever saw placement parasitics: the flow skips the
repair at global routing. Electrical misses have the same cause::

   fail slew/func/slow_1p08V_125C: 515 pins over; worst u_tables/u_rt_0/write_data_q[16]/D 2.128 ns (at most 1.5)
   fail capacitance/func/slow_1p08V_125C: 27 pins over; worst u_tables/u_rt_1/g_macro.u_macro/A_DOUT[30] 104.8 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_lane_0/_4059_/Y 9 (at most 8)

The SRAM outputs carry their antenna diodes, which count as capacitance,
and the wire to the output register. The hold misses at the SRAM pins come
from the stock tree, which clocks the macros apart from their registers.

The gate-level runs failed every start from all ones, on the synthesized and
the final netlist alike::

   [10.90 ns] ERROR: a result was accepted with no candidate ended

From all ones the result slice offers a word before the first core reset has
reached it, which the specification leaves undefined, and the testbench
judged it. Commit 93a417a judges results only after the first reset has
acted. With that testbench, ``signoff run ... --only gatesim`` on the same
two netlists passed 24 of 24 runs.

The rtl check compared the final netlist with the RTL and failed::

   fail outputs: 1 of 139 outputs differ from the RTL: s_axi_awready
   fail registers: 1345 of 9949 registers' next states differ from the RTL: u_registers.access_done, ...
   fail macros: 144 of 1116 macro inputs differ from the RTL: u_tables.u_geometry_2.g_macro.u_macro/A_BM[0], ...
   note: 406 registers of the RTL have no partner: u_solver.g_multiplier[0].u_multiplier.sum_q[43], ...

Equivalence of the synthesized and final netlists passed, and so did the
gate-level runs, so the difference lies between the RTL as the check reads
it and synthesis. Its cause was not found in this run.

Own checks
----------

``make own-checks`` read the final database and netlist with the sign-off
run's slow and fast SPEF files::

   PASS check-reset-x        0 of 600 control samples unknown, 0 macro enables and 0 writes at scan exit
   PASS check-scan-shift     10177 flip-flops in 8 chains of 1439 1439 1439 1439 1439 1439 1439 104
   FAIL check-clocks         core_clk insertion 2.671/1.151 ns, skew 0.379/0.167 ns (slow/fast);
                             axi_clk mean -1.951/-0.852 ns from core_clk
   PASS check-utilization    60.8% of the core
   FAIL check-regfile-ports  worst setup -0.086 ns (write lane 0 slow); worst hold +0.033 ns (write loader fast)

The SPEF files leave 630 drivers unannotated, which the checks print. The
readout port fails by 0.028 ns at slow, and the lane read ports, the
specification's first known risk, have 2.45 ns or more.

What follows
------------

The frozen RTL (run 012) places at +0.015 ns and its new clock tree meets
insertion, skew and AXI balance on its clock-tree database. The next stages
are its routing, a scripted repair on the routed database with the sign-off
run's parasitics for the slack and electrical misses, and the PDK's Liberty
in every stage (commit fb12bcc).
