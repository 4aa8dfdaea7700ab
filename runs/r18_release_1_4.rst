r18: release 1.4
================

Run r18 builds release 1.4 from the sources: the SRAM access gates of run
r17 (:doc:`r17_access_gates`) and the record builder's end-status fix. It
is ``make gds NUM_CORES=10`` in a clean clone of commit 12cfe86 with an
empty build folder, then ``make signoff RECORD=1 NUM_CORES=10
SIGNOFF_CORES=10`` in the same clone after a fast-forward to commit
598c520. The commits between them change only the testbench, the model's
cases and scripts, the documents and ``eco/``, which no flow stage reads, so
``make`` found every stage up to date by its content stamps and ran the
sign-off command and the own checks. The bench, coverage, mutants and gate
simulation therefore judge the testbench with the held-record cases.

.. code-block:: text

   SIGNOFF PASS edenton_trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and each failed on its bad input:

.. code-block:: text

   PASS four_state_reset: 0 unknown of 610 samples
   PASS loop_latency: loop_latency_cycles 12, limit 14
   PASS clock_check: slow: insertion 271.3 ps, clk_smp tree 249.4 ps, skew clk_smp 41.8, clk_acq 11.9, hclk 9.5 ps, worst offset -23.9 ps; ...
   PASS hold_area: 3065 hold buffers, 223.4 of 10906.0 um2, 2.05%
   PASS vt_mix: SLVT 4416 of 77315 cells, 5.71% (limit 32%), 5.66% of area
   PASS scan_shift: 16 chains, 11257 flops
   PASS loop_latency: loop_latency_cycles 12, limit 14
   PASS idle_power: idle 2.385 mW of full load 34.686 mW, 6.87%, limit 15%
   PASS macro_ir: 16 macros at 0.70 V

The record builder fix
----------------------

The builder set the end status in ``FRAME_WAIT`` from ``all_sent`` before it
looked at ``lost``, and ``all_sent`` is already true while the last frame is
sent. A record whose last frame lost words in history while ``rec_ready``
was low was zero-filled and then closed with status 0. The word watch also
rose when history passed words that the builder had already read, so the two
tests could not simply change places. The watch now counts words only while
the record still needs them (the rest of the frame being sent, or a frame
still to come), and ``FRAME_WAIT`` decides a loss before completeness. The
unit bench's reference copy carries the same change, and its unbounded
equivalence proof against the pipelined builder passes.

The ``lengths`` run now plays two held-record cases, one on each channel.
On the builder before the fix it failed with one miss:

.. code-block:: text

   MISS held record ch0 record word 135: expected 52454e44010000000000000000000000, seen 52454e44000000000000000000000000
   BENCH FAIL: 1 checks missed

A builder that only swaps the two tests fails the companion case instead
(``MISS held record ch1 record word 130``, status 1 where 0 is due). With
the fix the bench passes its 18 items. In the mutants check, mutant 90 of
the new draw drops the end status 1 of an overwritten record, and the
``lengths`` run catches it.

Against run r17
---------------

r17 built the access gates without the fix at seven threads. The thread
count changes the placer's and router's results, so the two layouts differ
everywhere, and the comparison shows the spread between two closures of
nearly the same sources rather than an effect of the fix, which adds a few
gates to one module.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (release 1.3)
     - r17
     - r18
   * - setup func SS / TT / FF (ps)
     - +37.2 / +243.8 / +293.4
     - +26.6 / +221 / +278
     - +41.2 / +249.5 / +302.8
   * - hold func SS / TT / FF (ps)
     - +25.4 / +16.4 / +9.8
     - +31 / +17 / +7.3
     - +30.9 / +17.4 / +9.3
   * - hold shift SS / TT / FF (ps)
     - +6.9 / +11.1 / +10.0
     - +16 / not recorded / +7
     - +11.6 / +14.8 / +7.8
   * - power on the workload at TT (mW)
     - 123.23
     - 81.62
     - 81.51
   * - static IR drop VDD / VSS
     - 1.20% / 1.14%
     - 0.60% / not recorded
     - 0.60% / 0.58%
   * - clk_smp insertion SS / TT / FF (ps)
     - 263.3 / 204.0 / 174.0
     - 270.0 / not recorded / not recorded
     - 271.3 / 212.7 / 182.8
   * - nominal clk_smp tree at SS (ps, plan 250)
     - 246.9
     - 249.9
     - 249.4
   * - skew clk_smp / clk_acq / hclk at SS (ps)
     - 34.1 / 18.3 / 7.0
     - 36.1 / 7.9 / 6.4
     - 41.8 / 11.9 / 9.5
   * - worst scheduled offset at SS (ps)
     - -16.5
     - -20.5
     - -23.9
   * - hold buffers, SLVT
     - 2.40%, 5.80%
     - 2.16%, 6.47%
     - 2.05%, 5.71%
   * - synthesized cells, placed cells
     - 73,031, 77,724
     - 72,827, 77,360
     - 73,158, 77,315
   * - wire length (um)
     - 527,591
     - 534,827
     - 536,824

