Run 004: functional-mode repair at placement, detailed placement failed again
=============================================================================

Commit 3b7f11c with the flow changes of run 003 (lane fences at 55%, register
file at 45%, setup repair with scan_en and test_mode held low and up to 60
passes, PLACE_DENSITY 0.70), 5 threads, 41 minutes to the failure.

Setup repair after resizing, functional mode, slow corner::

      0* | ... |   -5.816 |  -913.2 |  -3286.0 |   1550 | u_solver/z1[8]
   final | ... |   -2.956 |  -588.5 |  -1859.4 |   1522 | u_solver/pivot[2]
   Took 1116 seconds: source .../flow/post_resize.tcl

Holding the test controls low let the repair work on the functional paths,
and with the denser global placement the worst slack came to -2.96 ns against
-3.90 in run 003. Detailed placement then failed once more::

   [ERROR DPL-0017] cannot place instance u_lane_0/_3403_.

The failing cell stood well inside the lane 0 fence, which was 59% full
(26,892 cells), so the fence size was not the cause. Global placement has
already put every unit inside its fence, and every later move is local, so
the fences are now released before legalization (commit 200ad55) instead of
before the clock tree.
