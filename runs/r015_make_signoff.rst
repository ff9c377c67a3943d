Run 015: ``make signoff`` from an empty build
=============================================

Run 015 is the first ``make signoff FLOW_CORES=8 JOBS=8`` from an empty
build directory. Synthesis ran at commit fe5ebce, and the worktree was moved
to d312015 before the ECO so that the ECO used the current ``flow/eco.tcl``;
no stage input before the ECO changed between the two. It shows that the
committed flow of that time, with two ECO rounds, does not reach run 013's
result from scratch.

.. image:: r015/layout_eco2.png
   :width: 560
   :alt: Run 015 after its second ECO round, coloured by unit

Flow to GDS
-----------

Synthesis now runs the register hook (``flow/synth_registers.tcl``) that
run 013 did not have, so the netlist differs slightly::

   Outline: 99381 cells 1449292 um2, 6 SRAMs 361015 um2
   Outline: core 2316.00 x 1447.74 um, utilization 54.0%
   Clock trim: 31 buffers ahead of 38 gate and SRAM clock pins, core mean 1.973 ns
   AXI tree with 3 chain stages: slow -0.072 ns, fast -0.054 ns from the core mean

Global routing had no overflow. Detailed routing took 8,680 s on 8 threads
beside other runs and ended with 0 violations and no antenna violation. The
flow's final report read setup -0.266 ns (TNS -0.344 ns) and hold +0.074 ns,
and the design area was 2,051,158 um\ :sup:`2` (61%). From synthesis to the
GDS took about 5 h 10 min.

The placement came out differently from run 013's. The solver (yellow) is
split into a main block in the south-east and a second group north of the
sequencer (cyan), and the rejection unit (magenta) runs down the west edge
beside the register file (red).

ECO rounds
----------

The sign-off extraction read much worse than the flow's own view::

   round 1
   ECO start: setup -1.402 ns, TNS -107.681 ns
   ECO start: hold -0.100 ns
   ECO start: 11 slew, 8 capacitance, 18 fanout violations
   ECO: 48 cells moved to SRAM outputs
   ECO sizing pass 1: setup -0.113 ns on the extraction
   ECO sizing pass 2: setup 0.011 ns on the extraction
   ECO sizing pass 3: setup -0.054 ns on the extraction
   ECO repaired: setup 0.050 ns, TNS 0.000 ns
   ECO repaired: 9 slew, 8 capacitance, 0 fanout violations
   ECO: 383 new or resized cells
   ECO: 833 nets rerouted

   round 2
   ECO start: setup -0.479 ns, TNS -2.162 ns
   ECO start: 16 slew, 0 capacitance, 3 fanout violations
   ECO sizing pass 1: setup -0.209 ns on the extraction
   ECO sizing pass 2: setup -0.246 ns on the extraction
   ECO sizing pass 3: setup -0.187 ns on the extraction
   ECO repaired: setup 0.045 ns, TNS 0.000 ns
   ECO repaired: 7 slew, 0 capacitance, 0 fanout violations
   ECO: 48 new or resized cells
   ECO: 151 nets rerouted

The worst endpoint before the first round was
``u_rejection/u_weighted_multiplier/low_carry`` (-1.403 ns), in the
rejection unit, placed along the west edge as in run 013. Sizing
and pin swaps alone took it to -0.021 ns in the first pass.

In both rounds sizing left a miss, so the ECO buffered, and the buffered
paths were timed with no wires on the new nets. The repaired figure of each
round is therefore optimistic, as the next round's start shows. The sizing
passes also do not improve steadily: the third pass of each round read
worse than the second, and the round goes on from the last pass, not the
best.

Sign-off
--------

The sign-off run on the second round's design was stopped by the kernel's
out-of-memory killer after its timing checks (its process held 9 GB while
another sign-off run and the extra DRC rules ran beside it). Before that
it passed lock, design, bench, size, structure, coverage, crossings,
antenna, equiv, placement, grid, parasitics, corners, gatesim (24 of 24),
macros, power, exceptions, clocks, constrained and sdc, and it failed::

   FAIL  electrical   17 of 19 items passed, 594 s
         fail slew/func/slow_1p08V_125C: 7 pins over; worst _1333_/A_N 1.6 ns (at most 1.5), _1332_/Y 1.599 ns (at most 1.5)
   OPEN  slack        38 of 39 items passed, 653 s
         fail setup/func/slow_1p08V_125C: -0.53895 ns (at least 0), u_rejection/kept_count[4]$_DFFE_PN0P_/Q
         to u_register_file/g_port[1].g_group[1].select_q[15]$_DFF_PN0_/D; 59 of 20301 endpoints miss, by 14.54 ns in all

The 7 slew pins are two top-level gates, four pins on one register-file
select net and the A_MEN pin of r-t SRAM 0 (0.617 ns against its 0.595 ns limit). Hold is
met at every corner (worst +0.032 ns, fast). The run did not reach drc, lvs,
ir, rtl or mutants. The own checks that ``make signoff`` runs after it all
passed, on its extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - reset-x
     - 0 of 600 control samples unknown, no SRAM enable or write at scan exit
   * - scan shift
     - 9,868 flip-flops in 8 chains
   * - clocks
     - core_clk 1.874 ns and 0.339 ns at slow, 0.829 and 0.177 ns at fast;
       axi_clk -0.219 ns (slow) and -0.084 ns (fast) from the core mean
   * - utilization
     - 61.3%
   * - register-file ports
     - worst setup +0.162 ns (lane 0 write, slow), worst hold +0.050 ns
       (loader write, fast)

What followed
-------------

Run 013 met setup only after three more rounds, each of sizing and pin swaps
alone, so the flow now runs five rounds (commit 456c78b). Run 015 went on
from its second round with those three rounds on 6 threads. The slack and
electrical rows of signoff/pending give this run's figures until a rebuild
from an empty build passes. Two weaknesses remain in the ECO: the buffering
fallback times new nets without wires, and a round keeps its last sizing
pass rather than its best one.
