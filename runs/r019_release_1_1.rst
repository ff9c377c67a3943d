Run 019: release 1.1 from an empty build
========================================

Run 019 is release 1.1 built in one go: ``make signoff`` from a clean
checkout of commit aa32de8 with an empty build folder, on 8 threads. It
carries two fixes for what failed in run 018. The supply pins of the
dont_touch REVISION tie cells are connected by flow/pdn.tcl (590addc), and the
SRAM wrapper registers are moved to their own pins, not to a scan neighbour's
(aa32de8).

::

   make signoff FLOW_CORES=8 JOBS=8 SIGNOFF_ARGS=--record

An SRAM output register 200 um from its pin
-------------------------------------------

In run 018, A_DOUT[19] of geometry SRAM 2 drove 65.73 fF at the slow corner
against the pin's 64 fF. Its net had only the output register and an antenna
diode on it, but the register sat at x = 1,052.6 um while the pin is at
1,258.1 um. Tracing the register through the stages of run 018 showed it
already there after resizing, at the x of the macro's ``A_BM[1]`` pin.

``flow/post_resize.tcl`` moves each register and buffer that touches a macro
pin's net next to that pin. The scan chains are stitched before it runs, and
the bit-mask register of ``A_BM[1]`` drives the scan input (``SCD``) of the
``A_DOUT[19]`` register. The hook saw a sequential load on the ``A_BM[1]`` net
and moved it there, and the later pin in the loop won. In run 018's routed
design six of geometry SRAM 2's output registers lay 105 to 246 um from their
pins.

