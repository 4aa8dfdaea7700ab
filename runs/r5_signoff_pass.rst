r5: ECO with freed clock gate arcs, and SIGNOFF PASS
====================================================

Run r4's clone continued with ``make signoff RECORD=1 NUM_CORES=8
SIGNOFF_CORES=8`` at commit 9d115ad and then d15d4a6. The content stamps
kept every stage up to detailed routing from run r4. The ECO stage ran again
with the clock gate views whose arcs carry no condition and a hold margin of
10 ps. The func round's own routing left one func hold path at -2.4 ps at
FF in the flow's view, so a last func round was added after the shift
round, and the first run stopped at the final stage, which now reads that
round's database. ``make signoff`` then went on from there.

.. code-block:: text

   func round:  RSZ-0038 Inserted 14 buffers in 9 nets.   RSZ-0032 Inserted 208 hold buffers.
   last round:  hold fast clk_smp met after its route
   SIGNOFF PASS edenton_trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO with 8 threads: 80 min for three rounds (extraction and repair 3 to 4 min
a round, each detailed route 22 to 25 min). Final database, GDS and views
about 5 min, sign-off 1,098 s at -j 8.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r4
     - r5
   * - setup func SS / TT / FF (ps)
     - +21.6 / +253.3 / +313.7
     - +21.6 / +253.3 / +313.6
   * - hold func SS / TT / FF (ps)
     - +18.1 / +10.3 / -2.5
     - +26.1 / +16.7 / +9.8
   * - setup shift SS (ps)
     - +4083.7
     - +4083.6
   * - hold shift SS / TT / FF (ps)
     - -46.4 / -44.3 / -42.4
     - +21.6 / +16.7 / +7.9
   * - TNS, every mode and corner
     - 0 setup, -671 ps hold (shift SS)
     - 0
   * - worst slew at SS (ps, limit 320)
     - 269
     - 270
   * - IR drop VDD / VSS
     - 1.20% / 1.14%
     - 1.20% / 1.14%
   * - hold buffers (share of cell area)
     - 4,193 (2.80%)
     - 4,456 (2.98%)
   * - placed cells
     - 78,047
     - 78,310

The own checks on the final database and netlist, all run by ``make
signoff``:

.. code-block:: text

   PASS four_state_reset: 0 unknown of 610 samples
   PASS loop_latency: loop_latency_cycles 12, limit 14                (RTL)
   PASS clock_check: slow: insertion 324.3 ps, skew clk_smp 70.2, clk_acq 79.7, hclk 8.8 ps,
        worst offset +17.8 ps; typical: insertion 253.6 ps, skew clk_smp 59.8, clk_acq 68.8,
        hclk 8.5 ps, worst offset +20.4 ps; fast: insertion 215.6 ps, skew clk_smp 55.2,
        clk_acq 62.7, hclk 8.6 ps, worst offset +22.2 ps
   PASS hold_area: 4456 hold buffers, 324.8 of 10916.8 um2, 2.98%
   PASS vt_mix: SLVT 4569 of 78310 cells, 5.83% (limit 32%), 5.67% of area
   PASS scan_shift: 16 chains, 11169 flops
   PASS loop_latency: loop_latency_cycles 12, limit 14                (final netlist)
   PASS idle_power: idle 2.468 mW of full load 34.472 mW, 7.16%, limit 15%

The clock check also reports the mean ``clk_smp`` tree at the unscheduled
flops: 275.1 ps at SS with the SDC's derates and 262.0 ps without them, above
the plan's 250 ps. Insertion, skew and offsets pass, so this is left open
and not repaired in this run.

The skew schedule's offsets at SS, against the ``clk_smp`` mean of 275.1 ps
and the ``clk_acq`` mean of 223.7 ps:

.. code-block:: text

   offset u_ch*.u_coef_table.u_macro     clk_smp  2 sinks, -10.0 to +0.6 ps
   offset u_ch*.u_pattern_table.u_macro  clk_smp  2 sinks, -10.7 to -7.8 ps
   offset u_ch*.u_history.*.u_macro      clk_smp  8 sinks, -16.3 to +9.0 ps
   offset u_ch*.u_record_fifo.*.u_macro  clk_smp  4 sinks, +1.9 to +17.8 ps
   offset u_ch*.u_record_fifo.*.u_macro  clk_acq  4 sinks, -16.1 to -3.8 ps

Not judged by this run: the nominal tree against the plan's 250 ps (no
limit in the sign-off configuration), and the figures that rest on the
SRAMs' typical-only views, which are estimates.
