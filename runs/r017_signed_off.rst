Run 017: ``make signoff`` from an empty build, signed off
==========================================================

Run 017 rebuilt the block from a fresh checkout of commit 9286308 with an
empty build directory, on a machine that held none of run 016's results. Its
stage inputs are those of run 016 (70a2a6b), so it also shows whether the
flow repeats itself at a fixed thread count. Every slack, TNS and buffer
count in the stage table below equals run 016's, and so do the final report
and the sign-off figures. Two counts differ slightly from run 016's record:
4,416 rejection and issue cells joined the register file's region against
4,415, and the global-route usage by layer differs by up to 0.2 points. Run
016's logs were lost with its machine, so we could not tell whether its
record took them from another report. The whole run took far less time than
run 016, on a machine with nothing else running.

::

   make signoff FLOW_CORES=8 JOBS=8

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
     - -3.060
     - -0.066 (1 endpoint)
     - not repaired
   * - Clock tree (placement estimate, tree built)
     - -0.284
     - -0.165 (1 endpoint)
     - +0.054 (1,656 hold buffers)
   * - Global route (global-route estimate)
     - -0.652
     - +0.021, then -0.321 (TNS -0.492) after antenna repair
     - +0.068 (284 hold buffers)
   * - Routed, flow's final report (final extraction at sign-off scaling)
     - +0.066 (TNS 0)
     - no repair
     - +0.012 fast, +0.029 slow
   * - Routed, sign-off's extraction (ECO pass 1 start)
     - +0.066
     - no repair
     - +0.012 fast

Synthesis kept 99,347 cells (1,452,659 um\ :sup:`2`), 54.1% of the fixed
outline with the six SRAMs. The register file's region took its 400 select
registers and 4,416 rejection and issue cells, and 1,734 SRAM wrapper
registers and buffers were moved to their macro pins. Global routing had no
overflow (Metal2 63.0%, Metal3 52.4%, Metal4 35.6%, Metal5 17.9% of the
derated tracks, 7.55 m of wire). Detailed routing ended with no violation
after two rounds of antenna repair (34 nets, then 2), and the design area is
2,071,828 um\ :sup:`2` (62%).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step, 8 threads
     - Run 017
     - Run 016
   * - Synthesis to the clock tree
     - 36 min
     - about 2 h to global routing, beside other runs
   * - Global routing with repair and antennas
     - 13 min
     -
   * - Detailed routing, two antenna rounds
     - 59 min
     - 2 h 4 min
   * - Fill, final report, GDS
     - 7 min
     -

.. image:: r017/layout_routed.png
   :width: 700
   :alt: Run 017 routed, coloured by unit, with its key

.. image:: r017/grt_congestion.png
   :width: 700
   :alt: Run 017's global-route congestion heat map

The routed design, coloured by unit (``make layout-picture``), and the
router's usage after global routing (``make congestion-picture``, green low,
dark red at capacity) were drawn from run 017's own databases. The register
file's west half and the band's centre line east of the lanes are the busiest
parts, and no tile overflows.

ECO
---

The ECO's first pass read sign-off's extraction of the routed design::

   ECO pass 1 start: setup WNS 0.066 ns, TNS 0.000 ns
   ECO pass 1 start: hold WNS 0.012 ns
   ECO pass 1 start: 0 slew, 0 capacitance, 15 fanout violations
   ECO pass 1: sign-off's slack and electrical checks pass on this extraction
   ECO pass 1: met at start, design left unchanged

The 15 fanout violations are OpenSTA's count, in which antenna diodes are
loads. Sign-off counts a diode as capacitance and not as fanout, and its
electrical check passed. Variant ``eco`` is therefore the routed design
itself.

Record
------

``runs/signoff.csv`` held run 013's figures. The whole sign-off run that
``make signoff`` had started against it was stopped, and the checks that
give the recorded figures were run with ``--record`` on this design
(``--only design,size,bench,sdc,parasitics,slack,routing,power``, then
``--only exceptions,constrained,placement,goals``). The second run's goals
check stopped on a figure that only the bench gives, which a run of those
checks alone cannot have. Every figure in the file now comes from run 017:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 013, fifth round
     - Run 017
   * - setup_slack_ns
     - 0.0446
     - 0.0656
   * - hold_slack_ns
     - 0.0349
     - 0.0123
   * - wire_length_um
     - 6.112e6
     - 5.645e6
   * - excepted_endpoints
     - 12,526
     - 12,580
   * - timed_endpoints
     - 52,675
     - 52,941
   * - cell_area_um2
     - 1.692e6
     - 1.711e6
   * - power_mw
     - 103.85
     - 104.19
   * - synth_cells
     - 100,318
     - 100,320

