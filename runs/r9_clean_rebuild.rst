r9: full rebuild of main from an empty build folder, SIGNOFF PASS
=================================================================

``make signoff RECORD=1 NUM_CORES=7 SIGNOFF_CORES=7`` in a clean clone of
commit 869ea5a, with ``build/`` linked to an empty folder and no database
copied in. Every stage ran in this run, from synthesis to the GDS, the
sign-off command and the own checks. Run r8, the same commit at eight
threads, shared the machine until its router was stopped out of memory
(:doc:`r8_route_out_of_memory`), and the CI of commit 6bc913d ran beside
the ECO stage.

At 01:46, during detailed route, a command meant to stop this run and
leave the machine to run r8 stopped this run's ``make`` but missed its
router. By then the kernel had already stopped r8's router out of memory, so
this run was kept. Its router went on and wrote ``9_route.odb`` with 0
violations at 02:22. ``make signoff`` with the same arguments was then
started again in the same checkout and build folder. It took the
routed database as up to date (the stamps of every input were unchanged)
and ran the ECO stage and everything after it. The violation report of
the route, which the stopped ``make`` would have written, was written by
hand from the route's log with the Makefile's own ``grep``.

Through global route this run equals run r8 stage for stage (the same
logs but for their times), and both built run r7's clock tree: the
same two register moves and the same insertion figures at the tree stage.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 3 min 0 s
   * - scan swap and floorplan
     - 6 s
   * - power grid
     - 56 s
   * - placement
     - 10 min 3 s
   * - scan stitch
     - 20 s
   * - clock tree
     - 2 min 42 s
   * - shift-mode hold
     - 1 min 18 s
   * - global route
     - 9 min 58 s
   * - detailed route
     - 43 min 11 s (0 violations)
   * - ECO, three rounds
     - 66 min 36 s
   * - final database
     - 1 min 30 s
   * - GDS
     - 58 s
   * - views
     - 1 min 34 s
   * - sign-off command (``-j 7``)
     - 23 min 44 s
   * - own checks and their bad inputs
     - 37 min 23 s (beside the release run of the sign-off command)

That is 2 h 22 min to the GDS and the views, 2 h 45 min with the sign-off
command and 3 h 23 min in all. The ECO stage took 29 min less than in run r7, because its last
round changed no cell and skipped its detailed route.

Hold buffers by stage
---------------------

Every stage from the clock tree on now reads the clock gate views without
the arc condition, as sign-off does, so the shift-mode hold stage before
routing times the registers behind the root gates. It repairs them at the
same 10 ps margin as function mode. Hold buffers inserted by each repair
(``RSZ-0032``), with the nets that the ECO rounds routed again:

.. list-table::
   :header-rows: 1

   * - Stage
     - r7
     - r9
   * - shift-mode hold, before routing
     - 876 (20 ps margin, kit views)
     - 358 (10 ps margin)
   * - global route repair
     - 251
     - 234
   * - ECO, func round
     - 244, and 11 buffers on 8 nets for slew; 976 nets routed again
     - 238, and 2 buffers on 2 nets for slew; 767 nets routed again
   * - ECO, shift round
     - 53; 160 nets routed again
     - 24; 77 nets routed again
   * - ECO, last func round
     - 1; 8 nets routed again
     - none; no route
   * - hold buffers in the final database
     - 4,377 (319.1 um², 2.93% of cell area)
     - 3,784 (275.9 um², 2.54%)

Extraction and slew
-------------------