The hook now skips ``SCD`` and ``SCE``. Replayed on run 018's global
placement (without the resizer's buffers), the old script left wrapper
registers up to 485 um in x from their pins and the fixed one left none
(784 cells moved, against 1,323). In run 019 the hook moved 1,206 cells,
buffers from the resizer included.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (parasitics)
     - Before repair
     - After repair
     - Hold after repair
   * - Placement (placement estimate, ideal clocks)
     - -3.437
     - +0.002
     - not repaired
   * - Clock tree (placement estimate, tree built)
     - -0.375
     - +0.055 (TNS 0)
     - +0.080 (1,884 and 36 hold buffers)
   * - Global route (global-route estimate)
     - -0.827
     - -0.176 (TNS -1.205) after antenna repair, no overflow
     - +0.074
   * - Routed, flow's final report (final extraction at sign-off scaling)
     - +0.103 (TNS 0)
     - no repair
     - +0.062 fast, +0.200 slow

Run 018 part B had -0.267, -0.286 and +0.003 ns at the same three points.
Global routing had no overflow (Metal2 62.7%, Metal3 52.3%, Metal4 35.4%,
Metal5 18.6%, 7.62 m). Detailed routing ended with no violation after one
round of antenna repair (31 violations, 36 diodes) and took 2 h 12 min,
against 59 min alone in run 017. Placement took
about 50 min, the tree 14 min, global routing with its repair 23 min.

The flow reached the GDS 3 h 59 min after the start (synthesis 3.5 min).
The clock tree's hold repair added 1,884 buffers, and the second repair after
legalization another 36, so hold stood at +0.080 ns going into global routing,
as in run 018 part B. The flow's final electrical count lists 8 fanout
violations, all on nets whose loads include antenna diodes, which sign-off
counts as capacitance.

ECO and sign-off
----------------

The ECO's first pass read sign-off's own extraction of the routed design::

   ECO pass 1 start: setup WNS 0.103 ns, TNS 0.000 ns
   ECO pass 1 start: hold WNS 0.062 ns
   ECO pass 1: sign-off's slack and electrical checks pass on this extraction
   ECO pass 1: met at start, design left unchanged

So variant ``eco`` is a copy of ``base``. The whole sign-off run followed in
the same make (37 min on 8 threads)::

   signoff run signoff/hyacinth_cf.toml -j 8 --out build/signoff/hyacinth_cf --record
   SIGNOFF PASS hyacinth_cf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote the run's figures to runs/signoff.csv, so the record
check compared nothing in this run. The other 29 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Run 018 (part B)
     - Run 019
   * - Setup, func, slow (ns)
     - +0.003
     - +0.103 (``A_DOUT[16]`` of r-t SRAM 0 into its output register)
   * - Hold, func, fast (ns)
     - +0.009
     - +0.062 (scan input of register-file entry 11)
   * - Hold, func, slow (ns)
     - +0.181
     - +0.200
   * - Shift recovery / hold (ns)
     - +13.386 / +0.009
     - +13.518 / +0.062
   * - Worst SRAM output load, slow (fF, limit 64)
     - 65.73 (``A_DOUT[19]``, geometry SRAM 2)
     - 23.22 (``A_DOUT[1]``, geometry SRAM 2)
   * - Grid
     - FAIL (64 supply pins on no net)
     - PASS, 7 of 7
   * - Static IR drop, VDD / VSS (mV)
     - error
     - 0.846 / 0.724 (0.071% / 0.060%, limit 3%)
   * - Power, typical corner, workload (mW)
     - 107.5
     - 106.7
   * - Wire length (m)
     - 5.71
     - 5.67
   * - Synthesized cells
     - 100,278
     - 100,278

Everything else passed as in run 018: bench (twelve runs, 16 of 16 items, latency margin 2
cycles), coverage 99.65% of lines and 99.62% of branches, mutants 29 of 30
and 18 of 20 (the same three survivors), equiv and rtl 6 of 6, gatesim 24 of
24, clocks (port register skew at most 0.079 ns), electrical 19 of 19 (worst
slew 1.356 ns of 1.5 at a lane register), routing, antenna, LVS 11 of 11 and
the kit's main DRC deck. The kit's extra DRC rules ran on this GDS on their
own afterwards (``make signoff-extra-drc``, 14,364 s on 4 threads beside
other runs) and found nothing::

   PASS  drc          3 of 3 items passed, 14364 s
   deck pass ran 862 KLayout rules; markers in build/signoff/extra_rules

.. image:: r019/layout_routed.png
   :width: 700
   :alt: Run 019 routed, coloured by unit, with its key

Run 019's routed design (``make layout-picture`` on its 6_final.odb).

Own checks
----------

``make own-checks`` on the routed design with the sign-off SPEF files, as the
last step of the same make::

   PASS check-reset-x        0 of 600 control samples unknown, 0 macro enables and 0 writes at scan exit
   PASS check-scan-shift     9922 flip-flops in 8 chains of 1402 1403 1403 1403 1403 1403 1403 102
   PASS check-clocks         core_clk insertion 1.981/0.885 ns, skew 0.475/0.247 ns (slow/fast); axi_clk insertion 1.512/0.698 ns, skew 0.020/0.021 ns (slow/fast); axi_clk mean -0.228/-0.081 ns from core_clk
   PASS check-utilization    63.6% of the core
   PASS check-regfile-ports  worst setup +0.312 ns (write lane 1 slow); worst hold +0.084 ns (write loader fast)
   PASS check-spares         every register within 115.5 um of a free spare of each kind (farthest: xor2), 0 spares in use

The timing checks leave 4,242 drivers without parasitics, the spare cells'
tie nets and the unloaded spare outputs (4,269 in run 018). ``make signoff``
took 5 h 4 min in all: the flow to GDS 3 h 59 min, the ECO's pass 10 min, the
sign-off run 38 min and the own checks 16 min.
``make checks-fault`` ran afterwards on the same final views and SPEF files
(24 min on 2 threads beside other runs), and every check failed on its planted
fault as it should::

   The reset check failed with s_axi_arvalid undriven, as it should
   The scan check failed the broken chain, as it should
   The clock report failed the 1 ps skew limit, as it should
   The utilization check failed a limit of 1%, as it should
   The port report failed a required slack of 10 ns, as it should
   The spare check failed a distance of 1 um, as it should

Hand-off
--------

``make handoff`` then wrote the views from the sign-off SPEF files (38 min,
beside the rehearsal below), with the register-file port reports of a
separate ``make check-regfile-ports`` run on the same files, whose figures
equal those of the own checks. ``make accept`` passed on them:

* accept-lef: 170 west and 98 east Metal3 pins, 38 VDD and 39 VSS straps on
  TopMetal1, nothing on TopMetal2.
* accept-liberty: all eight models (func and shift, late and early, both
  corners) within 2.5 ps of flat timing at slow (``s_axi_rdata[29]``) and
  1.2 ps at fast, setup, hold and clock-tree arcs within 0.1 ps.
* accept-pair: 536 of 536 block pins connected, 1,052 of 1,052 arcs timed at
  each corner.

``make accept-fault`` failed each planted fault as it should: the moved pin,
the missing Metal4 obstruction and the TopMetal2 strap in the LEF, the fast
model with the slow setup and hold, the early fast model read as the late
one, the func model read as the shift one, and the overlapping blocks in the acceptance top.

Metal-only rehearsal
--------------------

``make metal-eco`` applied eco/metal1/changes.txt (metal revision 1: REVISION
bit 0's read-mux input ``u_registers/_1218_/A2`` leaves its tie-low cell for
the spare buffer ``spare_058_buf_0``, whose input moves from its cluster's
tie-low net to the spare tie-high ``spare_058_tiehi_0``) to run 019's
released design, variant ``eco``. ``make metal-eco-spares`` named the same
cluster as on run 018, 68.5 um from the pin.

The first rehearsal, with the stage as of aa32de8 on 6 threads, routed clean
but also moved 162 nets that no edit touched::

   Metal ECO: 4 nets rerouted: metal1_revision_0, metal1_revision_0_high, spare_058_tie_2, u_registers/revision\[0\]
   Metal ECO: 0 detailed route violations
   Metal ECO: 453331 cells, each with its master and place unchanged
   Metal ECO: 162 other nets' wires moved by the router (axi_clk, axi_clock_delay_net17517, ...
   Metal ECO: run time 2228 s (global route 40 s, detailed route 2188 s)

Its final report read setup +0.100 ns, fast hold +0.060 ns and slow hold
+0.199 ns, with no slew or capacitance miss. ``make metal-eco-synth``
synthesized the patched RTL in 3 min 37 s. The first whole sign-off run of
signoff/hyacinth_cf_metal1.toml (44 min on 6 threads) failed only the record
check, since runs/signoff.csv held no figures for this configuration. A run
with ``--record`` wrote them (commit 6397dc1), and a run at that commit
compared them::

   signoff run signoff/hyacinth_cf_metal1.toml -j 6 --out build/signoff/hyacinth_cf_metal1
   SIGNOFF FAIL hyacinth_cf_metal1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   error run: runs/signoff.csv has no row for hyacinth_cf_metal1: run once with --record, and commit it
   signoff run signoff/hyacinth_cf_metal1.toml -j 8 --record --out build/signoff/hyacinth_cf_metal1_rec
   SIGNOFF PASS hyacinth_cf_metal1: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff run signoff/hyacinth_cf_metal1.toml -j 8 --out build/signoff/hyacinth_cf_metal1_cmp
   SIGNOFF PASS hyacinth_cf_metal1: 31 passed; not applicable: rebuilt, levels, faults

In that run frozen passed 11 of 11 with TopVia1 to TopMetal2 held, and
counted 161 nets rerouted. The layers that changed were Metal1 to Metal5 and
Via1 to Via4, so a chip would have needed nine new masks for one tie swap
(seven after the fix below).

In the first rehearsal the router found 264 spacing violations after its
first iteration, 142 on Metal1 and 122 on Metal2, far from the four nets. A
detailed route of the released database alone, with no edit and stopped after
two iterations, reported 263, and every one involves a clock net: on Metal1,
140 between a clock net and a supply rail and 2 within clock nets; on Metal2,
93 between a clock wire and a signal wire and 28 within clock nets. The tree builder gives the clock nets a
non-default rule of double spacing (0.36 um on Metal1, 0.42 um on Metal2,
against 0.18 and 0.21 um), and the released wiring misses it at those places,
though not the kit's spacing (sign-off's routing check, which holds such nets
to the LEF's spacing, and the kit's DRC deck pass). Reading the wires back,
the router counted them as violations and rerouted the clock trunks in its
third iteration to clear them.

