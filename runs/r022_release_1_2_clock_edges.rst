Run 022: release 1.2 through sign-off, failed on clock edges at the typical corner
===================================================================================

Run 022 is ``make signoff FLOW_CORES=12 JOBS=12 SIGNOFF_ARGS=--record`` from a
clean checkout of 25d0115 with an empty build folder. The flow reached the
final report in 1 h 46 min (synthesis 2 min, placement 28 min, clock tree
15 min, global route 17 min, detailed route 35 min, final report 7 min) with
setup at -0.430 ns. The run was stopped as its ECO started, because a probe
had just shown the ECO making such a design worse (below). The fix, cadc673,
changes only flow/eco.tcl, which no stage before the ECO reads, so
``make signoff`` at cadc673 in the same build folder reran the ECO and
sign-off alone. The ECO met timing in two passes, and sign-off ended in
``SIGNOFF FAIL hyacinth_cf (not signed off): 28 passed; failed: clocks``.

Flow
----

Placement repeated run 021 exactly (same commit inputs and thread count):
-0.141 ns after the placement repair, 239 rebuffer cells, none in a chain of
six. The clock stage, the first run of 4b29116 and 1fc9666 on a full flow:

* gated trees: 2,578 buffers below the gates, sg13g2_buf_8 where the gate
  drives them and sg13g2_buf_4 below,
* trim: 49 long and 436 short delay cells and 380 buffers ahead of 489
  branches, target 2.915 ns, branches 2.839 to 2.984 ns,
* AXI chain of 10 stages, expected -0.038 ns (slow) and +0.021 ns (fast) from
  the core mean with the extraction shift,
* chains of 22, 20, 19, 15, 7 and 6 rebuffer cells removed (89 cells),
* 20 root-tree nets marked for the clock spacing rule,
* end of stage: setup +0.018 ns, hold +0.078 ns.

Global routing had no overflow (Metal2 64%, Metal3 53%, Metal4 37%, Metal5 20%
of the resources used). Its sizing-only repair took setup from -0.921 to
-0.432 ns in its own timer; after 163 hold buffers and 302 antenna diodes the
stage ended at -0.701 ns. Detailed routing ended with 0 violations. The final
report read setup -0.430 ns (TNS -8.755 ns) and hold +0.112 ns (slow). The
worst path runs from ``u_solver/u_reciprocal/exponent[1]`` to
``u_solver/g_multiplier[0].u_multiplier/round_q[17]`` through an
sg13g2_nor2_2 driving 0.219 pF (1.225 ns) and an sg13g2_nor2_1 driving
0.096 pF (1.159 ns)::

    4    0.219    1.412    1.225    4.794 ^ u_solver/_11676_/Y (sg13g2_nor2_2)
    3    0.096    0.799    1.159    5.953 v u_solver/_11682_/Y (sg13g2_nor2_1)
    2    0.045    0.596    0.753    6.706 v u_solver/_12881_/Y (sg13g2_xnor2_1)

The own clock check on the flow's final extraction: core_clk 2.670 ns (slow)
and 1.122 ns (fast) at the latest register, skew 0.502 and 0.192 ns, axi_clk
mean -0.133 and -0.018 ns from the core mean, all within their limits.

ECO
---

Before the ECO ran here, it was tried on run 021's routed probe (fe3857d,
sign-off's setup -0.211 ns), one repair pass with 3 threads. The pass ended at
-1.074 ns. Its electrical repair had split 20 nets that OpenSTA counts over
the kit's fanout limit of 8 only because it takes their antenna diodes for
loads; sign-off's fanout check passes them. The splits were sg13g2_buf_1 cells
on long accumulator-to-solver nets, and the repairs that followed saw no wire
on the new nets::

    8    0.236    1.480    1.200    4.870 ^ fanout21102/X (sg13g2_buf_1)

cadc673 holds such nets (at most 8 loads without the diodes) from
``repair_design`` with ``set_dont_touch``. On run 022 the passes went:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pass
     - Start (sign-off's extraction)
     - Repair
     - End (the flow's extraction)
   * - 1
     - setup -0.430 ns (36 endpoints), hold +0.033 ns, 2 slew
     - 16 nets held; repair_design 1 buffer and 5 sizings; sizing pass 2
       kept (+0.015 ns on the extraction); 21 cells, 63 nets rerouted
     - setup -0.016 ns, hold +0.031 ns, 0 slew
   * - 2
     - setup -0.016 ns (one endpoint, ``u_solver/normal_shift[1][1]``)
     - pin swaps on 3 cells; 1 cell, 5 nets rerouted
     - setup +0.001 ns, hold +0.031 ns
   * - 3
     - setup +0.001 ns, no slew, capacitance or fanout violation
     - met at start, design left unchanged
     -

The last endpoint of pass 2 ends on an sg13g2_mux2_2 that drives 177 fF of
wire to one flop; the sizing passes cannot mend the wire, and the buffering
pass runs only while sizing leaves setup negative on the extraction.

Sign-off
--------

``SIGNOFF FAIL hyacinth_cf (not signed off): 28 passed; failed: clocks``
(18 min on 12 jobs). Every other check passed, among them bench 16 of 16,
gatesim 24 of 24 (the locked ``axi_reset`` run on both netlists), equiv, rtl,
slack 39 of 39, electrical 19 of 19, routing, antenna, ir, drc and lvs. The
failing items::

    FAIL  clocks       14 of 16 items passed, 447 s
            fail slew/func/typ_1p20V_25C: 251.19 ps (at most 150), u_solver/z0[11]$_DFF_P_/CLK; 293 of 9933 pins over
            fail slew/shift/typ_1p20V_25C: 251.19 ps (at most 150), u_solver/z0[11]$_DFF_P_/CLK; 293 of 9933 pins over

Sign-off holds the clock edge at every register to 150 ps at the typical
corner. The drivers of the 293 pins, read on sign-off's typical extraction:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Driver
     - Pins over
     - Load
   * - sg13g2_dlygate4sd3_1 in front of a group of root-tree registers
     - 263 (35 groups)
     - five to eight registers, 34 to 45 fF, edges 150 to 182 ps
   * - sg13g2_buf_4 at a leaf below a clock gate
     - 30 (6 nets)
     - 135 to 214 fF, edges up to 251 ps

Both kinds of driver are new in release 1.2's clock tree. The placement estimate had put the six leaf nets at 77 to 129 fF, between
0.57 and 0.83 of their routed load. 85781b3 splits every root group by
position into groups of at most four registers, and makes a leaf buffer below
a gate sg13g2_buf_8 where its net is estimated above 60 fF.

Other figures of this sign-off run (not a signed-off design): setup +0.001 ns
(slow), hold +0.031 ns (fast, ``u_axi_slave/request_wdata[27]`` to
``u_bridge.access_wdata[27]``), clock skew 0.473 ns, power 37.90 mW at the
typical corner over the traffic window (clock network 16.82, sequential 13.28,
combinational 7.77 mW), 98,244 synthesized cells, utilization 62.3%.

The detailed router's read-back of the ECO's final database (one iteration,
3 threads, 6 min) found 0 violations, where run 021's wiring read back with 15
on the gated trees' root nets, which no longer carry the clock spacing rule.

Layout
------

runs/r022/layout_routed.png is the ECO's final database (pass 2) coloured by
unit, with the clock gates (enlarged) in the key.

Not run
-------

Hand-off and accept, the ``--release`` run, and power at the slow and fast
corners, since the design failed sign-off. Run 023 carries the fix.
