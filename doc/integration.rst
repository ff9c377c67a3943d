=================================
Hyacinth-CF integration notes
=================================

Hyacinth-CF is one flat hard block, ``hyacinth_cf``, that the chip places
between the hit router on its west side and the result merger on its east
side. These notes give what the chip's top level needs to place, supply,
clock, constrain and test it. Release 1.2 (run 023) keeps release 1.1's
outline, pins, supply straps, ports, budgets and eight scan chains, and adds clock
gates through the datapath. Its hand-off views have not been written yet, so
the figures of the views, the pins and the acceptance checks come from run 019,
which signed off release 1.1, while the clock, scan chain, power and IR
figures are release 1.2's. Each figure names the run or the command that gave it, so that
it can be replaced when the block is rebuilt. Anything not measured is marked
so.

Views
=====

``make handoff`` writes the views into ``build/handoff`` and lists each one
with its SHA-256 and its size in bytes in ``MANIFEST.txt``. A note that cites
a view should cite that line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - hyacinth_cf.gds
     - Layout
   * - hyacinth_cf.lef
     - Abstract: outline, pins, obstructions
   * - hyacinth_cf.v
     - Netlist, antenna diodes included, fillers, decaps and taps left out
   * - hyacinth_cf_slow.lib, hyacinth_cf_fast.lib
     - Timing models at 1.08 V 125 C and 1.32 V -40 C, func mode, with the
       latest clock-to-output
   * - hyacinth_cf_slow_early.lib, hyacinth_cf_fast_early.lib
     - The same models with the earliest clock-to-output, for hold at a top
       (OpenSTA: ``read_liberty -min``)
   * - hyacinth_cf_shift_slow.lib, hyacinth_cf_shift_fast.lib
     - Timing models of scan shift at both corners, with the latest
       clock-to-output
   * - hyacinth_cf_shift_slow_early.lib, hyacinth_cf_shift_fast_early.lib
     - The same shift models with the earliest clock-to-output
   * - hyacinth_cf_slow.spef, hyacinth_cf_fast.spef
     - Sign-off extraction at both corners
   * - hyacinth_cf_func.sdc, hyacinth_cf_shift.sdc
     - The block's constraints as sign-off reads them at the slow corner
   * - regfile_ports_slow.log, regfile_ports_fast.log
     - Register-file port report, summarized in the document Register-file
       port timing

The views of run 019 were written by ``make handoff`` from its sign-off
SPEF files after its ``make signoff``, and checked with ``make accept``,
described under "Acceptance checks".

Timing models
-------------

Each model is written by OpenSTA in an openroad session of its own, with only
its corner's cell and SRAM views loaded and its mode's constraints read
without their driving cells. The arcs carry no derate or clock uncertainty,
and the output tables come from flat timing of the block at each load point,
as described under "Acceptance checks". The early twin of each model has the
same library name with ``_early`` appended.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Library
     - Mode
     - Conditions
   * - hyacinth_cf_slow, hyacinth_cf_fast
     - func
     - clk at 7.27 ns and axi_clk at 14.54 ns, ``scan_en`` and
       ``test_mode`` at 0
   * - hyacinth_cf_shift_slow, hyacinth_cf_shift_fast
     - shift
     - both clock ports at the 25 MHz tester clock (40 ns), ``scan_en`` and
       ``test_mode`` at 1

A top times scan shift with the shift models in a mode of its own and holds
``scan_en`` and ``test_mode`` at 1 there as well, since neither port has an
arc in these models. The shift models give setup and hold of ``scan_in`` and
of every other input, clock-to-output of ``scan_out`` and of every other
output, and the clock tree arcs. They differ from the func models only at the
resets. ``test_mode`` routes ``rst_n`` and ``axi_rst_n`` straight to the
registers' reset pins, so in shift mode each reset has a setup arc against
both clocks, where in func mode it has one against its own clock. The other
arcs equal the func models' within 0.3 ps, since the period enters none of
them.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Shift model arc, worst (ns)
     - Slow
     - Fast
   * - ``scan_in`` setup
     - 0.107
     - -0.092
   * - ``scan_in`` hold
     - 0.480
     - 0.328
   * - ``scan_out`` clock-to-output at 10 fF, latest
     - 2.395
     - 1.061
   * - ``scan_out`` clock-to-output at 10 fF, earliest (early model)
     - 1.861
     - 0.819
   * - ``rst_n`` setup against clk, against axi_clk
     - 4.935, 1.098
     - 1.685, 0.294
   * - ``axi_rst_n`` setup against axi_clk, against clk
     - 2.381, 0.165
     - 0.785, -0.077

