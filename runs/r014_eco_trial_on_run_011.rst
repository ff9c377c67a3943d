Run 014: first trial of the ECO on run 011's routed design
==========================================================

Run 014 tried ``flow/eco.tcl`` (commit 65d8bf3, 4 threads) on a copy of run
011's final database, with the SPEF files of run 011's sign-off run. It was
run by hand with ORFS's ``run`` target under the variant eco, before the make
targets existed.

The ECO's first report matched sign-off exactly on setup, hold, slew and
capacitance, which shows that it reads the same parasitics. Its fanout count
differs, since OpenSTA counts antenna diodes as loads and sign-off does not::

   ECO start: setup -1.253 ns, TNS -78.446 ns
   ECO start: hold -0.171 ns
   ECO start: 515 slew, 27 capacitance, 46 fanout violations

``repair_design`` inserted 211 buffers and resized 210 cells. Setup repair in
the functional mode resized 214 cells and swapped pins on 60, and hold repair
inserted 122 buffers, all in about four minutes::

   0*    | ... | -1.202 | -41.0 | -66.2 | 389 | u_register_file/g_port\[1\].g_group\[0\].select_q\[9\]$_DFF_PN0_/D
   final | ... |  0.014 | -12.1 |   0.0 |   1 | u_solver/s_normal\[0\]\[34\]$_DFFE_PP_/D
   ECO repaired: setup 0.014 ns, TNS 0.000 ns
   ECO repaired: hold 0.031 ns
   ECO repaired: 30 slew, 16 capacitance, 0 fanout violations

These figures time the new nets without wires, so they are estimates until
the design is extracted again. With every unchanged cell locked, the detailed
placer moved the 727 new and resized cells by 0.1 um on average and 86 um at
most. 1,669 nets were routed again.

Detailed routing reached 0 violations in four iterations (30 minutes on 4
threads), but the rerouted nets broke the antenna rule on 63 nets. Each
antenna round reran the router from pin access, about 15 minutes each, and
left 4 nets and then 1 net to the next round. The ECO now repairs antennas
with a 20% ratio margin so that one round is more likely to be enough.

The run stopped after the fourth routing pass, at the fill step, because
the script was edited while it ran: OpenROAD reads a script as it goes, and
the edit shifted the text under it. Its database was not written, so the
repaired design was never extracted or judged by sign-off. The figures above
are the only result of this run.
