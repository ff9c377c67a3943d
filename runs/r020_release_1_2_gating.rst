Run 020: release 1.1 measured, and the gated design through the clock tree
==========================================================================

Release 1.2 recovers power on the released design. This run measured release
1.1 on its kept routed database, found the cause of the clock spacing misses,
tried smaller clock buffers on run 019's placement, and took the gated RTL
through synthesis, placement and the clock tree. It is not a sign-off run:
no routing, and no ``make signoff`` from an empty build.

Release 1.1 over the traffic window
-----------------------------------

Sign-off's power check ran alone (``signoff run --only power``) on run 019's
final database and extraction, with the power window set to the workload's
traffic (``traffic_start_ns`` 117,145 to ``traffic_end_ns`` 175,988, of a
176,312 ns run) and with ``-D power_corner`` for the slow and fast corners.
The whole-run figures at the slow and fast corners come from the same check
without the window. Groups are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Release 1.1, run 019 (mW)
     - Clock network
     - Sequential
     - Combinational
     - Total
   * - typical, traffic window
     - 54.70
     - 49.99
     - 7.81
     - 112.53
   * - slow, traffic window
     - 43.17
     - 40.49
     - 6.36
     - 90.04
   * - fast, traffic window
     - 69.29
     - 60.12
     - 9.63
     - 139.08
   * - typical, whole run (run 019 sign-off)
     - 54.65
     - 48.98
     - 2.87
     - 106.65
   * - slow, whole run
     - 43.12
     - 39.43
     - 2.38
     - 85.04
   * - fast, whole run
     - 69.22
     - 58.95
     - 3.54
     - 131.98

``scripts/power_breakdown.py`` splits sign-off's per-instance table by unit.
At the typical corner over the traffic window (mW):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Flip-flops
     - Combinational
     - Total
   * - root clock tree (1,260 leaf sg13g2_buf_16)
     -
     -
     - 54.01 (leaf buffers 34.28)
   * - residual lane 0 / lane 1
     - 10.96 / 10.59
     - 2.27 / 1.16
     - 13.23 / 11.76
   * - solver
     - 8.17
     - 2.83
     - 11.00
   * - table memories
     - 5.38
     - 0.47
     - 5.88
   * - accumulator
     - 2.95
     - 0.31
     - 3.26
   * - register file (already gated)
     - 2.68
     - 0.45
     - 3.19
   * - sequencer and converter
     - 2.48
     - 0.21
     - 2.69
   * - rejection unit
     - 2.04
     - 0.46
     - 2.50
   * - register bank, loader, ingress, bridge, egress, AXI slave
     - 4.70
     - 0.04
     - 4.74

``scripts/gate_activity.py`` on the same activity: of 9,820 core-domain flops,
13.0% sat behind a gate (the register file's), and 87.0% of the clock's edges
reached them. The clock tree and the flops are where the power goes, and the
lanes, the solver and the tables lead. Each of those units works in a phase
of a candidate, which gives every gate of release 1.2 its reason.

Clock spacing misses
--------------------

The detailed router, run for one iteration on a database it reads back,
reports 263 spacing violations on run 019's released database, all between a
clock net with the tree builder's rule (double spacing, 0.36 um on Metal1 and
0.42 um on Metal2 to Metal5) and another shape. The same count comes back from
the flow's own routed result before fill (``5_2_route.odb``) and from its
final database before the ECO, so neither fill nor the ECO made them:

::

  [INFO DRT-0199]   Number of violations = 263.      (5_2_route.odb)
  [INFO DRT-0199]   Number of violations = 263.      (6_final.odb, variant base)

142 are on Metal1 and 121 on Metal2, none above. The Metal1 ones sit between a
clock pin's via and the supply rail beside the cell. The Metal2 ones put a
clock wire on the track next to another net's pin via, for example
``clock_split_net17506`` at x = 24.96 um beside a Via1 of ``net15595`` at
x = 25.44 um, 0.28 um apart. The router places the wire ends at cell pins by
the kit's spacing and, in its own run, never held them to the rule. Read
back, they count as routed wire and miss it. The fix (flow/cts.tcl) gives the
tree builder's nets a rule of the project's own, ``clock_spacing``, with
double spacing on Metal3 to Metal5, where the long clock wires run, and the
kit's spacing on Metal1 and Metal2. A routed design with it has not been read
back yet.

Clock buffers
-------------

Left to itself the tree builder chose sg13g2_buf_16 for the root, the tree
and every leaf cluster. Three trees were built on run 019's placement with
the flow's clock stage and compared with placement parasitics (slow corner,
clock pins of every core register; power of the clock group from
``report_power`` with the default activity, which clocks every register):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Leaf buffer
     - Insertion, earliest to latest (ns)
     - Spread (ns)
     - Clock power (mW)
   * - sg13g2_buf_16 (release 1.1)
     - 2.052 to 2.424
     - 0.372
     - 44.3
   * - sg13g2_buf_4
     - 2.168 to 2.552
     - 0.384
     - 24.5
   * - sg13g2_buf_2
     - 2.356 to 2.932
     - 0.576
     - 22.1

