================================
Hyacinth-CF design specification
================================

Design
======

Hyacinth-CF fits one muon track candidate at a time in the bending plane of a
three-station drift-tube chamber. The track is the parabola
y = a + b z + c z\ :sup:`2`, and the block refines the first-stage road (the
seeds a, b and c) against the drift circles of the candidate's hits. It is one
flat hard block, ``hyacinth_cf``, in IHP SG13G2 with the kit's standard cells
and six single-port SRAMs, clocked at 137.5 MHz.

A candidate arrives on the hit link as three seed words and then one word per
hit. The hit ingress parses the words, and for each hit the loader reads the
tube's center (y, z) and flags from its station's geometry SRAM and the
calibration of its drift-time bin from the station's r-t SRAM. The loader
interpolates the drift radius and writes one entry of the hit register file.

The fit then runs three iterations. In each one the two residual lanes
evaluate the current track at each entry, write its residual back
and send their products to the normal-matrix accumulator. The solver factors
the 3 x 3 normal matrix (LDL\ :sup:`T`) and applies one Gauss-Newton update to
the track. At the same time the rejection unit scans the new residuals, sums
chi-square and drops the worst hit if it lies above the programmed cut. After
the third iteration the track is converted back to z = 0 and the result (a,
b, c, chi-square, hits kept and four status bits) leaves on the result link.
Only then does the hit link take the next candidate, so exactly one candidate
is in flight.

The AXI4-Lite port reaches the control registers, the six tables and a
readout of the register file. All registers live in the core clock domain.
The AXI clock domain holds only the protocol engine, and a bridge carries each
access into the core domain. Ports, registers and their rules are given in the
Hyacinth-CF interface specification.

The arithmetic is fixed to the bit. The reference model
(``model/hyacinth_cf_model.py``) computes each value below as an integer of
the stated width, and the RTL must produce the same integer at each step.
The model's functions are named where they apply.

Formats
=======

Coordinates are in units of 10 um and the track's offset in units of
0.625 um (10 um / 16). All signed quantities are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Quantity
     - Bits
     - Type
     - Unit and meaning
   * - y, z (tube center)
     - 20
     - signed
     - 10 um
   * - tube flags
     - 8
     - unsigned
     - flags[0] = 1 when the tube is enabled, other bits unused
   * - drift time
     - 10
     - unsigned
     - 0.78125 ns. Bits [9:2] are the r-t bin (3.125 ns) and bits [1:0] the
       fraction within it.
   * - r0, radius
     - 14
     - unsigned
     - 1 um
   * - r-t slope
     - 10
     - unsigned
     - 1 um per bin
   * - weight
     - 8
     - unsigned
     - 2\ :sup:`20` / sigma\ :sup:`2` with sigma in um (sigma = 100 um
       gives 105)
   * - a, offset A
     - 24
     - signed
     - 0.625 um
   * - b, slope B
     - 24
     - signed
     - dy/dz, LSB 2\ :sup:`-21`
   * - c, curvature C
     - 20
     - signed
     - y = c 2\ :sup:`-40` z\ :sup:`2` with y and z in 10 um
   * - z_ref (ZREF)
     - 20
     - signed
     - 10 um
   * - residual
     - 16
     - signed
     - 1 um, saturated
   * - cut, weighted residual
     - 22
     - unsigned
     - 1/16 of one (residual / sigma)\ :sup:`2`
   * - chi-square
     - 18
     - unsigned
     - 1/16, saturated
   * - hits kept
     - 6
     - unsigned
     - count

The track on the links (a, b, c) is given at z = 0 of the geometry tables.
Inside the fitter the same three formats (A, B, C) describe the track at the
reference plane z_ref, so that the distances the lanes multiply are short.

The geometry SRAM word is {flags[7:0], z[19:0], y[19:0]} (48 bits). The r-t
SRAM word is {weight[7:0], slope[9:0], r0[13:0]} (32 bits). A register-file
entry has 80 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Written by
   * - y
     - [19:0]
     - loader
   * - z
     - [39:20]
     - loader
   * - radius
     - [53:40]
     - loader
   * - weight
     - [61:54]
     - loader
   * - tube flag
     - [62]
     - loader
   * - residual
     - [78:63]
     - loader (zero), then either lane
   * - sign
     - [79]
     - loader (zero), then either lane. 1 when the tube center lies below
       the track.

The station code is not kept in the entry, because nothing after the loader
needs it. A residual can reach the full tube radius (about 16.4 mm), so the
residual field is 16 bits and saturates.

Fit arithmetic
==============

Rounding and saturation
-----------------------

Two operators appear in the formulas below.

``rna(x, k)`` divides x by 2\ :sup:`k` and rounds to nearest, ties away from
zero. For k <= 0 it is a left shift by -k. For example rna(5, 1) = 3,
rna(-5, 1) = -3 and rna(-4, 1) = -2. In hardware this is (x + 2\ :sup:`k-1`)
>> k on the magnitude, with the sign put back.

``satN(x)`` clamps x to the range of an N-bit signed number. ``satuN(x)``
clamps to 0 .. 2\ :sup:`N` - 1.

Any value the formulas do not saturate is carried at a width where it cannot
wrap, and the tables give that width. Widths marked "u" are unsigned.

Loading
-------

For a hit with station s, tube index t and drift time d, the loader reads
geometry word t and r-t word d[9:2] of station s. The entry gets y, z, the
weight, the tube flag flags[0] and the radius

   radius = min(16383, r0 + ((slope x d[1:0] + 2) >> 2))

which needs 15 bits before the clamp. Residual and sign are written as zero.
This is ``load_entry()`` in the model.

Reference plane
---------------

At the start of a candidate the seeds are moved to z_ref
(``seeds_to_reference()``), and after the third update the track is moved
back to z = 0 (``reference_to_origin()``). With
zsq = rna(z_ref\ :sup:`2`, 16) (23u):

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Value
     - Formula
     - Width before saturation
   * - B
     - sat24(b + rna(c z_ref, 18))
     - 25
   * - A
     - sat24(a + rna(b z_ref, 17) + rna(c zsq, 20))
     - 27
   * - C
     - c
     -
   * - b (result)
     - sat24(B - rna(C z_ref, 18))
     - 25
   * - a (result)
     - sat24(A - rna(B z_ref, 17) + rna(C zsq, 20))
     - 27
   * - c (result)
     - C
     -

The two conversions are not exact inverses. A candidate that is never
updated returns its seeds moved to z_ref and back, which can differ from the
seeds by rounding.

Residual lane
-------------

Each lane evaluates one entry per cycle at the track (A, B, C). This is
``lane()`` in the model.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Value
     - Formula
     - Width
   * - dz
     - sat20(z - z_ref)
     - 20 (21 before)
   * - half_bend
     - rna(C dz, 19)
     - 21
   * - mid_slope
     - sat24(B + half_bend)
     - 24 (25 before)
   * - local_slope
     - sat24(mid_slope + half_bend)
     - 24 (25 before)
   * - predicted
     - A + rna(mid_slope dz, 17)
     - 27
   * - dy
     - sat21(16 y - predicted)
     - 21 (27 before)
   * - index
     - min(127, \|local_slope\| >> 16)
     - 7u
   * - kcos, cos2
     - slope table at index
     - 10u, 9u
   * - distance
     - rna(dy kcos, 10)
     - 21
   * - sign
     - 1 when distance < 0
     - 1
   * - residual
     - sat16(\|distance\| - radius)
     - 16 (21 before)
   * - r
     - residual, negated when sign = 1
     - 17
   * - u
     - sat12(rna(dz, 8))
     - 12
   * - u2
     - rna(u u, 10)
     - 13u
   * - P0 = g
     - weight cos2
     - 17u
   * - P1
     - rna(g u, 10)
     - 19
   * - P2
     - rna(g u2, 10)
     - 19u
   * - P3
     - rna(P1 u2, 10)
     - 21
   * - P4
     - rna(P2 u2, 10)
     - 21u
   * - v0
     - weight kcos
     - 18u
   * - v1
     - rna(v0 u, 10)
     - 20
   * - v2
     - rna(v0 u2, 10)
     - 20u
   * - Q0
     - rna(r v0, 10)
     - 24
   * - Q1
     - rna(r v1, 10)
     - 25
   * - Q2
     - rna(r v2, 10)
     - 26