The stage now (d61c1c2) takes the rule off the untouched nets while it routes
and puts it back after. The router writes those nets' wires back without the
rule (DEF marks every segment TAPER, with the same shapes), so the stage
compares each one shape by shape with its released wire and, where they
agree, gives the released wire back. A one-off script on run 019's database
(not kept), standing in for the router, changed one clock net's shapes, and
the stage's code left that net with the changed wire, as it should.
The second rehearsal on 8 threads logged::

   Metal ECO: 114 untouched nets with a non-default rule held to the kit's spacing while routing
   Metal ECO: 114 of them have their released wire back, the router having left its shapes
   Metal ECO: 0 detailed route violations
   Metal ECO: 453331 cells, each with its master and place unchanged
   Metal ECO: 0 other nets' wires moved by the router
   Metal ECO: 0 nets over the antenna rule
   Metal ECO: run time 1533 s (global route 51 s, detailed route 1482 s)
   Metal ECO stage: 2395 s with the final report and GDS

.. list-table::
   :header-rows: 1

   * - Metal revision 1 on run 019
     - Stage at aa32de8
     - Stage at d61c1c2
   * - Violations after the first iteration
     - 264
     - 1
   * - Other nets moved (stage), nets rerouted (frozen)
     - 162, 161
     - 0, 4
   * - Layers that changed
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal4, Via1 to Via3
   * - Layers that sign-off held
     - TopVia1 to TopMetal2
     - Via4, Metal5, TopVia1 to TopMetal2
   * - Routing time
     - 2,228 s (6 threads)
     - 1,533 s (8 threads)
   * - Final report: setup, hold fast, hold slow (ns)
     - +0.100, +0.060, +0.199
     - +0.103, +0.062, +0.200
   * - Sign-off
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed

The second rehearsal's final report equals the released design's. A DEF
comparison of its final database with the released one, shape by shape over
every net, finds wires changed on the 4 touched nets only (Metal2 to Metal4,
Via1 to Via3), and both DEF files hold the same 1,856 TAPER segments. Without
the wires given back, the same comparison on the first attempt of the new
stage (c06b9b9, stopped during its final report) found the same 4 nets but 6,340
TAPER segments, the clock nets' wires having lost their rule. Sign-off's
frozen check, now holding Metal5 and Via4 as well, passed 13 of 13 items and
counted 4 nets rerouted, 0 cells moved, removed or resized, and 1 cell added;
its items name no added cell, and both netlists hold the same 453,331
instances, so the cause of that count was not found (the first rehearsal's
run gave the same 1).

Its sign-off took a run with ``--record``, since its setup slack (+0.103 ns)
lies 2.9% from the first rehearsal's recorded +0.100 ns, beyond the record
check's 2%, and then a run at commit b3c05ce that compared the new figures::

   signoff run signoff/hyacinth_cf_metal1.toml -j 8 --record --out build/signoff/hyacinth_cf_metal1_rec2
   SIGNOFF PASS hyacinth_cf_metal1: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff run signoff/hyacinth_cf_metal1.toml -j 8 --out build/signoff/hyacinth_cf_metal1_cmp2
   PASS  frozen       13 of 13 items passed, 625 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hyacinth_cf_metal1: 31 passed; not applicable: rebuilt, levels, faults

The comparing run took 40 min on 8 threads. In it equiv and rtl passed 6 of 6 against the patched RTL's
synthesis, gatesim 24 of 24 (the registers runs on the final netlist print
``REVISION 0x01010001``), and slack, electrical, clocks, grid, IR, routing,
antenna, LVS 11 of 11 and the kit's main DRC deck passed. The old tie-low
cell of bit 0 stays, driving a net without a load.