The rest (bench figures, period, core and die area, exceptions, path delay
bounds) are unchanged. signoff/pending then held no row, and ``make
signoff`` was started again at commit 23948cf. Its stage stamps were
unchanged, so it went straight to the sign-off run.

Misses by class
---------------

Each class of miss that kept run 013 and run 015 from signing off, against
run 017. Run 015 was the first ``make signoff`` from an empty build, and run
013's fifth ECO round the best design before it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Class
     - Before (run, figure)
     - Run 017
   * - Setup, func, slow
     - run 015: -1.402 ns routed before its ECO, -0.539 ns on 59 endpoints
       after two rounds
     - +0.066 ns routed, no ECO repair
   * - Slew
     - run 015: 11 pins over before its ECO, 7 after two rounds (worst
       1.600 ns against 1.5 ns), ``u_rt_0`` ``A_MEN`` 0.617 ns against its
       0.595 ns pin limit
     - no pin over; worst 0.372 ns, at ``u_rt_1`` ``A_MEN``
   * - Capacitance and fanout
     - run 015: 8 capacitance and 18 fanout violations before its ECO
     - none; worst 50.05 fF of 64 fF, fanout 8 of 8
   * - rtl
     - run 013, fifth round: 1 output, 1,492 register next states and 144
       SRAM inputs unpaired (merged registers, recoded state, a dropped
       duplicate sign bit)
     - passes: 139 of 139 outputs, 9,971 of 9,971 next states, 1,116 of
       1,116 SRAM inputs proved equal to the RTL

Whole sign-off run
------------------

``make signoff FLOW_CORES=8 JOBS=8`` at commit 23948cf took 19 minutes to
its verdict::

   PASS  rtl          6 of 6 items passed, 495 s
   PASS  gatesim      24 of 24 items passed, 495 s
   PASS  mutants      2 of 2 items passed, 912 s
   PASS  lvs          11 of 11 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 1152 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hyacinth_cf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed too: lock, design, size, bench, coverage,
structure, crossings, antenna, grid, equiv, placement, parasitics,
electrical, slack, corners, macros, exceptions, clocks, constrained, sdc,
power, routing, ir and goals. The closest paths in ``slack``:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Check
     - Slack (ns)
     - Path
   * - setup, func, slow
     - +0.066
     - ``u_tables/u_geometry_1/g_macro.u_macro/A_DOUT[7]`` to ``u_tables/u_geometry_1/read_data[7]``
   * - hold, func, fast
     - +0.012
     - ``u_tables/u_geometry_1/write_data_q[3]`` to the macro's ``A_DIN[3]``
   * - hold, func, slow
     - +0.029
     - the same path
   * - hold, shift, fast
     - +0.034
     - ``u_rejection/residual_q[1]`` to a register-file entry's scan input
   * - recovery, func, slow
     - +0.731
     - core reset stage to the track converter's multiplier
   * - setup, shift, slow
     - +15.868 (recovery +13.475)
     - ``axi_rst_n`` to the AXI slave's request address

The worst setup path is the SRAM read that the plan expects to bind: the
macro's 5.3 ns clock-to-output and the wire to the output register beside
it. The electrical check found no pin over a limit in either mode at any
corner. The worst slew is 0.372 ns at ``u_tables/u_rt_1`` ``A_MEN`` (limit
0.595 ns), the largest load 50.05 fF on an SRAM output (limit 64 fF), and
the largest fanout 8. Static IR drop is 0.765 mV on VDD and 0.768 mV on VSS
(0.064%), and the workload takes 104.2 mW at the typical corner. Port
registers sit within 0.047 ns of their clock's mean arrival.

Own checks
----------

