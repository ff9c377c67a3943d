Runs
====

Figures are at the slow corner (1.08 V, 125 C) in the functional mode with
5% derates and 220 ps setup uncertainty, unless a record says otherwise.
"Placed" timing uses ideal clocks and placement parasitics.
``signoff.csv`` is written by ``signoff run --record`` and holds the figures
of run 023, release 1.2 (signed off), and of release 1.1's metal revision 1
rehearsal on run 019.

.. list-table::
   :header-rows: 1
   :widths: 8 12 22 10 10 10 10 8 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - 001
     - 71cc992, 3b825f9
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 1.25
   * - 002
     - 94d3b5d
     - global placement, then repair on a copy
     - -3.84
     - -2294
     - not timed
     - not run
     - not run
     - 1.33
   * - 003
     - 3b7f11c
     - resizing and setup repair (E1), detailed placement failed
     - -3.90
     - -2686
     - not timed
     - not run
     - not run
     - 1.80
   * - 004
     - 3b7f11c
     - resizing and setup repair, detailed placement failed
     - -2.96
     - -1859
     - not timed
     - not run
     - not run
     - not read
   * - 005
     - 79405b1
     - detailed placement (fences released by hand)
     - -2.65
     - -1192
     - -0.71 (ideal clocks)
     - not run
     - not run
     - 1.99
   * - 006
     - 79405b1
     - clock tree on run 005 (stock builder, outside the flow)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 1.99
   * - 007
     - 79405b1
     - clock tree and post-tree repair (flow stage on run 005)
     - -2.32
     - -1358
     - -0.153
     - not run
     - not run
     - not read
   * - 008
     - 6d051a0
     - clock tree, post-tree repair split by mode (reverted)
     - -5.09
     - -954
     - -0.153
     - not run
     - not run
     - not read
   * - 009
     - 79405b1
     - register-file port report on the run 007 database
     - -0.955 (ports)
     - not read
     - 0.136 (ports)
     - not run
     - not run
     - not read
   * - 010
     - d70665d
     - stopped in the setup repair at placement
     - -7.545 (before repair)
     - -887.6
     - not timed
     - not run
     - not run
     - not read
   * - 011
     - 41007af
     - GDS and the whole sign-off run (routed, extracted)
     - -1.253
     - -74.06
     - -0.171
     - 0
     - 0 (router), deck not read
     - 2.08
   * - 012
     - fda6f95, 955313b
     - placement (+0.015 ns placed) and clock tree; detailed routing held at 4 violations at the clock pin and was stopped
     - -0.046 (flow, after the tree)
     - -0.196
     - 0.079 (flow)
     - 0
     - not run
     - 2.00
   * - 013
     - 4356d76
     - GDS and the whole sign-off run (routed, extracted, before the ECO)
     - -0.519
     - -12.21
     - +0.006 (fast)
     - 0
     - 0 (router)
     - 2.05
   * - 014
     - 65d8bf3
     - ECO trial on run 011, stopped at fill (estimated, not extracted)
     - +0.014 (estimate)
     - 0.000 (estimate)
     - +0.031 (estimate)
     - not read
     - 0 (router)
     - not read
   * - 013 ECO
     - 4356d76, 7874f9f
     - ECO on run 013's routed design, GDS and the whole sign-off run (routed, extracted; platform Liberty 0.1.3)
     - +0.054 (-0.120 with the PDK's Liberty)
     - 0
     - +0.056 (fast)
     - 0
     - 0 (router), deck not finished
     - 2.05
   * - 013 ECO2
     - 4356d76, fe5ebce
     - second ECO round, GDS and the whole sign-off run (PDK Liberty from here on)
     - -0.151
     - -1.018
     - +0.034 (fast)
     - 0
     - 0 (router), deck not finished
     - 2.05
   * - 013 ECO3
     - 4356d76, 91dcc47
     - third ECO round (sizing and pin swaps), GDS and the whole sign-off run
     - -0.122
     - -1.026
     - +0.035 (fast)
     - 0
     - 0 (router), deck not finished
     - 2.05
   * - 013 ECO4
     - 4356d76; ``flow/eco.tcl`` of 901e251
     - fourth ECO round (sizing and pin swaps, extraction read again after each pass), GDS and the whole sign-off run
     - -0.025
     - -0.025
     - +0.034 (fast)
     - 0
     - 0 (main deck); extra rules run apart
     - 2.05
   * - 013 ECO5
     - 4356d76; ``flow/eco.tcl`` of 901e251
     - fifth ECO round, GDS and the whole sign-off run: SIGNOFF OPEN, only rtl open (tool)
     - +0.045
     - 0
     - +0.035 (fast)
     - 0
     - 0 (main deck); extra rules run apart
     - 2.05
   * - 015
     - fe5ebce; worktree moved to d312015 before the ECO (no stage input before the ECO changed)
     - ``make signoff`` from an empty build: GDS, two ECO rounds, sign-off run stopped by the kernel's out-of-memory killer after its timing checks, own checks all passed
     - -0.539 (59 endpoints)
     - -14.54
     - +0.032 (fast)
     - 0
     - 0 (router), 0 antenna; deck not run
     - 2.05
   * - 016
     - 70a2a6b to GDS; ECO and sign-off at 36d54ee (stage stamps unchanged)
     - ``make signoff`` from an empty build: GDS, ECO left the design unchanged, whole sign-off run: 29 passed, record failed (runs/signoff.csv holds run 013's figures); own checks all passed
     - +0.066
     - 0
     - +0.012 (fast)
     - 0
     - 0 (router), 0 antenna, main deck 0; extra rules not run
     - 2.07
   * - 017
     - 9286308 to GDS; sign-off at 23948cf (stage stamps unchanged)
     - ``make signoff`` from a fresh checkout and an empty build: GDS, ECO left the design unchanged, whole sign-off run SIGNOFF PASS (30 passed); own checks all passed
     - +0.066
     - 0
     - +0.012 (fast)
     - 0
     - 0 (router), 0 antenna, main deck 0; extra rules 0
     - 2.07
   * - 018 A
     - 284990e
     - release 1.1 from an empty build, stopped in detailed routing once part B had its placement; after the tree +0.042 ns hold (legalization), global route -0.275 (TNS -3.098), hold +0.072
     - -0.275 (GRT)
     - -3.098 (GRT)
     - +0.072 (GRT)
     - 0
     - not finished
     - 
   * - 018 B
     - 284990e to placement, 11360cd from the tree
     - release 1.1: part A's placement with the SRAM hold fix from the tree on; GDS; the ECO's repair of one SRAM output (65.73 fF of 64) came out at -0.712 ns and was not kept; whole sign-off run at 57e27c7 SIGNOFF FAIL, 26 passed (grid, ir: REVISION tie cells' supply pins on no net; electrical: that SRAM output)
     - +0.003
     - 0
     - +0.009 (fast)
     - 0
     - 0 (router)
     - 2.13
   * - 019
     - aa32de8
     - release 1.1 from an empty build with the REVISION ties' supply pins connected and the SRAM output registers at their own pins; GDS; the ECO found the design met; whole sign-off run SIGNOFF PASS, 29 passed
     - +0.103
     - 0
     - +0.062 (fast)
     - 0
     - 0 (router), 0 antenna, main deck 0; extra rules 0
     - 2.13
   * - 019 metal1
     - aa32de8; record and sign-off at 6397dc1
     - metal-only ECO rehearsal on run 019's released design (make metal-eco, eco/metal1): 4 nets rerouted and 162 untouched nets moved by the router, no cell changed, GDS; whole sign-off run failed only record, then a --record run and a comparing run SIGNOFF PASS, 31 passed
     - +0.100
     - 0
     - +0.060 (fast)
     - 0
     - 0 (router, main deck)
     - 2.13
   * - 019 metal1, second
     - stage at d61c1c2; record at 2195d14, sign-off at b3c05ce
     - the same change with untouched clock nets held to the kit's spacing while routing: 4 nets rerouted, no other wire moved, Metal5 and Via4 held, GDS; --record run SIGNOFF PASS, 30 passed; comparing run SIGNOFF PASS, 31 passed
     - +0.103
     - 0
     - +0.062 (fast)
     - 0
     - 0 (router, main deck)
     - 2.13
   * - 020
     - 71c8bf1 to e584d6f
     - release 1.1 measured for power over the traffic window at three corners; gated RTL (release 1.2) synthesized (98,343 cells), placed and taken through the clock tree, with clock-tree trials; not routed (r020_release_1_2_gating.rst)
     - -0.116 (after the tree's repair, flow log)
     - not read
     - +0.080 (after the tree's repair)
     - not run
     - not run
     - 1.69 (synthesis)
   * - 021
     - c7aaac0 (attempts at 47a87ee and f2fbbbb stopped); probe with fe3857d
     - make signoff from an empty build to the final report, stopped in the ECO; the probe rebuilt the clock stage and everything after it to the final report on its placement, with the gated trees on sg13g2_buf_4 (r021_release_1_2_routed.rst)
     - -3.113 (final report, extracted); probe -0.211
     - -194.8; probe -0.705
     - +0.039 (fast); probe +0.062
     - 0
     - 0 (router); read-back 15 and 12 clock spacing
     - 2.17
   * - 022
     - flow at 25d0115 from an empty build; ECO and sign-off at cadc673
     - make signoff to sign-off: ECO met in two passes; SIGNOFF FAIL, 28 passed, clocks failed (293 register clock pins over 150 ps at the typical corner) (r022_release_1_2_clock_edges.rst)
     - -0.430 (final report); +0.001 after the ECO (sign-off)
     - -8.755; 0 after the ECO
     - +0.031 (fast, sign-off)
     - 0
     - 0 (router, sign-off drc); read-back 0
     - 1.73
   * - 023
     - flow at 2cc85ed from an empty build; ECO and sign-off at b29255a (a first ECO at 2cc85ed stopped in its third pass)
     - make signoff: ECO met in three passes; SIGNOFF PASS, 29 passed; release 1.2 (r023_release_1_2.rst)
     - -0.429 (final report); +0.042 after the ECO (sign-off)
     - -2.672; 0 after the ECO
     - +0.053 (fast, sign-off)
     - 0
     - 0 (router, sign-off drc); read-back 0
     - 1.73
