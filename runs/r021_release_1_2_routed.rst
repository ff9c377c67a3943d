Run 021: release 1.2 routed, its power measured, and the causes of its setup miss
==================================================================================

Run 021 is ``make signoff FLOW_CORES=12 JOBS=12 SIGNOFF_ARGS=--record`` from a
clean checkout with an empty build folder. Its third attempt, at c7aaac0, ran
the flow to the final report (2 h 0 min: synthesis 2 min, placement 25 min,
clock tree 14 min, global route 16 min, detailed route 54 min on 12 threads,
final report 8 min) and was stopped in the ECO's first pass, since the routed
design missed setup by 3.1 ns. It is not a sign-off run. Sign-off's power
check ran alone on its final database. A probe then rebuilt the clock stage
and everything after it on the same placement with the fix of fe3857d.

The RTL is release 1.2's with the AXI4-Lite handshake fix (bf13ae3), and the
testbench is the locked one, whose ``axi_reset`` run ends with accesses
presented as the AXI reset arrives. ``make function`` passed on it (bench 16
of 16, coverage, mutants 30 of 30 and 18 of 20 with the survivors of run 020).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Result
   * - 47a87ee
     - setup repair without the buffering move (against the 44-cell rebuffer
       chain of run 020)
     - placement repair ended at -0.632 ns (in its own timer) and the tree
       stage at -0.793 ns on ``u_solver/addend[0][30]``, whose last gate, an
       sg13g2_nand3_1, drives 65 fF of wire that only a buffer mends; stopped
       in global routing. The same placement repaired with the move met
       (+0.001 ns, 46 buffers)
   * - f2fbbbb
     - buffering kept; rebuffer chains of six or more removed after the setup
       repairs, and a second repair that only sizes; global-route repair sizes
       only
     - the chain count matched the flat names, which carry the module path,
       so it found none of the 454 rebuffer cells inside modules and the tree
       stage kept chains of 22, 20, 16, 8, 8 and 7 cells (-0.498 ns). The
       incremental global route after its repair stopped with GRT-0183 (heap
       underflow during 3D maze routing) on
       ``clknet_0_u_solver/solve_clock_copy8``, a root net of a gate copy's
       tree with the clock spacing rule
   * - c7aaac0
     - chain cells matched by the last part of the name and removed by exact
       instance; the clock spacing rule given after global routing
     - ran to the final report (below)

A trial of the chain removal on the second attempt's tree database found a
trap: ``remove_buffers`` reads each name as a pattern, the brackets of
``g_multiplier[1]`` made those names match nothing, and a call with only such
names removed all 18,486 buffers of the design, the clock tree's too.
flow/buffer_chains.tcl now passes instances found by exact name and fails the
stage if more buffers go than were named.

Stages of the third attempt
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Stage
     - Result (slow corner)
   * - Synthesis
     - 98,250 cells
   * - Placement repair
     - -0.141 ns in the repair's timer, 239 rebuffer cells, longest series
       chain 5, none removed
   * - Clock tree
     - trim: 14 long and 447 short delay cells and 389 buffers ahead of 489
       branches, target 2.904 ns, branches 2.827 to 2.975 ns. Setup repair:
       chains of 22, 20, 16, 8, 8 and 7 cells (81 cells) removed, sizing
       then read +0.089 ns. End of stage, fresh timing: setup -0.022 ns
       (TNS -0.039 ns), hold +0.074 ns. 673 tree nets marked for the spacing
       rule
   * - Global route
     - repair (sizing only) -0.594 ns in its own timer, 198 hold buffers;
       310 diodes and 58 jumpers in three antenna rounds; no overflow left.
       Fresh timing at the end of the stage: -3.339 ns
   * - Detailed route
     - 0 violations after the fifth iteration, 0 again after each antenna
       round, 54 min on 12 threads
   * - Final report (extracted, scaled to the corners)
     - setup -3.113 ns, hold +0.039 ns (fast) and +0.183 ns (slow); 58 slew,
       3 capacitance and 20 fanout violations (the fanout count includes
       antenna diodes); 2.171 mm2 of cells, 65% of the core

