# Hyacinth-CF

Hyacinth-CF is a three-station muon track circle fitter for a second-stage muon trigger processor, hardened as
one flat block (`hyacinth_cf`) in IHP SG13G2 at 137.5 MHz with six single-port SRAMs. For each road candidate it
loads the hits' tube centres and r-t calibration, then runs three Gauss-Newton iterations of a weighted parabola
fit to the drift circles on two residual lanes and a fixed-point LDL^T solver, dropping the worst hit above a
programmed cut after each pass. Hits arrive on a 32-bit valid/ready link, results leave on a 96-bit link, and
control, tables and diagnostics are on AXI4-Lite.

<img src="runs/r016/layout_routed.png" width="700" alt="Routed design of run 016 before its ECO, coloured by unit, with the key">

The block is **not signed off**. The figures below come from run 013, whose RTL (commit fda6f95) went
through routing to GDS at commit 4356d76, after which five ECO rounds repaired the routed design against the
sign-off extraction (the last two with `flow/eco.tcl` of commit 901e251). The whole sign-off run on the fifth
round's design ended in SIGNOFF OPEN, with every check passing but rtl, and setup at the slow corner met by
+0.045 ns. Since then one lane register lost a duplicate sign bit and synthesis keeps every flip-flop under its
RTL name, so that the rtl check can pair every register (it passes on the new netlist after global placement,
commit b326a08). Run 013's design therefore no longer matches the RTL, and it cannot be rebuilt from one commit.
Run 016 is the `make signoff` from an empty build that is meant to replace it, at commit 70a2a6b, with the
flow's wire estimates and final report correlated to the sign-off extraction, a placement region for each
unit, repair after global routing and the ECO as one stage of passes. Routed with no violation, its own final
report on the final extraction at the sign-off corners' scaling reads setup +0.066 ns, hold +0.012 ns (fast)
and no slew or capacitance miss before any ECO (runs/r016_make_signoff.rst). Its ECO left it unchanged, and
its whole sign-off run passed 29 checks and failed only `record`, because runs/signoff.csv still holds run
013's figures; the own checks all passed. Run 015, the first `make signoff` from an
empty build, missed setup by 0.539 ns and the slew limit on 7 pins, and those misses stand in signoff/pending
until run 016 ends. The sign-off configuration leaves out the kit's extra DRC rules, as a release of a design
over 10,000 cells does, because two of their parts run for hours. Run on their own on run 013's fourth round
(`--only drc`, 3 h 25 min), all of them passed with no violation. The outline is fixed at RTL freeze: core
2,316.00 x 1,447.74 um, die 2,336.16 x 1,470.42 um. Each row names its run and commit, and `runs/runs.rst`
holds the table of runs and a record of each. The text is that of the commit that carries it.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 137.5 MHz (7.27 ns), setup at slow 1.08 V 125 C, 5% OCV, 220 ps uncertainty | routed, extracted (sign-off, PDK Liberty), after the fifth ECO round: met, WNS +0.045 ns (solver multiplier and normal-matrix paths); shift mode +12.144 ns. Run 015 from an empty build, two rounds: -0.539 ns on 59 endpoints | 013 fifth ECO round, 4356d76 and 901e251; 015, d312015 |
| Hold at slow and fast, 50 ps uncertainty | met in both modes at every corner, worst +0.035 ns (fast, func) | 013 fifth ECO round, 4356d76 and 901e251 |
| Hit input delay 2.9 ns, result output delay 3.6 ns, AXI 6.5 ns of 14.54 ns | in the constraints; the sign-off sdc, constrained and clocks checks pass | 013 fifth ECO round, 4356d76 and 901e251 |
| Clock insertion at most 2.7 ns, skew at most 0.6 ns, axi_clk within 0.3 ns of the core mean | routed, fifth ECO round: core_clk 1.909 ns and 0.377 ns at slow, 0.831 and 0.181 ns at fast; axi_clk -0.197 ns (slow) and -0.045 ns (fast) from the core mean | 013 fifth ECO round, 4356d76 and 901e251 |
| Starting utilization 54% | 54.0% of the frozen netlist (99,336 cells, 1.449 mm2, plus 0.361 mm2 of SRAMs); 61.2% routed | 013, 4356d76; 013 fifth ECO round, 4356d76 and 901e251 |
| Outline 1.6:1, SRAMs north and south facing the core, pins per edge | met; the floorplan check passes in CI | 013, 4356d76 |
| Static IR drop 3% per rail | static, fed at the crossings of an assumed 100 um TopMetal2 grid (570 VDD and 546 VSS points): worst 0.853 mV on VDD (0.071%) and 0.632 mV on VSS (0.053%); sign-off ir passes | 013 fifth ECO round, 4356d76 and 901e251 |
| Register-file ports (worst routed path at both corners) | fifth ECO round: every port meets setup at slow (reads: lane 0 +2.728, lane 1 +3.064, rejection +3.748, readout +0.491 ns; writes: loader +2.558, lane 0 +0.128, lane 1 +0.142 ns) and hold at both corners (worst +0.097 ns, loader write, fast) | 013 fifth ECO round, 4356d76 and 901e251 |
| Slew, capacitance and fanout limits | sign-off electrical passes at every corner in both modes. Run 015 from an empty build, two rounds: 7 pins over the slew limit, worst 1.600 ns | 013 fifth ECO round, 4356d76 and 901e251; 015, d312015 |
| Routing, antennas, DRC, LVS | router and sign-off routing and antenna checks clean; LVS passes (11 of 11); the kit's main DRC deck finds nothing (590 rules). The extra rules are left out of whole runs; run on their own on the fourth round's GDS they passed with no violation (front-end part 2 h 29 min, latch-up part 3 h 17 min) | 013 fifth ECO round, 4356d76 and 901e251; 013 fourth round |
| About 34,000 cells as placed | 94,122 logic cells synthesized (100,317 with buffers and ties), 117,094 instances routed; the planned size is corrected in the specification | 012, fda6f95; 013 |
| Latency at most 2.5 n + 140 cycles | margin 2 cycles at the tightest point (n = 3), since the solver's track update takes two stages | bench workload, 902ab4a |
| Results bit-exact against the model on RTL | all twelve testbench runs pass; coverage 99.65% of lines and 99.62% of branches; mutants 29/30 and 18/20 | bench, adc3a36 |
| Results bit-exact on the netlist | all 24 testbench runs pass on run 013's synthesized and final netlists after each ECO round, and equiv passes | 013, 7874f9f to 901e251 |

