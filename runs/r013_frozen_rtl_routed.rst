Run 013: the frozen RTL routed, and the first ECO on a routed design
===================================================================

Run 013 took commit 4356d76 through the whole flow (``make flow-final
FLOW_CORES=10``). Its RTL is the frozen RTL of commit fda6f95, and it is the
first full run with the new clock tree, the AXI pins kept clear of the clock
pin, the PDK's Liberty in every stage, and repair to 70% of the slew limit
and 80% of the capacitance limit at placement and again after the tree. The
ECO stage (``make flow-eco``) then ran on its routed design with
``flow/eco.tcl`` of commit 7874f9f.

Placement and clock tree
------------------------

The floorplan hook read the frozen netlist as before::

   Outline: 99336 cells 1449023 um2, 6 SRAMs 361015 um2
   Outline: core 2316.00 x 1447.74 um, utilization 54.0%

With the tighter margins, ``repair_design`` at placement took 1,512 s (837 s
in run 011) and inserted 11,921 buffers in 3,512 nets. After the tree the
hook added 14 more buffers and resized 9 cells for 41 slew and 10
capacitance misses. The tree itself printed::

   Clock trim: 34 buffers ahead of 38 gate and SRAM clock pins, core mean 1.984 ns
   AXI tree with 3 chain stages: slow -0.130 ns, fast -0.093 ns from the core mean

The flow's view after the post-tree repair (placement parasitics, test
controls low) read setup -0.203 ns, TNS -0.430 ns and hold +0.075 ns.

Routing
-------

Global routing had no overflow and used 39.0% of the resources (Metal2
59.7%, Metal3 56.6%, Metal4 32.9%, Metal5 26.7%), and it inserted 313 antenna
diodes in three rounds. Detailed routing went from 31,926 violations to 0 in
15 iterations. It held at 64 violations for three iterations, nearly all
Metal2 spacing and shorts at a few spots of the register file where the
tree's split buffers sit among the entry flops, and the stubborn-tile passes
cleared them (the 11th iteration took 25 minutes). After 34 more diodes and a reroute the router reported 0 violations
and 0 antenna violations. The route stage took 2 h 12 min on 10 threads, and
the whole flow 3 h 34 min. The final report reads 2,050,361 um\ :sup:`2`
with the macros (61%) in 117,094 instances.

Sign-off of the routed design
-----------------------------

The whole sign-off run on this design (``signoff run
signoff/hyacinth_cf.toml -D variant=base -j 6``) gave, against run 011:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slow corner, extracted)
     - Run 011
     - Run 013
   * - Setup, func
     - -1.253 ns, 381 endpoints, TNS -74.06 ns
     - -0.519 ns, 108 endpoints, TNS -12.21 ns
   * - Recovery
     - -0.381 ns
     - met (+0.109 ns)
   * - Hold, slow, typical and fast
     - -0.171, -0.098, -0.096 ns
     - met at every corner
   * - Slew over 1.5 ns
     - 515 pins, worst 2.128 ns
     - 35 pins, worst 1.768 ns
   * - Capacitance over the limit
     - 27 pins, worst 104.8 fF
     - 2 SRAM outputs, worst 66.15 fF

The worst setup path runs from the rejection unit's ``kept_count`` through
the sequencer's issue logic to a register-file select, through a chain of
``buf_1`` fanout buffers and a ``nor3_2`` that drives 108 fF with a 1.08 ns
slew.

The run also showed a fault of the tree script. Its split buffers and their
nets were both named ``clock_split`` with a number, and in 28 cases a buffer
and a net got the same name (``clock_split17500``). The Verilog netlist cannot
hold that, so sign-off's netlist reader stopped, and structure, crossings,
equiv, rtl, power, IR drop and the final netlist's testbench runs could not
run. The same names also left 28 nets without parasitics in the extraction.
The tree script now gives its nets a prefix of their own (commit 7874f9f), and
the ECO renames any net that shares a cell's name.

ECO on the routed design
------------------------