Cause of the setup miss
-----------------------

The worst path of the final report runs through ``u_solver/_09592_``, an
sg13g2_o21ai_1 that drives 0.243 pF into one wire buffer with a 3.58 ns
slew and 2.79 ns of delay::

     1    0.243    3.583    2.787    6.483 ^ u_solver/_09592_/Y (sg13g2_o21ai_1)
     5    0.228    0.416    1.303    7.786 ^ u_solver/g_multiplier[1].u_multiplier/wire7801/X (sg13g2_buf_4)

A second global route of the same tree database (3 threads), with a repair
that only sizes up and swaps pins, read -3.188 ns at the end of the stage,
so the repair's moves were not the cause. On that second database the net of
``_09592_``, ``u_solver/issue_a[10]``, spans 264 um between its two pins, and
the global router's guides for it are 1,685 um long. Four more solver nets
read the same way there (inv_1 and o21ai_1 drivers, 120 to 230 um between
pins, 1.5 to 2.4 mm of guides), among them the enable of
``u_solver/g_step_gate[16]``. The detailed router follows the guides.

The router detours there because the solver's strip is full: below each gate
copy the tree builder had put an H-tree of sg13g2_buf_16, its root and tree
buffer, a buffer driving eight more that each drive about four flops. The
design held 2,578 such buffers behind the gates (116,938 um2, 3.5% of the
core), most of them in the solver. The congestion maps of the global route
before and after the fix are runs/r021/congestion_grt_buf16.png and
runs/r021/congestion_grt_buf4.png.

The fix (fe3857d, flow/cts.tcl "Gated trees") makes every buffer below a
clock gate sg13g2_buf_4 before the branches are measured. On run 021's
placement the probe's clock stage then swapped 2,578 buffers, trimmed with
144 long and 436 short delay cells and 375 buffers (target 3.066 ns,
branches 2.985 to 3.136 ns), removed chains of 21, 18, 15, 7, 7 and 6 cells,
and ended at setup +0.009 ns and hold +0.080 ns. Its global route ended at
-0.372 ns on a fresh timing (-0.387 ns in the repair's timer), against
-3.339 ns without the fix. The probe then ran the flow's detailed route (52
min on 11 threads, 0 violations), fill and final report. On the final
extraction: setup -0.211 ns (TNS -0.705 ns, six solver endpoints, the worst
``u_solver/g_multiplier[1].u_multiplier/sum_q[21]``), hold +0.062 ns (fast)
and +0.201 ns (slow), 2 slew and 0 capacitance violations, 2.090 mm2 of
cells (62% of the core). The ECO was not run on it.

The own clock check on the probe's extraction: core_clk insertion 2.284 /
2.498 / 2.723 ns (earliest / mean / latest) at slow, over the 2.7 ns limit,
and 0.967 / 1.056 / 1.150 ns at fast; skew 0.439 / 0.183 ns; the AXI mean
-0.350 / -0.102 ns from the core mean (the probe predates 1fc9666's chain
aim). The buffer that each gate drives is therefore sg13g2_buf_8 since
4b29116, and sg13g2_buf_4 stays below it. That tree stage on the same
placement took a trim target of 2.915 ns (branches 2.839 to 2.984 ns),
against 3.066 ns with sg13g2_buf_4 throughout and 2.904 ns with run 021's
sg13g2_buf_16, whose extraction gave 2.598 ns. That stage, with 1fc9666's
AXI chain and spacing marks as well, removed chains of 22, 20, 19, 15, 7 and
6 cells (89) and ended at setup +0.018 ns and hold +0.078 ns; it was not
routed.

Clock trees, extracted
----------------------

``make check-clocks`` on the third attempt's final database with the flow's
final extraction (6_final_slow.spef and 6_final_fast.spef; the check reports
4,263 drivers without annotation at each corner):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ns)
     - Slow
     - Fast
     - Limit
   * - core_clk insertion, earliest / mean / latest
     - 2.118 / 2.346 / 2.598
     - 0.922 / 1.009 / 1.172
     - 2.7
   * - core_clk skew
     - 0.480
     - 0.250
     - 0.6
   * - axi_clk insertion, latest
     - 2.022
     - 0.906
     - 2.7
   * - axi_clk mean less core_clk mean
     - -0.337 (fails)
     - -0.117
     - 0.3 either way

