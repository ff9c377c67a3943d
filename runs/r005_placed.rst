Run 005: replicated control flops, fences released before legalization
======================================================================

Commit 79405b1 (solver phase and select flops decoded a cycle early, the
accumulator's clear and resolve in sixteen copies) with the flow of run 004.
The flow's own detailed placement failed as in run 004 (its hook still joined
cells to the fences), so the resized database was legalized by hand with the
fences released, which is what commit 200ad55 makes the flow do::

   source flow/release_fences.tcl
   detailed_placement
   optimize_mirroring
   check_placement -verbose

The outline follows the netlist that placement starts from::

   Outline: 107502 cells 1539310 um2, 6 SRAMs 361015 um2
   Outline: core 2373.12 x 1481.76 um, utilization 54.0%

Placed timing, slow corner, functional mode, ideal clocks, placement
parasitics::

   placed design: 118497 instances
   worst slack max -2.652
   tns max -1192.464
   Design area 1992625 um^2 57% utilization.

.. image:: r005/layout_placed.png
   :width: 700

.. list-table::
   :header-rows: 1

   * - Step
     - Run 003
     - Run 004
     - Run 005
   * - WNS after repair_design (ns)
     - -7.55 (flow mode)
     - -5.82
     - -4.78
   * - WNS after setup repair (ns)
     - -3.90
     - -2.96
     - -2.59
   * - Detailed placement
     - failed
     - failed
     - legal, WNS -2.65, TNS -1192
   * - Failing endpoints
     - 1660
     - 1522
     - 1308

Failing endpoints of the placed database by unit::

   endpoints 1308 tns -1192.5
   u_registers                              n=   35 worst=  -2.65 tns=   -63.6
   u_solver/updated_offset                  n=   24 worst=  -2.25 tns=   -25.9
   u_solver/updated_slope                   n=   24 worst=  -2.25 tns=   -25.7
   u_solver/g_multiplier[0]                 n=  130 worst=  -2.24 tns=  -100.7
   u_sequencer/u_converter                  n=   53 worst=  -2.09 tns=   -62.1
   u_solver/post stages                     n=  337 worst=  -2.05 tns=  -386.5
   u_solver/updated_curvature               n=   20 worst=  -2.01 tns=   -24.3
   u_solver/s_normal[0]                     n=   80 worst=  -1.98 tns=   -83.2
   u_solver/t_normal[0]                     n=   51 worst=  -1.96 tns=   -62.5
   u_solver/g_multiplier[1]                 n=  111 worst=  -1.69 tns=   -98.2
   u_solver/fused_addend                    n=   23 worst=  -1.60 tns=   -24.2
   u_solver/u_reciprocal                    n=   25 worst=  -1.54 tns=   -19.7
   u_lane_1                                 n=   63 worst=  -1.43 tns=   -30.6
   u_register_file                          n=  220 worst=  -1.26 tns=  -146.3
   u_rejection                              n=   31 worst=  -1.07 tns=    -9.5
   u_lane_0                                 n=   56 worst=  -0.94 tns=   -22.4
   u_axi_slave                              n=   10 worst=  -0.89 tns=    -4.2
   u_solver/normal_shift[0]                 n=    2 worst=  -0.55 tns=    -0.8
   u_ingress                                n=    3 worst=  -0.37 tns=    -0.5
   u_bridge                                 n=    6 worst=  -0.28 tns=    -1.0
   u_sequencer/issue_pointer                n=    3 worst=  -0.25 tns=    -0.5
   u_tables                                 n=    1 worst=  -0.03 tns=    -0.0

The worst remaining paths, read from the reports:

- The register bank's read data (-2.65): the read select of the access state
  fans out through about ten buffer and decode levels into ``access_rdata``.
  Decoding the address into one-hot flops a cycle earlier fixes it, but a
  read then answers one cycle later, which pushed a response into the
  core-reset window that the testbench checks; that change is not in.
- The solver's track update, post stages, normalization and multiplier
  stage 2 (-1.6 to -2.25): ABC maps their 44- and 45-bit adds as near-ripple
  chains inside the larger cones, and the saturation selects fan out through
  buffers.
- The sequencer's converter (-2.09) and the register-file select flops
  (-1.26), which the sequencer feeds from about 4.4 ns of logic through
  ``solve_done``.
- The core reset (-0.91, recovery): one buffer chain of eleven small
  buffers carries ``core_rst_n`` to about 10,000 flops.

Not checked: hold (no clock tree yet; -0.71 ns read here with ideal clocks),
congestion (no global route yet).
