r10: two builds of one commit, to find the stage that does not repeat
======================================================================

A clean rebuild of release 1.0's files did not repeat run r9 from global
route on (235 hold buffers there against 234), and it missed setup by 3 ps.
To find the first stage whose database differs, commit 99d0c18 was cloned
twice (``/work/rep_a`` and ``/work/rep_b``), each with ``build/`` linked to
an empty folder, and ``make grt NUM_CORES=7`` ran in both side by side.
Each stage's database was compared byte for byte, and where two differed,
every instance's master, location and orientation and every net's pins were
listed from both and compared.

.. list-table::
   :header-rows: 1

   * - Stage
     - Inputs
     - Databases
   * - synthesis, scan swap, floorplan, power grid
     - the same commit
     - equal (the Verilog netlists differ only in the source paths of
       their ``src`` attributes)
   * - placement
     - equal
     - differ in one cell's orientation
   * - scan stitch, clock tree
     - run a's placed database copied into run b
     - equal
   * - shift-mode hold
     - equal
     - differ in the same cell's orientation
   * - global route
     - run a's shift-mode database copied into run b
     - equal

The one cell is ``_112652_`` (``XNOR2x2``) at (27.486, 81.540) um, R0 in
one run and MY in the other, and the logs differ only in the line of
``optimize_mirroring``:

.. code-block:: text

   run a:  [INFO DPL-0020] Mirrored 28387 instances
           [INFO DPL-0022] HPWL after           452363.4 u
   run b:  [INFO DPL-0020] Mirrored 28388 instances
           [INFO DPL-0022] HPWL after           452363.2 u

``optimize_mirroring`` breaks a tie between equal wire lengths in an order
that changes from run to run, and it ran after detailed placement in
placement, scan stitch, the clock tree stage and shift-mode hold. From there
on, every stage of two builds works on different databases, so the hold
buffers, the routes and the last few picoseconds of slack differ. Global
placement, the tree builder, timing repair and global route repeated
exactly at seven threads from equal inputs.

Fix: no stage runs ``optimize_mirroring`` (commit 8619c68). It had shortened
the wire length by 1.1% at placement (415,197.5 against 419,726.7 um). Runs
r11 and r12 show the effect on a full build.