The tree stage had put the AXI mean -0.030 ns (slow) and +0.046 ns (fast)
from the core mean on placement parasitics: the estimate overstates the AXI
trunk's long wire against the core tree, whose delay is mostly in cells.
1fc9666 chooses the AXI chain with those differences added; on the same
placement, with the gated trees on sg13g2_buf_4, it took 12 stages (was 7)
for +0.002 / +0.041 ns expected after extraction.

The latest core register at 2.598 ns came from a tree stage whose trim target
was 2.904 ns. With the gated trees on sg13g2_buf_4 the target is 3.066 ns, so
by the same ratio the latest register would sit near 2.74 ns, over the
2.7 ns limit; that is not yet measured on a routed design.

Power
-----

Sign-off's power check ran alone on the third attempt's final database
(``signoff run signoff/hyacinth_cf.toml -D variant=base --only power``),
over the workload's traffic window at the typical corner: PASS,
``power_mw=42.856``. Release 1.1 read 112.53 mW in the same check (run 020).
By group (scripts/power_breakdown.py):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Typical, traffic window (mW)
     - Clock network
     - Sequential
     - Combinational
     - Total
   * - Release 1.1 (run 019's final design)
     - 54.70
     - 49.99
     - 7.81
     - 112.53
   * - Release 1.2, run 021 (setup not met)
     - 18.04
     - 15.71
     - 9.08
     - 42.86
   * - Release 1.2, probe with fe3857d (setup not met)
     - 12.93
     - 16.15
     - 9.14
     - 38.25

Of the clock network, the root tree takes 9.17 mW and the gated trees 7.93
mW (solver 2.53, lane 0 2.44, lane 1 1.25, accumulator 0.71, rejection 0.40,
the rest 0.60), most of it in the sg13g2_buf_16 that fe3857d makes
sg13g2_buf_4; on the probe's routed design, with them made so, the gated
trees take 3.03 mW and the root tree 9.06 mW. scripts/gate_activity.py on
run 021's activity: 93.8% of the
9,831 core-domain flops sit behind a gate, and 16.3% of the clock's edges
reach them (release 1.1: 13.0% and 87.0%).

These figures are of designs that miss setup, at the typical corner only;
the slow and fast corners and the whole run were not measured. The probe's
check ran the same way on its final database (PASS, ``power_mw=38.254``).

Clock spacing rule, read back
-----------------------------

The detailed router read back the third attempt's final database
(``detailed_route -droute_end_iter 1`` on 6_final.odb, 4 threads, 25 min): 15
violations, where run 019's released database gave 263. All 15 are Metal
Spacing on Metal3 or Metal4 between the root net of a gated tree, which
carries the rule, and a neighbour: 10 at the register file's entry trees
(for example ``clknet_0_u_register_file/g_entry[15].hit_clock_copy1`` beside
``u_register_file/g_port[0].g_group[3].select_q[7]`` on Metal4 at x = 224 um),
4 at the rejection unit's ``kept_clock`` root beside a register-file wire,
and 1 at lane 1's ``prediction_clock_copy9`` root beside VSS. The
flow's own detailed route had reported 0 violations after its last round, so
these are places where the wiring holds the kit's spacing but not the rule's
double spacing. The router's second iteration in the read-back left all 15.
Since 1fc9666 only the root tree's nets, from the port to the gates, are
marked for the rule (22 nets on run 021's placement, where 673 were). The
probe's routed design, which predates that change, read back with 12
violations.

Layout
------

runs/r021/layout_routed.png is the third attempt's final database coloured by
unit, with the clock gates (enlarged) in the key.

Not run
-------

The ECO, sign-off (but for the power check), the own checks, handoff and
accept, equivalence and gate-level simulation on a netlist with the gate
copies, power at the slow and fast corners and over the whole run.