## Running it

| Command | What it does |
|---|---|
| `.ci/run` | What CI runs, with a pass/fail count |
| `make ci` | Generated files, the testbench through sign-off (lock, design, bench, coverage, mutants), the four-state reset check, and the flow through global placement with its checks and the early sign-off |
| `make function` | The testbench's twelve runs, coverage and mutants through `signoff` |
| `make checks` / `make checks-fault` | The project's own checks, and each of them on its planted fault |
| `make own-checks` | The own checks on the final views, with a summary |
| `make signoff` | The flow to GDS, the ECO on the routed design, the sign-off run and the own checks |
| `make handoff` | The views for chip integration, written from the final design and the sign-off run's extraction into build/handoff, with a manifest (MANIFEST.txt: SHA-256, size and name of each view) |
| `make accept`, `accept-fault` | The chip owner's acceptance checks on the views (LEF against the layout, Liberty against flat timing, two blocks in a top), and each on its planted fault |
| `make flow-final`, `flow-eco` | The flow to GDS (variant base); the timing and electrical ECO on it against sign-off's extraction, as passes that stop when the design is met or gains nothing, at most five (the best pass becomes variant eco, which sign-off reads) |
| `make cases` | Regenerates tests/cases and the RTL tables from the reference model |
| `make flow-place-gp`, `flow-place`, `flow-place-report` | Synthesis to global placement; resizing with setup repair and detailed placement; the placed timing |
| `make layout-picture` | A picture of a database coloured by unit |

The tools come with the machine image: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ihp-sg13g2 platform, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout and the IHP SG13G2
PDK in `$PDK_ROOT`. `build/` holds every result and is not part of the repository.

The block is one flat level, so no timing across levels is needed.

`make handoff` runs after `make signoff` and reruns no stage of the flow. It writes the views that chip
integration reads into build/handoff: the GDS, an abstract LEF, the final netlist, a Liberty timing model and the
sign-off SPEF for the slow and the fast corner, the func and shift constraints as sign-off reads them at the slow
corner, and both logs of the register-file port report. Each timing model is written in an openroad session of its
own with only its corner loaded, because a fast model written beside the slow corner takes the slow clock-to-output.
The models are written from the func constraints with their driving cells left out, so no arc includes a port
driver. The arcs hold no derate or clock uncertainty either, and the top applies its own. `HANDOFF_RESULTS`,
`HANDOFF_SLOW_SPEF`, `HANDOFF_FAST_SPEF` and `HANDOFF_PORT_REPORTS` point the target at another routed result, and
a missing input fails it. The abstract's obstructions cover Metal1 to TopMetal1 with an opening at each pin, and the
netlist view holds the antenna diodes that the SPEF loads. The models' output tables are written from flat timing
at each load point, a session for each, and an early model of each corner (`*_early.lib`) gives the earliest
clock-to-output for hold at a top. This takes `make handoff` from 6 to 27 minutes. doc/integration.rst gives what the chip's top-level
owner needs, and `make accept` runs the acceptance checks on the views.

## Own checks

The sign-off command does not trace scan chains, simulate in four states, measure the clock trees at the SRAM
pins, count utilization as the specification does or report the register-file ports, so the project has short
checks of its own (scripts/checks.mk). Each prints its figures, fails on a miss and has a `-fault` target with a
planted fault that must fail.

