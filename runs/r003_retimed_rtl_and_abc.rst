Run 003: retimed RTL, and the ABC script compared
=================================================

After the RTL retiming of commit 3b7f11c (shallow solver, converter,
rejection, lane, table and control stages), the flow was run through
resizing with setup repair three times side by side on 4 threads each,
changing only the synthesis mapping:

.. list-table::
   :header-rows: 1

   * - Run
     - ABC script, target
     - Cells
     - Cell area (mm2)
     - WNS after repair, flow mode (ns)
   * - E1
     - area, 7.27 ns
     - 109,136
     - 1.80
     - -3.91
   * - E2
     - area, 4.5 ns
     - 109,136
     - 1.80
     - same netlist as E1, stopped
   * - E3
     - speed, 4.5 ns
     - 133,962
     - 2.15
     - -4.06

The area script gave the same netlist at both targets, so its mapping does
not follow the delay target. The speed script cost 23% more cells for no
better slack, and would break the ceiling on the synthesized size, so the
area script stays.

E1 in the functional mode after resizing and the short repair (OpenROAD on
3_4_place_resized.odb, slow corner, ideal clocks, placement parasitics)::

   endpoints 1660 tns -2685.5
   u_registers                 n=   34 worst=  -3.90
   u_solver/g_multiplier[0]    n=  153 worst=  -3.72
   u_solver/t_normal[0]        n=   51 worst=  -3.66
   u_solver/s_normal[0]        n=   85 worst=  -3.48
   u_solver/u_reciprocal       n=   55 worst=  -3.41
   u_register_file             n=  240 worst=  -2.26
   u_sequencer/u_converter     n=   65 worst=  -2.02
   u_accumulator               n=  174 worst=  -1.61
   u_lane_0/u_q0_multiplier    n=   40 worst=  -1.05

The lanes, converter and rejection unit improved by 1.5 to 2 ns. The worst
paths are now control nets with high fanout (the solver's phase and fused
selects, the register bank's read select, the accumulator's clear), which the
repair buffers with chains of small buffers across a sparsely placed east
half: one path spends 4.5 ns in eight buffer stages before any logic.

E1 then failed detailed placement::

   Fence lane_0: 2738 cells joined
   [ERROR DPL-0017] cannot place instance u_lane_0/u_v1_multiplier/_1807_.

The lane fences, sized at 65% of the synthesized cells, had overfilled once
repair had added its buffers. Fixes for the next run (004): lane fences at
55% and the register file at 45%, setup repair in the functional mode with
up to 60 passes, and PLACE_DENSITY 0.70 instead of 0.62 so that the unfenced
units cluster. The control fanout was then replicated in the solver and the
accumulator (commit 79405b1, run 005).
