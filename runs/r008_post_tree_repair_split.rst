Run 008: post-tree repair split by mode, reverted
=================================================

Run 007 showed the post-tree repair working mostly on flow-mode paths, so
the hook was changed (commit 6d051a0) to repair setup with scan_en and
test_mode held low and then hold with them free. It was run on the same
placed database as run 007, on 8 threads, in 23 minutes::

   setup, functional:  0* ... -3.029 ... 1482 endpoints
                       final ... -1.719 ... -625.3 ... 923 endpoints
   hold, test controls free:  final ... 0.031 (1167 cells resized or added)

Read afterwards in the functional mode with both corners loaded, propagated
clocks and placement parasitics::

   worst slack max -5.090
   tns max -953.943
   worst slack min -0.153

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007 (joint repair)
     - Run 008 (split)
   * - Setup WNS (ns)
     - -2.32
     - -5.09
   * - Setup TNS (ns)
     - -1358
     - -954
   * - Hold WNS (ns)
     - -0.153
     - -0.153

The split repair brought the worst setup path to -1.72 ns, and the hold
repair that followed, which is not held back by setup slack it cannot see in
that mode, then put delay on the solver's post-stage paths (c11, c22, cee,
cey, pivot), which came out at -5.09 ns. Total slack improved, but the worst
path is what the target judges, so the joint repair is back (the revert of
6d051a0). Next: repair hold per mode with setup protected in the functional
mode, or constrain the shift mode's hold separately.
