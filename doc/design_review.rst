=========================
Hyacinth-CF design review
=========================

The plan was reviewed against the requirements before any design work, and
each fault below was shown with a concrete failing case. Rows R, E and B come
from that review (ordinary operation, errors and mode changes, budgets).
Rows S come from a second reading of the specification. Rows H come from
the chip owner's acceptance checks of the hand-off views, run on run 013's
views. Rows M come from a reading of release 1.0 as a chip team taking it to
tape-out would read it. Rows P come from the review of the release 1.2 plan
(clock gating through the datapath), made before any work on it against the
requirements and release 1.1 as built. Every row names the
test or run that covers it. Testbench runs are named by their ``+test``
value, and their cases are generated from the reference model. A row whose
check needs a routed design says so.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Rejection ranks hits on each pass's residuals and applies the drop
       from the next pass. So a, b and c come from a fit that still holds
       the hit that the third rejection drops, while chi-square does not.
     - high
     - None in the design, since ranking at the final track needs a fourth
       pass (about 2.5 n + 146 cycles, over budget). The specification
       states which hits and which track each result field covers.
     - testbench ``rejection`` (third rejection drops a hit, checked field
       by field against the model)
   * - R2
     - Lane depth, drain and a sequential LDL\ :sup:`T` solve with two-cycle
       multiplies do not fit a 40-cycle iteration. 24 hits come out at about
       215 cycles against 200.
     - high
     - Pass 1 trails the loader, an iteration gets 42 cycles, and the solver
       has two pipelined multipliers and a table-seeded Newton reciprocal.
       The specification derives the budget, and the schedule is filled in
       from the RTL.
     - testbench ``workload`` (latency margin at least 0 with 1, 2, 3, 16
       and ``ENTRIES`` hits)
   * - R3
     - One rejection read port cannot follow two lane writes per cycle, and
       a read in the write cycle returns the old residual.
     - medium
     - The scan reads entry i no earlier than the cycle its write is
       presented, one entry a cycle, and ends before the solver for every n
       up to 32.
     - testbench ``rejection`` (full register file, worst hit written last)
   * - R4
     - A 14-bit residual holds only 8.2 mm, so a far hit wraps and the wrong
       hit is dropped.
     - medium
     - Residual is 16 bits, signed and saturated. The station code left the
       entry to make room.
     - testbench ``far_residual``
   * - R5
     - A readout of the last candidate (72 reads) outlasts a candidate, so
       under traffic it mixes two candidates.
     - low
     - Readout is served only while stopped, otherwise SLVERR.
     - testbench ``registers`` (readout while running and while stopped)
   * - E1
     - A core reset alone leaves the AXI slave taking transfers that nobody
       answers, and the master hangs.
     - high
     - The AXI side sees the core reset first, holds its ready outputs low
       and answers accesses already taken with SLVERR.
     - testbench ``core_reset`` (AXI write in flight, access in the first
       cycle after release)
   * - E2
     - An AXI reset alone can corrupt a write through the bridge, and a
       stale read completion can answer the next read.
     - high
     - AXI flops feeding the bridge clear synchronously, the bridge has its
       own AXI-reset state and drops old completions, and the slave waits
       for the bridge to be idle.
     - testbench ``axi_reset`` (during a table write and a table read, then
       read-back)
   * - E3
     - With two kept hits the matrix is rank 2, but rounding leaves a third
       pivot of one LSB, and a full-scale update leaves with clean status.
     - medium
     - The solve is skipped with fewer than three kept hits and fails on a
       pivot below 1/64 of its diagonal, both setting fit failure.
       Rejection never leaves fewer than three kept hits.
     - testbench ``few_hits`` (one, two and three hits, two layers, one
       station) and ``dead_tubes``
   * - E4
     - The hit link cannot recover after a core reset mid-candidate or a
       missing last flag, and hits past ``ENTRIES`` wrap the write pointer.
     - medium
     - Every word carries a type, the parser restarts at the next seed a,
       loading stops at ``ENTRIES``, and each case sets a status bit.
     - testbench ``framing`` and ``core_reset``
   * - E5
     - SRAM enables cleared asynchronously can move inside the macro's setup
       and hold window, and a scanned-in write enable can write a row on
       leaving shift.
     - low
     - Enables clear synchronously and are held off in test mode. Leaving
       shift, the test sequence asserts ``rst_n``, drops ``scan_en`` and
       gives five clk cycles before ``test_mode`` falls, because the enable
       flops hold shift data until a capture edge clears them.
     - four-state reset simulation (``make check-reset-x``) with the exit
       sequence; it fails when ``scan_en`` and ``test_mode`` fall together
   * - B1
     - At 54% of the synthesized netlist the core can be narrower than the
       north row of macros, which then does not fit.
     - high
     - Utilization is counted on the scan-replaced netlist, macros stand
       5 um apart, and a core under 1,619.6 um is held at that width with
       the utilization miss listed.
     - CI floorplan check, utilization of the first synthesis
   * - B2
     - A 24-bit multiply-accumulate needs about 7.0 of the 7.05 ns
       available, so solver steps cannot be single-cycle.
     - high
     - As R2. Multiplies over about 16-bit operands take two pipeline
       stages.
     - placed timing at the slow corner, testbench ``workload``
   * - B3
     - Register-file select copies drive more than the kit's fanout limit
       of 8, and the file needs more cells than planned.
     - medium
     - Selects are buffered to at most 8 loads, and the estimate was
       raised.
     - sign-off electrical checks and the register-file port report
       (``make check-regfile-ports``), both still to run on a routed
       design
   * - B4
     - The unit estimates fall below what their widths need without a
       full-adder cell.
     - medium
     - Each unit is now derived from its widths. The first synthesis gave
       about 99,000 cells at 16 entries, so ``ENTRIES`` is 16 and the
       planned size is corrected in the specification.
     - first synthesis cell count by unit, in the run records
   * - S1
     - A core reset during a table write clears the SRAM enables while
       address or data change, so a different word can be written.
     - high
     - Reset assertion is synchronized. The SRAM enables drop first while
       address and data hold, and the core reset follows.
     - testbench ``core_reset`` (table read-back and neighbouring words),
       four-state reset simulation (``make check-reset-x``)
   * - S2
     - An asynchronous core reset can drop an AXI ready output in the middle
       of a handshake.
     - high
     - Reset assertion is synchronized, and the AXI ready outputs fall on
       an axi_clk edge before the core reset.
     - testbench ``core_reset``
   * - S3
     - The z origin of a, b and c on the links was undefined, so model and
       RTL could disagree on every result.
     - medium
     - a, b and c are at z = 0 of the geometry tables, converted to the
       reference plane at the start and back at the end, with the cycles in
       the schedule.
     - testbench ``settings`` (three reference planes), and every
       testbench run compares a, b and c with the model
   * - S4
     - A restart after a missing last flag can mix two candidates.
     - medium
     - The seed a is held, the open candidate finishes with the framing
       bit, and the seed is then taken as the next candidate's first word.
     - testbench ``framing``
   * - S5
     - Writing CUT or ZREF while a candidate runs can change it mid-fit.
     - medium
     - Both are copied when seed a is taken and used for that candidate
       only.
     - testbench ``settings`` (writes in mid-candidate)
   * - H1
     - The abstract LEF, written with its occupied layers bloated,
       obstructed Metal1 to TopMetal1 over the whole block, so all 268
       signal pins and the 77 supply-strap rectangles lay under an
       obstruction and a top router could reach none of them.
     - high
     - Each pin gets an opening in the obstruction, the pin shape grown by
       the layer's minimum spacing.
     - ``make accept-lef`` (and ``accept-lef-fault``)
   * - H2
     - The hand-off netlist left out the 1,719 antenna diodes that the SPEF
       loads, so flat timing from the views was up to 44 ps optimistic on
       hit-link setup at the slow corner.
     - medium
     - The netlist view holds the diodes as ordinary cells.
     - ``make accept-liberty`` (setup and hold agree to 0.0 ps)
   * - H3
     - The Liberty models took each output's table at the capacitance of the
       whole port net, carried that capacitance on the pin and left out the
       wire to the port. A top reading the table at its own load saw
       ``res_data[91]`` (0.29 pF of wire inside the block) 653 ps early at
       the slow corner, and AXI and scan outputs up to 401 and 508 ps early.
     - high
     - The hand-off times the block flat at every point of the model's load
       axis, a session for each point and corner, writes the output tables
       from those arrivals and slews, and leaves no capacitance on the output
       pins.
     - ``make accept-liberty`` (clock-to-output within 1.9 ps at both corners)
   * - H4
     - The models gave only the latest clock-to-output, up to 66 ps later
       than the earliest arrival at the slow corner, so hold at a top was
       optimistic.
     - high
     - An early model of each corner carries the earliest arrivals, for
       ``read_liberty -min`` at a top.
     - ``make accept-liberty`` (early models within 1.9 ps) and
       ``accept-liberty-fault`` (the early model read as the late one fails)
   * - M1
     - Release 1.0 held no spare cells, so any fix after the masks are made
       needed every layer again.
     - high
     - 165 clusters of spare gates, a scan flip-flop, a clock gate and tie
       cells on a 140 um grid, placed fixed before legalization, with a
       second set of gates in the dense units (specification, section
       "Spare cells").
     - run 019: ``make check-spares`` (every register within 115.5 um
       of a free spare of each kind; ``check-spares-fault`` fails at 1 um)
   * - M2
     - The ID register could not tell one release or metal revision from
       another.
     - medium
     - REVISION at 0x0024, with each of its 32 bits from a tie cell of its
       own, kept dont_touch through the floorplan's tie repair.
     - testbench ``registers`` (0x01010000, or ``+revision=HEX``); run 019
       (sign-off grid passes with the ties' supply pins connected)
   * - M3
     - The only ECO stage repaired timing, was never exercised on the
       signed-off run, and had no path for a metal-only change.
     - high
     - ``make metal-eco`` applies a change written as connections, keeps
       every cell and the base layers, and reroutes only the touched nets.
     - the metal revision 1 rehearsal on run 019 (stage at d61c1c2):
       SIGNOFF PASS with 31 checks, frozen 13 of 13, equiv and record
       included, gate-level bench reading 0x01010001
   * - M4
     - Fast-corner hold was +0.012 ns on an SRAM write-data input in run 017,
       although the flow repairs hold to 0.08 ns. Legalization after the
       tree's repair and the SRAM's slew-dependent hold time at routing took
       the margin.
     - medium
     - The SRAM clock pins carry 0.06 ns more hold uncertainty through every
       repair up to global routing, and hold is repaired again after
       legalization.
     - run 018 (SRAM inputs at +0.072 ns on the final extraction); run 019
       (worst fast hold +0.062 ns at sign-off, on a scan path)
   * - M5
     - The hand-off had no timing model of the shift mode, although the chip
       times scan shift through the block.
     - medium
     - Shift-mode Liberty models at both corners beside the functional ones.
     - ``make accept-liberty`` on run 019's views (all eight models within
       2.5 ps of flat timing)
   * - M6
     - The README named a tag ``v1.0`` that the repository does not hold.
     - low
     - The README names each release by its commits.
     - README
   * - M7
     - An SRAM output register was placed 200 um from its pin in run 018, and
       the pin drove 65.73 fF against its 64 fF at the slow corner. The hook
       that moves wrapper registers to their pins followed scan connections,
       so a register whose scan input hangs on an address or bit-mask
       register went to that register's pin.
     - medium
     - The hook moves a register only through its data pins, never its scan
       pins.
     - run 019 (worst SRAM output load 23.22 fF at the slow corner; sign-off
       electrical passes)
   * - M8
     - A metal-only change moved far more than its own nets. In the first
       metal revision 1 rehearsal on run 019 the router also rerouted 162
       untouched nets, mostly clock trunks, so Metal1 to Metal5 and Via1 to
       Via4 all changed. Reading the released wires back, it found 263 places
       where a clock wire stands closer than the tree's double-spacing rule,
       though not closer than the kit's spacing, and rerouted those nets.
     - medium
     - The ECO stage holds untouched nets with that rule to the kit's
       spacing while it routes, as sign-off does, and gives each its released
       wire and rule back when the router left its shapes.
     - the second rehearsal on run 019 (stage at d61c1c2): 4 nets rerouted,
       no other wire moved, frozen 13 of 13 with Metal5 and Via4 held
   * - P1
     - Enables taken from a registered valid alone break bit-exact results.
       An idle lane's gated product registers keep their last products, and
       the accumulator adds both lanes every cycle, so lane 1's stale
       products enter pass 1. Some registers load every cycle on purpose
       (the lanes' track and z reference copies, the solver's shift amounts,
       the converter's inputs, the SRAM enables cleared at reset).
     - high
     - A gate is open in every cycle in which its registers would load a
       value that is read later, zeros included. Each enable is written as
       work, flush, lookahead and reset terms in the specification's Clock
       gating section. The shift amounts stay on the free clock.
     - the locked testbench on RTL (all twelve runs pass at 045b9dd) and on
       both netlists (sign-off gatesim, from the release 1.2 run)
   * - P2
     - The clock-tree hook balanced gate and SRAM pins to a core mean taken
       once and could only add delay. With most flops gated the mean moves
       about 0.25 ns early and skew passes 0.6 ns.
     - high
     - Gates over 32 flops are copied by location before the tree, and the
       buffers that the builder puts below each copy are made sg13g2_buf_4.
       The builder leaves the branches unbalanced, and the hook raises every
       gate, SRAM and register-tree branch to the latest one as built, in
       rounds of whole delay-cell stages and a round of buffer stages.
     - run 020's clock-tree trials (branches up to 3.79 ns as built with
       one gate a group and the builder's balancing, latest flop 2.93 ns with
       copies over 32 flops); run 021 (branches 2.985 to 3.136 ns with the
       buffers below the gates on sg13g2_buf_4); own clock check and sign-off
       hold on the routed release 1.2 design, not yet run
   * - P3
     - Gates squeeze two budgets: 102,000 synthesized cells against 100,278
       in release 1.1, and 55% of the locked core for the starting netlist.
       Gates of 8 flops would need about 1,100 gates.
     - medium
     - Enables are shared by phase, a gate drives a large group through the
       tree below it, and a gate replaces the hold multiplexers of a group
       that already loaded under an enable.
     - sign-off size check and the floorplan check in CI; synthesis count of
       run 020
   * - P4
     - The release does not fit one working session: measuring release 1.1
       needs its routed design, and an empty-build run takes about five
       hours before the hand-off and a second sign-off run.
     - medium
     - Release 1.1 was measured on its kept routed design, and the empty-build
       run of release 1.2 is run on its own.
     - run records 020 and the release 1.2 run
   * - P5
     - A mutant that holds a gate open may survive, and the locked testbench
       cannot gain a test.
     - low
     - Enables are shared per unit, and mutants run on the gated RTL before
       layout. A survivor is answered by sign-off's proof or stands listed.
     - sign-off mutants on the gated RTL
   * - P6
     - A gate's clock pin sees the edge before its flops, so its enable has
       less than a cycle. An enable from a port, a macro output or a long
       compare misses the gate's setup (``hit_valid`` at 2.9 ns, ``res_ready``
       at 3.6 ns, ``solve_start`` from the accumulator's resolve).
     - medium
     - Enables come from flops through a few gate levels. Late enables are
       registered a cycle ahead (the solve clock) or left out, so the input
       slice keeps its hold multiplexer, the egress valid bit and the shift
       amounts stay on the free clock.
     - clock-gating checks in sign-off timing at both corners
   * - P7
     - The released clock wiring misses the tree builder's double-spacing
       rule in 263 places when the router reads it back, every one on
       Metal1 or Metal2 at a cell pin: the router places wire ends at pins
       by the kit's spacing and never held them to the rule.
     - medium
     - The clock nets carry a rule of their own with double spacing on
       Metal3 to Metal5 and the kit's spacing on Metal1 and Metal2.
     - the router's read-back of the release 1.2 design (routing check with
       the rule on the final database)
   * - P8
     - Sign-off's power covered the whole workload run, two thirds of which
       passes before the first hit, with the datapath idle. A gated design
       would read far better there than under traffic.
     - low
     - Sign-off's power window is the workload's traffic window
       (``traffic_start_ns`` to ``traffic_end_ns``).
     - sign-off power of the release 1.2 run; release 1.1 measured over the
       same window (run 020 record)
   * - P9
     - Gating changes what a cycle-exact bench sees inside the block, and a
       bench edited alongside the RTL could follow a bug.
     - low
     - The testbench and its cases are locked from release 1.2 on. REVISION
       is checked through the bench's ``+revision`` plusarg.
     - sign-off lock check; every bench run passes ``+revision=01020000``
