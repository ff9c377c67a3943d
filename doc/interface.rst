===================================
Hyacinth-CF interface specification
===================================

The block has two valid/ready links on the core clock, one for hits coming
in from the west and one for results leaving to the east, and an AXI4-Lite
slave on the AXI clock for control, tables and diagnostics. Each link has a
register slice at the block edge. Output ports are driven straight from
flops, and input ports go into a flop before any logic of depth.
The formats of the quantities and the fit itself are given in the Hyacinth-CF
design specification.

Ports
=====

The ports are listed in the order of the module header. No port has a
parameter.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget outside the block
   * - clk
     - in
     - 1
     -
     - core clock, 7.27 ns
   * - axi_clk
     - in
     - 1
     -
     - AXI clock, 14.54 ns, rising edges on rising edges of clk
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - axi_rst_n
     - in
     - 1
     - async
     - AXI reset, active low
   * - hit_valid
     - in
     - 1
     - clk
     - 2.9 ns
   * - hit_ready
     - out
     - 1
     - clk
     - 2.9 ns
   * - hit_data
     - in
     - 32
     - clk
     - 2.9 ns
   * - res_valid
     - out
     - 1
     - clk
     - 3.6 ns
   * - res_ready
     - in
     - 1
     - clk
     - 3.6 ns
   * - res_data
     - out
     - 96
     - clk
     - 3.6 ns
   * - s_axi_awvalid, s_axi_awready, s_axi_awaddr
     - in, out, in
     - 1, 1, 16
     - axi_clk
     - 6.5 ns
   * - s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_wstrb
     - in, out, in, in
     - 1, 1, 32, 4
     - axi_clk
     - 6.5 ns
   * - s_axi_bvalid, s_axi_bready, s_axi_bresp
     - out, in, out
     - 1, 1, 2
     - axi_clk
     - 6.5 ns
   * - s_axi_arvalid, s_axi_arready, s_axi_araddr
     - in, out, in
     - 1, 1, 16
     - axi_clk
     - 6.5 ns
   * - s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp
     - out, in, out, out
     - 1, 1, 32, 2
     - axi_clk
     - 6.5 ns
   * - scan_en, test_mode
     - in
     - 1, 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - scan_in
     - in
     - 8
     - both
     - 20 ns of 40 ns in ``shift``
   * - scan_out
     - out
     - 8
     - both
     - 20 ns of 40 ns in ``shift``

A budget is the time taken outside the block, and it applies to inputs and
outputs alike (``hit_ready`` has an output delay of 2.9 ns and ``res_ready``
an input delay of 3.6 ns). The AXI4-Lite ports are sampled and launched on
axi_clk only. ``scan_out`` is tied low in the RTL and connected by scan
stitching.

Hit link
========

A word is transferred at a rising edge of clk where ``hit_valid`` and
``hit_ready`` are both high. ``hit_ready`` comes from a flop and never
depends on ``hit_valid`` in the same cycle. The sender may hold or withdraw
``hit_valid`` as it likes, since the block only looks at transfers.

Bits [31:30] give the word type.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Type
     - [31:30]
     - Fields
   * - seed a
     - 01
     - [23:0] a (signed, 0.625 um, at z = 0). [29:24] ignored.
   * - seed b
     - 10
     - [23:0] b (signed, 2\ :sup:`-21`). [29:24] ignored.
   * - seed c
     - 11
     - [19:0] c (signed, 2\ :sup:`-40` per 10 um). [29:20] ignored.
   * - hit
     - 00
     - [29] last, [28:27] station (0, 1, 2, and 3 is invalid), [26:19] tube
       index, [9:0] drift time (0.78125 ns). [18:10] ignored.

A candidate is seed a, seed b, seed c, then its hits, the final hit with
last = 1. A candidate can end with no hit loaded, for example when its only
hit has station 3. Its result then has hits kept 0 and fit failure 1.

``hit_ready`` is low in these cases:

* while the core is in reset,
* while CTRL.RUN = 0 and no candidate is in flight (a candidate already
  started completes),
* from the cycle after the word that ends a candidate until the second
  rising edge of clk after the edge that accepts that candidate's result on
  the result link (the acceptance is registered at the result slice and again
  at the hit slice, because the two links are on opposite edges of the
  block).