The shift-mode hold figures include removal and output checks. The worst
is ``hrdata[14]`` at FF (+7.8 ps, an output hold), and the worst
register-to-register hold in shift is +10.1 ps at FF. The worst func hold at
FF is at a macro input, ``u_ch0.u_pattern_table.u_macro/wd_in[208]`` from
``u_regs.pattern_wdata[208]`` (+9.3 ps, r17 +9.8, release 1.3 +10.1). The
worst func setup is again the record builder's ``index_busy`` into
``fifo_data`` (+41.2 ps).

The access gates
----------------

The tree stage hung all 18 gates, 14 with their twin one level up, as in
r17. At the tree stage each gated pin came 3.9 to 15.1 ps after its
scheduled net on ``clk_smp`` and 35.7 to 40.5 ps on ``clk_acq``, where the
twin stays on the clock's first branch net because the net above it is the
root. On the final database the macro offsets against the mean of the
unscheduled flops are:

.. code-block:: text

   offset u_ch*.u_pattern_table.u_macro    clk_smp  2 sinks, -15.6 to -4.2 ps against 249.4
   offset u_ch*.u_coef_table.u_macro       clk_smp  2 sinks, -13.9 to -11.7 ps against 249.4
   offset u_ch*.u_history.*.u_macro        clk_smp  8 sinks, -23.9 to -0.2 ps against 249.4
   offset u_ch*.u_record_fifo.*.u_macro    clk_smp  4 sinks, -15.3 to -2.2 ps against 249.4
   offset u_ch*.u_record_fifo.*.u_macro    clk_acq  4 sinks, +5.2 to +8.2 ps against 195.1

Power on the workload at TT is 81.51 mW (``make power_breakdown``, which
matches sign-off's total to 0.000%):

.. list-table:: Power by part (mW; release 1.3 from run record b1)
   :header-rows: 1

   * - Part
     - r16 (release 1.3)
     - r18
   * - coefficient tables (2, ungated)
     - 11.8
     - 11.838
   * - pattern tables (2)
     - 8.6
     - 3.317
   * - history banks (8)
     - 46.6
     - 25.091
   * - record FIFO macros (4)
     - 21.6
     - 6.580
   * - macros, of which the IR stand-in 39.0
     - 88.60
     - 46.826
   * - standard cells (clock network 12.026, registers 14.305, other 8.355)
     - 34.63
     - 34.686
   * - total
     - 123.23
     - 81.512

The gated macros' clock pins draw 0.006 to 0.031 mW each, against 1.345 to
2.69 mW ungated. The IR drop at the macros' supply pins is 0.80 to 4.19 mV
on VDD, worst at the coefficient tables, which stay ungated (``make
macro_ir``; release 1.3: 2.1 to 8.4 mV, worst at the record FIFO macros).

Flow
----

.. list-table:: Stage ends, from the start at 22:18:59
   :header-rows: 1

   * - Stage
     - Ended after
     - Figures at the stage (SS setup on clk_smp, FF hold)
   * - synthesis, scan swap, floorplan, power grid
     - 3 min 26 s
     -
   * - placement and stitch
     - 13 min 48 s
     - +60.9 ps (ideal clocks)
   * - clock tree, shift hold repair
     - 21 min 3 s
     -
   * - global route
     - 28 min 7 s
     - +21.6 ps, +10.0 ps; 2,816 hold buffers
   * - detailed route
     - 1 h 5 min 5 s
     - 0 violations after the fifth iteration (19,786 after the first)
   * - ECO func, shift and last rounds
     - 2 h 40 min 27 s
     - route +41.2 ps before the ECO; 200, 24 and 11 hold buffers in the three rounds
   * - final, GDS
     - 2 h 44 min 35 s
     - +41.2 ps, +9.3 ps; 3,065 hold buffers (2.05%)

The func round's route stopped once on ``DRT-1231`` (a pin without access
point, the scan input of ``u_ch1.u_record_builder.fifo_data[37]``) and
routed on its second attempt, as the ECO stage provides. The other two
rounds routed at the first attempt.
The sign-off command took 23 min 33 s and the own checks with their bad
inputs 40 min 7 s, beside a three-thread report run on the same database.

Release run and hand-off
------------------------

At the release commit 5e09764, on r18's build:

.. code-block:: text

   signoff run signoff/edenton_trg.toml --release -j 10
   SIGNOFF PASS edenton_trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 18 of 18 against the figures that r18 wrote to
``runs/signoff.csv``, and the mutants check drew and scored as in r18. The
run took 22 min beside ``make handoff RUN=r18``, which passed (14 files,
``runs/r18_handoff_MANIFEST``) in about 10 min. A first hand-off at commit
3c6e31d wrote the same files but for the integration notes and the SS
``func`` view, whose timing groups of ``acq_rst_n`` came in another order
(``scripts/handoff/lib_compare.py``: 2,577 tables, none moved by 0.05 ps),
as between runs r13 and r15. The abstract LEF has release 1.3's size
(106,139 bytes) and another SHA-256. Its pins, bit order and supply pins
were compared with 1.3's tables on r18's databases and are the same, but
release 1.3's LEF file is no longer on the build machine to compare line by
line.

Not checked: the DRC deck ran on 88 of the die's 437 windows (the check's
sampling). The bench took 51 s of Verilator time in all on the loaded
machine, over the plan's 40 s, and sign-off notes it.
