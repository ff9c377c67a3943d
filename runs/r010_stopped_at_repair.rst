Run 010: stopped in the placement repair
========================================

Run 010 started the whole flow (``make flow-final FLOW_CORES=8``) on commit
d70665d, the first RTL with the shared track-converter multipliers. Synthesis
gave 97,162 logic cells (103,491 with buffers and ties, 9,869 registers), and
the floorplan hook sized the core at 2,337.12 x 1,459.08 um.

The setup repair that follows resizing started from a placed WNS of
-7.545 ns on the solver's fused addend and printed no progress line in the
next 25 minutes::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -7.545 | -887.6 | -2823.8 | 1527 | u_solver/fused_addend\[12\]$_DFFE_PP_/D

By then the solver's post stage had been rebuilt (the subtraction moved into
the multipliers, so the fused addend is gone), and the register bank,
sequencer, loader and reset copies had been changed for timing. The run was
stopped and run 011 was started from that RTL. Nothing after resizing was
run, so the run has no timing figures of its own.