The ECO read sign-off's extraction of the base design at both corners. Its
own first report agreed with sign-off on slew and capacitance, and read setup
0.2 ns worse. We first put that down to the 28 unextracted clock nets. The
second round showed the main cause: sign-off then read the platform's older
cell Liberty (see below), and the ECO the PDK's::

   ECO start: setup -0.714 ns, TNS -58.243 ns
   ECO start: hold -0.023 ns
   ECO start: 35 slew, 3 capacitance, 21 fanout violations
   ECO repaired: setup 0.021 ns, TNS 0.000 ns
   ECO repaired: hold 0.033 ns
   ECO repaired: 0 slew, 3 capacitance, 0 fanout violations
   ECO: 290 new or resized cells
   ECO: 732 nets rerouted

The three capacitance misses are SRAM outputs, which the repair cannot
buffer.

Routing the 732 changed nets took four iterations from 4,023 violations to 0.
The rerouted nets broke the antenna rule on 15 nets, and one round with the
20% margin (15 diodes, four iterations from 365 violations) left none. The
filler step then placed 353,405 fillers, and 43 nets named as cells were
renamed. The ECO took 65 minutes on 8 threads, pin access for each routing
pass being the largest part.

Sign-off of the ECO's design
----------------------------

The whole sign-off run on the ECO's design (``signoff run
signoff/hyacinth_cf.toml -j 8 --record``) passed lock, design, size, bench,
structure, placement, crossings, antenna, coverage, equiv, grid, parasitics,
corners and macros, and the slack check now passes at every corner in both
modes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (extracted)
     - Before the ECO
     - After the ECO
   * - Setup, func, slow
     - -0.519 ns, 108 endpoints
     - +0.054 ns
   * - Hold, worst corner
     - +0.006 ns (fast)
     - +0.056 ns (fast)
   * - Slew over 1.5 ns, slow
     - 35 pins, worst 1.768 ns
     - 27 pins, worst 1.762 ns
   * - Capacitance over the limit
     - 2 SRAM outputs, worst 66.15 fF
     - 1 SRAM output, 66.08 fF

The 27 slew pins sit on four nets, each driven by a buffer that the ECO added
or by an old driver whose net the ECO's antenna diodes lengthened, for example
``fanout19021`` to a scan input of ``u_geometry_1``'s ``read_data[36]`` with
three diodes. The repair saw none of these nets with wires, so a second round
on the new extraction is the fix. The rtl check again fails as listed in
signoff/pending.

The run's power check passed on the ECO's design. IR drop, LVS, rtl and the
kit's DRC deck had not ended when these figures were taken, so they are not
read for it. On the design before the ECO, LVS passed, and the seven DRC
parts that ended (back, front, wells, extra1, extra2, extra3, extra5) read no
violation. The others had not ended.

The own checks on the ECO's design, with that run's SPEF files
(``make own-checks``), passed reset-x, scan shift (9,868 flip-flops in 8
chains), clocks (core_clk 1.909 ns and 0.379 ns at slow, axi_clk -0.196 ns
from the core mean) and utilization (61.2%). The register-file port check
read -0.009 ns on lane 0's write enable at an entry's clock gate, where
sign-off's slack check passes. The cause is the cell Liberty, as the next section shows.

The cell Liberty of sign-off
----------------------------

Sign-off read the platform's copy of the cell Liberty (revision 0.1.3), while
every flow stage and the own checks read the PDK's (0.1.4). The two have
almost the same delay tables, but 0.1.3 gives each input pin a single
capacitance, where 0.1.4 gives a range. OpenSTA takes the top of the range for
late arrivals and the bottom for early ones. On lane 0's write path to
``g_entry[15].u_result_gate`` the same database, SPEF and constraints read:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Liberty
     - Arrival (ns)
     - Required (ns)
     - Slack (ns)
   * - platform, 0.1.3 (sign-off)
     - 7.852
     - 8.001
     - +0.150
   * - PDK, 0.1.4 (port report)
     - 7.998
     - 7.989
     - -0.009

No other setting (derates, uncertainty, case analysis, SPEF reading) moved
that path. With 0.1.4, 25 register-to-register endpoints of the first ECO's
design missed setup, worst -0.120 ns at ``u_loader/write_data_q[45]``, which
sign-off had passed at +0.054 ns. signoff/hyacinth_cf.toml now names the PDK's
Liberty for all three corners, so sign-off and the flow read the same views.

