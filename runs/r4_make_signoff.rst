r4: make signoff from an empty build folder
===========================================

``make signoff RECORD=1 NUM_CORES=8 SIGNOFF_CORES=8`` in a clone of
commit 0bdda29 with an empty build folder. Synthesis, scan swap,
floorplan, grid, placement, stitch, clock tree, shift-mode hold and global
and detailed routing ran once. The ECO stage, which was new in that commit
and had not run end to end, stopped twice, and the run went on with
``make signoff`` in the same clone after each fix was committed and pulled.
The content stamps kept every stage before the ECO, since none of their
inputs changed. The last restart is run r5.

Stage times with 8 threads: synthesis 2 min 25 s, scan swap 2 s,
floorplan 2 s, grid 44 s, placement 10 min 46 s, stitch 20 s, clock tree
2 min 24 s, shift-mode hold 48 s, global route 7 min 43 s, detailed route
39 min 44 s (0 violations).

ECO, first attempt (commit 0bdda29). The func round's ``detailed_route``
stopped with a segmentation fault while it read the guides, in the same
session as the repair and the incremental global route:

.. code-block:: text

   [INFO DRT-0178] Init guide query.
   [INFO DRT-0035]   Complete M3 (guide).
   [INFO DRT-0035]   CompleteSegmentation fault

Each round now writes its database after the incremental global route and
routes it in a session of its own (``flow/eco_route.tcl``), as the flow's
own detailed route stage does after global route. The repair session first
checks that every rerouted net has guides.

ECO, second attempt (commit d9c8fe8), stopped by hand. The repair session
extracted its parasitics and then wrote the database. Extraction drops the
router's patches, so the database that went on to routing had lost them.
Extraction now runs in a session of its own (``flow/eco_extract.tcl``) and
after the database is written in the route session. The same look at the
routed wires showed why run r3 failed on slew: the flow's extraction put the
worst pin at 312 ps, where sign-off had read 334 to 344 ps on 23 pins in
r3, so the slew margin of the ECO's ``repair_design`` went from 5% to 15%.

ECO, third attempt (commit 36e0e3a): the func round inserted 14 buffers on
9 nets for slew and 53 hold buffers, the shift round 1 hold buffer. ECO
49 min in all, final database 1 min 49 s, GDS 1 min 20 s, views 1 min
27 s, sign-off about 20 min.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row ...: remove the row
   FAIL  slack        44 of 49 items passed
           fail hold/func/FF: -0.002487 ns (at least 0), u_ch1.u_regs.coef_stage[9]$_DFFE_PP_/QN
                to u_ch1.u_coef_table.u_macro/wd_in[9]; 1 of 23902 endpoints miss
           fail hold/shift/SS: -0.046374 ns (at least 0), u_ch1.u_record_fifo.read_gray[4]$_SDFF_PP0_/QN
                to u_ch1.u_record_fifo.gen_pointer_sync[4].u_read_gray.stage[0]$_DFF_P_/D;
                22 of 23918 endpoints miss, by 0.6712 ns in all
   FAIL  ir           2 of 3 items passed
           fail pending/drop/*: nothing fails under the pending row ...: remove the row
   SIGNOFF FAIL edenton_trg (not signed off): 25 passed; failed: ir, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - setup func SS / TT / FF (ps)
     - +20.0 / +190.7 / +241.0
     - +21.6 / +253.3 / +313.7
   * - hold func SS / TT / FF (ps)
     - +21.6 / +8.0 / -8.4 (15 endpoints)
     - +18.1 / +10.3 / -2.5 (1 endpoint)
   * - hold shift SS / TT / FF (ps)
     - -47.6 / -44.4 / -42.0
     - -46.4 / -44.3 / -42.4 (22 to 23 endpoints)
   * - worst slew at SS (ps, limit 320)
     - 344 (23 pins over)
     - 269
   * - crossings
     - 6 of 8 items (chain order)
     - 8 of 8 items
   * - IR drop VDD / VSS
     - 1.20% / not noted
     - 1.20% / 1.14%
   * - power on the workload (mW)
     - 123.1
     - 123.1

Causes:

- Shift hold: every miss runs from a Gray pointer flop on the ``clk_acq``
  tree into the first stage of its synchronizer on a gated ``clk_smp``
  branch, 118 ps later on the same ``scan_clk`` edge. The kit's clock gate
  views give the CLK to GCLK arc the condition ``ENA + !ENA*SE``, and
  OpenSTA drops the arc once case analysis holds SE at 1, as ``scan_mode``
  does in shift mode. The flow therefore saw no clock behind any root gate
  in shift mode and reported the mode clean, while sign-off's own view of
  the gate times them. The ECO stage now reads run-time copies of the
  sequential views without that condition (``flow/icg_views.tcl``).
- Func hold: one path into a coefficient table's write data, 2.5 ps short
  at FF, where the flow's view had met the 5 ps margin. The margin is now
  10 ps.
- The pending rows for slew, IR drop and removal were left from run r2 and
  now pass, so they fail as stale.

The own checks on this database, all run by ``make signoff``:

.. code-block:: text

   PASS four_state_reset: 0 unknown of 610 samples
   PASS loop_latency: loop_latency_cycles 12, limit 14
   PASS clock_check: slow: insertion 324.2 ps, skew clk_smp 70.2, clk_acq 79.7, hclk 8.7 ps,
        worst offset +17.8 ps; typical: insertion 253.5 ps, ...; fast: insertion 215.6 ps, ...
   PASS hold_area: 4193 hold buffers, 305.7 of 10897.6 um2, 2.80%
   PASS vt_mix: SLVT 4569 of 78047 cells, 5.85% (limit 32%), 5.68% of area
   PASS scan_shift: 16 chains, 11169 flops
   PASS loop_latency: loop_latency_cycles 12, limit 14      (final netlist)
   PASS idle_power: idle 2.467 mW of full load 34.471 mW, 7.16%, limit 15%

The Vt-mix bad input then stopped on the tree's dont-touch delay buffer
(ODB-0368), so ``check_own_bad_inputs`` failed and the other bad inputs
after it did not run. The bad input now leaves dont-touch cells alone.
