Run 016: ``make signoff`` from an empty build, with the flow correlated to sign-off
===================================================================================

Run 016 is the second ``make signoff`` from an empty build directory. It
differs from run 015 in four ways, each taken from what run 015 showed:

- the flow's wire estimates and its final report are correlated with the
  sign-off extraction,
- the rejection unit and the sequencer's issue logic share the register
  file's placement region, every other unit has a region of its own, and the
  SRAM wrappers' registers stand at their macro pins,
- the flow repairs slew, capacitance and timing again after global routing,
- synthesis keeps every flip-flop under its RTL name, and one lane register
  lost a duplicate sign bit, so that the rtl check can pair every register.

Wire parasitics
---------------

We compared the flow's placement estimate with sign-off's extraction on run
015's routed design before its ECO (``scripts/rc_correlation.tcl``, 94,526
signal and 1,645 clock nets). Sign-off extracts with the same OpenRCX rules
as the flow's final report, but it gives each via the kit's 20 ohm, where the
platform's settings give 2 ohm and the database keeps that value, and it
scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at the
fast one. The platform's estimate read 12% less capacitance than the
extraction over all nets, and less than half of it on Metal5 (0.086 against
0.198 fF/um), which carries half the length of the nets over 200 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Per micron of estimated length
     - Platform
     - Fitted (``flow/set_rc.tcl``)
     - Extraction, slow
   * - Signal capacitance (fF)
     - 0.173
     - 0.199
     - 0.197 (0.199 on nets over 50 um)
   * - Signal resistance (ohm)
     - 2.07
     - 2.20
     - 2.20 on nets of 50 to 200 um, 1.41 over 200 um
   * - Clock capacitance (fF)
     - 0.145
     - 0.162
     - 0.162

Routed signal nets are 5% longer than their Steiner estimates. The fast
extraction has 0.786 times the slow capacitance and the same resistance. The
global-route estimate now takes the kit's sheet resistance (0.515 ohm/um on
Metal2 to Metal5) and via resistance, with the fitted capacitance per layer.

The twenty worst endpoints of run 015's routed design before its ECO, at the
slow corner in ``func`` (ns):

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Endpoint
     - Platform estimate
     - Fitted estimate
     - Sign-off extraction
   * - ``u_rejection/u_weighted_multiplier/low_carry``
     - -0.287
     - -0.801
     - -1.402
   * - ``u_register_file/g_port[2].g_group[1].select_q[15]``
     - +0.203
     - -0.318
     - -1.053
   * - ``u_register_file/g_port[2].g_group[2].select_q[15]``
     - +0.203
     - -0.317
     - -1.053
   * - ``u_register_file/g_port[2].g_group[2].select_q[12]``
     - +0.178
     - -0.347
     - -1.047
   * - ``u_register_file/g_port[2].g_group[1].select_q[12]``
     - +0.180
     - -0.344
     - -1.030
   * - ``u_register_file/g_port[2].g_group[0].select_q[15]``
     - +0.189
     - -0.337
     - -1.028
   * - ``u_register_file/g_port[2].g_group[0].select_q[12]``
     - +0.163
     - -0.368
     - -1.028
   * - ``u_register_file/g_port[2].g_group[2].select_q[10]``
     - +0.228
     - -0.294
     - -1.019
   * - ``u_register_file/g_port[2].g_group[1].select_q[10]``
     - +0.228
     - -0.294
     - -1.019
   * - ``u_register_file/g_port[2].g_group[0].select_q[10]``
     - +0.220
     - -0.306
     - -0.987
   * - ``u_register_file/g_port[2].g_group[1].select_q[5]``
     - +0.116
     - -0.404
     - -0.903
   * - ``u_register_file/g_port[2].g_group[2].select_q[5]``
     - +0.122
     - -0.397
     - -0.890
   * - ``u_register_file/g_port[2].g_group[0].select_q[5]``
     - +0.104
     - -0.421
     - -0.886
   * - ``u_register_file/g_port[2].g_group[1].select_q[4]``
     - +0.133
     - -0.394
     - -0.866
   * - ``u_register_file/g_port[2].g_group[2].select_q[4]``
     - +0.133
     - -0.394
     - -0.865
   * - ``u_register_file/g_port[2].g_group[2].select_q[14]``
     - +0.268
     - -0.247
     - -0.865
   * - ``u_register_file/g_port[2].g_group[0].select_q[4]``
     - +0.123
     - -0.408
     - -0.860
   * - ``u_register_file/g_port[2].g_group[1].select_q[14]``
     - +0.264
     - -0.252
     - -0.858
   * - ``u_register_file/g_port[2].g_group[0].select_q[14]``
     - +0.253
     - -0.268
     - -0.848
   * - ``u_rejection/u_weighted_multiplier/sum_high[1]``
     - -0.035
     - -0.536
     - -0.843