Second ECO round
----------------

The second round (variant eco2) started from the first round's routed design
and read sign-off's extraction of it. It also moved the gates and antenna
diodes of 22 SRAM outputs whose extracted load was above 80% of 64 fF to their
pins (44 cells). Its start now equalled the PDK-Liberty timing exactly::

   ECO start: setup -0.120 ns, TNS -0.803 ns
   ECO start: hold 0.025 ns
   ECO start: 30 slew, 2 capacitance, 1 fanout violations
   ECO: 44 cells moved to SRAM outputs
   ECO repaired: setup 0.020 ns, TNS 0.000 ns
   ECO repaired: hold 0.032 ns
   ECO repaired: 0 slew, 2 capacitance, 0 fanout violations
   ECO: 63 new or resized cells
   ECO: 144 nets rerouted

Routing took seven iterations from 1,438 violations to 0, and one antenna round
(seven nets) four more. The round took 75 minutes on 8 threads beside two
other runs.

The whole sign-off run on it (``-j 8 --record``, PDK Liberty) passed
electrical at every corner, so the slew and SRAM-output misses are gone. Setup
at slow in func missed on 29 endpoints, by -0.151 ns at worst
(``u_solver/normal_select[5]`` to ``s_normal[0][45]``) and -1.018 ns in all,
where the ECO had seen +0.020 ns. Every hold passed (worst +0.034 ns, fast).
The ECO's log holds the cause::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

With only the SPEF read, a buffer that the repair inserts has nets with no
wires, so its paths look faster than they route. We took the warning for the
whole cause at first. Placement estimates loaded
under the SPEF stop ``repair_design`` (EST-0104), and in a trial, setting the resizer's
parasitics source by hand stopped ``repair_timing`` (RSZ-0074). We expected sizing and
pin swaps to leave every net's wires as extracted, so the setup repair now
sizes and swaps first and buffers only what remains (commit 91dcc47). A trial
on this design reached +0.043 ns in its own view by sizing 27 cells and
swapping 32 pin pairs. The next section shows that the swaps broke that
expectation.

The own checks on this design, with its sign-off SPEF files, all passed:
reset-x, scan shift (9,868 flip-flops in 8 chains), clocks (core_clk 1.909 ns
and 0.377 ns at slow, 0.830 and 0.180 ns at fast, axi_clk -0.194 and -0.041 ns
from the core mean), utilization (61.2%) and the register-file ports (worst
setup +0.143 ns, lane 0 write at slow, worst hold +0.084 ns, loader write at
fast).

Third ECO round
---------------

The third round (variant eco3, with ``flow/eco.tcl`` of commit 91dcc47)
started from the second round's design::

   ECO start: setup -0.151 ns, TNS -1.018 ns
   ECO start: hold 0.034 ns
   ECO start: 0 slew, 0 capacitance, 0 fanout violations
   ECO: 2 cells moved to SRAM outputs
   ECO repaired: setup 0.043 ns, TNS 0.000 ns
   ECO repaired: hold 0.034 ns
   ECO repaired: 0 slew, 0 capacitance, 0 fanout violations
   ECO: 31 new or resized cells
   ECO: 133 nets rerouted

No buffer was needed. Routing took four iterations from 575 violations to 0,
with no antenna violation, and the round took about 50 minutes.

The flow as committed runs two rounds (``make flow-eco``, variants eco and
eco2), both with the current script. Run 013's third round stands in for that
second round here, since its first two rounds ran with older scripts, so its
final design cannot be rebuilt bit for bit from one commit.

Sign-off of the third round's design
------------------------------------

The whole sign-off run on the third round's design (``signoff run
signoff/hyacinth_cf.toml -D variant=eco3 -j 6 --record``) passed lock, design,
size, bench, structure, placement, coverage, antenna, crossings, equiv, grid,
parasitics, electrical, corners, power, exceptions, clocks, constrained, sdc,
macros, routing, LVS (11 of 11), IR drop and the final netlist's 24 testbench
runs. Setup at slow in func still missed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (extracted, PDK Liberty)
     - First round
     - Second round
     - Third round
   * - Setup, func, slow
     - -0.120 ns, 25 endpoints (own timing session, register to register)
     - -0.151 ns, 29 endpoints
     - -0.122 ns, 27 endpoints
   * - TNS
     - not read
     - -1.018 ns
     - -1.026 ns
   * - Hold, worst corner
     - not read
     - +0.034 ns (fast)
     - +0.035 ns (fast)
   * - Slew and capacitance misses
     - 27 and 1
     - none
     - none