The figures are the flat timing of run 019's hand-off views in shift mode, as
``make accept-liberty`` computes it (the worst over every input slew and
port), which the shift models match within 2.5 ps.

Outline and pins
================

The die is 2,336.16 x 1,470.42 um with its origin at 0 0, and the block is
placed in orientation R0, so that the hit pins face the router. Signal pins are Metal3 rectangles of 0.72 x 0.20 um at the
die edge. They lie on the block's own track grid (0.48 um in x, 0.42 um in y
from the origin), so the top must use the same grid and put the block's origin
on a multiple of 0.48 um in x and 0.42 um in y. With the platform's stock
Metal3 pitch of 0.48 um in y, pin access found no track through any pin.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - Metal3
     - 170
     - hit link, clocks, resets, AXI4-Lite, scan
   * - East
     - Metal3
     - 98
     - result link (``res_valid``, ``res_ready``, ``res_data``)
   * - North, south
     -
     - 0
     -

Pin counts are from ``make accept-lef`` on run 019's views. The ports and
their protocols are in the Hyacinth-CF interface specification.

Obstructions and spacing
------------------------

The LEF obstructs Metal1 to Metal5 and TopMetal1 from y = 10.71 to
1,459.71 um across the whole width, and nothing on TopMetal2. Each pin and
each supply strap has an opening of its own shape grown by its layer's
minimum spacing (0.21 um on Metal3, 1.64 um on TopMetal1), so the top can
reach it. The strips below 10.71 um and above 1,459.71 um hold nothing on any
metal in the GDS, and Metal1 to Metal5 keep at least 0.375 um from the west
and east edges.

Two blocks may therefore abut north to south. The acceptance top places them
20 um apart (rounded up to the 0.42 um grid), which leaves a channel for the
top's supply straps and tie-offs. No halo is needed around the block, because
its own SRAM halos and placement blockages lie inside its outline.

Supply
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Layer
     - Shapes
   * - VDD
     - TopMetal1
     - 38 upright straps, 3.6 um wide, every 60 um from x = 2,273.28 um
       westward, y = 11.12 to 1,459.71 um
   * - VSS
     - TopMetal1
     - 39 upright straps, 3.6 um wide, every 60 um from x = 2,303.28 um
       westward, y = 10.71 to 1,459.30 um

The block has no ring, and TopMetal2 is left to the chip. The chip's TopMetal2
straps join the block by vias on the TopMetal1 pins (a macro grid with only
``add_pdn_connect``).

The static IR drop was computed with the chip's grid assumed, since it is not
drawn yet. The rule below feeds every crossing of a chip strap with a block
strap of the same net, and is written by ``scripts/power_sources.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Assumed TopMetal2 grid
     - Value
   * - Direction
     - east to west
   * - Pitch, each net
     - 100 um
   * - VSS strap offset
     - 50 um above the VDD strap
   * - Feed points
     - 570 on VDD, 546 on VSS
   * - Worst static drop (run 023, sign-off ir)
     - 0.454 mV (0.038%), limit 3%

A coarser chip grid raises the drop roughly in proportion to the distance
between feed points, so a pitch above 100 um needs the analysis repeated with
``TOPMETAL2_PITCH`` set to it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Port
     - Period
     - Relation
   * - core_clk
     - clk
     - 7.27 ns
     - all core logic and the six SRAMs
   * - axi_clk
     - axi_clk
     - 14.54 ns
     - divided from clk on the chip, each rising edge on a rising edge of clk