The fitted estimate reads -1.245 ns for the worst path against -1.402 ns
extracted (platform: -0.747 ns), and over the 1,054 worst endpoints it is
0.10 ns pessimistic at the median where the platform's was 0.25 ns
optimistic. The register-file select paths stay 0.5 to 0.7 ns optimistic:
their last nets (the select decode's ``nor3`` and ``nand4`` outputs) were
routed with 40 to 80% more capacitance than their Steiner length gives, a
detour through the register file's crowded wiring that only global routing
can see. That is why the flow now repairs again after global routing. The
clock nets' estimate puts 0.3 to 0.45 ns more insertion delay on each path
than the extraction, on launch and capture alike, so it moved the slack of
these two paths by 0.03 and 0.10 ns.

The final report extracted nominal capacitance with 2 ohm vias, and read
-0.930 ns on the path where sign-off read -1.402 ns. ``flow/final_timing.tcl``
now reads the final extraction at each sign-off corner's scaling, with the
kit's via resistance. On run 015's routed design it reads exactly what the
sign-off extraction gave its ECO: setup -1.402 ns (TNS -107.681 ns), hold
-0.100 ns at the fast corner, and 11 slew, 8 capacitance and 18 fanout
violations.

Timing-driven global placement was tried on run 015's netlist and stopped
after 16 minutes in its resizer (RSZ-2008: no wire step for a buffer on the
reset tree's root gate), so placement stays driven by wirelength and
routability.

Flow to global routing
----------------------

Synthesis ran at commit 70a2a6b and kept every flip-flop::

   Outline: 99347 cells 1452659 um2, 6 SRAMs 361015 um2
   Outline: core 2316.00 x 1447.74 um, utilization 54.1%
   Register file fence: 400 select registers, 4415 rejection and issue cells beside them
   SRAM wrapper registers and buffers moved to their pins: 1734

Each stage's own view of setup in ``func`` at the slow corner (ns), with the
estimate that stage uses:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (parasitics)
     - Before repair
     - After repair
     - Hold after repair
   * - Placement (placement estimate, ideal clocks)
     - -3.060 (TNS -238.3)
     - -0.066 (1 endpoint)
     - not repaired
   * - Clock tree (placement estimate, tree built)
     - -0.284 (TNS -19.0)
     - -0.165 (1 endpoint)
     - +0.054 (1,656 hold buffers)
   * - Global route (global-route estimate)
     - -0.652 (TNS -51.0)
     - +0.021, then -0.321 (TNS -0.492) after antenna repair
     - +0.068 (284 hold buffers)

Placement started further from closure than run 015's (-1.517 ns) because
the fitted wires are heavier, and its repair ended closer (run 015: -0.219 ns).
The worst endpoint after the tree stayed in the sequencer's track converter
(``u_converter/u_offset_multiplier/low_carry``), which the setup repair could
not take below -0.155 ns. Global routing had no overflow on any layer (Metal2
62.8%, Metal3 52.3%, Metal4 35.7%, Metal5 17.7% of their derated tracks). Its
repair reached +0.021 ns, and the antenna repair that follows it in the stage
(86 jumpers, then 231 and 11 diodes) gave back 0.34 ns on a few endpoints.
Synthesis to global routing took about 2 h on 8 threads beside other runs.

.. image:: r016/layout_grt.png
   :width: 700
   :alt: Run 016 after global routing, coloured by unit, with its key

.. image:: r016/grt_congestion.png
   :width: 700
   :alt: Run 016's global-route congestion heat map

The first picture is the design after global routing, coloured by unit
(``make layout-picture``). Each unit stands in its own region: the west strip
(ingress and loader north, AXI south), the register file with the rejection
unit in its south-west part, the two lanes, the accumulator, the sequencer in
the gap, and the full-height solver, with the result egress at the east pins.
The second is the router's usage heat map over the same outline
(``make congestion-picture``, green low, dark red at capacity). The dense
parts are the register file's west half and the band's centre line east of
the lanes, where the sequencer's and solver's buses cross. The vertical
stripes are the power straps, and no tile overflows.

Detailed routing and the final report
-------------------------------------

.. image:: r016/layout_routed.png
   :width: 700
   :alt: Run 016 routed, before its ECO, coloured by unit, with its key

Detailed routing ended with no violation after 2 h 4 min on 8 threads (run
015: 2 h 25 min), including two rounds of antenna repair (34, then 2 nets).
The design area is 2,071,828 um\ :sup:`2` (62%). The final report's
functional timing, on the final extraction at the sign-off corners' scaling
(``flow/final_timing.tcl``)::

   Final timing, functional mode, extracted
   final slow setup: 0.066 ns
   final fast hold: 0.012 ns
   final slow hold: 0.029 ns
   tns max 0.000
   electrical: 0 slew, 0 capacitance, 12 fanout violations

So the routed design before any ECO meets setup by +0.066 ns on the flow's
own correlated view, where run 015 stood at -1.402 ns, and its hold is
positive at both corners. The fanout violations are repair and clock-tree
buffers whose nets later took antenna diodes, which OpenSTA counts as loads
(``u_lane_1/fanout13880/X`` drives 13 pins).

The ECO's first pass then read sign-off's own extraction of the same design
(``signoff run ... --only parasitics``), and its start figures agree with the
flow's final report to the picosecond::

   ECO pass 1 start: setup WNS 0.066 ns, TNS 0.000 ns
   ECO pass 1 start: hold WNS 0.012 ns
   ECO pass 1 start: 0 slew, 0 capacitance, 15 fanout violations

The pass repairs because hold is under its 0.02 ns margin and the buffers
with diodes count as over the fanout limit. (The ECO session counts 15 where
the final report counts 12, since it times the flow's constraints with the
test controls free.)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 015 (setup, ns)
     - Run 016 (setup, ns)
   * - Placement, after repair (estimate)
     - -0.219
     - -0.066
   * - Global route, after repair (estimate)
     - not repaired
     - -0.321
   * - Routed, flow's final report
     - -0.930 (nominal, 2 ohm vias), -1.402 at sign-off scaling
     - +0.066 (sign-off scaling)
   * - Routed, sign-off's extraction (ECO start)
     - -1.402
     - +0.066

Sign-off on the routed design before the ECO
--------------------------------------------

A whole sign-off run on the routed design before any ECO (``signoff run
signoff/hyacinth_cf.toml -D variant=base -j 6``, beside the ECO's first pass)
was stopped after 36 minutes, once its timing checks had ended, to free the
machine for ``make signoff``. By then it had passed lock, design, size,
bench, structure, placement, coverage, crossings, antenna, equiv, parasitics,
corners, grid, exceptions, constrained, clocks and sdc. rtl, slack and
electrical passed every item of their own and failed only on the rows of
signoff/pending that still listed them::

   FAIL  rtl          6 of 7 items passed, 759 s
         fail pending/*: nothing fails under the pending row hyacinth_cf:rtl: remove the row
   FAIL  electrical   19 of 20 items passed, 778 s
         fail pending/*: nothing fails under the pending row hyacinth_cf:electrical: remove the row
         note: antenna diodes count as capacitance, and not as fanout
   FAIL  slack        39 of 40 items passed, 788 s
         fail pending/*: nothing fails under the pending row hyacinth_cf:slack: remove the row

The three rows are gone. Worst slacks in its reports: setup +0.066 ns (func,
slow), hold +0.012 ns (func, fast), shift setup +13.47 ns and hold +0.100 ns.
It did not reach gatesim, mutants, routing, macros, power, ir, drc, lvs and
goals.

The ECO's first pass, meanwhile, judged the same design by its own counts:
hold under its 0.02 ns margin and 15 buffers over the fanout limit, which
OpenSTA counts with their antenna diodes. Its repair came out at -0.345 ns of
setup and 9 slew misses before rerouting, so it was stopped. The ECO now
leaves a design alone when sign-off's own slack and electrical checks pass on
the extraction that the pass reads, and its margins are sign-off's limits.
Without the diodes, its count still finds two nets of nine pins in the
lanes' ``v0`` multipliers that sign-off passes, so the pass takes sign-off's
verdict, and that count without diodes was dropped again (commit c6f969e).

Whole sign-off run of ``make signoff``
--------------------------------------

``make signoff FLOW_CORES=8 JOBS=8`` then went on in the same build at commit
36d54ee (stage stamps unchanged since 70a2a6b). The ECO's first pass found
sign-off's slack and electrical checks passing and left the design unchanged,
so variant ``eco`` is the routed design itself. The sign-off run passed 29
checks, among them rtl, equiv, gatesim, mutants, slack (setup +0.066 ns,
func slow), electrical, clocks, routing, antenna, ir, lvs (11 of 11), drc
(main deck) and goals, and failed only ``record``::

   FAIL  record       17 of 19 items passed, 0 s
         fail excepted_endpoints: 12580, recorded as 12526 (within 0.02)
         fail wire_length_um: 5.6449e+06, recorded as 6.1125e+06 (within 1.22e+05)
   SIGNOFF FAIL hyacinth_cf (not signed off): 29 passed; failed: record

runs/signoff.csv still holds run 013's figures, so it must be written again
from this design (``--record``). The own checks that followed all passed:
reset-x (0 of 600 unknown), scan shift (9,921 flip-flops in 8 chains),
clocks (core_clk 2.051/0.887 ns insertion, 0.513/0.235 ns skew at slow/fast;
axi_clk +0.042 ns from the core mean), utilization 61.8%, register-file ports
(worst setup +0.356 ns, worst hold +0.059 ns). Power 104.2 mW.