So at most one candidate is in flight, and the result link's back-pressure
reaches the hit link.

Framing
-------

The parser recovers from a malformed stream by waiting for the next seed
a. These are the cases and their outcomes.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Any word other than seed a while no candidate is open
     - Taken and discarded. The next result has framing = 1.
   * - Hit, or seed b or c out of order, after seed a and before seed c
       is complete
     - The partial candidate and the offending word are discarded, and the
       parser waits for seed a. The next result has framing = 1.
   * - Seed a after seed a or seed b
     - The partial candidate is discarded and the new seed a restarts it.
       Its result has framing = 1.
   * - Hit with station 3
     - Taken and dropped. The result has invalid station = 1.
   * - Hit after ``ENTRIES`` hits have been loaded
     - Taken and dropped. The result has overflow = 1. A hit with station 3
       sets invalid station only.
   * - Dropped hit with last = 1
     - Still ends the candidate.
   * - Seed a while hits are loading (last flag missing)
     - The seed a is taken into the input slice and ``hit_ready`` falls. The
       open candidate ends as if its last hit had come, and its result has
       framing = 1. Once that result has been accepted (and RUN = 1) the
       held seed a starts the next candidate, whose result has framing = 0
       unless it has errors of its own.
   * - Seed b or c while hits are loading
     - Taken and discarded. The candidate ends and its result has
       framing = 1. The parser then waits for seed a.
   * - Core reset during a candidate
     - The candidate is lost and gives no result. The parser starts by
       waiting for seed a, so the rest of the cut candidate is discarded and
       the next result has framing = 1.

A hit on a tube whose flag is disabled is loaded like any other hit. It
takes an entry and counts in LOADED, but it is never kept.

Result link
===========

The block raises ``res_valid`` with the result on ``res_data`` and holds both
until a rising edge of clk where ``res_ready`` is high. The result is
accepted at that edge. The block never withdraws a result, except by a core
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Bits
     - Content
   * - a
     - [23:0]
     - signed, 0.625 um, at z = 0
   * - b
     - [47:24]
     - signed, 2\ :sup:`-21`
   * - c
     - [67:48]
     - signed, 2\ :sup:`-40` per 10 um
   * - chi-square
     - [85:68]
     - unsigned, LSB 1/16, saturated at 2\ :sup:`18` - 1
   * - hits kept
     - [91:86]
     - unsigned
   * - fit failure
     - [92]
     - a solve failed or was skipped in one of the three iterations
   * - overflow
     - [93]
     - more than ``ENTRIES`` hits came, and the extra ones were dropped
   * - invalid station
     - [94]
     - a hit with station 3 was dropped
   * - framing
     - [95]
     - the candidate was cut short, or words were discarded before it

Which hits and which track each field covers is given in the design
specification, section "Iterations and result", and the latency in its
section "Latency budget".

AXI4-Lite
=========

Addresses are byte addresses of 16 bits and data is 32 bits. The slave takes
one transaction at a time (the next address is taken only after the previous
response has been accepted). A write is taken only when both ``s_axi_awvalid``
and ``s_axi_wvalid`` are high, and ``s_axi_awready`` and ``s_axi_wready`` then
rise together for one cycle. An access is taken at the edge where its valids
and readies are high together: if the valids fall while the readies are high,
as a master entering reset may drop them, it is not taken and no response
follows. When a complete write and a read address are both waiting, the write
goes first. The response follows after a number of cycles that depends on the
target, and it is held until the master takes it.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x48434631
     - constant ("HCF1")
   * - 0x0004
     - CTRL
     - RW
     - 0x00000000
     - [0] RUN
   * - 0x0008
     - STATUS
     - RO
     - 0x00000004
     - [0] RUN, [1] BUSY (a candidate is in flight), [2] STOPPED (RUN = 0
       and not BUSY)
   * - 0x000C
     - CUT
     - RW
     - 0x003FFFFF
     - [21:0] chi-square cut, LSB 1/16
   * - 0x0010
     - ZREF
     - RW
     - 0x00000000
     - [19:0] reference plane z_ref, signed, 10 um (not sign-extended on
       read)
   * - 0x0014
     - RESULTS
     - RO
     - 0x00000000
     - results accepted on the result link, wraps
   * - 0x0018
     - ERRORS
     - RO
     - 0x00000000
     - results accepted with any status bit set, wraps
   * - 0x001C
     - KEPT
     - RO, stopped only
     - 0x00000000
     - kept mask of the last candidate after its third rejection, bit e =
       entry e
   * - 0x0020
     - LOADED
     - RO, stopped only
     - 0x00000000
     - [5:0] entries loaded for the last candidate
   * - 0x0024
     - REVISION
     - RO
     - 0x01020000
     - [31:24] release major, [23:16] release minor, [15:0] metal revision