The slope table holds kcos = 640 cos(theta) and cos2 = 400 cos\ :sup:`2`\
(theta) at tan(theta) = (2i + 1)/64 for index i, each rounded to the nearest
integer, for \|tan(theta)\| up to 4. Both are generated from the model, and
the RTL instantiates the generated module without editing it. The distance
from the parabola to the tube center is the vertical offset dy times
cos(theta), so ``distance`` is in um. With the Jacobian row of a hit equal to
a scale factor times (1, u, u\ :sup:`2`), the normal matrix has only five
distinct sums.

Each entry gets its residual and sign written back in each pass, kept or not.
The products of an entry that is not kept are zero.

Accumulation
------------

The accumulator sums the products of the kept entries of one pass:
S0 .. S4 from P0 .. P4 (28 bits signed each) and T0 .. T2 from Q0 .. Q2
(32 bits signed each). At 32 entries S4 stays below 2\ :sup:`26` and every
T sum below 2\ :sup:`30` in magnitude, so the sums cannot wrap.

Solve and update
----------------

This is ``ldlt_solve()`` and the update in ``fit()``. First both sides are
brought to block floating point. With kN = bitlength(max(\|S0\|, \|S2\|,
\|S4\|)) - 15, each si = sat17(rna(Si, kN)), where a negative kN is a left
shift. The right-hand side gets a separate kT from the largest of \|T0\|,
\|T1\|, \|T2\|, and each ti = sat17(rna(Ti, kT)). Scaling small sums up as
well as down keeps about 15 significant bits in every operand, which the
folded Schur products need: with a one-way shift, a rank-1 matrix of small
sums (S = 1, 1, 1, 1, 1) rounded its products to zero and passed both pivot
tests.

The reciprocal of a positive value v returns a mantissa r and an exponent e
with 1/v close to r 2\ :sup:`-(15+e)`. It takes e = bitlength(v) - 1 and
normalizes v to a mantissa m in [2\ :sup:`15`, 2\ :sup:`16`) (a left shift,
or rna for a right shift, and if that rounds up to 2\ :sup:`16` then
m = 2\ :sup:`15` and e grows by one). The seed table gives
seed = round(2\ :sup:`30` / c) to the nearest integer, where
c = 2\ :sup:`15` + 256 m[14:8] + 128 (15u). One
Newton-Raphson step follows: error = 2\ :sup:`31` - m seed (31u),
correction = rna(error, 15) (16u) and r = rna(seed correction, 15) (16u,
2\ :sup:`14` to 2\ :sup:`15`).

.. list-table::
   :header-rows: 1
   :widths: 24 54 22

   * - Value
     - Formula
     - Width
   * - (stop)
     - fail when s0 < 1
     -
   * - r0, e0
     - reciprocal of s0
     - 16u, 5u
   * - c11, c12, c22
     - rna(s1 s1, 15), rna(s1 s2, 15), rna(s2 s2, 15)
     - 19
   * - c1t, c2t
     - rna(s1 t0, 15), rna(s2 t0, 15)
     - 19
   * - l10, l20
     - sat18(rna(s1 r0, e0 + 1)), sat18(rna(s2 r0, e0 + 1))
     - 18 (32 before)
   * - z0
     - sat24(rna(t0 r0, e0 + 3))
     - 24 (32 before)
   * - d1, e12, f22
     - sat18(s2 - rna(c11 r0, e0)), sat18(s3 - rna(c12 r0, e0)),
       sat18(s4 - rna(c22 r0, e0))
     - 18 (34 before)
   * - y1, y2a
     - sat18(t1 - rna(c1t r0, e0)), sat18(t2 - rna(c2t r0, e0))
     - 18 (34 before)
   * - (stop)
     - fail when d1 < 1 or 64 d1 < s2
     -
   * - r1, e1
     - reciprocal of d1
     - 16u, 5u
   * - cee, cey
     - rna(e12 e12, 15), rna(e12 y1, 15)
     - 21
   * - l21
     - sat18(rna(e12 r1, e1 + 1))
     - 18 (33 before)
   * - z1
     - sat24(rna(y1 r1, e1 + 3))
     - 24 (33 before)
   * - d2, y2
     - sat18(f22 - rna(cee r1, e1)), sat18(y2a - rna(cey r1, e1))
     - 18 (36 before)
   * - (stop)
     - fail when d2 < 1 or 64 d2 < s4
     -
   * - r2, e2
     - reciprocal of d2
     - 16u, 5u
   * - x2
     - sat24(rna(y2 r2, e2 + 3))
     - 24 (33 before)
   * - x1
     - sat24(z1 - rna(l21 x2, 14))
     - 24 (28 before)
   * - x0
     - sat24(z0 - rna(l10 x1, 14) - rna(l20 x2, 14))
     - 24 (29 before)
   * - delta A, B, C
     - sat32(rna(x0, 2 + kN - kT)), sat32(rna(x1, 3 + kN - kT)),
       sat32(rna(x2, 2 + kN - kT))
     - 32
   * - new track
     - sat24(A + delta A), sat24(B + delta B), sat20(C + delta C)
     - 24, 24, 20

Note that z0 and z1 here are forward-substitution values and have nothing to
do with z_ref. The shift 2 + kN - kT can be negative, in which case rna
shifts left before the saturation.

The pivot test is the fit-failure rule for a matrix that is nearly rank
deficient. With two kept hits, or hits on two layers only, rounding can leave
a small positive pivot, and the update would then be a full-scale jump. So a
pivot below 1/64 of its diagonal element stops the solve. A failed solve
leaves the track unchanged and sets the fit-failure bit of the result.

Rejection
---------

For each kept entry the rejection unit forms the weighted residual

   x = min(2\ :sup:`22` - 1, rna(weight residual\ :sup:`2`, 16))

(38u before the clamp) and sums chi-square over the kept entries (27u at
32 entries). It also finds the largest x and its entry, taking the first in
entry order on a tie. After the last entry, if more than three entries are
kept and the largest x is above the cut (strictly), that entry is cleared
from the kept mask and its x is subtracted from chi-square. At most one hit
is dropped per iteration, and the rejection never leaves fewer than three
kept hits. At the reset value of the cut (2\ :sup:`22` - 1) no hit is ever
dropped.

For example, with sigma = 100 um (weight 105) and a residual of 400 um,
x = rna(105 x 160000, 16) = 256, which is chi-square 16. A cut of 144
(chi-square 9) drops that hit.

Iterations and result
=====================

The kept mask starts as the tube flags of the loaded entries. A hit that
was dropped, or whose tube is disabled, stays in the register file and keeps
its entry number, but adds nothing to the sums. Iteration k (k = 1, 2, 3)
runs in this order:

1. Pass k evaluates the track of update k - 1 (update 0 is the seed track)
   at each loaded entry, writes the residuals and signs back, and sums the
   products of the entries kept so far.
