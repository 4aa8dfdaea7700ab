r3: first rebuild from a clean checkout
=======================================

``make signoff RECORD=1 NUM_CORES=8 SIGNOFF_CORES=8`` in a fresh clone of
commit 9b82e56, with an empty build folder. It rebuilt every stage from
synthesis to the GDS and the views, and ran the whole sign-off command. The
command failed, so the Makefile of that commit stopped before the own
checks. The sign-off folder and the stage reports of this run were kept
outside the build folder before run r4 reused it.

What the run tested against r2: the test-mode hold on the handshake clear
(RTL), the canonicalize hook that maps register arrays word by word, tie
cells spread to their loads, ``repair_design`` with ``scan_mode`` lifted,
shift-mode hold repair after the tree, the denser macro and upper grid, and
the macro move onto the M4 tracks in the floorplan.

Stage times with 8 threads: synthesis 2 min 55 s, scan swap 2 s,
floorplan 1 s, grid 57 s, placement 10 min 29 s, stitch 20 s, clock tree
3 min, shift-mode hold 57 s, global route 9 min 14 s, detailed route
41 min 28 s (0 violations after 5 passes), final 1 min 50 s with
extraction, GDS and views 2 min 30 s, sign-off 19 min (1,140 s, at -j 8).

.. code-block:: text

   PASS  placement, size, structure, grid, design, parasitics, corners, lvs,
         equiv, exceptions, clocks, constrained, sdc, bench, coverage, macros,
         power, routing, gatesim, drc, rtl, mutants, goals
   OPEN  electrical   7 of 13 items passed
   FAIL  slack        44 of 49 items passed
   FAIL  crossings    6 of 8 items passed
   FAIL  ir           2 of 3 items passed
   SIGNOFF FAIL edenton_trg (not signed off): 24 passed; failed: crossings, ir, slack; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r3
   * - setup func SS / TT / FF (ps)
     - +13.4 / +140.2 / +199.9
     - +20.0 / +190.7 / +241.0
   * - hold func SS / TT / FF (ps)
     - -7.1 / -8.4 / -12.9
     - +21.6 / +8.0 / -8.4 (15 endpoints)
   * - hold shift SS / TT / FF (ps)
     - -85 / -77 / -74
     - -47.6 / -44.4 / -42.0 (23 to 38 endpoints)
   * - removal shift (ps)
     - -83
     - met
   * - worst slew over 320 ps (ps)
     - 3,976 (tie net)
     - 344 (23 pins at SS)
   * - IR drop VDD
     - 4.93%
     - 1.20% (8.4 mV)
   * - rtl check
     - 3 of 6 items
     - 6 of 6 items
   * - synthesized / placed cells
     - 72,270 / 75,576
     - 72,970 / 77,964
   * - die (um)
     - 224.856 x 187.380
     - 225.180 x 187.650
   * - power on the workload (mW)
     - 123.0
     - 123.1 (macros 88.6)

The failures and their causes:

- Crossings: the stitch took the clock domains in the order in which the
  netlist lists them. The resynthesized netlist put the ``hclk`` chain on
  port 0, while ``func.sdc`` times chain 14 on ``hclk``, so a ``clk_smp``
  flop reached ``scan_out[14]`` and an ``hclk`` flop ``scan_out[0]``. The
  stitch now fixes the split (14 ``clk_smp`` chains, then ``hclk``, then
  ``clk_acq``).
- Hold: func misses by 8.4 ps at FF into the record FIFO macros' write data
  and a few record builder flops, after detailed routing. Shift misses by
  up to 48 ps into the FIFO pointer synchronizers' first stages. The
  shift-mode repair after the tree had left +20 ps at FF, but the global
  route stage repairs in func mode only and the routed trees arrive
  differently. Both need a repair on the routed database, which the new
  ECO stage does, a round in each mode.
- Slew: 23 pins at 334 to 344 ps after extraction, where the global route
  stage had none. The ECO's func round runs ``repair_design`` on the
  extracted wires.
- IR: the drop is 1.20% and passes. The item failed only on the pending
  row, which had to be removed.
- The tie and constant-net slews of r2 are gone.

The nominal ``clk_smp`` tree is 253.6 ps at SS in the mean, with the
SDC's 5% late derate, from 233.5 to 299.2 ps at the registers. Setup
met at every corner in both modes.