sg13g2_buf_4 takes 45% off the clock power for 0.13 ns more insertion at the
latest register. sg13g2_buf_2 passes the 2.7 ns limit. The flow now builds
with ``-buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16
-sink_clustering_buffer sg13g2_buf_4``.

Gated RTL
---------

80 new gates join the register file's 32 (the specification's Clock gating
section). The locked testbench passes all twelve runs on the RTL, coverage
passes, and mutants catch 30 of 30 and 18 of 20, with 5 more proved
equivalent and replaced and 3 set aside by sign-off's rule. The two
survivors:

* ``u_sequencer.track_ready`` stuck at 0 in the converter gate's enable. It
  holds the converter's gate open in more cycles, where the converter's
  registers load values that its outputs never pass on. The prover did not
  decide it within its time, and the locked bench cannot gain a test.
* The AXI write data captured outside a write accept, a survivor of earlier
  runs (the bridge reads the data only on its start edge).

A first synthesis failed ``check -assert``: the solver's normalized operands,
an array loaded on three step clocks, became a memory that synthesis could not
map and the mutant prover could not model. They are now registers of their
own. Synthesis then gave 98,343 cells (release 1.1: 100,284 in the same
count), with 9,941 flip-flops, 112 clock gates and 400 multiplexers (672).
The floorplan check passes at 53.7% utilization.

Placement and clock tree
------------------------

Placement of the gated netlist went as release 1.1's did: the resizer took
setup from -2.237 ns with ideal clocks to -0.012 ns (one endpoint), against
+0.002 ns on run 019. The first clock tree, with the flow as committed at
71c8bf1, was far too deep:

::

  [INFO CTS-0011]  Clock net "clk" for macros has 116 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 605 sinks.
  [INFO CTS-0036]  inserted 206 delay buffers
  Clock branches as built: 605 registers on the root tree at 3.984 ns, 118 branches from 3.457 to 4.385 ns

Every gate is a sink of the builder's macro tree and drives a tree of its
own, so a gated flop sees the root tree, the gate and the gate's tree in
series. The builder then balanced every branch to the latest one as it
estimated it, with 206 delay buffers, 15 of them (1.78 ns) ahead of the
registers' own tree. Built without that balancing, the branches spread from
1.75 to 3.33 ns, and the latest were the converter's step gates below the
converter gate (3.64 ns), the reciprocal's pipeline (3.54 ns, 154 flops) and
the solver's solve clock (3.33 ns, 604 flops over the solver's 1.4 mm strip,
1.1 ns below its gate's pin). The clock path to a solver flop shows where the
time goes (slow corner, placement parasitics):

::

     1    0.207    0.236    0.493    0.493 ^ clk (in)
     2    0.194    0.105    0.351    0.843 ^ clkbuf_0_clk/X (sg13g2_buf_16)
     4    0.178    0.078    0.283    1.126 ^ clkbuf_1_1_0_clk/X (sg13g2_buf_16)
     4    0.214    0.055    0.239    1.365 ^ clkbuf_3_4_0_clk/X (sg13g2_buf_16)
     7    0.196    0.063    0.383    1.747 ^ clkbuf_5_16_0_clk/X (sg13g2_buf_16)
     3    0.024    0.050    0.449    2.196 ^ clkbuf_leaf_154_clk/X (sg13g2_buf_16)
     1    0.018    0.128    0.220    2.416 ^ u_solver/u_solve_gate.u_cell/GCLK (sg13g2_slgcp_1)
     8    0.349    0.125    0.187    2.603 ^ clkbuf_0_u_solver/solve_clock/X (sg13g2_buf_16)
     2    0.048    0.055    0.407    3.010 ^ clkbuf_3_0_0_u_solver/solve_clock/X (sg13g2_buf_16)
     6    0.092    0.055    0.141    3.150 ^ clkbuf_4_0__f_u_solver/solve_clock/X (sg13g2_buf_16)
     8    0.054    0.107    0.226    3.376 ^ clkbuf_leaf_69_u_solver/solve_clock/X (sg13g2_buf_4)

Trees were then built on the same placement, each answering one cause, with
the upper levels on sg13g2_buf_16 and the hook's fanout split but not its
balancing. Figures are clock arrivals at the slow corner with placement
parasitics:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Tree
     - Branch means (ns)
     - Latest flop (ns)
     - Gates
   * - one gate a group, builder's balancing
     - 3.02 to 3.79
     - not reported
     - 112
   * - one gate a group, no balancing
     - 1.71 to 3.70
     - not reported
     - 112
   * - step gates on the free clock, builder's balancing
     - 2.69 to 3.38
     - 3.75
     - 112
   * - step gates on the free clock, no balancing
     - 1.75 to 3.33
     - 3.40
     - 112
   * - and gates over 64 flops copied, builder's balancing
     - 2.50 to 2.98
     - 3.28
     - 197
   * - and gates over 64 flops copied, no balancing
     - 1.94 to 3.07
     - 3.10
     - 197
   * - and gates over 32 flops copied, no balancing
     - 1.87 to 2.88
     - 2.93
     - 328
   * - gates over 64 copied, a sg13g2_buf_16 at the clk pin
     - 0.96 to 4.46
     - 4.50
     - 197