2. If at least three entries are kept, the solver runs. Otherwise it is
   skipped. A skipped or failed solve leaves the track as it was and sets the
   fit-failure bit.
3. Update k replaces the track when the solve succeeded.
4. Rejection k scans the residuals of pass k, forms chi-square over the
   entries kept so far, and may drop one of them. The count that gates
   steps 2 and 4 is the count before rejection k. The drop takes effect from
   pass k + 1.

There is no fourth pass. The result fields therefore cover different things:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Covers
   * - a, b, c
     - The track after update 3, moved to z = 0. Update 3 still includes any
       hit that rejection 3 drops.
   * - chi-square
     - The hits kept after rejection 3, with the residuals of pass 3 (the
       track of update 2). Saturated to 18 bits.
   * - hits kept
     - The number of hits kept after rejection 3.
   * - fit failure
     - Set when any of the three solves failed or was skipped.
   * - overflow, invalid station, framing
     - Set by the hit ingress for this candidate.

For example, take ten hits where rejection 1 drops hit 4 and rejection 3
drops hit 7. Pass 1 sums all ten, and passes 2 and 3 sum nine. The reported
track comes from update 3, which used hit 7. Chi-square is the sum over the
eight remaining hits of their pass-3 weighted residuals, and hits kept is 8.
Ranking the hits at the final track instead would need a fourth pass, which
does not fit the latency budget.

Candidate framing
=================

The ingress parser waits for a first seed word, then expects seed b and seed
c, then loads hits until a hit with the last flag. After a candidate ends it
takes no word until the candidate's result has been accepted on the result
link. Each word carries its type, which lets the parser find the start
of the next candidate. Hits with station code 3 and hits past ``ENTRIES``
are dropped, and a missing last flag or an out-of-order seed ends or discards
a candidate. Each of these sets a status bit, and the port-level rules are
given in the Hyacinth-CF interface specification, section "Framing".

The cut and z_ref are copied into working registers when the parser takes
seed a, and the candidate uses those copies throughout. A write of CUT or
ZREF while a candidate is in flight therefore takes effect from the next
candidate.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Unit
     - Instance
     - Function
   * - Hit ingress
     - u_ingress
     - Input slice, word parser, framing status, working copies of cut and
       z_ref
   * - Loader
     - u_loader
     - SRAM reads, station select, radius interpolation, register-file write
       port 0
   * - Table memories
     - u_tables
     - Six SRAM wrappers (u_geometry_0..2, u_rt_0..2), loader or bus access
   * - Hit register file
     - u_register_file
     - ``ENTRIES`` x 80-bit flops, 4 read ports, 3 write ports
   * - Residual lanes
     - u_lane_0, u_lane_1
     - Prediction, residual and sign, products
   * - Normal-matrix accumulator
     - u_accumulator
     - Carry-save sums of both lanes' products
   * - Solver
     - u_solver
     - LDL\ :sup:`T` solve and track update
   * - Track converter
     - u_converter
     - Seeds to z_ref, track to z = 0
   * - Rejection unit
     - u_rejection
     - Kept mask, weighted residuals, chi-square, drop
   * - Sequencer
     - u_sequencer
     - Iteration control, result assembly
   * - Result egress
     - u_egress
     - Output slice
   * - AXI4-Lite slave
     - u_axi_slave
     - Protocol engine (AXI domain)
   * - Bridge and registers
     - u_bridge, u_registers
     - Access into the core domain, control and status registers
   * - Reset control
     - u_core_reset, u_axi_reset
     - Reset shift registers of both domains

``ENTRIES`` is set in the package ``hyacinth_cf_pkg`` (planned 24, accepted
16 to 32) and is 16. The first synthesis of the full RTL gave about 83,000
cells at 24 entries, far above the planned 34,000, and an entry costs about
330 cells, so the low end of the range comes nearest the planned size (see
Sizes). Index and count widths (5 and 6 bits) cover the whole range, so no
port width changes with it.

The register file is the central resource. Each read port has a separate
registered one-hot select, replicated per field group, and in the cycle after
the index is registered its data is an AND-OR of the selected entry, which
the reader captures in its operand register. A read therefore returns the
value written at or before the edge that registers the select. Ports 0 and 1
(the lanes) read y to tube flag, port 2 (rejection) reads weight to sign and
port 3 (readout) reads the whole entry. The write ports are the loader (all
fields) and one per lane (residual and sign). A write takes effect at the
edge that ends the cycle in which it is presented. Each entry has one clock
gate for the loader-only fields and one for residual and sign. The loader
presents its write as a registered one-hot entry select, because a clock
gate needs its enable early in the cycle.

No two write ports ever write one entry in the same cycle. The loader writes
entry i before pass 1 issues it, a lane writes only the entry it read, and in
passes 2 and 3 lane 0 takes the even entries and lane 1 the odd ones. The
simulation asserts this.

Pass 1 trails the loader. When entry i is written (cycle t), lane 0's select
for entry i is registered at the end of t and the entry is issued in t + 1.
Passes 2 and 3 issue two entries per cycle. The rejection unit reads entry i
through port 2 no earlier than the cycle in which that entry's write is
presented, so it always sees the new residual. The scan takes one entry per
cycle, and its weighted-residual pipeline adds 9 cycles from the last read to
scan_done. In passes 2 and 3 the first write-back comes 8 cycles after the
first issue, so the scan ends n + 17 cycles after that issue, while the solver
finishes ceil(n/2) + D + 2 + S cycles after it (D, S as in the latency budget
below). The scan therefore ends first for n up to 47, which covers the
accepted range.

Latency budget
==============

A result must be accepted within 2.5 n + 140 cycles of the cycle in which
the candidate's first hit word is accepted, for every n from 1 to
``ENTRIES`` (180 cycles at n = 16). The testbench measures this with
``res_ready`` held high.

Loading takes one cycle per hit, pass 1 trails it, and passes 2 and 3 take
ceil(n/2) issue cycles each. Each iteration then adds the lane's product
depth D, two cycles to resolve the accumulator and the solve time S. So

   latency = n + 2 ceil(n/2) + 3 X + F,   X = D + 2 + S

where F is the fixed part: input slice and parser, loader depth, the issue
cycle, handovers between units, the final conversion and the result slice.
With fewer than three hits the solver is skipped, so the budget binds first
at n = 3, where 2.5 n - n - 2 ceil(n/2) is -0.5 cycles. The budget is met for
every n from 3 up when 3 X + F <= 147.

The RTL has D = 10 and S = 29, so X = 41, and F = 15 (2 for the input slice
and parser, 5 for the loader, 1 for the issue, 1 handover at each of the three
pass ends, 4 for the track converter and 1 for the result slice). The
latency is then 138 + n + 2 ceil(n/2) cycles, which leaves a margin of
1 + n/2 cycles for odd n and 2 + n/2 for even n, and at least 2 cycles at
n = 3. Candidates with one or two hits skip the solves and leave after about
70 cycles.

S is the solver's fixed schedule, and every step of it lies on the chain of
pivots. One cycle takes the shift amounts and one scales s0. Then come three
reciprocals of four cycles, each followed by a multiply-add of three cycles
(issue, add, saturate), which ends with x2 in cycle 22. The back substitution
of x1 and x0 takes two cycles each, because the multiplier saturates those
two results itself, and the offset correction takes two more (scale, then add
and saturate). solve_done follows in cycle 29, and the solver asserts that it
comes exactly S cycles after solve_start.

Schedule
========