The worst paths (from ``so_r013eco3/timing/func/slow_1p08V_125C/setup.rpt``)
start at a solver multiplier's normalization shift register
(``g_multiplier[0].u_multiplier/total_shift_q[0]``), which drives its shift
muxes through five levels of ``buf_1`` and ``buf_2`` fanout buffers, and end
at the pivot and coefficient registers. Others run from ``normal_select`` to
``s_normal`` and from the rejection unit's ``kept_count`` to register-file
selects. Sizing recovered only 29 ps of the 194 ps that the ECO counted.

A trial that repeated the third round's repair exactly on the second round's
database found the cause. The 67 nets on the 29 resized cells kept their
extracted wire capacitance in the session. The 32 pin swaps did not: after the
repair, 61 drivers (the swapped cells' pins) were only partly annotated, and
26 of the 133 changed nets had no wire capacitance left. Over the 133 nets the
session held 3,957 fF, the extraction read again 4,159 fF and the routed
design 4,249 fF. The same netlist read:

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - View of the repaired netlist
     - Worst setup (ns)
     - s_normal[0][45]
     - pivot[2]
   * - ECO session after the repair
     - +0.044
     - +0.044
     - +0.073
   * - second round's extraction read again
     - -0.114
     - -0.114
     - -0.022
   * - third round's sign-off extraction
     - -0.122
     - -0.122
     - -0.076

So EST-0027 was only a warning here, and about two thirds of the error goes
away when the extraction is read again. The rest comes from the rerouted nets,
which gained 1 to 4 fF each (0.054 ns on pivot[2]'s path). The ECO now reads
the extraction again after each sizing pass and repairs on from there (commit
901e251). On the second round's database the passes read -0.114, +0.018 and
+0.041 ns on the extraction read again, with hold unchanged at +0.034 ns and
no electrical miss, in 16 minutes on 2 threads up to the repaired report. This
repair has not yet been routed, and the slack row in signoff/pending gives the
third round's figure.

The static IR drop, fed at the 570 VDD and 546 VSS crossings of an assumed
100 um TopMetal2 grid, is 0.85 mV on VDD (0.07%) and 0.63 mV on VSS (0.05%).

The own checks on the third round's design, with its sign-off SPEF files
(``make own-checks``), all passed: reset-x (0 of 600 control samples unknown),
scan shift (9,868 flip-flops in 8 chains), clocks (core_clk 1.909 ns and
0.377 ns at slow, 0.831 and 0.181 ns at fast, axi_clk -0.197 and -0.045 ns
from the core mean), utilization (61.2%) and the register-file ports (worst
setup +0.128 ns on lane 0's write at slow, worst hold +0.097 ns on the
loader's write at fast).

The kit's DRC deck had not ended on the third round's design when these
figures were taken. Seven of its parts (back, front, wells, extra1, extra2,
extra3 and extra5) had ended there, and on the second round's design, each
with no violation item in its result file. Parts extra0 and extra4 had run
for two hours on the third round's design. On the second round's design they
ran for more than two and a half hours beside the other runs without ending,
and that run was stopped to give the third round's deck the cores.

Rounds four and five
--------------------

Two more rounds ran on run 013 with the current ``flow/eco.tcl`` (the
re-read loop of commit 901e251), each from the sign-off extraction of the
round before, on 4 threads. Neither needed a buffer::

   round 4 (from the third round's design)
   ECO start: setup -0.122 ns, TNS -1.026 ns
   ECO sizing pass 1: setup -0.116 ns on the extraction
   ECO sizing pass 2: setup -0.004 ns on the extraction
   ECO sizing pass 3: setup 0.005 ns on the extraction
   ECO: 15 new or resized cells
   ECO: 57 nets rerouted

   round 5 (from the fourth round's design)
   ECO start: setup -0.025 ns, TNS -0.025 ns
   ECO sizing pass 1: setup 0.008 ns on the extraction
   ECO sizing pass 2: setup 0.000 ns on the extraction
   ECO sizing pass 3: setup 0.024 ns on the extraction
   ECO: 2 new or resized cells
   ECO: 12 nets rerouted

Each was routed to 0 violations in four iterations with no antenna
violation, and each round took about an hour up to the GDS. Once sizing and
pin swaps are read against the extraction again, the routed result stays
close to what the ECO saw: the fourth round's +0.005 ns came out at
-0.025 ns on one endpoint (``normal_select[3]`` to ``s_normal[0][45]``), and
the fifth round's +0.024 ns came out at +0.045 ns.

Whole sign-off run on the fifth round's design
----------------------------------------------

``signoff run signoff/hyacinth_cf.toml -D variant=eco5 -j 6 --record`` ended
in 40 minutes with::

   SIGNOFF OPEN hyacinth_cf (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Every check passed except rtl, which is listed as a fault of the command.
The kit's extra DRC rules were left out (``decks.extra_rules = false``, see
below). The figures it recorded are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (extracted, PDK Liberty)
     - Third round
     - Fourth round
     - Fifth round
   * - Setup, func, slow
     - -0.122 ns, 27 endpoints
     - -0.025 ns, 1 endpoint
     - +0.045 ns
   * - Hold, worst corner
     - +0.035 ns (fast)
     - +0.034 ns (fast)
     - +0.035 ns (fast)
   * - Slew, capacitance, fanout
     - met
     - met
     - met
   * - DRC (kit's main rules), LVS
     - 7 of 9 parts ended clean, LVS 11 of 11
     - 0 items, LVS 11 of 11
     - 0 items, LVS 11 of 11

The closest setup paths of the fifth round (``timing/func/slow_1p08V_125C/setup.rpt``)::

   0.0446 u_solver/late_b1[1]  -> u_solver/g_multiplier[1].u_multiplier/sum_q[17]
   0.0498 u_solver/normal_select[5] -> u_solver/s_normal[0][45]
   0.0514 u_solver/at[2]       -> u_solver/u_reciprocal/normal_mantissa_q[12]
   0.0519 u_solver/g_multiplier[1].u_multiplier/total_shift_q[0] -> u_solver/addend[0][20]

Shift mode has +12.144 ns of setup at slow and +0.049 ns of hold at fast.
The static IR drop is 0.853 mV on VDD (0.071%) and 0.632 mV on VSS (0.053%),
and the workload's power at the typical corner 103.8 mW. The rtl check finds
the same merged registers as before (1 output, 1,492 register next states
and 144 SRAM inputs).

The own checks on the fifth round's design, with its sign-off SPEF files,
all passed, with the same figures as on the third round: reset-x (0 of 600
control samples unknown), scan shift (9,868 flip-flops in 8 chains), clocks
(core_clk 1.909 ns and 0.377 ns at slow, axi_clk -0.197 ns from the core
mean), utilization (61.2%) and the register-file ports (worst setup
+0.128 ns, worst hold +0.097 ns).

Extra DRC rules
---------------

The kit's extra rules run flat on one thread in nine parts. On the second
and third rounds' designs the front-end part (extra0: NW, Act, Gat, pSD and
the like) and the latch-up part (extra4: LU.c, LU.c1) ran for more than two
and a half hours without ending, while the whole remaining run takes 40
minutes. The sign-off configuration therefore leaves the extra rules out,
as a release of a design over 10,000 cells does, and every run prints that
note. They were run on their own on the fourth round's GDS (``signoff run``
with a copy of the configuration without that setting, ``--only drc -j 4``).
Parts extra1, extra2, extra3 and extra5 (latch-up LU.a, LU.d, LU.d1, and the
metal rules) ended with no violation in 19 to 30 minutes each, as did the
main deck. The front-end part ended with no violation after 8,949 s and the
latch-up part after 11,846 s, and the run passed drc (3 of 3 items) in
12,276 s. The fifth round's GDS, which differs by two resized cells, has
not had the extra rules.
