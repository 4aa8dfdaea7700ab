r8: detailed route stopped by the kernel, out of memory
=======================================================

``make signoff RECORD=1 NUM_CORES=8 SIGNOFF_CORES=7`` in a clean clone of
commit 869ea5a with ``build/`` linked to an empty folder, started beside run
r9, the same commit at seven threads. Synthesis, scan swap, floorplan, power
grid, placement, scan stitch, clock tree, shift-mode hold and global route
completed, with the same clock tree as run r7 (every register move and
insertion figure equal) and 358 shift-mode hold buffers. Both runs then
reached detailed route at the same time, and the kernel stopped this one:

.. code-block:: text

       Completing 50% with 14740 violations.
       elapsed time = 00:06:45, memory = 24892.36 (MB).
   Killed
   make: *** [Makefile:116: build/flow/9_route.odb] Error 137

   Out of memory: Killed process 8291 (openroad.bin) total-vm:27595144kB, anon-rss:26898012kB

The router of this block holds about 27 GB, and the other run's router held
19 GB of the machine's 47 GB. Run r9 went on alone (:doc:`r9_clean_rebuild`). Two runs of this block
may share the machine only while at most one of them is in detailed routing
or an ECO round's route.