Cycle 0 is the cycle in which the first hit word is accepted, n is the number
of loaded hits, c = ceil(n/2), and k counts the entry pairs of a pass from 0.
Every unit hands over by its valid or done pulse, so the table is what those
pulses give with the RTL's depths (lane write-back 8, products 10, resolve 2,
solve 29, track converter 4). The one exception is the end of a solve. The
accumulator and the solver sit east of the lanes, while the read selects that
the next pass starts are registered in the register file, so the sequencer
repeats the resolve and solve delays with counters of its own and starts the
pass from those. RTL assertions check that the copies agree with
``sums_valid`` and ``solve_done`` in every cycle, and a change of either depth
must be made in the sequencer as well.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Event
     - Pass 1
     - Pass 2
     - Pass 3
   * - Read select of entry i or pair k
     - 7 + i
     - 49 + n + k
     - 91 + n + c + k
   * - Issue to the lanes
     - 8 + i
     - 50 + n + k
     - 92 + n + c + k
   * - Residual written back
     - 16 + i
     - 58 + n + k
     - 100 + n + c + k
   * - Last products accumulated
     - 17 + n
     - 59 + n + c
     - 101 + n + 2c
   * - Accumulator resolved, solve starts
     - 20 + n
     - 62 + n + c
     - 104 + n + 2c
   * - Solve done
     - 49 + n
     - 91 + n + c
     - 133 + n + 2c

The seeds are converted to the reference plane while the first hits load
(the converter needs 4 cycles, and the first issue comes 8 cycles after the
first hit, which itself follows the three seed words). After pass 3 the track
goes back to z = 0 in 4 cycles, and the result is in the output slice and
accepted at 138 + n + 2c. The converter registers its inputs in every cycle
and picks its operands after those flops, so the seeds or the track that it
converts must hold still from its start pulse until its done pulse, which the
sequencer's track register and the ingress's seed registers do.

The rejection scan of each pass reads one entry a cycle behind the
write-backs and ends at least 7 cycles before the solve at n = 32, so the
next pass always starts with the updated kept mask.

Each lane computes from copies of the track and of z_ref that it registers
in every cycle, so that these operands reach its adders and multipliers from
flops beside them rather than from the sequencer and the ingress. A copy is
one cycle late. This is safe because the track changes only with solve_done
or the seed conversion, and z_ref only when seed a is taken, and neither
happens between the cycle before an issue and the last products of a pass.
The lane asserts this in simulation.

The table was derived from the sequencer's pulse chain with the lane and
solver depths above, and the end-to-end figure matches the workload run of
the testbench (3 hits: 145 cycles, margin 2).

Sizes
=====

Cell count
----------

Each unit is counted from its widths at the kit's cell areas (typical
Liberty). The factors come from synthesizing single operators with the
flow's synthesis tool and the kit library at the 7.27 ns period. A
24 x 20 multiplier with Booth recoding, as the flow maps multipliers, gives
1,882 cells, so 3.9 cells and 43 um\ :sup:`2` per partial-product bit. A
24-bit adder gives 4.8 cells and 49 um\ :sup:`2` a bit, a 4:2 compressor 11.6
cells and 110 um\ :sup:`2` a bit, and a 24-input AND-OR 0.67 cells and
7.3 um\ :sup:`2` per input bit. The kit has no full-adder cell, which is why
these are high. Every flop is a scan flop (sg13g2_sdfrbp_1,
68.95 um\ :sup:`2`). The slope table and the reciprocal seed table come to
about 300 cells each.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 16 24

   * - Unit
     - Flops
     - Cells
     - Area (mm\ :sup:`2`)
     - Architecture estimate
   * - Hit ingress
     - 200
     - 460
     - 0.016
     - 600
   * - Loader
     - 220
     - 650
     - 0.020
     - 1,500
   * - Table memories
     - 830
     - 1,750
     - 0.067
     - 1,000
   * - Hit register file
     - 2,400
     - 7,900
     - 0.226
     - 9,100
   * - Residual lanes (two)
     - 4,000
     - 36,000
     - 0.626
     - 16,000
   * - Normal-matrix accumulator
     - 710
     - 4,600
     - 0.086
     - 2,500
   * - Solver
     - 640
     - 11,200
     - 0.158
     - 5,000
   * - Track converter
     - 150
     - 2,600
     - 0.037
     - (none)
   * - Rejection unit
     - 140
     - 2,600
     - 0.037
     - 1,000
   * - Sequencer and result egress
     - 320
     - 750
     - 0.027
     - 1,000
   * - AXI4-Lite slave, bridge and registers
     - 410
     - 1,350
     - 0.038
     - 1,500
   * - Total
     - 10,000
     - 70,000
     - 1.34
     - 38,700

The lanes dominate. Each lane forms 15 products with 3,758 partial-product
bits in all, and both lanes run each cycle, which leaves nothing to share.
Each lane also carries about 1,800 pipeline flops over its 10 stages. The
register file costs about 330 cells (0.0094 mm\ :sup:`2`) per entry, so the
accepted range of ``ENTRIES`` moves the total by only about 2,600 cells
either way.

These figures are estimates from single operators at the typical corner, not
a synthesis of the design. They put the block at about twice the planned
34,000 cells, and no value of ``ENTRIES`` closes that gap. By the sizing rule
of the architecture, the first synthesis sets ``ENTRIES``, and if the count is
still far from 34,000 the planned size is corrected to the synthesized count.
The design is neither padded nor cut.

The first synthesis of the full RTL through the flow gave 99,054 cells at 16
entries (93,100 without buffers and tie cells), with 23,695 in each lane and
21,661 in the solver. Retiming the stages for the clock raised that to about
109,000. The planned size of the block is therefore corrected to about
110,000 cells synthesized, and ``ENTRIES`` is 16. The run records give the
count by unit. Run 010 synthesized 103,491 cells, of which 97,162 are logic
cells without buffers and ties and 9,869 are registers, once the track
converter shared two multipliers over its steps.
The signed-off design of run 017 synthesizes to 100,320 cells with 9,921
scan flip-flops, starts placement with 99,347 cells of 1.453 mm\ :sup:`2`,
and ends routed with 2.07 mm\ :sup:`2` of cells and macros, 61.8% of the
core.

Outline
-------

The geometry macro (RM_IHPSG13_1P_256x48_c2_bm_bist) is 596.48 x 118.78 um
and the r-t macro (RM_IHPSG13_1P_256x32_c2_bm_bist) 416.64 x 118.78 um. The
six macros cover 0.361 mm\ :sup:`2`.

The north row holds two geometry macros and one r-t macro, 5 um apart, so
the core must be at least 596.48 + 416.64 + 596.48 + 2 x 5 = 1,619.6 um wide.
At 1.6:1 the core is then 1,012.25 um high, which is 1.639 mm\ :sup:`2`. At
54% utilization that floor holds 0.524 mm\ :sup:`2` of standard cells. The
south row (one geometry and two r-t macros) is 1,439.76 um long. Between the
rows and their 20 um halos the central band is
1,012.25 - 2 x (118.78 + 20) = 734.69 um high.

With the estimate above (1.34 mm\ :sup:`2` of cells) the 54% outline is
3.15 mm\ :sup:`2`, a core of about 2,243 x 1,402 um, well above the floor.
Utilization is counted as OpenROAD counts it, standard cells and macros over
the core area, on the synthesized and scan-replaced netlist that placement
starts from. The first runs sized the outline from each run's own synthesis.
If it had come out narrower than 1,619.6 um, the core would have been held at
1,619.6 x 1,012.25 um and the utilization target listed as missed.

