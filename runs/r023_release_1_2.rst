Run 023: release 1.2
====================

Run 023 is ``make signoff FLOW_CORES=12 JOBS=12 SIGNOFF_ARGS=--record`` from a
clean checkout with an empty build folder. The flow ran at 2cc85ed and reached
the final report in 1 h 45 min (synthesis 2 min, placement 25 min, clock tree
15 min, global route 14 min, detailed route 40 min, final report 8 min, on 12
threads). Its first ECO was stopped in its third pass, because one register's
clock edge was over sign-off's limit and no step of the ECO could mend it.
b29255a mends it and changes only flow/eco.tcl, which no stage before the ECO
reads, so ``make signoff`` at b29255a in the same build folder reran the ECO
and sign-off alone. The ECO met timing in three passes, and
sign-off ended in ``SIGNOFF PASS hyacinth_cf: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` (24 min on 12 jobs).

Flow
----

Synthesis and placement repeated run 022 exactly (the same stage inputs and
thread count): -0.141 ns after the placement repair, with 239 buffers
inserted.

85781b3 splits the root-tree registers into groups of at most four behind
each delay cell, and keeps sg13g2_buf_8 on leaf buffers below a gate whose net
the placement estimate puts above 60 fF (run 022's sign-off had failed 293
clock edges at the typical corner, runs/r022_release_1_2_clock_edges.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree stage
     - Run 022
     - Run 023
   * - Leaf buffers below gates kept sg13g2_buf_8
     - 0
     - 162
   * - Root-tree registers, groups
     - 605 in 155
     - 605 in 217
   * - Trim: long and short delay cells, buffers
     - 49, 436, 380
     - 47, 525, 401
   * - Branches, target
     - 489, 2.915 ns
     - 551, 2.911 ns
   * - Rebuffer cells removed in chains
     - 89
     - 83
   * - End of stage, setup / hold
     - +0.018 / +0.078 ns
     - -0.148 / +0.079 ns

Global routing had no overflow (Metal2 64.1%, Metal3 52.9%, Metal4 37.5%,
Metal5 20.3% of the resources used) and ended at -0.628 ns (hold +0.063 ns)
after 159 hold buffers and 323 antenna diodes. Detailed routing ended with 0
violations. The final report read setup -0.429 ns (TNS -2.672 ns) and hold
+0.210 ns at the slow corner, 62% utilization.

The worst path on sign-off's extraction of the routed design ran from
``u_solver/late_b1[1]`` to ``u_solver/g_multiplier[1].u_multiplier/sum_q[21]``
through an sg13g2_nand3_1, which the kit has in one size only, on 108 fF::

     1    3.1740    0.0866    0.1462    3.3340 ^ u_solver/_12873_/Y (sg13g2_a21oi_1)
     1  107.7011    1.4636    1.1978    4.5318 v u_solver/_12876_/Y (sg13g2_nand3_1)
     2   62.4604    0.1101    0.4962    5.0280 v u_solver/g_multiplier[1].u_multiplier/wire7690/X (sg13g2_buf_8)

ECO
---

The first ECO, at 2cc85ed, went as the table below shows up to the third
pass, except that its first pass gave only four registers a delay cell of
their own. Sign-off's clock-edge limit is 150 ps at the typical corner, which
the ECO aims at as 0.22 ns at the slow corner. One root-tree delay cell,
``clock_root_group17108``, clocked two registers about 300 um apart. The
first pass gave one of them a new cell beside it and left the other alone on
the old cell 160 um away, so the third pass started with that clock pin at
0.168 ns at the typical corner (38 fF of wire on an sg13g2_dlygate4sd3_1)::

     2    0.007    0.025    0.079    0.811 ^ clock_trim18118/X (sg13g2_buf_4)
     1    0.038    0.166    0.443    1.254 ^ clock_root_group17108/X (sg13g2_dlygate4sd3_1)
                   0.166    0.004    1.258 ^ u_register_file/g_port[3].g_group[4].select_q[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

The ECO's clock-edge step handled only a delay cell that still drove two
registers or more. b29255a moves a delay cell that drives the slow register
alone to that register, so the long wire hangs on the sg13g2_buf_4 ahead of
it. The ECO was stopped in its third pass and rerun from its first, which
reused the first pass's extraction of the unchanged routed design.

.. list-table::
   :header-rows: 1
   :widths: 10 30 32 28

   * - Pass
     - Start (sign-off's extraction)
     - Repair
     - End
   * - 1
     - setup -0.429 ns (TNS -2.672 ns), hold +0.053 ns, 10 slew; 6 register
       clock pins over 0.22 ns
     - 4 delay cells added and 2 moved beside their registers; 22 nets held
       from the electrical repair; 26 weak drivers buffered (+0.006 ns on the
       extraction); sizing pass 1 (+0.071 ns); 52 cells, 113 nets rerouted
     - setup -0.016 ns, one endpoint
   * - 2
     - setup -0.016 ns, no slew; no clock pin over 0.22 ns
     - 1 weak driver buffered (+0.051 ns with its wires estimated); 1 cell,
       2 nets rerouted
     - setup -0.014 ns, the same endpoint
   * - 3
     - setup -0.014 ns
     - sizing passes 1 to 3 (+0.012, +0.043, +0.066 ns); 7 cells, 26 nets
       rerouted
     - setup +0.042 ns
   * - 4
     - setup +0.042 ns, hold +0.053 ns; sign-off's slack and electrical checks pass; met at start, design left unchanged
     -
     -

The last endpoint of passes 1 and 2 was
``u_solver/g_multiplier[1].u_multiplier/total_shift_q[0]`` to
``u_solver/addend[0][34]``, a path whose capture clock arrives 0.38 ns before
its launch clock. After the first pass its worst stage was an
sg13g2_a221oi_1 on 30 fF, just at the weak-driver limit::

     4    0.133    0.112    0.177    6.930 v u_solver/wire5786/X (sg13g2_buf_8)
     1    0.030    0.658    0.655    7.585 ^ u_solver/_12291_/Y (sg13g2_a221oi_1)
     1    0.044    0.114    0.430    8.015 ^ u_solver/wire20802/X (sg13g2_buf_4)

The second pass's buffer read +0.051 ns with its nets estimated and
-0.014 ns once routed, and the third pass's sizing met the path. Passes took
30 to 35 minutes each on 12 threads, of which the extraction took about 7.

Sign-off
--------

Every check passed: bench 16 of 16, gatesim 24 of 24 (the locked
``axi_reset`` run included, on the synthesized netlist and on the final one
with the layout's gate copies), equiv and rtl, coverage (99.66% of lines,
99.60% of branches), mutants (30 of 30 and 19 of 20; the survivor is
``track_ready`` stuck at 0 in the converter gate's enable, as in run 020),
slack 39 of 39, electrical 19 of 19, clocks 16 of 16, power, routing,
antenna, ir, drc (the main deck) and lvs 11 of 11. The figures that
``--record`` wrote to runs/signoff.csv are this run's.

The comparing run, ``signoff run signoff/hyacinth_cf.toml -j 6 --release``
on the same build with its own output folder, ended in ``SIGNOFF PASS
hyacinth_cf: 30 passed; not applicable: frozen, rebuilt, levels, faults``
(31 min on 6 jobs beside the own checks and the power runs), with record 19
of 19 against the figures just written.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off figure
     - Release 1.1, run 019
     - Release 1.2, run 023
   * - Setup, func, slow (ns)
     - +0.103
     - +0.042
   * - Hold, func, fast / slow (ns)
     - +0.062 / +0.200
     - +0.053 / +0.204
   * - Setup / hold, shift (ns)
     - +13.518 / +0.062
     - +12.974 / +0.053
   * - Port register skew (ns)
     - 0.079
     - 0.108
   * - Clock edge at registers, typical (ps, limit 150)
     - not measured
     - 144.6
   * - Synthesized cells, placed cells
     - 100,278, 122,509
     - 98,244, 122,973
   * - Static IR drop, worst
     - 0.846 mV
     - 0.454 mV
   * - Power, typical, traffic window (mW)
     - 112.5 (run 020)
     - 38.9

The worst setup path runs from the shift amount of the solver's second
multiplier into an accumulate addend. Its capture clock comes through a
different copy of the solver's gate and arrives 0.38 ns before the launch
clock, and the sg13g2_a221oi_1 on 29 fF is still its slowest stage::

     4  112.8288    0.0539    0.1417    6.8887 v u_solver/wire5786/X (sg13g2_buf_16)
     1   28.8286    0.6359    0.6459    7.5346 ^ u_solver/_12291_/Y (sg13g2_a221oi_1)
     1   44.0791    0.1136    0.4245    7.9592 ^ u_solver/wire20802/X (sg13g2_buf_4)
                                        8.7270   data required time
                                       -8.6851   data arrival time

The worst clock-gate enable is +0.149 ns at the slow corner, from
``u_lane_1/lane_index[0]`` to the GATE pin of the register file's result
gate of entry 11. The worst hold is +0.053 ns at the fast corner between two
lane 0 pipeline registers (``u_lane_0/p1_9[13]`` to ``u_lane_0/p1[13]``).

``make signoff`` then ran the own checks on the final views with sign-off's
SPEF files, and every one passed (build/checks/own/summary.txt)::

    PASS check-reset-x        0 of 600 control samples unknown, 0 macro enables and 0 writes at scan exit
    PASS check-scan-shift     9933 flip-flops in 8 chains of 1404 1404 1405 1404 1405 1404 1405 102
    PASS check-clocks         core_clk insertion 2.569/1.080 ns, skew 0.455/0.183 ns (slow/fast); axi_clk insertion 2.289/1.016 ns, skew 0.013/0.011 ns (slow/fast); axi_clk mean -0.067/+0.015 ns from core_clk
    PASS check-utilization    62.5% of the core
    PASS check-regfile-ports  worst setup +0.149 ns (write lane 1 slow); worst hold +0.104 ns (write loader fast)
    PASS check-spares         every register within 114.2 um of a free spare of each kind (farthest: dff), 0 spares in use

The clock checks leave 4,263 drivers unannotated in each SPEF file: the
clock tree's load cells and the spare cells' outputs, which drive no wire.
The register file's lane 1 write port is the +0.149 ns clock-gate enable
above. doc/regfile_ports.rst is regenerated from these reports
(``make regfile-excerpt REGFILE_RUN="run 023"``).

Power
-----

Sign-off's power check reads 38.9 mW at the typical corner over the
workload's traffic window (117,145 to 175,988 ns of the run), against 112.5 mW
for release 1.1 (run 020) and the project's target of 70 mW. The slow and
fast corners and the whole run come from ``signoff run --only power`` on the
same build, with ``-D power_corner`` set and, for the whole run, a copy of the
configuration without ``from_ns`` and ``to_ns``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Power (mW)
     - Slow
     - Typical
     - Fast
   * - Release 1.1, traffic window (run 020)
     - 90.0
     - 112.5
     - 139.1
   * - Release 1.2, traffic window
     - 31.8
     - 38.9
     - 47.7
   * - Release 1.1, whole run (runs 019 and 020)
     - 85.0
     - 106.7
     - 132.0
   * - Release 1.2, whole run
     - 22.3
     - 27.5
     - 33.9

By group at the typical corner over the traffic window
(``scripts/power_breakdown.py`` on sign-off's instance table), release 1.1's
from run 020:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group (mW)
     - Release 1.1
     - Release 1.2
   * - Clock tree
     - 54.7
     - 13.30 (root tree 9.15, trees below the gates 3.27, gate cells and the rest 0.87)
   * - Flip-flops
     - 50.0
     - 16.38
   * - Combinational
     - 7.8
     - 9.16
   * - SRAM
     - under 0.1, with leakage
     - 0.02

93.8% of the 9,831 core-domain flops sit behind a gate, and 16.3% of the
clock's edges reach them over the workload (``scripts/gate_activity.py`` on
sign-off's activity), as in runs 021 and 022.

Read-back and layout
--------------------

The detailed router read back the final database (one iteration on 3
threads, 6 min) and found 0 violations, so the wiring also holds the clock
spacing rule on the root tree's nets.

runs/r023/layout_routed.png is the final database coloured by unit, with the
clock gates (enlarged) in the key.

Not run
-------

* ``make handoff`` and ``make accept`` on this design, so release 1.2 has
  no hand-off views yet, and the integration notes give release 1.1's views.
* The kit's extra DRC rules (``make signoff-extra-drc``) and DRC density.
* Routing, DRC and LVS of a top with the block.
