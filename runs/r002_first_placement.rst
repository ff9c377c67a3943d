Run 002: first global placement of the full design
==================================================

The flow took the full RTL (16 entries) through synthesis, floorplan and
global placement at commit 94d3b5d (the CI flow run, 8 minutes on 8 threads), and the CI
checks (constraints in the three modes, supplies, floorplan rules, the
planted-fault floorplan, and the early sign-off) passed.

::

   Outline: 97489 cells 1325994 um2, 6 SRAMs 361015 um2
   Outline: core 2235.84 x 1398.60 um, utilization 53.9%
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 2256.000 1421.280 ) um
   PASS scan_chain: chain 0 (core_clk): 1119 registers   (chains 0 to 6 alike)
   PASS scan_chain: chain 7 (axi_clk): 104 registers
   SIGNOFF PARTIAL hyacinth_cf (not signed off): 4 passed; not applicable: placement

.. image:: r002/layout_gp.png
   :width: 700

The register file (red) is fenced west of the two lanes (lane 0 green,
lane 1 teal), the solver (yellow), accumulator (orange), rejection unit
(violet) and sequencer (cyan) fill the east, and the AXI logic sits in the
south-west by its pins. The core is wider than the north SRAM row, so the
east quarter has no macros and the unfenced units spread thinly over it.

Timing was read off a copy of this database, with the stock repair of slew,
capacitance and fanout and then a short setup repair (OpenROAD, slow corner,
functional mode, ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - after repair_design
     - -11.10
     - -5020
     - 2082
   * - after repair_timing (200 moves)
     - -3.84
     - -2294
     - 1616

Worst endpoints by unit after the repair: rejection unit -3.83 (square,
weight multiply and sum in one cycle), track converter -3.68 and solver
multipliers -3.64 (operand select decoded from the step counter ahead of the
first multiplier stage, which also held a carry-propagate add), table read
data -3.58 (six SRAM outputs up to 2 mm apart muxed in one cycle), RESULTS
and ERRORS counters -3.39 (fed by the result handshake straight from the
``res_ready`` port), reciprocal -3.09, solver post stages -2.0 to -2.9,
lane 1 -2.79, lane 0 -1.54, register file -1.29, loader -0.95, AXI slave
-0.91, accumulator -0.31.

Fix: each of these stages is being split or retimed in the RTL, keeping the
lane and solver depths (the latency margin is 3 cycles), and the flow now
repairs setup after resizing (run 003).
