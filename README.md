# Hyacinth-CF

Hyacinth-CF is a three-station muon track circle fitter for a second-stage muon trigger processor, hardened as
one flat block (`hyacinth_cf`) in IHP SG13G2 at 137.5 MHz with six single-port SRAMs. For each road candidate it
loads the hits' tube centres and r-t calibration, then runs three Gauss-Newton iterations of a weighted parabola
fit to the drift circles on two residual lanes and a fixed-point LDL^T solver, dropping the worst hit above a
programmed cut after each pass. Hits arrive on a 32-bit valid/ready link, results leave on a 96-bit link, and
control, tables and diagnostics are on AXI4-Lite.

<img src="runs/r005/layout_placed.png" width="560" alt="Placed design of run 005, coloured by unit">

The block is **not signed off**: it has been taken through placement and the clock tree, not yet through
routing and the sign-off run, and its timing still misses the clock by about 2.3 ns. The figures below come from the runs named in each row; `runs/runs.rst` holds the table
and a record of each run.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 137.5 MHz (7.27 ns), setup at slow 1.08 V 125 C, 5% OCV, 220 ps uncertainty | placed (ideal clocks, placement parasitics): WNS -2.65 ns, TNS -1192 ns, 1,308 failing endpoints; the placement target of -0.36 ns is missed | 005, 79405b1 |
| Hold at slow and fast, 50 ps uncertainty | after the clock tree (propagated clocks, placement parasitics): hold WNS -0.153 ns, setup WNS -2.32 ns, TNS -1358 ns | 007, 79405b1 |
| Hit input delay 2.9 ns, result output delay 3.6 ns, AXI 6.5 ns of 14.54 ns | in the constraints; the early sign-off run accepts them | 002, 94d3b5d |
| Clock insertion at most 2.7 ns, skew at most 0.6 ns | stock tree, placement parasitics: core_clk 2.704 ns (missed by 4 ps) and 0.409 ns skew at slow, 1.446 and 0.338 at fast; the axi_clk tree sits 2.0 ns before the core tree's mean (limit 0.3) | 006, 79405b1 |
| Starting utilization 54% | 54.0% of the placement-start netlist (107,502 cells, 1.54 mm2, plus the SRAMs); core 2,373.12 x 1,481.76 um, die 2,393.28 x 1,504.44 um; 57% after repair | 005, 79405b1 |
| Outline 1.6:1, SRAMs north and south facing the core, pins per edge | met, floorplan check passes | 002, 94d3b5d |
| Static IR drop 3% per rail | not measured | |
| About 34,000 cells as placed | 99,054 cells at the first synthesis (16 entries), 109,136 after the timing retiming, 118,497 instances placed; the planned size is corrected in the specification | 001, 003, 005 |
| Latency at most 2.5 n + 140 cycles | margin 2 cycles at the tightest point (n = 3), since the solver's track update takes two stages | bench workload, 902ab4a |
| Results bit-exact against the model on RTL | all twelve testbench runs pass; coverage 99.65% of lines and 99.62% of branches; mutants 29/30 and 18/20 | bench, adc3a36 |
| Results bit-exact on the netlist | not run yet (gate-level simulation is part of the full sign-off run) | |

## Running it

| Command | What it does |
|---|---|
| `.ci/run` | What CI runs, with a pass/fail count |
| `make ci` | Generated files, the testbench through sign-off (lock, design, bench, coverage, mutants), the four-state reset check, and the flow through global placement with its checks and the early sign-off |
| `make function` | The testbench's twelve runs, coverage and mutants through `signoff` |
| `make checks` / `make checks-fault` | The project's own checks, and each of them on its planted fault |
| `make own-checks` | The own checks on the final views, with a summary |
| `make signoff` | The flow to GDS, the sign-off run and the own checks |
| `make cases` | Regenerates tests/cases and the RTL tables from the reference model |
| `make flow-place-gp`, `flow-place`, `flow-place-report` | Synthesis to global placement; resizing with setup repair and detailed placement; the placed timing |
| `make layout-picture` | A picture of a database coloured by unit |

The tools come with the machine image: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ihp-sg13g2 platform, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout and the IHP SG13G2
PDK in `$PDK_ROOT`. `build/` holds every result and is not part of the repository.

The block is one flat level, so no timing across levels is needed.

## Own checks

The sign-off command does not trace scan chains, simulate in four states, measure the clock trees at the SRAM
pins, count utilization as the specification does or report the register-file ports, so the project has short
checks of its own (scripts/checks.mk). Each prints its figures, fails on a miss and has a `-fault` target with a
planted fault that must fail.

| Target | What it checks | Planted fault | Status |
|---|---|---|---|
| `check-reset-x` | No control output is X or Z after reset, and the scan exit sequence gives no SRAM enable (Icarus, on the RTL as Yosys elaborates it, or on a netlist) | `s_axi_arvalid` left floating | passes on the RTL (in CI) and on the stitched netlist of run 011's placement, where Icarus takes 16 minutes; not yet run on the routed design |
| `check-scan-shift` | A single one and then a random pattern pass through each of the eight chains (Verilator); each chain is as long as the flow stitched it, and together they hold every flip-flop | the scan inputs of chain 3's first two flip-flops swapped, traced through buffers | passes on the stitched netlist of run 011's placement (10,177 flip-flops: seven chains of 1,439 and one of 104); not yet run on the routed design |
| `check-clocks` | Insertion and skew at every flop and SRAM clock pin, both clocks, both corners, and the axi_clk tree's mean against the core tree's | a skew limit of 1 ps | fails on the clock-tree database of run 011 (placement parasitics): core_clk insertion 2.732 ns and skew 0.400 ns at slow, 1.470 and 0.368 ns at fast; the axi_clk tree sits 2.131 ns (slow) and 1.131 ns (fast) before the core tree's mean; not yet run on the routed design; listed in signoff/pending |
| `check-utilization` | Standard cells and macros over the core area, at most 70%; filler cells are left out | a limit of 1% | 56.5% on run 011's placed database after repair (53.7% at global placement); not yet run on the routed design |
| `check-regfile-ports` | Worst path of each of the four read and three write ports of the register file, setup at slow and hold at both corners | a required slack of 10 ns | passes on the clock-tree database of run 011 (placement parasitics): worst setup +0.350 ns (lane 0 write), readout read +0.758 ns and loader write +2.415 ns at slow, worst hold +0.196 ns (loader write, fast); not yet run on the routed design |

The timing checks read the parasitics given as `SLOW_SPEF` and `FAST_SPEF`, print how many drivers they leave
unannotated, and fail if a file is missing. Without them the parasitics are estimated from placement. The scan
check runs the kit's cell models in Verilator with their sequential primitives written as always blocks. On the
placed netlist of run 011 it was built and run in 2 min 27 s. `SCAN_SIMULATOR=icarus` runs the unchanged models
in four states.

`make own-checks` runs every check on the final views (6_final.odb and 6_final.v) and writes one line per check,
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
| flow/ | ORFS configuration and hooks: floorplan, macros, pins, power grid, regions, scan, placement repair, clock tree |
| scripts/ | Own checks: floorplan rules, clock trees, utilization, register-file ports, layout picture |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification (plan), interface, design review |
| runs/ | Run table and run records |