REVISION gives the release and its metal revision. Each of its 32 bits comes
from a tie cell of its own, so a change made in the metal layers alone (see
the integration notes, section "Metal-only changes") can set any bit, and the
metal revision counts such changes.

BUSY is set from the cycle after a seed a is taken on the link until that
candidate's result is accepted, or until it is discarded before its seed c. A
seed a that waits in the input slice after a missing last flag counts as busy
again only when RUN lets the parser take it, so STOPPED can be 1 while such a
seed waits.

Table and register-file windows
-------------------------------

Station s is 0, 1 or 2, table word i is 0 to 255 and entry e is 0 to
``ENTRIES`` - 1. All windows are "stopped only".

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Address
     - Access
     - Data
   * - 0x2000 + s x 0x1000 + i x 8
     - RW
     - geometry word bits [19:0] (y) in data [19:0]
   * - 0x2000 + s x 0x1000 + i x 8 + 4
     - RW
     - geometry word bits [47:20] ({flags, z}) in data [27:0]
   * - 0x2800 + s x 0x1000 + i x 4
     - RW
     - r-t word {weight[7:0], slope[9:0], r0[13:0]} in data [31:0]
   * - 0x8000 + e x 16
     - RO
     - entry bits [31:0]
   * - 0x8000 + e x 16 + 4
     - RO
     - entry bits [63:32]
   * - 0x8000 + e x 16 + 8
     - RO
     - entry bits [79:64] in data [15:0]

Byte strobe k enables data bits [8k+7:8k] for registers and tables alike.
In a table window the strobes become the SRAM bit mask, so only the enabled
bits of the word change. For example, a write to the {flags, z} window of
geometry 1 word 5 (address 0x302C) with strobe 0b1000 changes only bits
[27:24] of the window, which are flags[7:4]. Reads return 0 in all bits
outside a register's field or a window's width.

The register-file window shows the entries of the last candidate, with the
residual and sign of its third pass. Entries are not reset, so before the
first candidate after power-up their contents are undefined. The tables keep
their contents through both resets and are undefined after power-up.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Response
     - Given for
   * - OKAY (0)
     - every access not listed below. A write to a read-only register
       (ID, STATUS, RESULTS, ERRORS, REVISION, and KEPT, LOADED or the register-file
       window while stopped) is ignored with OKAY.
   * - SLVERR (2)
     - a "stopped only" access while STOPPED = 0, which changes nothing.
       Also an access that was taken but not completed when a core reset
       began. A table write answered this way may or may not have been
       done (see "Resets"). A read answered with SLVERR returns 0.
   * - DECERR (3)
     - an address outside the map, which includes all addresses with
       bits [1:0] not zero, 0x0028 to 0x1FFF, the top 1 KB of each
       station's range (0x2C00 to 0x2FFF for station 0), 0x5000 to 0x7FFF,
       offset 12 of a register-file entry, and entries from ``ENTRIES``
       on. Nothing changes and a read
       returns 0.

DECERR is decided before the stopped-only rule, so an unmapped address
gives DECERR whether or not the fitter is stopped.

Stopped-only rule
-----------------

The tables, the register-file window, KEPT and LOADED are served only while
STOPPED = 1, that is, RUN = 0 and no candidate in flight. To load tables the
software clears RUN, waits for STATUS.STOPPED, accesses the windows and sets
RUN again. Because a candidate cannot start while RUN = 0, and CTRL cannot
be written while a table access is under way, the loader and a table access
never use an SRAM at the same time. A readout in the same state cannot mix
two candidates.

Resets
======

Each reset acts on one domain, and both clocks must run while either
reset is asserted. ``rst_n`` must stay low for at least five clk cycles and
``axi_rst_n`` for at least three axi_clk cycles, so that every output is low
before the reset is released.

Core reset alone
----------------