The two clocks are timed as one synchronous pair, so the chip must deliver
axi_clk from the same source with its edges aligned to clk at the block's
pins. The chip balances the router's and the merger's trees against the
block's insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 38 20 20 22

   * - Figure
     - Slow
     - Fast
     - Source
   * - core_clk insertion at every flop and SRAM pin, worst (ns)
     - 2.569
     - 1.080
     - ``make check-clocks``, run 023
   * - core_clk skew (ns)
     - 0.455
     - 0.183
     - ``make check-clocks``, run 023
   * - axi_clk insertion at every flop, worst (ns)
     - 2.289
     - 1.016
     - ``make check-clocks``, run 023
   * - axi_clk mean less core_clk mean (ns)
     - -0.067
     - +0.015
     - ``make check-clocks``, run 023

The timing models also carry the clock tree's earliest and latest arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``). They count the
registers only and start at the clock pin with a zero transition, while the
own check counts the SRAM and clock-gate pins as well, so the two worst
figures differ. A top that balances its tree to the Liberty arcs will see its
own hold at the block's pins as the models give it. Release 1.2's models
have not been written yet, so the table gives the own check's figures only.

Resets
======

``rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. Each
passes a shift register of its own domain (five stages on clk, three on
axi_clk), so the chip needs no synchronizer. Both clocks must run while either
reset is asserted. ``rst_n`` must stay low for at least five clk cycles and
``axi_rst_n`` for at least three axi_clk cycles, so that every output is low
before the reset is released. The two resets may be released in either order,
and the core leaves reset five clk cycles after ``rst_n`` rises. The wire from
each reset pin to its first stage is bounded by a path delay of 3.6 ns, which
the models give as a setup arc against clk or axi_clk.

Port budgets
============

Each budget is the time outside the block, counted from the block's mean clock
arrival, and the block meets it with the drivers and loads below (the
constraints and the locked limits give the same values).

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 16 14 14

   * - Ports
     - Clock
     - Budget max
     - Input min
     - Driver
     - Load
   * - ``hit_*``
     - core_clk
     - 2.9 ns
     - 0.1 ns
     - sg13g2_buf_2
     - 10 fF
   * - ``res_*``
     - core_clk
     - 3.6 ns
     - 0.1 ns
     - sg13g2_buf_2
     - 20 fF
   * - ``s_axi_*``
     - axi_clk
     - 6.5 ns
     - 0.1 ns
     - sg13g2_buf_2
     - 15 fF
   * - clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``
     - core_clk or axi_clk
     - 3.6 ns
     - 0.1 ns
     - sg13g2_buf_4
     -
   * - ``scan_out``
     - core_clk or axi_clk
     - 3.6 ns
     -
     -
     - 10 fF

Output minimum delays are 0. In shift mode every budget is 20 ns of the
40 ns tester period. The router sits beside the west edge and the merger
across the die, which is why the result link has the longer budget.

Scan
====

Every flop is a scan flop on one of eight chains. Chains 0 to 6 are clocked
by clk and chain 7 by axi_clk, so no chain mixes clocks. In shift mode both
clock ports carry the 25 MHz tester clock, and the shift timing models give
the ports' arcs at that clock (see "Timing models" under "Views").

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Chain
     - Ports
     - Length (run 023, ``make check-scan-shift``)
   * - 0 to 6
     - ``scan_in[0:6]``, ``scan_out[0:6]``
     - 1,404 or 1,405 flops each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 102 flops

``scan_en`` and ``test_mode`` are 0 in functional mode. ``test_mode`` bypasses
both reset shift registers, so the reset ports drive the flops directly, and
holds every SRAM's A_MEN low. To leave shift, the tester asserts both resets,
drops ``scan_en``, gives at least five clk cycles, drops ``test_mode`` and only
then releases the resets. Dropping ``scan_en`` and ``test_mode`` together can
let shifted data enable an SRAM.

SRAMs
=====

The six SRAMs are inside the block and need nothing from the chip. Their BIST
ports are tied inactive in the RTL (A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
A_BIST_REN and A_BIST_CLK at 0, the BIST address and data at 0), and A_DLY is
tied to 1 as the macro's datasheet asks. A memory BIST therefore has to go
through the AXI4-Lite table windows.