| Target | What it checks | Planted fault | Status |
|---|---|---|---|
| `check-reset-x` | No control output is X or Z after reset, and the scan exit sequence gives no SRAM enable (Icarus, on the RTL as Yosys elaborates it, or on a netlist) | `s_axi_arvalid` left floating | passes on run 013's final netlist after the fifth ECO round: 0 of 600 control samples unknown, no SRAM enable or write at scan exit |
| `check-scan-shift` | A single one and then a random pattern pass through each of the eight chains (Verilator); each chain is as long as the flow stitched it, and together they hold every flip-flop | the scan inputs of chain 3's first two flip-flops swapped, traced through buffers | passes on run 013's final netlist after the fifth round (9,868 flip-flops: seven chains of 1,394 or 1,395 and one of 104) |
| `check-clocks` | Insertion and skew at every flop and SRAM clock pin, both clocks, both corners, and the axi_clk tree's mean against the core tree's | a skew limit of 1 ps | passes on run 013's routed database after the fifth round, with its sign-off SPEF files: core_clk 1.909 ns and 0.377 ns at slow, 0.831 and 0.181 ns at fast; axi_clk -0.197 ns (slow) and -0.045 ns (fast) from the core mean |
| `check-utilization` | Standard cells and macros over the core area, at most 70%; filler cells are left out | a limit of 1% | 61.2% on run 013's routed database after the fifth round |
| `check-regfile-ports` | Worst path of each of the four read and three write ports of the register file, setup and hold at both corners, with the three worst stages of each path; `make regfile-excerpt` turns the two reports into doc/regfile_ports.rst | a required slack of 10 ns (the excerpt: a cut report) | passes on run 013's routed database after the fifth round: worst setup +0.128 ns (lane 0 write, slow), readout read +0.491 ns, worst hold +0.097 ns (loader write, fast) |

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

- The design is about three times the planned 34,000 cells: each lane forms fifteen products an entry every
  cycle, and the kit has no full-adder cell. The synthesized logic is 97,162 cells (103,491 with buffers and
  ties, 9,869 registers) in run 010 at commit d70665d, under the ceiling of 102,000 that the locked limits allow
  (1.5 times 68,000), since the track converter shares two multipliers over its steps. The frozen RTL of
  run 012 synthesizes to 94,122 logic cells (100,317 with buffers and ties) and 9,876 registers.
- Mutants: 29 of 30 and 18 of 20 caught at commit adc3a36. Three survivors remain, each shown by
  reasoning and a targeted test to change no output: the solver's pivot load at steps 8 and 15 (two draws; the
  pivot is read only at steps 9 and 16, which follow those steps in the one-hot step flags) and the AXI write
  data captured outside a write accept (the bridge reads it only on its start edge).
- The RTL assertions in the result slice and the register file fire before reset when every flop starts at one;
  gate-level runs, which have no assertions, are not affected.
- Setup at the slow corner passes on run 013's fifth ECO round with +0.045 ns. Run 015, built with the flow of
  that time from an empty build, missed by 0.539 ns after two rounds, from the rejection unit's kept count to
  register-file selects, and left 7 pins over the slew limit. The ECO is now one stage of passes that keeps the
  best, but its repairs still see no wire on the nets they create: over an extraction, OpenROAD's repairs stop on
  estimated parasitics (EST-0104). Only the next pass's start, on sign-off's extraction, judges a repair. On run
  015's second round one pass took setup from -0.539 to -0.376 ns by sizing, and its buffering fallback stopped
  with RSZ-0074.
- Run 013's final design cannot be rebuilt bit for bit from one commit, since its first three ECO rounds ran
  with older scripts. Its fourth and fifth rounds ran with the current `flow/eco.tcl`.
- The kit's extra DRC rules are left out of whole sign-off runs (`decks.extra_rules = false`), as a release of a
  design over 10,000 cells does. They run flat on one thread, and their front-end part (extra0) and latch-up part
  (extra4) did not end within two and a half hours on run 013's second and third rounds. Run on their own on
  the fourth round's GDS, every part passed with no violation (extra0 in 2 h 29 min, extra4 in 3 h 17 min). The
  fifth round, which resized two cells, has not had them.
- The clock tree script of run 013 gave 28 split buffers the names of nets. The script is fixed for later
  runs, and the ECO renames such nets, so run 013's final netlist is readable.
- Sign-off read the platform's copy of the cell Liberty (revision 0.1.3) until commit 2061410. Its input pins
  have a single capacitance where the PDK's (0.1.4) give a range, and it timed run 013's first ECO round up to
  0.16 ns more optimistically. Runs 011 and 012 read the platform's copy in the flow too.
- The sign-off rtl check failed on run 013's netlist, where synthesis had merged equal registers, recoded the
  control registers' state and dropped a duplicate sign bit of each lane's `y_offset_4`. The RTL now has one
  sign bit there, and the synthesis hook keeps every flip-flop and state encoding. On the netlist after global
  placement at commit b326a08, rtl passes (139 of 139 outputs, 9,971 of 9,971 next states and 1,116 of 1,116 SRAM
  inputs proved) and so does equiv, for 0.23% more cell area. On run 016's routed design before its ECO, rtl
  passes too, so its row has left signoff/pending.
- ABC's area script turns prefix adders into ripple chains inside large cones, so some stages measure deeper
  after mapping than the RTL structure suggests.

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