The RTL is frozen, and the outline was recomputed from the frozen netlist and
then fixed. That netlist starts placement with 99,334 cells of
1,449,239 um\ :sup:`2` beside the six macros' 361,015 um\ :sup:`2`, so at 54%
and 1.6:1 the core is 2,316.00 x 1,447.74 um (whole sites and rows). With
margins of 21 sites and 3 rows the die is 2,336.16 x 1,470.42 um. The
floorplan hook now places this outline whatever the netlist, and prints the
utilization that it gives.

One change reached the RTL after the freeze. The rtl sign-off check found the
top sum and carry registers of each lane's prediction multiplier without a
partner in the netlist, because ``y_offset_4`` carried two copies of its sign
bit and synthesis dropped the register of the second. The register is now 25
bits wide with one sign bit, and the multiplier takes a 25-bit addend, so the
function is unchanged. Synthesis also keeps every flip-flop under its RTL name
and leaves state encodings alone. Together they add 3,367 um\ :sup:`2`
(99,347 cells of 1,452,659 um\ :sup:`2` at placement), and the fixed outline
then holds 54.1%.

Floorplan
=========

The outline is a 1.6:1 rectangle, wider east to west. Hits enter on the west
edge and results leave on the east edge, so the data flows west to east
through the central band.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Contents
   * - North
     - Geometry 0 (west), r-t 1 (middle), geometry 2 (east). Orientation R0,
       pins facing south.
   * - South
     - r-t 0 (west), geometry 1 (middle), r-t 2 (east). Mirrored (MX), pins
       facing north.
   * - West
     - Hit link in the northern half of the band. AXI4-Lite, scan, clocks
       and resets south of it.
   * - East
     - Result link, centered on the band.

Each station's two SRAMs stand in the same column, so the west, middle and
east columns hold stations 0, 1 and 2. The macros sit flush with the north
and south core edges with 20 um halos toward the logic. Along an edge they
stand 5 um apart, since all their pins face the core and nothing passes
between them. The gaps between macros and their halos get placement
blockages, so that no cell lands where its pins can only be reached over a
macro.

The central band holds, from west to east, the hit ingress and loader, the
register file, the two lanes (lane 0 north, lane 1 south), the accumulator
and solver, and the result egress at the east edge. The AXI4-Lite slave and
the register bank sit in the south-west corner near their pins. Each unit
gets its own exclusive placement region, and channels of 15 um stay open
between them for repair buffers and the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - Place
     - Contents and density
   * - ingress, control
     - west strip, north and south
     - hit ingress and loader (north, beside the hit pins); AXI4-Lite slave,
       bridge, register bank and AXI reset (south). 60%
   * - register_file
     - east of the west strip, band height
     - the register file at 45%, and at 60% the rejection unit and the
       sequencer's issue logic that drives the read selects
   * - lane_0, lane_1
     - east of the register file, north and south halves
     - one lane each. 55%
   * - accumulator
     - east of the lanes, band height
     - the accumulator. 55%
   * - solver
     - east of the SRAM rows, whole core height
     - the solver. 55%
   * - egress
     - 60 um strip along the east edge
     - the result egress, beside the result pins

The register file's read muxes and select fanout need more wiring than
cells, so its share is held at a lower density. The lane operand registers
are placed against the register file's east face, since the read path from
the registered select to the operand register has no spare time. The read
selects are decoded from the sequencer's issue state and the rejection unit's
kept count, so that logic is found by tracing back from the select registers
to the registers that launch it, and it joins the register file's region with
the rejection unit, which reads its own port. With the sequencer east and the
rejection unit west, this path crossed the die twice in run 015. The rest of
the sequencer fills the gap between the accumulator and the solver. The
regions are released before detailed placement, once global placement has
put every unit inside its own.

The SRAM wrappers' registers are moved after global placement to the macro
pin that each drives or takes, in the 40 um strip between the macro's halo
and the band's regions, together with any buffer between them and the pin.
Then each output register is reached by wire alone, and the enables come
from a flop next to the pin. The scan chains are already stitched at that
point, so a register is moved only through its data input or output, never
through its scan input. Otherwise a data-out register whose scan input hangs
on an address register follows that register's pin, as happened to one bit of
geometry SRAM 2 in run 018 (200 um of wire, 65.7 fF on a 64 fF pin).

Signals use Metal1 to Metal5. The macros block Metal1 to Metal4 over much of
each strip, so Metal5 runs east to west and all vertical routing goes through
the central band.

Clocks and timing
=================

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - SDC clock
     - Port
     - Period
     - Use
   * - core_clk
     - clk
     - 7.27 ns
     - all units except the AXI4-Lite protocol engine, and the six SRAMs
   * - axi_clk
     - axi_clk
     - 14.54 ns
     - AXI4-Lite protocol engine and its reset control

The chip derives axi_clk from the core clock with a divider, and each rising
edge of axi_clk coincides with a rising edge of clk. The two clocks are
declared on their ports with a common waveform origin, and paths between them
are timed as ordinary single-period paths. No data synchronizer is used.

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV and a setup
uncertainty of 220 ps. Hold is checked at the slow and fast corners with
50 ps. The port budgets are given in the interface specification.

Clock gates are sg13g2_slgcp_1 behind one wrapper, with the test enable on
``scan_en``. The SRAM clock-to-output is 5.3 ns at the slow corner, so nothing
but wire stands between each macro's output and the register beside it.
Multiplies of more than about 16-bit operands take two pipeline stages at this
period.

Clock tree
----------

Insertion delay must be at most 2.7 ns and skew at most 0.6 ns at every flop
and SRAM clock pin, because the chip balances this tree against the router's
and the merger's. The axi_clk tree must reach its registers within 0.3 ns of
the core tree's mean insertion delay, since the crossing registers would
otherwise see setup and hold windows that the chip does not expect. Routing
replaces the placement estimate of every clock wire, so the tree is built to
tighter targets and leaves the rest to routing:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Figure, at every flop and SRAM clock pin
     - Limit
     - Target after the clock tree (slow corner)
   * - Insertion delay
     - 2.7 ns
     - 2.4 ns
   * - Skew, each clock
     - 0.6 ns
     - 0.45 ns
   * - axi_clk mean less core_clk mean, each corner
     - 0.3 ns either way
     - 0.15 ns either way

The core clock enters on the west edge at the band's center line and runs
east along it, in one wire, to the root of the register tree near the middle
of the band. From there an H-tree branches to leaf clusters, with buffers at
most 500 um apart on its upper levels. With the tree builder's usual 100 um
spacing the tree was about 0.6 ns deeper. The kit's fanout limit of 8 binds
every tree net, so a leaf cluster holds at most 8 sinks, and a net that the
tree builder leaves with more loads is split into groups of 8 by position,
each behind a buffer of its own. Each leaf cluster is driven by
sg13g2_buf_4. Left to itself the builder used sg13g2_buf_16 there, and in
release 1.1 those 1,260 leaf buffers took 34.3 mW of the block's 112.5 mW
on the workload. On run 019's placement sg13g2_buf_4 took 45% off the tree's
power for 0.13 ns more insertion at the latest register, and sg13g2_buf_2
passed the 2.7 ns limit (run 020).