Antennas
========

The LEF carries no antenna values. Inside the block every net passed the
router's antenna check and the sign-off antenna check. Wires that the top
attaches to the block's pins are not seen by those checks, so the top should
place an ``sg13g2_antennanp`` diode beside each block input and each gate
that a block output drives, and check its GDS with the stricter antenna deck.
This was not run on a top.

Power
=====

The workload run of the testbench gives the activity. Power from sign-off's
power check on run 023's final design (release 1.2), and release 1.1's on run
019's (run 020 for the traffic window and the slow and fast corners):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Power (mW)
     - Slow
     - Typical
     - Fast
   * - Release 1.2, traffic window (first hit to last result)
     - 31.8
     - 38.9
     - 47.7
   * - Release 1.2, whole workload run
     - 22.3
     - 27.5
     - 33.9
   * - Release 1.1, traffic window
     - 90.0
     - 112.5
     - 139.1
   * - Release 1.1, whole workload run
     - 85.0
     - 106.7
     - 132.0

Over the traffic window at the typical corner, release 1.2 spends 13.3 mW in
the clock tree, 16.4 mW in the flip-flops and 9.2 mW in combinational cells
(release 1.1: 54.7, 50.0 and 7.8 mW), and the SRAMs take under 0.1 mW. The
saving comes from clock gating (the design specification, section "Clock
gating"): each unit's registers are grouped by the phase in which they load,
and each group's gate opens only in the cycles in which its registers would
load a value that is read later. 93.8% of the 9,831 core-domain flops sit
behind a gate, and 16.3% of the clock's edges reach them over the workload. The activity comes from a simulation
without cell delays, so glitch power is left out. A chip budgeting two blocks
should take the traffic window, because the whole run spends two thirds of
its time loading tables with the datapath idle.

Spare cells and the revision register
=====================================

The layout holds 165 clusters of spare cells on a 140 um grid, so that a fix
after the masks are made needs only new metal and via masks. Each cluster has
two NAND2, two NOR2, two inverters, an AND-OR, an XOR2, a MUX2, a buffer, a
scan flip-flop with reset, a clock gate and a tie-high. The 123 clusters in
the register file, the lanes, the solver and the sequencer's area hold a
second set of gates. The design specification, section "Spare cells", gives
the reasons, the names and how a spare flip-flop gets its clock, reset and
scan connection. Every input is tied low by the cluster's own tie-low cells,
no output is connected, and the cells are fixed in place. ``make
check-spares`` gives the distance from every register to a free spare of
each kind on a database, and the number of spares in use.

The REVISION register (AXI4-Lite 0x0024) reads the release and the metal
revision (interface specification, section "Register map"). Each bit comes
from a tie cell of its own, ``u_registers/u_revision.g_bit[B].g_low.u_tie`` or
``.g_high.u_tie``, placed next to the read-mux gate that it feeds. A metal
revision is recorded by moving such a gate input to a spare tie-high or to a
spare tie-low net.

Metal-only changes
==================

A change after the masks are made is written as connections in
``eco/NAME/changes.txt``, one edit a line: ``disconnect INST/PIN`` takes a
pin off its net, ``connect INST/PIN NET`` puts a free pin on a net (a new net
if NET does not exist), and ``reroute NET`` routes a net again. Names are
those of the database. The procedure is:

1. ``make metal-eco-spares METAL_ECO_PIN=INST/PIN`` lists the free spares
   nearest to the pin that changes.
2. Write the change file and the RTL patch (``eco/NAME/rtl.patch``, applied
   to a copy of ``rtl/``), and try the file with ``make metal-eco-check``.
3. ``make metal-eco METAL_ECO_VARIANT=NAME`` applies the edits to the
   released routed database, routes only the touched nets and writes the new
   variant with its GDS and final report. It fails if any cell changed its
   master, place or status, or if a route violation remains.
4. ``make metal-eco-synth`` synthesizes the patched RTL, and sign-off judges
   the variant with its own configuration (``signoff/hyacinth_cf_NAME.toml``:
   a ``[frozen]`` table against the released database, and equiv against the
   new synthesis). A new configuration has no figures in runs/signoff.csv, so
   its first run takes ``--record`` and a second run compares them (the
   rehearsal's comparing run ended in ``SIGNOFF PASS hyacinth_cf_metal1: 31
   passed``).
5. Raise the metal revision in REVISION with the same change, so software
   can tell the two apart.

Only the touched nets are rerouted, and every other wire stays as released,
so a change takes new masks only for the layers that its nets use. Metal
revision 1 changed Metal1 to Metal4 and Via1 to Via3, and sign-off held
Metal5, Via4 and everything above. The clock nets carry the tree builder's
double-spacing rule, which the released wiring misses in places (263 on run
019's design) while it keeps the kit's spacing. The stage holds them to the
kit's spacing while it routes, as sign-off does, since otherwise the router
reroutes the clock trunks, and it gives them their released wires back. The
stage reports antenna violations but cannot repair them, since a diode would
be a new cell.

Acceptance checks
=================

Three checks read the views as a top-level owner would, each from
``make accept``, and each has a ``-fault`` target with a planted fault.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - What it checks
     - Result on run 019's views
   * - ``accept-lef``
     - Size, pin names, directions, layers, sides and shapes against the
       database and the GDS; obstructions over every drawn extent and the
       SRAMs' obstructions except at the pins; supply pins equal to the
       TopMetal1 straps; nothing on TopMetal2
     - passes; 170 west and 98 east Metal3 pins, 38 VDD and 39 VSS straps
   * - ``accept-liberty``
     - Setup, hold and clock-to-output of every port at each corner, in func
       and in shift mode, against flat OpenSTA timing of the netlist with its
       SPEF, within 5 ps
     - passes for all eight models, func and shift; clock-to-output of the
       late and the early models within 2.5 ps of flat timing (slow; 1.2 ps
       fast), setup, hold, reset and clock tree arcs within 0.1 ps
   * - ``accept-pair``
     - Two blocks placed from the LEF in a top between router and merger
       registers, pin access on every block pin, and every model arc timed at
       both corners
     - passes; 536 of 536 block pins connected with access points, 1,052 of
       1,052 arcs timed at each corner

``accept-liberty-fault`` reads the slow func model in place of the shift
one, and the check fails it on the resets' arcs to the other clock's
registers. Every planted fault of ``make accept-fault`` failed as it should
on run 019's views.

The tolerance of 5 ps is a tenth of the 50 ps hold uncertainty. Both sides
use the same cell views and parasitics, so they should agree to the model's
rounding and to the linear interpolation of its load table between 1 and
23.4 fF.

The output tables are written from flat timing of the block, one openroad
session for each load point of the writer's axis and each corner, with the
load set before the parasitics are read. The writer alone read each table at
the capacitance of the whole port net and put that capacitance on the pin,
so a top that adds its own load saw ``res_data[91]``, whose buffer drives
0.29 pF of wire inside the block, 653 ps early at the slow corner. The output
pins now carry no capacitance, since the tables hold the port's own net. The
late model's clock-to-output is up to 69 ps (slow) and 50 ps (fast) later
than the earliest arrival (run 019, ``scan_out[2]``), so a top times hold at
the block's outputs with the early models.

The acceptance top clocks its router and merger registers with ideal clocks,
so its hold figures (worst -0.252 ns at slow and -0.267 ns at fast on run
019's views) show the
block's clock insertion that the chip's tree must balance.
``accept-pair`` checks placement, pin access and that every arc is timed,
not the top's slack.

What was not run
================

* Detailed routing of a top with the block, and DRC and LVS of such a top.
* The stricter antenna deck on a top's GDS.
* DRC density. Sign-off's DRC notes that it was not checked. The kit's main
  deck found nothing on run 023's GDS. Its extra rules found nothing on run
  019's GDS and were not run on run 023's.
* ``make handoff`` and ``make accept`` on release 1.2 (run 023).
