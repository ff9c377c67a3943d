Run 018: release 1.1 with spare cells and the REVISION register
================================================================

Run 018 built release 1.1: the REVISION register with a tie cell a bit, 165
clusters of spare cells, and more hold margin at the SRAM inputs. It ran in
two parts. Part A started from an empty build at commit 284990e (stage inputs
of synthesis to detailed placement equal to the release's) and was stopped in
its detailed routing once part B had what it needed from it. Part B is part
A's database up to detailed placement, copied, with the clock tree, routing
and finishing run again at commit 11360cd, whose only change to the stage
inputs is the hold fix below. Part B is the release.

::

   make flow-final FLOW_CORES=8        (part A at 284990e, part B at 11360cd)
   make signoff FLOW_CORES=8 JOBS=8 SIGNOFF_ARGS=--record   (part B)

Part B's parent make was stopped by mistake during its detailed routing,
together with part A's. The router itself ran on, and the remaining ORFS
steps (fill, final report, GDS) were then run by hand with the same settings
(``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds``). ``make
signoff`` afterwards found every stage stamp unchanged and went straight on
to the ECO.

Spare cells and the revision register
-------------------------------------

``flow/spares.tcl`` placed the clusters before legalization::

   Spare cells: 165 clusters (123 dense), 4281 cells, 52456 um2

``make check-spares`` on the legalized placement put every register within
115.5 um of a free spare of each kind (XOR2 the farthest, in lane 1's
weighted-residual registers). The first synthesis of the REVISION register
showed the floorplan's tie repair replacing its 32 tie cells by new cells
named after their loads (``u_registers/_1218__834``). The cells are now
dont_touch from the floorplan hook on, and keep the names that the RTL gives
them.

Hold at the SRAM inputs
-----------------------

Run 017's worst hold at the fast corner was +0.012 ns on an SRAM write-data
input, although every repair aims at 0.08 ns. Two causes were found.

* After the tree, hold repair ends at +0.080 ns, and the detailed placement
  that follows moves the new hold buffers (up to 60 um in part A). Part A's
  worst hold was then +0.042 ns.
* The SRAM's hold time at the fast corner falls steeply with the data slew
  at its pin (0.42 ns at 4 ps, 0.37 ns at 66 ps, 0.12 ns at 380 ps, for a
  fast clock edge), and the data comes from a delay cell a few microns away.
  So every difference between the estimated and the extracted short wire at
  the pin moves the requirement. Run 017 lost 56 ps between the global-route
  estimate and the extraction on these paths.

The fix (11360cd) gives the six SRAM clock pins 0.06 ns more hold
uncertainty through every repair from the tree to global routing, and takes
it off after global routing, so the written constraints are unchanged. Hold
is also repaired a second time after the legalization that follows the
tree's repair.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Fast hold, worst (ns)
     - Without the fix
     - With the fix (part B)
   * - After the tree's repair and legalization
     - +0.042 (part A)
     - +0.080 (1,870 and 50 hold buffers)
   * - After global routing and its repair
     - +0.072 (part A)
     - +0.073
   * - Final extraction, SRAM inputs
     - +0.012 (run 017)
     - +0.072 (``A_BM[6]`` of r-t SRAM 1)
   * - Final extraction, any endpoint
     - +0.012 (run 017)
     - +0.009 (register-file entry 7, loader write)

``scripts/hold_budget.tcl`` split the worst 30 fast-corner hold paths of part
B's routed design on the flow's final extraction. The SRAM inputs now lie at
+0.072 ns and above. The worst path is a loader write into register-file
entry 7, whose gated clock branch arrives 0.90 ns after the launch, against
about 0.85 ns for the other entries, and it is the only path under +0.06 ns.
The ECO below repaired it.

Flow (part B)
-------------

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
     - -0.267 (as in part A)
     - -0.267 (TNS -0.361)
     - +0.080
   * - Global route (global-route estimate)
     - 
     - -0.286 (TNS -3.177) after antenna repair, no overflow
     - +0.073 (216 hold buffers)
   * - Routed, flow's final report (final extraction at sign-off scaling)
     - +0.003 (TNS 0)
     - no repair
     - +0.009 fast, +0.181 slow

Global routing had no overflow (Metal2 62.6%, Metal3 53.0%, Metal4 36.0%,
Metal5 18.3%), against 63.0, 52.4, 35.6 and 17.9% in run 017: the spares
cost no visible routing. Detailed routing ended with no violation after one
round of antenna repair (28 nets, 38 diodes). It took 2 h 4 min beside part
A's router, against 59 min alone in run 017. The clock tree took 14 min,
global routing with its repair 32 min, and finishing 11 min. The design area
is 2,134,570 um\ :sup:`2` (64%).

ECO and sign-off
----------------

Sign-off's extraction of part B's routed design passed the slack check
(setup +0.003 ns, hold +0.009 ns fast, +0.181 ns slow; shift +13.386 and
+0.009 ns) and failed the electrical check on one pin: A_DOUT[19] of
geometry SRAM 2 drove 65.73 fF at the slow corner, over its 64 fF. The ECO's
first pass therefore repaired the design: it moved the two gates on that net
and their diodes to the pin, resized cells on the extraction (three sizing
passes, +0.057 ns on the extraction with estimated wires on the changed
nets), added one hold buffer (register-file entry 7, +0.009 to +0.063 ns),
and rerouted 251 nets. Its own end report on the rerouted design read::

   ECO pass 1 end: setup WNS -0.712 ns, TNS -4.895 ns
   ECO pass 1 end: hold WNS 0.065 ns
   ECO pass 1 end: 20 slew, 0 capacitance, 1 fanout violations

Moving the gates to the SRAM pin lengthened the nets that they drive, and
the sizing judged on estimated wires did not hold once they were routed. The
pass cured the capacitance miss and made the design far worse, and the
loop's ranking keeps the routed design over it (setup first). The loop was
stopped while its second pass was extracting, since that pass would have
repaired the worse design for another 50 minutes, and the routed design was
copied into variant ``eco`` by hand, as the ranking would have done. The
miss stands in signoff/pending: A_DOUT[19] of geometry SRAM 2 drives
65.73 fF at the slow corner against 64 fF (2.7% over), and passes at the
typical and fast corners.

The whole sign-off run then ran at commit 57e27c7 on that design::

   signoff run signoff/hyacinth_cf.toml -j 8 --record --out build/signoff/hyacinth_cf

.. image:: r018/layout_routed.png
   :width: 700
   :alt: Run 018 part B routed, coloured by unit, with its key

Part B's routed design (``make layout-picture`` on its 6_final.odb). The
spare clusters are the short dark bars on a regular grid across the band and
the solver, drawn in the colour of the top level.

It took 37 minutes on 8 threads and ended::

   SIGNOFF FAIL hyacinth_cf (not signed off): 26 passed; failed: grid, ir, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

* electrical: the SRAM output above, at the slow corner in both modes. Only
  the func item was listed in signoff/pending when the run started.
* grid: ``64 supply pins are on no net of their kind``, the VDD and VSS pins
  of the 32 REVISION tie cells. The floorplan makes them dont_touch so that
  the tie repair keeps them, and global_connect then skips them, as it skips
  every dont_touch cell. The spare cells were connected by their own script
  and pass. The cells stand on the rails, so the layout is whole, and LVS
  passed (11 of 11).
* ir: an error, because the same cells' current cannot be counted.

Everything else passed: bench, coverage, mutants, structure, crossings,
equiv, rtl (6 of 6), gatesim (24 of 24), slack (39 of 39: setup +0.003 ns,
hold +0.009 ns fast, +0.181 ns slow, shift +13.386 and +0.009 ns), clocks,
sdc, constrained, exceptions, routing, antenna, LVS and the main DRC deck.
Power is 107.5 mW (104.2 in run 017), the wire length 5.71 m, and synthesis
gave 100,278 cells. ``--record`` wrote these figures into runs/signoff.csv.

Since then flow/pdn.tcl connects the supply pins of every dont_touch cell
after global_connect (commit 590addc). The snippet connected all 64 pins on a
copy of part B's routed database, but the flow has not been run with it, so
release 1.1 has no signed-off build yet.

Hold at the fast corner stays thin: sign-off read +0.009 ns on the same
register-file write that the flow's report named. The ECO's repaired pass
had mended it with one hold buffer (+0.063 ns), but that pass was not kept.

Metal-only ECO
--------------

``make metal-eco`` applied eco/metal1/changes.txt (metal revision 1: the
read-mux input of REVISION bit 0, ``u_registers/_1218_/A2``, leaves its
tie-low cell for a spare buffer, whose input leaves its cluster's tie-low net
for the cluster's spare tie-high; cluster spare_058, 66 um from the pin) to a
copy of part B's routed design, the design that sign-off judged. The second
run of the stage, with its final script, logged::

   Metal ECO: 4 nets rerouted: metal1_revision_0, metal1_revision_0_high, spare_058_tie_2, u_registers/revision\[0\]
   Metal ECO: 0 detailed route violations
   Metal ECO: 452581 cells, each with its master and place unchanged
   Metal ECO: 161 other nets' wires moved by the router (_0602_, axi_clk, axi_clock_delay_net17520, ...
   Metal ECO: run time 1791 s (global route 29 s, detailed route 1762 s)
   Metal ECO stage: 2641 s with the final report and GDS

Its final report read setup +0.003 ns and fast hold +0.020 ns (+0.003 and
+0.009 before). The stage's first run had counted 117,150 other nets as
moved, because its wire comparison read a value that OpenROAD returns as a
pointer. The corrected count, 161 (mostly clock trunks and register-file
nets), agrees with sign-off's frozen check.

Sign-off judged the result with signoff/hyacinth_cf_metal1.toml, one check at
a time (``--only``), not as a whole run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - frozen
     - PASS, 11 of 11: placement, base layers (fill included), pins, pin
       order, outline, ports and clock tree kept, and TopVia1, TopMetal1,
       TopVia2 and TopMetal2 unchanged; 161 nets rerouted. The one cell
       counted as added is the spare tie-high, which joins the netlist once
       its output is connected.
   * - frozen, Metal1 to Metal5 and Via1 to Via4 listed as kept
     - FAIL, 7 of 16, as it should: the check's layer list names the layers
       that must not change.
   * - equiv against the patched RTL's synthesis
     - PASS, 6 of 6 (55 s)
   * - equiv against the unpatched synthesis
     - FAIL on exactly one register, ``u_registers.access_rdata[0]``
   * - bench on the patched RTL, ``+revision=01010001``
     - PASS, 16 of 16; the registers run reads ``REVISION 0x01010001``

The changed layers are Metal1 to Metal5 and their vias, since the router
also moved 161 other nets there. The stage cannot hold other nets' wires,
and it reports antenna violations without repairing them, since a diode
would be a new cell. The old tie-low cell of bit 0 stays, driving a net
without a load. The rehearsal's whole sign-off run and the gate-level bench
on its netlist were not run.

Own checks
----------

``make own-checks`` on part B's routed design with the sign-off SPEF files
(run in the same checkout after the sign-off run)::

   PASS check-reset-x        0 of 600 control samples unknown, 0 macro enables and 0 writes at scan exit
   PASS check-scan-shift     9922 flip-flops in 8 chains of 1402 1403 1403 1403 1403 1403 1403 102
   PASS check-clocks         core_clk insertion 2.040/0.902 ns, skew 0.520/0.248 ns (slow/fast); axi_clk insertion 1.557/0.733 ns, skew 0.033/0.038 ns (slow/fast); axi_clk mean -0.195/-0.053 ns from core
   PASS check-utilization    63.7% of the core
   PASS check-regfile-ports  worst setup +0.860 ns (write lane 1 slow); worst hold +0.009 ns (write loader fast)
   PASS check-spares         every register within 115.5 um of a free spare of each kind (farthest: xor2), 0 spares in use

The clock check left out the 165 unused spare flip-flops, whose clocks are
tied low, and found no other flip-flop off both clocks. Not run on release
1.1: ``make handoff`` and ``make accept`` on the sign-off SPEF (the shift
models were checked on the flow's extraction of the same design, see the
integration notes), the extra DRC rules, ``checks-fault``.