Upsizing the root tree's leaf buffers that drive gate pins to sg13g2_buf_16
changed nothing (the solve gate's pin moved from 2.203 to 2.197 ns), nor did
larger macro clusters, and 800 um between tree buffers made it worse
(3.74 ns). A buffer at the clk pin let the builder root its tree at the west
edge and doubled the depth. The step gates now take the free clock
(1b048d2), and the flow copies gates over 32 flops and balances the branches
in its own hook (cfe9775). Release 1.1's tree reached its latest flop at
2.42 ns on the same kind of estimate and 1.98 ns in sign-off's extraction,
so these estimates read about 0.45 ns high.

The clock tree in the flow
--------------------------

With the gate copies and the hook's balancing, the flow's clock stage
(``do-4_1_cts`` on the gated placement at 1b048d2's RTL, hook as at
cfe9775 with the root-register groups of e584d6f but buffers alone in the
trim) gave:

::

  Clock gate copies: 216 copies of 62 gates with more than 32 flops, 112 gates in all
  Clock branches as built: 488, 605 registers of the root tree in 154 groups, from 1.907 to 2.957 ns
  Clock trim: 53 delay cells and 1084 buffers ahead of 488 branches, target 2.957 ns, branches from 2.881 to 3.026 ns
  AXI tree with 7 chain stages: slow -0.018 ns, fast +0.063 ns from the core mean
  Clock spacing: 673 nets carry double spacing on Metal3 to Metal5

A second run with the committed trim (e584d6f, whole stages of
sg13g2_dlygate4sd3_1, then sg13g2_dlygate4sd1_1, then sg13g2_buf_4) put 53
long and 445 short delay cells and 360 buffers ahead of the branches for the
same spread (2.879 to 3.028 ns). Figures after each run's tree and repairs,
placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - After the clock tree
     - Run 019 (release 1.1)
     - Run 020, buffers
     - Run 020, delay cells
   * - Insertion, every register, slow (ns)
     - 2.052 to 2.424
     - 2.846 to 3.139
     - 2.822 to 3.129
   * - Spread, slow / fast (ns)
     - 0.372 / 0.275
     - 0.293 / 0.273
     - 0.306 / 0.274
   * - Setup after the tree's repair (flow log)
     - +0.065 ns, 4 endpoints under margin
     - -0.116 ns, 4 endpoints
     - -0.063 ns, 2 endpoints
   * - Hold buffers (func, then both modes)
     - 1,884 + 36
     - 2,224 + 81
     - 2,332 + 149
   * - Worst clock-gate enable, setup
     - not timed
     - +0.17 ns (a register-file result gate)
     - not timed

.. image:: r020/layout_clock_tree.png
   :width: 700
   :alt: The gated design after the clock tree, coloured by unit, with every clock gate and copy enlarged

The gate copies stand at the centres of their clusters across each unit.
The spread meets the 0.45 ns aim, but the latest register's estimate,
3.13 ns, is 0.71 ns above release 1.1's. Release 1.1's
estimate of 2.424 ns came out at 1.981 ns in sign-off's extraction, so this
tree would read about 2.7 ns there, at the limit. Before the enable terms
were repaired, the worst setup path after the tree ended at a lane gate
copy's enable (-1.633 ns), since an enable now fans out to every copy of its
gate.

Re-timing the saved database with a scratch script (functional constraints
read again, propagated clocks, placement parasitics) read -3.374 ns at
``u_solver/g_multiplier[0].u_multiplier/total_q[6]``, on a path through a
chain of 47 sg13g2_buf_1 cells named ``rebuffer*``, where the flow's repair
log ends at -0.116 ns on the same endpoint. The chain's cells all drive one
load each, from a cell of the multiplier's adder to the next chain cell.
Release 1.1's tree stage also left chains of such cells (13 at most after the
tree, 24 in its final design), off its critical paths. A probe of the tree
stage's repairs, counting those cells after each one, found the chain built by
the setup repair itself (the longest chain went from 1 to 44 cells, and
sg13g2_buf_1 rebuffers from 69 to 285), while the same session's timer read
-0.063 ns at that endpoint. The repair's own timer thus misses the chain's
delay, which a fresh session sees. The repair's buffering move
(``SETUP_MOVE_SEQUENCE``) and a fresh timing after each repair are to be
tried before the empty-build run.

What was not run
----------------

Routing, the ECO, sign-off, the own checks and power of the gated design,
and the own clock check on its tree (the figures above come from a scratch
report on the clock-tree database). These wait for the empty-build run of
release 1.2. The gate open fractions on the workload come from that run's
sign-off power activity (``scripts/gate_activity.py``).