The own checks that ``make signoff`` runs after sign-off read the sign-off
run's SPEF files::

   PASS check-reset-x        0 of 600 control samples unknown, 0 macro enables and 0 writes at scan exit
   PASS check-scan-shift     9921 flip-flops in 8 chains of 1402 1403 1403 1402 1403 1403 1403 102
   PASS check-clocks         core_clk insertion 2.051/0.887 ns, skew 0.513/0.235 ns (slow/fast); axi_clk insertion 1.832/0.828 ns, skew 0.018/0.025 ns (slow/fast); axi_clk mean +0.063/+0.042 ns from core_clk
   PASS check-utilization    61.8% of the core
   PASS check-regfile-ports  worst setup +0.356 ns (write lane 1 slow); worst hold +0.059 ns (write lane 1 fast)

Both timing checks report 571 drivers without parasitics in each SPEF file.
OpenSTA's list of them (``report_parasitic_annotation -report_unannotated``
on the slow file) holds only the clock tree's dummy loads (``clkload*``),
whose outputs drive no net. doc/regfile_ports.rst is generated from this run's port reports
(``make regfile-excerpt REGFILE_RUN="run 017"``).

Release run
-----------

``signoff run signoff/hyacinth_cf.toml -j 6 --release`` on the same design
and commit took 26 minutes, beside the hand-off and the extra DRC rules, and ended::

   SIGNOFF PASS hyacinth_cf: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the note that a release of over 10,000 cells leaves out the kit's extra
DRC rules. Its figures equal those of the run above.

Hand-off views and acceptance
-----------------------------

``make handoff`` wrote the views from variant ``eco`` and the sign-off run's
SPEF files in 12 min 35 s, and ``make accept`` read them in 2 min 23 s. The
manifest's first lines::

   c6f5244656182745a49c4943ab567b0e29d378c3d32cf0b8ab5745f134a82b09  153099400  hyacinth_cf.gds
   4ceeb5ea1e5316f0addcc3a6c64b6a72595be8bbf7620fd9dd56d2a7376f8ee4  61514  hyacinth_cf.lef
   0e515775addef57270fc62ff7be9984c4b9d8a51c84b9eeec24cb4dd557e826e  25223192  hyacinth_cf.v
   8819b22c999705423400ad25818538649303411dcbbb236e876d21d8334bfde9  221422  hyacinth_cf_slow.lib
   f99349137a117fb6c307f84ace2344e67c25468f4020dd11b57ba040b71486db  221432  hyacinth_cf_fast.lib

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - ``accept-lef``
     - passes: 2,336.160 x 1,470.420 um, 170 west and 98 east Metal3 pins,
       38 VDD and 39 VSS TopMetal1 straps, Metal1 to Metal5 obstructed over
       98.54% of the die
   * - ``accept-liberty``
     - passes: clock-to-output within 2.1 ps of flat timing at slow
       (``res_data[78]``) and 1.1 ps at fast, for the late and the early
       models; setup, hold, reset and clock tree arcs within 0.1 ps
   * - ``accept-pair``
     - passes: two blocks in a 2,816.16 x 3,012.66 um top, 536 of 536 block
       pins with access points, 1,052 of 1,052 arcs timed at each corner

Planted faults
--------------

On run 017's views each own check and each acceptance check failed on its
planted fault, as it should: ``make checks-fault`` (reset-x with
``s_axi_arvalid`` undriven, a broken scan chain, a 1 ps skew limit, a 1%
utilization limit, a required port slack of 10 ns), ``make accept-fault``
(a moved pin, a missing Metal4 obstruction and a TopMetal2 strap in the LEF,
the fast model with the slow setup and hold, the early model read as the
late one, two overlapping blocks) and ``make regfile-excerpt-fault`` (a cut
report).

Extra DRC rules
---------------

The kit's extra rules, which whole runs leave out, ran on their own on the
same GDS (``make signoff-extra-drc``, ``--only drc -j 4`` on a copy of the
configuration that turns them on), beside the sign-off run::

   PASS  drc          3 of 3 items passed, 6922 s
           note: density was not checked

Every part ended with no marker. The front-end part (extra0) took 6,113 s and
the latch-up part (extra4) 6,634 s, against 8,949 s and 11,846 s on run 013's
fourth round.