``rst_n`` is sampled on clk, so nothing in the core reacts between clock
edges. Counting the first rising edge of clk that samples ``rst_n`` low as
edge 1:

* At edge 3 the SRAM enables are cleared while address and data hold. A
  table write under way is either completed with its own address and data
  or not done, and no other word changes.
* By edge 4 the AXI side has seen the reset. The slave then takes no new
  access, and one it has taken but not completed gets SLVERR. Such a
  response does not say whether a table write was done, so software must
  write the word again after the reset.
* At edge 5 the rest of the core is reset. ``hit_ready`` and ``res_valid``
  fall, a result not yet accepted is lost, and words taken on the hit link
  since the reset began are lost with their candidate.

The core reset clears the fitter, CTRL, CUT, ZREF, RESULTS, ERRORS, KEPT and
LOADED to their reset values and drops a pending framing status, and the SRAM
contents are kept. The AXI domain keeps running, and the slave keeps its ready
outputs low until the core is out of reset and the bridge is idle.

The core leaves reset five clk cycles after ``rst_n`` rises. An AXI access
presented in the first cycle after that is held until the bridge is idle,
which takes a few cycles more, and then completes normally with the reset
values (a read of STATUS returns 0x00000004, of CUT 0x003FFFFF).
``hit_ready`` stays low until software sets CTRL.RUN, and the parser then
starts by waiting for seed a.

AXI reset alone
---------------

``axi_rst_n`` is sampled on axi_clk. Once the second axi_clk edge has
sampled it low, the slave starts no new access and clears its request to
the bridge, and from the third edge the AXI domain is held in reset. ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
are then low. A response already presented may still be taken before the
third edge. Any other transaction in flight is dropped without a response.

The fitter, both links, the control registers and the tables run on. An
access that the bridge had already started in the core domain completes
there, whole, but its response is dropped. A write that had not reached the
bridge is not done. So after an AXI reset during a table write, the word
holds either its old or its new value, never a mix, and a read started
before the reset cannot answer a later read.

After ``axi_rst_n`` rises the slave keeps its ready outputs low until the
AXI domain is out of reset (three axi_clk edges) and the bridge reports
idle. An access presented in the first cycle after the reset is then taken
and completes normally.

SRAM enables
------------

The SRAM control inputs (A_MEN, A_WEN, A_REN) come from flops that clear
synchronously, and a macro does not see an enable change between clock
edges.
In ``test_mode`` A_MEN is held low. To leave shift, the tester asserts
``rst_n`` and ``axi_rst_n``, drops ``scan_en``, gives at least five clk
cycles, drops ``test_mode`` and then releases the resets. A scanned-in write
enable then cannot write a row, because the capture edges clear the enable
flops before ``test_mode`` falls.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A complete AXI write and an AXI read address waiting together
     - The write goes first.
   * - An AXI write address without its write data
     - Not taken until the write data is valid as well.
   * - Table access and the loader on one SRAM
     - Cannot meet, because tables are served only while stopped.
   * - Register-file readout and a lane or loader write
     - Cannot meet, for the same reason.
   * - Two register-file write ports on one entry in one cycle
     - Do not occur. The loader writes an entry before it is first issued,
       each lane writes only the entry it read, and in passes 2 and 3 lane 0
       takes even entries and lane 1 odd ones.
   * - Register-file read and write of one entry in one cycle
     - The read returns the value written at or before the edge that
       registers the read select.
   * - CUT or ZREF written while a candidate is in flight
     - The candidate keeps the values copied when its seed a was taken. A
       write whose response has been given before the seed a is taken on the
       link applies to that candidate, and a write whose address and data
       are taken after it applies from the next. Between the two the order
       is free. For a seed a held after a missing last flag, the acceptance
       of the previous result takes the place of the seed's transfer, or,
       if RUN = 0 then, the write that sets RUN does.
   * - CTRL.RUN cleared while a candidate is in flight
     - The candidate completes and its result leaves. STOPPED rises after
       the result is accepted.
   * - Reading RESULTS or ERRORS while a result is accepted
     - The counters advance two cycles after the result's handshake. The
       order is free. The read returns the count before or after that
       result.
   * - Core reset and a table write
     - The word is written completely or not at all.
   * - AXI reset and a register or table write
     - The write is done completely or not at all, without a response.
