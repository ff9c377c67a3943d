# Hyacinth-CF

Hyacinth-CF is a three-station muon track circle fitter for a second-stage muon trigger processor, hardened as
one flat block (`hyacinth_cf`) in IHP SG13G2 at 137.5 MHz with six single-port SRAMs. For each road candidate it
loads the hits' tube centres and r-t calibration, then runs three Gauss-Newton iterations of a weighted parabola
fit to the drift circles on two residual lanes and a fixed-point LDL^T solver, dropping the worst hit above a
programmed cut after each pass. Hits arrive on a 32-bit valid/ready link, results leave on a 96-bit link, and
control, tables and diagnostics are on AXI4-Lite.

<img src="runs/r023/layout_routed.png" width="700" alt="Routed design of run 023, coloured by unit, with the clock gates in the key">

Release 1.2 of the block is signed off. Run 023, `make signoff FLOW_CORES=12 JOBS=12 SIGNOFF_ARGS=--record` from a
clean checkout with an empty build folder, ran the flow to GDS at commit 2cc85ed and its ECO and sign-off at
b29255a, which changes only the ECO script (flow/eco.tcl, read by no stage before the ECO, so every earlier stage's
content stamp matched). The ECO met timing in three passes, and the run ended in
`SIGNOFF PASS hyacinth_cf: 29 passed` (with `--record`, so runs/signoff.csv holds this run's figures).
The comparing `signoff run signoff/hyacinth_cf.toml --release` on the same build ended in
`SIGNOFF PASS hyacinth_cf: 30 passed`, with record 19 of 19. The project's own checks passed on the same design. Every figure below comes from run 023
(runs/r023_release_1_2.rst) unless its row names another. To rebuild it, check out b29255a or a later commit that
changes no stage input, and run `make signoff FLOW_CORES=12 JOBS=12` with an empty build (about 4 h here on 12
threads: 1 h 45 min to the final report, 1 h 46 min in the ECO and 24 min of sign-off, then the own checks). Runs repeat exactly only
at the same thread count. The sign-off configuration leaves out the kit's extra DRC rules, as a release of a design
over 10,000 cells does, and their state is given in the DRC row. The outline is fixed at RTL freeze: core 2,316.00 x
1,447.74 um, die 2,336.16 x 1,470.42 um. `runs/runs.rst` holds the table of runs and a record of each. The text is
that of the commit that carries it.

Release 1.2 keeps the function, the outline and every target of release 1.1, and recovers power. Clock gates run
through the datapath (the specification's Clock gating section), the clock tree is built for a design whose flops
sit mostly behind gates, and the ECO mends slow clock edges and weak drivers on the routed design. Sign-off's power
check reads 38.9 mW at the typical corner over the workload's traffic window, against 112.5 mW for release 1.1 and
the project's target of 70 mW. The AXI4-Lite slave takes an access only at its handshake edge, so an access whose
valids fall as the master enters reset is not taken (release 1.1 takes it). REVISION reads 0x01020000, and the
testbench is the locked one.
`make handoff` and `make accept` have not been run on release 1.2, so doc/integration.rst gives release 1.1's views
(run 019) with release 1.2's clock, power and IR figures.

Release 1.1 (run 019, `SIGNOFF PASS hyacinth_cf: 29 passed`, runs/r019_release_1_1.rst) added the REVISION
register, 165 clusters of spare cells for metal-only changes, more hold margin at the SRAM inputs, shift-mode timing
models in the hand-off, and a metal-only ECO stage (`make metal-eco`). Its flow and sign-off ran at commit aa32de8.
To rebuild it, check out f785154, the last commit before release 1.2's work, whose stage inputs equal aa32de8's, and
run `make signoff FLOW_CORES=8 JOBS=8` with an empty build (5 h 4 min in run 019, 2 h 12 min of it in detailed
routing).

Release 1.0 is the flow at commit 9286308, its sign-off at 23948cf, and its README at 16a93a5 (run 017,
runs/r017_signed_off.rst, `SIGNOFF PASS hyacinth_cf: 30 passed`). To rebuild it, check out 16a93a5 and run
`make signoff FLOW_CORES=8 JOBS=8` with an empty build.

| Slack, sign-off extraction (ns) | Release 1.0, run 017 | Release 1.1, run 019 | Release 1.2, run 023 |
|---|---|---|---|
| Setup, func, slow | +0.066 (SRAM read, geometry SRAM 1) | +0.103 (SRAM read, r-t SRAM 0 into its output register) | +0.042 (solver: a multiplier's shift-amount register into an accumulate addend) |
| Hold, func, fast | +0.012 (SRAM write data) | +0.062 (scan path between two register-file entries) | +0.053 (between two lane 0 pipeline registers) |
| Hold, func, slow | +0.029 | +0.200 | +0.204 |
| Shift setup / hold | +13.475 (recovery) / +0.034 | +13.518 (recovery) / +0.062 | +12.974 (rst_n into a clock gate) / +0.053 |
| Electrical | 0 pins over | 0 pins over | 0 pins over |

| Power, sign-off's check (mW) | Release 1.1 (run 019; run 020 for the window and the slow and fast corners) | Release 1.2, run 023 |
|---|---|---|
| Traffic window, typical | 112.5 | 38.9 |
| Traffic window, slow / fast | 90.0 / 139.1 | 31.8 / 47.7 |
| Whole workload run, typical / slow / fast | 106.7 / 85.0 / 132.0 | 27.5 / 22.3 / 33.9 |

The metal-only ECO stage was rehearsed on run 019's released design with the change of eco/metal1 (metal revision 1:
one tie swap through a spare tie-high and one spare buffer, with the matching RTL patch kept in eco/metal1 beside the
RTL). With the stage as of d61c1c2 it routed clean in 26 minutes with the 4 touched nets rerouted, no cell added,
moved or resized, and no other wire moved, so only Metal1 to Metal4 and Via1 to Via3 changed. Its sign-off
configuration (signoff/hyacinth_cf_metal1.toml) ended in `SIGNOFF PASS hyacinth_cf_metal1: 31 passed`, with frozen
(13 of 13: Via4, Metal5 and everything above held), equiv against the patched RTL's synthesis and record included,
and the gate-level bench on its netlist reads REVISION 0x01010001. The first rehearsal, with the stage as of aa32de8,
also rerouted 162 untouched nets, mostly clock trunks, over Metal1 to Metal5; the record gives the cause. It is a
rehearsal, not a release (runs/r019_release_1_1.rst). eco/metal1 names cells and nets of release 1.1's netlist, so
it stays in the tree outside the build and CI and applies to a rebuild of release 1.1 at f785154, not to main.

What stays open is listed under Known weaknesses below.

| Target (specification) | Measured, run 023 |
|---|---|
| Core clock 137.5 MHz (7.27 ns), setup at slow 1.08 V 125 C, 5% OCV, 220 ps uncertainty | routed, extracted (sign-off): met, WNS +0.042 ns, TNS 0 (solver: a multiplier's shift-amount register into an accumulate addend); shift mode +12.974 ns |
| Hold at slow and fast, 50 ps uncertainty | met in both modes at every corner: func +0.053 ns (fast) and +0.204 ns (slow), shift +0.053 ns (fast) |
| Hit input delay 2.9 ns, result output delay 3.6 ns, AXI 6.5 ns of 14.54 ns | in the constraints; the sign-off sdc, constrained and clocks checks pass; port register skew at most 0.108 ns |
| Clock insertion at most 2.7 ns, skew at most 0.6 ns, axi_clk within 0.3 ns of the core mean | core_clk 2.569 ns and 0.455 ns at slow, 1.080 and 0.183 ns at fast, SRAM clock pins included; axi_clk mean -0.067 ns (slow) and +0.015 ns (fast) from the core mean; the clock edge at every register at most 144.6 ps at the typical corner (sign-off's limit 150 ps) |
| Starting utilization 54% | 53.7% of the netlist that placement starts from, on the outline fixed at RTL freeze; 62.5% routed, spare cells included |
| Outline 1.6:1, SRAMs north and south facing the core, pins per edge | met; the floorplan check passes in CI |
| Static IR drop 3% per rail | static, fed at the crossings of an assumed 100 um TopMetal2 grid (570 VDD and 546 VSS points): worst 0.454 mV (0.038%); sign-off ir passes |
| Register-file ports (worst routed path at both corners) | every port meets setup at slow (reads: lane 0 +2.688, lane 1 +3.277, rejection +3.389, readout +1.515 ns; writes: loader +2.634, lane 0 +0.367, lane 1 +0.149 ns) and hold at both corners (worst +0.104 ns, loader write, fast); doc/regfile_ports.rst |
| Slew, capacitance and fanout limits | sign-off electrical passes at every corner in both modes, no pin over |
| Routing, antennas, DRC, LVS | router 0 violations, and 0 when the router reads the final database back; sign-off routing and antenna pass; LVS 11 of 11; the kit's main DRC deck finds nothing; its extra rules (862 KLayout rules, `make signoff-extra-drc`) were not run on release 1.2 and found nothing on release 1.1 (run 019) |
| About 34,000 cells as placed | 98,244 cells synthesized (sign-off's count, 92,325 without buffers and ties), 122,973 placed; the planned size is corrected in the specification |
| Latency at most 2.5 n + 140 cycles | margin 2 cycles at the tightest point (n = 3), since the solver's track update takes two stages |
| Results bit-exact against the model on RTL | bench passes (all twelve runs, 16 of 16 items); coverage 99.66% of lines and 99.60% of branches; mutants 30 of 30 and 19 of 20 |
| Results bit-exact on the netlist | gatesim passes (24 runs on the synthesized and final netlists, the final one with the layout's gate copies), equiv and rtl pass |
| Power, the project's target of 70 mW at the typical corner over the traffic window | 38.9 mW (sign-off's power check; release 1.1: 112.5 mW); the other corners and the whole run are in the power table above |

## Running it

| Command | What it does |
|---|---|
| `.ci/run` | What CI runs, with a pass/fail count |
| `make ci` | Generated files, the testbench through sign-off (lock, design, bench, coverage, mutants), the four-state reset check, and the flow through global placement with its checks and the early sign-off |
| `make function` | The testbench's twelve runs, coverage and mutants through `signoff` |
| `make checks` / `make checks-fault` | The project's own checks, and each of them on its planted fault |
| `make own-checks` | The own checks on the final views, with a summary |
| `make signoff` | The flow to GDS, the ECO on the routed design, the sign-off run and the own checks (`SIGNOFF_ARGS=--release` adds the release bars) |
| `make signoff-extra-drc` | The kit's extra DRC rules alone on the final GDS, which whole sign-off runs leave out (hours) |
| `make handoff` | The views for chip integration, written from the final design and the sign-off run's extraction into build/handoff, with a manifest (MANIFEST.txt: SHA-256, size and name of each view) |
| `make accept`, `accept-fault` | The chip owner's acceptance checks on the views (LEF against the layout, Liberty against flat timing, two blocks in a top), and each on its planted fault |
| `make flow-final`, `flow-eco` | The flow to GDS (variant base); the timing and electrical ECO on it against sign-off's extraction, as passes that stop when the design is met or gains nothing, at most five (the best pass becomes variant eco, which sign-off reads) |
| `make cases` | Regenerates tests/cases and the RTL tables from the reference model |
| `make flow-place-gp`, `flow-place`, `flow-place-report` | Synthesis to global placement; resizing with setup repair and detailed placement; the placed timing |
| `make layout-picture` | A picture of a database coloured by unit |
| `make metal-eco` | A metal-only change, written as connections (eco/NAME/changes.txt), applied to a routed database as a new flow variant: no cell added, moved or resized, only the touched nets routed again; `metal-eco-check` tries a change file without routing, `metal-eco-spares` lists the free spares nearest to a pin |

The tools come with the machine image: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ihp-sg13g2 platform, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout and the IHP SG13G2
PDK in `$PDK_ROOT`. `build/` holds every result and is not part of the repository.

The block is one flat level, so no timing across levels is needed.

`make handoff` runs after `make signoff` and reruns no stage of the flow. It writes the views that chip integration
reads into build/handoff: the GDS, an abstract LEF, the final netlist, Liberty timing models of func mode and of scan
shift and the sign-off SPEF for the slow and the fast corner, the func and shift constraints as sign-off reads them
at the slow corner, and both logs of the register-file port report. Each timing model is written in an openroad
session of its own with only its corner loaded, because a fast model written beside the slow corner takes the slow
clock-to-output. The models are written from their mode's constraints with the driving cells left out, so no arc
includes a port driver. The arcs hold no derate or clock uncertainty either, and the top applies its own.
`HANDOFF_RESULTS`, `HANDOFF_SLOW_SPEF`, `HANDOFF_FAST_SPEF` and `HANDOFF_PORT_REPORTS` point the target at another
routed result, and a missing input fails it. The abstract's obstructions cover Metal1 to TopMetal1 with an opening at
each pin, and the netlist view holds the antenna diodes that the SPEF loads. The models' output tables are written
from flat timing at each load point, a session for each, and an early model of each corner (`*_early.lib`) gives the
earliest clock-to-output for hold at a top. Those sessions take most of the target's time (12 min 35 s on run 017
with the func models alone, 38 min with the shift models as well on run 019). doc/integration.rst
gives what the chip's top-level owner needs, and `make accept` runs the acceptance checks on the views.

## Own checks

The sign-off command does not trace scan chains, simulate in four states, measure the clock trees at the SRAM
pins, count utilization as the specification does or report the register-file ports, so the project has short
checks of its own (scripts/checks.mk). Each prints its figures, fails on a miss and has a `-fault` target with a
planted fault that must fail. On run 019's final views and SPEF files, `make checks-fault` failed each of them as
it should.

| Target | What it checks | Planted fault | Status |
|---|---|---|---|
| `check-reset-x` | No control output is X or Z after reset, and the scan exit sequence gives no SRAM enable (Icarus, on the RTL as Yosys elaborates it, or on a netlist) | `s_axi_arvalid` left floating | passes on run 023's final netlist: 0 of 600 control samples unknown, no SRAM enable or write at scan exit |
| `check-scan-shift` | A single one and then a random pattern pass through each of the eight chains (Verilator); each chain is as long as the flow stitched it, and together they hold every flip-flop | the scan inputs of chain 3's first two flip-flops swapped, traced through buffers | passes on run 023's final netlist (9,933 flip-flops: seven chains of 1,404 or 1,405 and one of 102; the 165 spare flip-flops are in no chain) |
| `check-clocks` | Insertion and skew at every flop and SRAM clock pin, both clocks, both corners, and the axi_clk tree's mean against the core tree's | a skew limit of 1 ps | passes on run 023's routed database with its sign-off SPEF files: core_clk 2.569 ns and 0.455 ns at slow, 1.080 and 0.183 ns at fast; axi_clk -0.067 ns (slow) and +0.015 ns (fast) from the core mean; the 165 spare flip-flops, whose clocks are tied low, are left out |
| `check-utilization` | Standard cells and macros over the core area, at most 70%; filler cells are left out | a limit of 1% | 62.5% on run 023's routed database |
| `check-spares` | Distance from every register to the nearest free spare cell of each kind, at most 120 um, spares still fixed in place | a limit of 1 um | passes on run 023's routed database: 114.2 um at the farthest (DFF), no spare in use |
| `check-regfile-ports` | Worst path of each of the four read and three write ports of the register file, setup and hold at both corners, with the three worst stages of each path; `make regfile-excerpt` turns the two reports into doc/regfile_ports.rst | a required slack of 10 ns (the excerpt: a cut report) | passes on run 023's routed database: worst setup +0.149 ns (lane 1 write, slow), worst hold +0.104 ns (loader write, fast) |

The timing checks read the parasitics given as `SLOW_SPEF` and `FAST_SPEF`, print how many drivers they leave
unannotated, and fail if a file is missing. Without them the parasitics are estimated from placement. The scan
check runs the kit's cell models in Verilator with their sequential primitives written as always blocks. On the
placed netlist of run 011 it was built and run in 2 min 27 s. `SCAN_SIMULATOR=icarus` runs the unchanged models
in four states.

`make own-checks` runs every check on the final views (6_final.odb and 6_final.v of the eco variant, FINAL_RESULTS) and writes one line per check,
with its verdict and main figures, to build/checks/own/summary.txt. It fails if any check fails. `make signoff`
runs the flow to GDS, the sign-off run (into `SIGNOFF_OUT`) and then the own checks, which read the slow and fast
SPEF files that the sign-off run leaves in that folder, if there are any.

Icarus 13 cannot read the RTL's unpacked-array parameters and assignment patterns, so the RTL case of the
four-state check simulates the Yosys elaboration of the same files; its X handling differs slightly from a
simulation of the source.

## Known weaknesses

- Not run on release 1.2's design (run 023): `make handoff` and `make accept` (release 1.2 has no hand-off views
  yet), DRC density, the kit's extra DRC rules (`make signoff-extra-drc`, about 4 h), and routing, DRC and LVS of a
  top with the block.
- The metal-only ECO stage cannot repair an antenna violation, since a diode would be a new cell. The old tie cell
  of a swapped bit stays, driving a net without a load.
- Release 1.1's clock wiring does not hold the tree builder's double-spacing rule everywhere: reading run 019's
  database back, the detailed router counts 263 places where a clock wire is closer than that rule (Metal1 beside
  the rails, Metal2 beside signal wires), though not closer than the kit's spacing, which sign-off holds these nets
  to. The flow's own routed result (before fill and ECO) reads back with the same 263 (run 020), so the router's
  pin access placed them. The metal-only ECO stage holds such nets to the kit's spacing. Release 1.2's flow gives
  only the root tree's nets, from the port to the gates, a rule with double spacing on Metal3 to Metal5, after
  global routing. Run 021, whose gated trees still carried it, read back with 15 misses on those nets; run 022 read
  back with none, and run 023 read back with none as well (its final database, one iteration of the detailed router on 3 threads).
- Release 1.1 takes an AXI4-Lite access that had no handshake when the master enters reset in the cycle in which
  the slave's ready is high: a write is done with the data left on the bus, and with a core reset under way a
  response follows no access. Release 1.2 takes an access only at its handshake edge, and its gate-level runs
  on both netlists (run 023) include the locked bench's test of it.
- The timing ECO's repair of an SRAM output near its load limit moves the net's gates to the pin; on run 018 that
  cost 0.7 ns of setup and 20 slew misses once rerouted, since its sizing sees no wire on the nets it changes. The
  cause of that load (a register placed at another pin) is fixed, so run 019 needed no repair.
- Supply pins of dont_touch cells are connected by hand in two places, flow/spares.tcl for the spares and
  flow/pdn.tcl for the REVISION tie cells, because global_connect skips dont_touch cells.
- The design is about three times the planned 34,000 cells: each lane forms fifteen products an entry every
  cycle, and the kit has no full-adder cell. The RTL synthesizes to 98,244 cells in run 023 (sign-off's
  count; release 1.1: 100,278 in run 019), under the ceiling of 102,000 that the locked limits allow (1.5 times 68,000), since the track converter
  shares two multipliers over its steps.
- The margins are small: setup +0.042 ns on a solver path, hold +0.053 ns at the fast corner between two lane registers, and the clock edge at the registers 144.6 ps at the typical corner against sign-off's 150 ps (run 023). The flow's routed design missed setup by 0.429 ns, and
  the ECO took three passes to meet it. Its repairs still see no wire on the nets they create: over an
  extraction, OpenROAD's repairs stop on estimated parasitics (EST-0104), so only the next pass's start, on
  sign-off's extraction, judges a repair. In run 023 a buffer added in the second pass read +0.051 ns with its
  wires estimated and -0.014 ns once routed, and the third pass sized the path. The buffering move of OpenROAD's
  setup repair cannot build its trees on the extraction (RSZ-0075), so the ECO puts an sg13g2_buf_8 after each gate
  on a failing path that drives more than 30 fF.
- Antenna repair after the global-route repair gives back up to 0.34 ns on a few endpoints (runs 016 and 017:
  +0.021 ns after repair, -0.321 ns after the diodes and jumpers on the global-route estimate). The routed
  design's extraction then read +0.066 ns.
- The placement estimate of the clock wires puts 0.3 to 0.45 ns more insertion on each path than the extraction,
  which moves slack in the placement and tree repairs by up to 0.1 ns (run 016 record).
- OpenSTA counts antenna diodes as loads, so the ECO's start lists 25 fanout violations in run 023, where sign-off's electrical check counts a diode as capacitance and finds none. The ECO takes
  sign-off's verdict.
- Mutants: on release 1.2 (run 023) 30 of 30 and 19 of 20 are caught, with five more proved equivalent and three set
  aside by sign-off's rule. The survivor is `track_ready` stuck at 0 in the converter gate's enable, which holds that
  gate open in more cycles; the prover did not decide it, and the locked testbench cannot gain a test. Release 1.1
  (runs 017 and 019) caught 29 of 30 and 18 of 20, and its survivors were each shown by reasoning and a targeted test
  to change no output: the solver's pivot load at steps 8 and 15 (the pivot is read only at steps 9 and 16) and the
  AXI write data captured outside a write accept (the bridge reads it only on its start edge).
- Release 1.2's layout copies every clock gate with more than 32 flops (about 330 gates from the RTL's 112), so the
  final netlist holds gates that synthesis does not. Sign-off's equivalence, rtl and gate-level checks pass on that
  netlist (run 023).
- The setup repair's buffering move can build long chains of rebuffer cells while its own timer reads the path as
  nearly met (run 020: 47 cells, -3.37 ns on a fresh timing). The flow removes every chain of six or more after the
  setup repairs at placement and after the tree and sizes again (run 021: 81 cells at its tree stage, 74 in the
  probe with fe3857d), and the repair after
  global routing only sizes. The removal matches the repair's cell names (rebuffer<N>).
- The clock stage's hook recognises the cells that pass the clock (buffers, delay cells, the clock gate) by their
  names, in flow/cts.tcl and in scripts/check_floorplan.tcl.
- The RTL assertions in the result slice and the register file fire before reset when every flop starts at one;
  gate-level runs, which have no assertions, are not affected.
- Sign-off's DRC notes that density was not checked. The kit's extra DRC rules are left out of whole runs
  (`decks.extra_rules = false`), as a release of a design over 10,000 cells does, and run on their own with
  `make signoff-extra-drc` (see the DRC row above).
- ABC's area script turns prefix adders into ripple chains inside large cones, so some stages measure deeper
  after mapping than the RTL structure suggests.
- Earlier runs are not signed off: run 013's final design came from ECO rounds with older scripts, and runs 011
  and 012 read the platform's older copy of the cell Liberty (revision 0.1.3), which timed up to 0.16 ns more
  optimistically. Their records stay in runs/ as history.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `hyacinth_cf_pkg.sv` holds `ENTRIES` |
| tb/ | Self-checking top-level testbench (twelve runs) |
| model/ | Bit-exact reference model, the case generator and the RTL table generator |
| tests/cases/ | Generated test cases; tests/reset_x, tests/scan_shift: benches of the own checks |
| constraints/ | SDC for the `func` and `shift` modes (one file, mode chosen by a variable) |
| flow/ | ORFS configuration and hooks: synthesis, floorplan, macros, pins, power grid, regions, scan, placement repair, clock tree, the ECO on the routed design, and the hand-off views |
| scripts/ | Own checks: floorplan rules, clock trees, utilization, register-file ports, layout picture |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification (plan), interface, integration notes, design review |
| runs/ | Run table and run records |