Most registers sit behind clock gates (see Clock gating). A gate drives its
group through a tree of its own, so the clock reaches a gated flop through
the root tree, the gate and that tree in series. A group spread over a unit
makes its tree deep: the solver's 604 flops behind one gate, over its 1.4 mm
strip, saw the clock 1.1 ns after the gate's own pin on run 020's placement.
Before the tree is built, every gate with more than 32 flops is therefore
copied by location (flow/clock_gates.tcl). The group's box is cut across its
longer side until each cluster holds at most 32 flops, and each cluster gets
a copy of the gate at its centre, with the gate's clock, enable and test
enable. The 112 gates of the RTL become about 330 in the layout. Below each
copy the builder still puts a tree of its root and tree buffer, a buffer
driving eight more that drive about four flops each. As sg13g2_buf_16 those
were 2,578 cells, 3.5% of the core and most of them in the solver's strip,
where the global router then detoured short nets up to six times their
length (run 021). Every buffer below a gate is therefore made sg13g2_buf_4
before the branches are measured, but for the one that the gate drives, which
drives the eight others and becomes sg13g2_buf_8: with sg13g2_buf_4 there
the latest register sat at 2.723 ns on a probe's extraction. A leaf buffer
whose net the placement estimate puts above 60 fF also stays sg13g2_buf_8,
because sign-off holds the clock edge at every register to 150 ps at the
typical corner. The estimate gave 0.57 to 0.83 of the routed load on run 022,
where six such leaves on sg13g2_buf_4 drove 135 to 214 fF with edges up to
251 ps.

The builder hangs the gates, the SRAM clock pins and the registers left on
the root tree on one tree from the root wire. It is told not to balance its
branches, because its balancing delays every branch to the latest one as it
estimates it, which put the latest flop at 3.28 ns on run 020's placement. A
branch can only be made later, by delay in front of it, so the latest branch
as built sets the target and every earlier branch is brought up to it. The
branches are the gates, the SRAM clock pins, and each group of up to four
root-tree registers behind one tree net, which first gets a delay cell of its
own in front of those registers. The delay cell's output is weak, and run
022's groups of five to eight registers (34 to 45 fF) gave edges of 150 to
182 ps at the typical corner. A gated flop sees the clock a gate and a tree level
after a root-tree register, so those groups start early. The first round adds
whole stages of sg13g2_dlygate4sd3_1 (about 0.55 ns at the slow corner), the
second stages of sg13g2_dlygate4sd1_1 (about 0.22 ns), and the third closes
what is left with sg13g2_buf_4 stages (about 0.13 ns). A
delay cell spends about a third of a buffer's energy for each nanosecond it
delays. The target is taken once, from the tree as built, since a target
taken again after a round would follow the branches that the round
overshot.