On run r7's final database the flow's extraction and sign-off's are equal
net for net (79,844 nets, 88.2828 pF, the same resistance; sign-off's SPEF
adds only the filler names), sign-off's SS, TT and FF files are one file,
and the flow reads the same worst slews (276.8 ps at SS and 287.7 ps at FF
on ``_114082_/A2``). The 15% slew margin of the ECO's func round rested on
two different runs' databases and is now 5%, which covers the 2.1 ps that
the round's own reroute moved r7's worst slew. At global route the estimate
reads 1.21 times the extracted wire capacitance, mostly on nets under 1 fF
(1.74 times), where global-route lengths run long. Against a fit of the
extraction, the platform's M2 to M6 values are within 14% on the pessimistic
side and M7's capacitance 24% low, so M7 takes the fitted 0.193 fF/um. The
short-net pessimism makes hold read better at global route than after
routing (r7: +8.8 ps estimated, -8.0 ps extracted at FF), which the ECO
func round repairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - r7 (15% margin)
     - r9 (5% margin)
   * - buffers for slew in the ECO func round
     - 11 on 8 nets
     - 2 on 2 nets
   * - worst slew at SS, sign-off (limit 320 ps)
     - 276.8 ps
     - 295.5 ps (``_130704_/B``)
   * - worst slew at FF, sign-off
     - 287.7 ps
     - 283.9 ps

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS edenton_trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode and corner (sign-off, ps)
   :header-rows: 1

   * - Check
     - Slack
     - Worst path
   * - setup func SS / TT / FF
     - +6.1 / +233.5 / +303.6
     - ``u_ch0.u_record_builder.state[2]`` to ``u_ch0.u_record_builder.fifo_data[36]``
       at SS and TT; at FF the output ``trig1_stamp[63]``
   * - hold func SS / TT
     - +26.4 / +16.9
     - ``u_ch1.u_nco.sample_select[0]`` to ``u_ch1.u_interp.row_sum[14]`` (scan input)
   * - hold func FF
     - +10.0
     - ``u_ch0.u_history.entry_stamp[7][62]`` to ``u_ch0.u_record_builder.trigger_stamp[62]``
       (scan input)
   * - setup shift SS / TT / FF
     - +4114.8 / +4331.4 / +4448.2
     - ``hresetn`` to ``u_ahb.hrdata[29]``
   * - hold shift SS / TT / FF
     - +16.6 / +10.2 / +6.5
     - removal of ``u_smp_reset_sync.stage[1]`` (``SETN``) from
       ``smp_rst_n``; the worst register paths are those of func mode,
       +26.4 / +16.9 / +10.0
   * - TNS, every mode and corner
     - 0
     -

The worst func setup at SS fell from +10.0 ps (r7) to +6.1 ps. The ECO
rounds repair hold only, and the func round's hold buffers took 0.1 ps from
the routed figure (+6.2 ps before the round), so the rest comes from
routing: global route read +11.5 ps.

.. list-table:: Other figures (sign-off)
   :header-rows: 1

   * - Figure
     - r7
     - r9
   * - placed cells
     - 78,226
     - 77,623
   * - standard-cell area
     - 10,910 um²
     - 10,866 um²
   * - power on the workload at TT
     - 123.0 mW
     - 123.0 mW
   * - IR drop VDD / VSS
     - 1.20% / 1.14%
     - 1.20% / 1.14%
   * - die area (goal at most 42,256 um²)
     - 42,255.0 um²
     - 42,255.0 um²
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - coverage, lines / branches
     - 97.9% / 97.0%
     - 97.9% / 97.0%

Own checks
----------

.. code-block:: text

   PASS four_state_reset: 0 unknown of 610 samples
   PASS loop_latency: loop_latency_cycles 12, limit 14                (RTL)
   PASS clock_check: slow: insertion 294.5 ps, clk_smp tree 247.7 ps, skew clk_smp 67.0,
        clk_acq 48.2, hclk 7.1 ps, worst offset -16.3 ps; typical: insertion 231.3 ps,
        skew clk_smp 57.7, clk_acq 45.6, hclk 6.8 ps, worst offset +17.5 ps; fast:
        insertion 198.2 ps, skew clk_smp 52.9, clk_acq 44.3, hclk 7.0 ps, worst offset +19.3 ps
   PASS hold_area: 3784 hold buffers, 275.9 of 10866.0 um2, 2.54%
   PASS vt_mix: SLVT 4569 of 77623 cells, 5.89% (limit 32%), 5.71% of area
   PASS scan_shift: 16 chains, 11169 flops
   PASS loop_latency: loop_latency_cycles 12, limit 14                (final netlist)
   PASS idle_power: idle 2.449 mW of full load 34.456 mW, 7.11%, limit 15%

Every bad input of ``check_bad_inputs`` and ``check_own_bad_inputs`` failed
as it must, and ``make`` ended with exit 0. The nominal ``clk_smp`` tree
(247.7 ps) and the clock figures are within 1.2 ps of run r7's, as the tree is
the same. The mean ``clk_smp`` tree without the SDC's derates is 235.9 ps.

Release
-------

At commit 18e8f45, whose every stage stamp equals this build's, the release
run of the sign-off command on this build gave:

.. code-block:: text

   signoff run signoff/edenton_trg.toml --release -j 7 --out build/signoff/release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS edenton_trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 23 min. ``make handoff RUN=r9`` at the same commit wrote 14 files
into ``build/handoff`` and ended ``PASS handoff: 14 files``, and its bad
input failed as it must.