The builder gives its upper nets a rule of double spacing. The router places
the wire ends at cell pins by the kit's spacing and does not hold them to
that rule, so read back, run 019's routed design missed it in 263 places,
every one on Metal1 or Metal2 at a cell pin. These nets therefore carry a
rule of our own, ``clock_spacing``, with double spacing on Metal3 to Metal5,
where the long clock wires run, and the kit's spacing on Metal1 and Metal2.
The nets get the rule after global routing, ahead of detailed routing: with
it on the root net of every gate copy's tree, the global router's
incremental pass after its repair stopped with GRT-0183 (heap underflow in
its 3D maze routing) on such a net. Only the root tree's nets, from the port
to the gates, carry it. Read back, run 021's routed design missed the rule
in 15 places, all on root nets of the short trees below gates (10 in the
register file's entry trees).

The axi_clk tree serves only the AXI engine's registers beside the west pins,
so as built it arrives about 1.3 ns before the core tree at the slow corner.
At its port the AXI clock therefore first runs out to the core tree's root
and back, which gives it the same length of wire as the core clock, and then
passes a chain of small buffers whose length gives the smallest offset over
both corners.
Buffers alone would not do, because buffer delay grows about a third more
than the core tree's delay from the fast to the slow corner. A chain of
buffers alone left the AXI tree 0.16 ns late at the slow corner and 0.19 ns
early at the fast one. The placement estimate overstates the trunk's long
wire against the core tree, whose delay is mostly in cells: run 021's tree
stage put the AXI mean -0.030 ns (slow) and +0.046 ns (fast) from the core
mean, and its extraction -0.337 and -0.117 ns. The chain's length is
therefore chosen with those differences added to the estimate.

Timing closure
--------------

Timing is repaired four times. After placement the resizer fixes slew,
capacitance and fanout and then setup, on estimated wires. After the clock
tree the constraints are read again, so that the port budgets count from the
tree's mean arrival, and slew, setup in ``func`` and hold in both modes are
repaired. Placement estimates read long nets as shorter than routing makes
them, so these repairs aim at 70% of the 1.5 ns slew limit and 80% of each
capacitance limit. After global routing the resizer repairs once more on the
router's own wires, with ``scan_en`` and ``test_mode`` held low as in the
functional mode, and aims at 0.1 ns of setup and 0.08 ns of hold. The
register-file select nets detour through the file's crowded wiring, and only
global routing sees that detour (run 016 record).

The setup repair's buffering move can string its rebuffer cells into long
chains of sg13g2_buf_1 on one path while its own timer reads the path as
nearly met; after the tree a fresh timing read a 47-cell chain 3.3 ns short
(run 020). Without the move some paths cannot be met, since their last gate
drives a long wire. So after the setup repairs at placement and after the
tree, every group of rebuffer cells that holds a series chain of six or more
is removed, the wires are estimated again, and a second repair sizes without
buffering (flow/buffer_chains.tcl). The repair after global routing sizes
only, since a chain there could not be removed without routing again.

The last repair is an ECO on the routed design, run as passes of one stage
(``make flow-eco``). Each pass reads the sign-off extraction of the routed
wires at both corners and first reports setup, hold and the slew,
capacitance and fanout counts. Sign-off's own slack and electrical checks run on the same extraction, and a
design that passes both, or that meets setup and hold with no electrical
violation in the pass's own count, goes through unchanged if no register's
clock edge is too slow (below). Run 016's routed design started with hold at
+0.012 ns, and an earlier margin of 0.02 ns made the pass repair it, to
-0.345 ns of setup and 9 slew misses. Otherwise the pass repairs slew,
capacitance, setup and hold against the extraction. Only the new, resized and
moved cells are then legalized, with every other cell locked in place, and
only the nets whose pins changed are routed again. The next pass starts from
the routed result. The passes stop once a design is met, when a design gains
nothing over the one before it, or after five repairs. We rank designs by
worst setup up to 0.02 ns, then by the number of electrical violations, then
by hold, and the best one is copied into the variant ``eco``, which sign-off,
the own checks and the hand-off read.

Setup is repaired by sizing and pin swaps first, and buffering is used only
where they leave a miss. Some gates come in one size only (sg13g2_nand3_1,
sg13g2_xnor2_1), and on the extraction the buffering move fails to build its
trees (RSZ-0075). Before the sizing passes, every gate on a failing path that
drives more than 30 fF therefore gets an sg13g2_buf_8 at its own location,
which then drives the net. Run 023's worst routed path had an sg13g2_nand3_1
on 108 fF, 1.2 ns of its delay. The repairs run on the extraction alone, so a net
that they create has no wire while they run. Once they end, every net gets a
placement estimate, the extraction is read over it, and each net whose pins
changed is estimated again, so the repaired figures include the new wires.
Before this, run 015's second round predicted +0.045 ns where its extraction
read -0.539 ns. A pin swap leaves the swapped nets partly annotated, so the
extraction is read again after each sizing pass. Up to three sizing passes
run, and the one with the best setup on that view is kept. In run 015's
first round the passes read -0.113, +0.011 and -0.054 ns, and the last one
had been kept. The repair aims at 0.05 ns of setup and 0.03 ns of hold,
which covers the rerouted nets (up to 0.054 ns on run 013). At the end of a
pass the rerouted design is extracted with the platform's rules and timed
again. That view is not sign-off's. On run 015's second-round design it read
+0.019 ns and no slew miss where sign-off's extraction of the same result
read -0.376 ns and 7 slew misses, so only the next pass's start counts.

OpenSTA counts antenna diodes as loads, and sign-off does not. A net that
passes the fanout limit of 8 only by its diodes is therefore held from the
electrical repair (``set_dont_touch`` while ``repair_design`` runs). On run
021's routed probe the repair had split 20 such nets with sg13g2_buf_1 cells
that then drove 0.24 pF of routed wire, and its pass ended at -1.074 ns from
-0.211 ns.

A clock edge at a register is judged at the typical corner (150 ps), which
the slow corner reads as about 0.24 ns (0.62 of it on run 022's extraction).
A pass counts the register clock pins over 0.22 ns at the slow corner and is
not met while any remain. Each such register behind a delay cell that also
clocks other registers gets a copy of that cell, fed from the same net and
placed beside it, so its arrival stays near its group's and the others keep
the old cell with less wire. A delay cell left with the slow register alone
is moved beside it instead, so the long wire hangs on the stronger buffer
ahead of it. Run 023's flow had left two registers about 300 um apart behind
one delay cell (49 fF, 0.326 ns at the slow corner), and a copy for one of
them alone left the other at 0.168 ns at the typical corner.

An SRAM output may drive 64 fF, and the repair cannot buffer a macro pin.
Where the extracted load of an SRAM output passes 80% of that, the ECO moves
the gates on the net and their antenna diodes to the pin, just outside the
halo.

Note that the repairs may put a buffer on a long SRAM output net. It stands
between the macro and its output register, which costs about 0.2 ns of the
2 ns that the register has after the SRAM's 5.3 ns clock-to-output.

Clock gating
============

Release 1.1 clocked every flop in every cycle, and on the workload the clock
tree and the flops took 104 of its 112.5 mW (typical corner, traffic window,
run 019). Each unit works only in its phase of a candidate, so from release
1.2 on nearly every register group sits behind a clock gate that opens only
in the cycles where the group has work. The function is unchanged bit for
bit, and every output holds the value it had in every cycle.

The rule for an enable is simple to state. A gate must be open in every
cycle in which its registers, ungated, would load a value that is read
later, and zeros count as values. The accumulator, for example, adds both
lanes' products in every cycle and expects exactly zero from an idle lane,
so a lane's product registers must load the zero products of the bubble
behind its last issue before their gate closes. We write each enable as up to
four terms:

* work: the cycles in which the group loads data that is used,
* flush: the cycles after the work in which valid bits, pulses and zero
  products must still load their idle values,
* lookahead: a term that opens the gate a cycle early, or a registered copy
  of the enable taken a cycle ahead, where the natural enable is late,
* reset: ``!rst_n`` of the unit.

The reset term needs a word. The flops clear asynchronously, so silicon needs
no clock for it. A simulation that starts with the reset already low sees no
falling edge, though, and would clear a flop behind a closed gate only on a
clock edge. Every gate is therefore also open while its unit's reset is
asserted.

Each gate is the ``clock_gate`` wrapper around sg13g2_slgcp_1, with its test
enable on ``scan_en``, so every gate is open in scan shift. An enable comes
from flops through a few gate levels, because the gate's clock pin sits above
the tree that it drives and sees the edge about 0.6 to 0.9 ns before its
flops do. Where an enable would come from a long path, a port or a macro
output, the register stays on the free clock or the enable is registered a
cycle ahead. Where a group already loaded under an enable, the gate takes
that enable and the group loads unconditionally on the gated clock, so the
hold multiplexer is gone.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Gates
     - Groups and enables
   * - Residual lane (each)
     - 5
     - One gate per two pipeline stages: cycles 1 and 2 (operand registers,
       the track and z reference copies), 3 and 4, 5 and 6, 7 and 8
       (residual, sign and the register-file write), 9 and 10 (products and
       ``product_valid``). Each opens on the valid bits of the stage before
       it and of its own two stages, so the last opening loads the bubble.
       The first opens on ``issue_valid``, which also loads the copies in the
       cycle before they are read.
   * - Normal-matrix accumulator
     - 2
     - Sum and carry vectors: any ``product_valid``, a registered clear or
       resolve, and ``unresolved``, a flag set by a product and cleared by
       clear or resolve. While the gate is closed the carry vectors are zero,
       so the sums hold exactly what the free clock would give. The clear and
       resolve copies and ``sums_valid`` have a gate of their own.
   * - LDL\ :sup:`T` solver
     - 22
     - The solve clock is open in steps 1 to 26 on a flag registered from
       ``solve_start`` and the step flags, and carries the operand selects,
       the addends and both multipliers. The track update opens in steps 22
       to 27. Every group that loaded in one step (two for the pivot and y2)
       has a gate on that step's flag.
   * - Reciprocal
     - 2
     - The three stages on ``start`` and the first two stage valid bits, the
       result on the last one.
   * - Sequencer and track converter
     - 4
     - The track registers open when a conversion or a solve hands over a
       track. The whole converter sits on one gate that is open while no
       pass runs, until the seed conversion is done, and in the cycles of the
       last pass that can start the result conversion, because
       ``convert_start`` is too late for an enable. Inside it, the partial
       sums and the outputs open on their step flags.
   * - Result egress
     - 1
     - The data slice on ``result_valid_in``. ``res_ready`` arrives 3.6 ns
       into the cycle and never reaches an enable.
   * - Table memories
     - 20
     - In each SRAM wrapper, the request flops open on ``A_MEN``'s input and
       its registered copy and while ``core_reset_request_n`` is low, so the
       synchronous clear of the enables still happens on the first edge of
       the request. Write data and mask open on a write. The output
       register opens one cycle after each read, on a registered copy of
       the read, because ``A_DOUT`` changes only on a read. The bus return
       path opens on ``table_request`` until ``table_done`` has fallen.
   * - Loader
     - 1
     - Every register on ``load_valid`` until the write pulse has fallen.
   * - Hit ingress
     - 6
     - The input slice's word on ``hit_ready_q`` (``hit_valid`` is late, so
       its hold multiplexer stays), the seed words on their take pulses, the
       load fields while a hit is loaded, the end fields on ``end_pending``.
   * - Rejection unit
     - 5
     - The scan pipeline on its stage valid bits, the accumulators on the last
       valid bit and ``scan_start``, drop, chi-square and the kept mask on
       their own pulses.
   * - Register bank and bridge
     - 7
     - Settings on a CUT or ZREF write, the two counters on their count
       pulses, the access sequence from ``access_start`` until
       ``access_done`` has fallen, the bridge's access and response fields
       on the bridge's start and complete pulses.
   * - Register file
     - 32
     - As before, one gate per entry for the loader's fields and one for
       residual and sign.

Some registers stay on the free clock on purpose. The solver's shift amounts
load every cycle, because step 1 reads the load made in the ``solve_start``
cycle and ``solve_start`` is too late for an enable. The step flags, the
sequencer's counters and state, the ingress parser, the rejection unit's
pointers, the bridge and bank state, the egress valid bit and each wrapper's
read flag are enable sources or change in most cycles. The SRAM wrappers'
address flops load every cycle as before. The AXI domain is not gated.

Each gate's clock pin is a sink of the root tree, and each gate drives a
tree of its own. The converter's two step gates take the free clock rather
than the converter's gated clock, because a gate below a gate would put two
gate delays and two trees on one clock path. The layout copies every gate
with more than 32 flops by location, and how the branches are balanced is
given under Clock tree.

Resets
======

Each domain has a separate active-low reset. Both resets are sampled by a
shift register on the domain's clock, and the flops' resets therefore assert
and release on clock edges. The block assumes both clocks run while a reset is
asserted.

The core reset (``rst_n``) passes a five-flop shift register on clk. The
second stage (``core_reset_request_n``) clears the SRAM control flops (A_MEN,
A_WEN, A_REN) synchronously while the address and data flops hold. The fifth
stage (``core_rst_n``) is the asynchronous reset of all other core-domain
flops. It is built as nine equal flops, one for each group of units, so that
no single net carries the reset to every flop of the core, and one of the
copies drives only the AXI side's ``core_down`` logic. The enables therefore
drop before anything else, and a table write in progress completes with its
own address and data or does not happen. The AXI side samples both stages on
axi_clk into ``core_down``, which lowers the AXI ready outputs on an axi_clk
edge before the core logic is reset, because the flag is set within two clk
cycles of the request and ``core_rst_n`` follows three cycles after it.

The AXI reset (``axi_rst_n``) passes a three-flop shift register on axi_clk.
The second stage (``axi_reset_request_n``) clears the AXI flops that feed the
bridge synchronously, and the third (``axi_domain_rst_n``) resets the AXI
domain. The bridge in the core domain samples the request into a separate
``axi_down`` state, drops the completion of any access begun before, and
releases on clk once the AXI side is out of reset. What each reset does at
the ports is given in the interface specification, section "Resets".

Power grid
==========

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. The TopMetal1 straps are the block's supply pins, and TopMetal2 is
left to the chip. The Metal5 straps cross each SRAM's vertical Metal4 supply
pins (VDD!, VDDARRAY!, VSS!), and their width and pitch leave most Metal5
tracks to signals. Static IR drop must stay within 3% per rail at full-load
activity, with power fed where the chip's TopMetal2 straps will cross the
TopMetal1 pins. The workload run of the testbench gives the activity.

The chip's grid is not drawn yet, so we take its TopMetal2 straps to run east
to west with one VDD and one VSS strap every 100 um, the VSS strap 50 um above
the VDD one. Every crossing with a TopMetal1 pin of the same net is a feed
point of the IR-drop analysis, which gives about 590 points for each net on
the present outline. A coarser chip grid will raise the drop, so the pitch
belongs in the block's integration notes.

Test
====

The block has two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0 by
case analysis. In ``shift`` both are 1 and both clock ports carry the 25 MHz
tester clock (40 ns) under the same SDC clock names. Every flop is a scan
flop, and there are eight chains: seven in the core domain and one in the
AXI domain, so no chain mixes clocks. No chain ends on the first stage of a
reset shift register. ``scan_out`` is tied low in the RTL, and the flow
stitches the chains.

In ``test_mode`` both reset shift registers are bypassed, so the reset ports
drive the flops directly, and A_MEN is held low so that shifting cannot
enable a macro. The SRAM enable flops are scan flops too, so they still hold
shift data when shifting stops, and their synchronous clear only acts on a
capture edge. Leaving shift therefore takes this order: assert ``rst_n`` and
``axi_rst_n``, drop ``scan_en``, give at least five clk cycles, drop
``test_mode``, and only then release the resets. The five capture edges
fill the reset shift register with the asserted reset and clear the enable
flops, so no macro sees an enable when ``test_mode`` hands A_MEN back to
them. Dropping ``scan_en`` and ``test_mode`` together lets shift data reach
A_MEN at the next edge, which the four-state check shows on a stitched
netlist.

Spare cells
===========

The layout carries spare cells so that a fix found after the masks are made
needs new metal and via masks only. They sit in clusters on a grid of 140 um,
so every point of the core lies within 99 um of a cluster centre. A centre
that falls on an SRAM or its halo moves to the nearest row that can take a
cluster. Each cluster fills two or three rows, about 34 um wide, around its
centre.

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 54

   * - Kind
     - Cell
     - Count
     - Reason
   * - NAND2
     - sg13g2_nand2_1
     - 2
     - builds any function, and most enable and select fixes need one or two
   * - NOR2
     - sg13g2_nor2_1
     - 2
     - the OR-type qualifier, without an inverter in front
   * - Inverter
     - sg13g2_inv_2
     - 2
     - polarity fixes, with drive for a short net
   * - AND-OR
     - sg13g2_a21o_1
     - 1
     - a qualified select in one cell, the shape of the read muxes and the
       register decode
   * - XOR2
     - sg13g2_xor2_1
     - 1
     - sign and compare fixes in the lanes and the solver
   * - MUX2
     - sg13g2_mux2_1
     - 1
     - replaces a source with another one or with a constant
   * - Buffer
     - sg13g2_buf_2
     - 1
     - hold delay, a repeater, or a driver between a tie cell and its load
   * - Scan flip-flop
     - sg13g2_sdfrbp_1
     - 1
     - one more pipeline or state bit
   * - Clock gate
     - sg13g2_slgcp_1
     - 1
     - gates a new group of registers, or a spare flip-flop
   * - Tie-high
     - sg13g2_tiehi
     - 1
     - sets a bit that a tie-low cell holds, as in a change of REVISION

Clusters whose centre lies in the register file's, a lane's or the solver's
region, or between the accumulator and the solver where the sequencer sits,
get a second set of NAND2, NOR2, inverters, AND-OR, XOR2, MUX2 and buffer.
These units hold most of the logic, so a fix there is the most likely to need
more than a single gate.

Every spare input is tied low by a tie-low cell of the cluster, eight inputs
at most to a cell, and no spare output is connected. A spare flip-flop has
D, SCD, SCE, CLK and RESET_B tied low, so it stays in reset and never
toggles, and it belongs to no scan chain. To use one, a change moves CLK to a
core_clk leaf net that has fewer than eight loads (or to a spare clock gate
fed from such a net), RESET_B to the core domain's synchronized reset, and D
and Q to the new logic. SCE and SCD stay tied low, so such a flop is left
out of the shift test, and the change's record must say so.

Names start with ``spare_``: the cells are ``spare_NNN_KIND_N``, their tie
cells ``spare_NNN_tielo_N`` and the tie nets ``spare_NNN_tie_N``, where NNN
is the cluster. The flow places the clusters after global placement and
before legalization (``flow/spares.tcl``). They are placed FIRM, so
legalization moves the logic around them and no later legalization moves
them. The spare gates, the tie cells and the tie nets are dont_touch, so
repair leaves them alone. The spare flip-flops are not, because the clock
tree builder stops on a dont_touch register. Their inputs are constant, so
they are on no timed path and repair never picks them. Filler cells go in
around them.

The spare cells count in the utilization. The own check ``make
check-spares`` measures on a database, for each kind, the distance from every
register to the nearest free spare of that kind, and fails beyond 120 um.
The grid leaves every point within 99 um of a cluster centre, and a cell of
a cluster sits up to about 17 um from its centre. Run 018 placed 165
clusters, 123 of them dense, with 4,281 cells (52,456 um\ :sup:`2`, 1.6% of
the core), and its farthest register was 115.5 um from an XOR2 after
legalization.

Revision register
=================

REVISION (AXI4-Lite address 0x0024) holds the release and a metal revision, as
the interface specification's register map gives it. Each of the 32 bits comes
from a kit tie cell of its own,
``u_registers/u_revision.g_bit[B].g_low.u_tie`` (``g_high`` for a 1), which
feeds one AND gate of the register read mux. Synthesis keeps the cells, since
the tie cells are instances in the RTL. The floorplan step sets them
dont_touch, because its tie repair would otherwise replace every tie cell by
new ones named after their loads. Global placement puts each one beside the
gate it feeds. A metal-only change sets a bit by moving the gate's input to a
spare tie-high cell (a tie swap), and clears one by moving it to a spare
tie-low net.
