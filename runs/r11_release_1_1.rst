r11 and r12: release 1.1 from an empty build folder, and a second build through global route
============================================================================================

Run r11 is ``make signoff RECORD=1 NUM_CORES=7 SIGNOFF_CORES=7`` in a clean
clone of commit 6d2f6c0, with ``build/`` linked to an empty folder. Run r12
is ``make grt NUM_CORES=7`` in a second clean clone of the same commit, with
its own empty build folder, started at the same time.

At 14:15, while r11 was in detailed route, its checkout was moved to commit
fe04cd1, which changes only ``flow/eco.tcl`` (a setup repair in the ECO's
func rounds) and a Makefile comment. No stage before the ECO reads either
file, so every stamp up to the routed database stayed as it was, and the
ECO stage was the first to run with the new script. In this run the setup
repair found nothing to do (``RSZ-0098 No setup violations found`` in the
func and last func rounds, with the routed database at +35.8 ps at SS
against its 25 ps margin), so the run's databases are those that commit
6d2f6c0 gives.

Repeatability
-------------

Runs r11 and r12 gave byte-equal databases at every stage that both ran.
Commit 99d0c18 had differed from placement on (:doc:`r10_repeat`), and the
fix is that no stage runs ``optimize_mirroring``.

.. list-table::
   :header-rows: 1

   * - Stage
     - r11 against r12
   * - synthesis, scan swap, floorplan, power grid
     - equal
   * - placement, with the spare cells
     - equal
   * - scan stitch, clock tree, shift-mode hold
     - equal
   * - global route and its repair
     - equal

Detailed route and the ECO were not run twice, since two routers do not fit
in the machine's memory together (run r8).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 2 min 13 s
   * - scan swap, floorplan and power grid
     - 44 s
   * - placement
     - 8 min 58 s
   * - scan stitch
     - 17 s
   * - clock tree
     - 2 min 0 s
   * - shift-mode hold
     - 55 s
   * - global route
     - 6 min 14 s
   * - detailed route
     - 38 min 44 s (0 violations)
   * - ECO, func round
     - 1 h 23 min 30 s, of which the route took three attempts (below)
   * - ECO, shift round
     - 30 min 14 s
   * - ECO, last func round
     - 29 min 57 s
   * - final database and GDS
     - 3 min 16 s
   * - sign-off command (``-j 7``)
     - 22 min 50 s
   * - own checks and their bad inputs
     - about 25 min with four jobs, run again after the clock check's fix (below)

That is 3 h 27 min to the GDS, against 2 h 22 min in run r9, and the ECO
stage is most of the difference.

The func round's detailed route stopped twice on ``DRT-1231``, on a pin
whose net the round had not touched, in the second optimization iteration
after about 24 minutes each time:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ch1.u_history.entry_stamp\[5\]\[21\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_ch1.u_record_fifo.rec_data\[36\]$_SDFFCE_PN0P_/D does not have access point

Each time the stage's retry removed the wires of every net on the named
instance and routed again, and the third attempt ended with 0 violations.
This is the first full run that needed the retry. The pin access step
itself found an access point for every pin (``#stdCellPinNoAp = 0``).

Hold buffers by stage
---------------------

Hold buffers inserted by each repair (``RSZ-0032``), with the nets that the
ECO rounds routed again:

.. list-table::
   :header-rows: 1

   * - Stage
     - r9
     - r11
   * - shift-mode hold, before routing
     - 358
     - 219
   * - global route repair
     - 234
     - 349
   * - ECO, func round
     - 238, and 2 buffers on 2 nets for slew; 767 nets routed again
     - 734, and 3 buffers on 2 nets for slew; 2,139 nets routed again
   * - ECO, shift round
     - 24; 77 nets routed again
     - 12; 206 nets routed again
   * - ECO, last func round
     - none; no route
     - 1; 4 nets routed again
   * - hold buffers in the final database
     - 3,784 (275.9 um², 2.54% of cell area)
     - 4,569 (333.1 um², 3.03%)

Before the ECO, the routed database read -25.0 ps of hold at FF on 152
``clk_smp`` endpoints (TNS -1,262.9 ps), most of them scan inputs of
synchronizer and history flops, against a 10 ps margin at global route.
That is why the func round needed 734 buffers, three times r9's, and why
its route touched 2,139 nets.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS edenton_trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode and corner (sign-off, ps)
   :header-rows: 1

   * - Check
     - r9
     - rebuild of 1.0
     - r11
     - Worst path in r11
   * - setup func SS
     - +6.1
     - -3.0
     - +35.8
     - ``u_ch0.u_regs.command_address[9]`` to ``u_ch0.u_regs.ans_rdata[3]``
   * - setup func TT / FF
     - +233.5 / +303.6
     - +229.6 / +302.5
     - +244.2 / +286.3
     - a coefficient table read into ``u_ch1.u_interp.row_sum[12]`` (TT);
       ``scan_lockup_5`` into a scan input (FF)
   * - hold func SS / TT / FF
     - +26.4 / +16.9 / +10.0
     - +25.1 / +16.7 / +9.1
     - +27.9 / +16.9 / +9.7
     - ``u_ch1.u_record_builder.record_stamp[8]`` to ``fifo_data[54]`` (scan
       input, SS); removal of ``u_h_reset_sync.stage[1]`` from ``hresetn``
       (TT); ``hwdata[28]`` to ``u_ahb.req_wdata[28]`` (FF)
   * - setup shift SS / TT / FF
     - +4114.8 / +4331.4 / +4448.2
     - not given
     - +4108.6 / +4325.3 / +4441.5
     - ``haddr[10]`` to ``u_ahb.hrdata[17]``
   * - hold shift SS / TT / FF
     - +16.6 / +10.2 / +6.5
     - +17.8 / +12.4 / +8.5
     - +17.3 / +17.2 / +7.5
     - removal from ``acq_rst_n`` (SS); ``u_ch1.u_record_fifo.read_gray[0]``
       into its synchronizer (FF)
   * - TNS, every mode and corner
     - 0
     - 
     - 0
     -

The record builder no longer binds: at global route its next-state paths
into the new load selects were the worst ``clk_smp`` family (+11.6 ps after
that stage's repair to its 10 ps margin, -11.0 ps before it, against
-25.6 ps and 33 failing endpoints on the 1.0 RTL), followed by the
interpolator's row sums and the loop filter step. After routing the worst
func setup at SS is +35.8 ps, on a register read path of channel 0, about
four times the 9.1 ps spread between run r9 and the rebuild of 1.0.

.. list-table:: Other figures (sign-off and own checks)
   :header-rows: 1

   * - Figure
     - r9
     - r11
   * - placed cells
     - 77,623
     - 78,679
   * - standard-cell area
     - 10,866 um²
     - 10,993 um²
   * - power on the workload at TT
     - 123.0 mW
     - 123.2 mW
   * - IR drop VDD / VSS
     - 1.20% / 1.14%
     - 1.20% / 1.14%
   * - worst slew SS / FF (limit 320 ps)
     - 295.5 / 283.9 ps
     - 288.7 / 292.2 ps
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 16 of 20 (this run's testbench); 17 of 20 at the release
   * - coverage, lines / branches
     - 97.9% / 97.0%
     - 97.8% / 96.4%
   * - ``clk_smp`` insertion SS / TT / FF
     - 294.5 / 231.3 / 198.2 ps
     - 315.0 / 252.0 / 219.2 ps
   * - nominal ``clk_smp`` tree at SS
     - 247.7 ps
     - 247.1 ps
   * - skew ``clk_smp`` / ``clk_acq`` at SS (limit 80 ps)
     - 67.0 / 48.2 ps
     - 87.4 / 94.8 ps, missed
   * - hold buffers
     - 2.54%
     - 3.03%
   * - SLVT share
     - 5.89%
     - 5.71%
   * - idle power
     - 7.11%
     - 7.05%

Own checks
----------

Four-state reset, loop latency on the RTL and the netlist (12 cycles), scan
shift (16 chains, 11,257 flops), hold area, threshold mix and idle power
passed, and so did every bad input. The clock check first failed on 191
unannotated drivers in ``final.spef``: the nine unread AHB inputs that it
already allowed and the 182 open outputs of the spare cells, which have no
net. The check now leaves out every output that drives nothing (commit
0926f79), and was run again on this run's database. It then failed the
skew target:

.. code-block:: text

   skew clk_smp: 10794 unscheduled flops, 227.6 to 315.0 ps, mean 247.1, skew 87.4 ps (limit 80)
       earliest u_ch1.u_regs.pattern_wdata[93]$_DFFE_PP_/CLK, latest u_ch1.u_record_fifo.read_pointer_seen[5]$_DFF_P_/CLK
   skew clk_acq: 362 unscheduled flops, 174.2 to 269.0 ps, mean 214.4, skew 94.8 ps (limit 80)
       earliest u_ch0.u_record_fifo.rec_data[7]$_SDFFCE_PN0P_/CLK, latest u_ch0.u_record_fifo.read_gray[6]$_SDFF_PP0_/CLK

The spread is already in the tree stage's report (``clk_acq`` 192.4 to
310.2 ps, ``clk_smp`` 226.5 to 316.3 ps), so it comes from the tree, not
from routing. The latest sinks sit at the east end, beside the record FIFO
macros, where the spare clusters ``spare_ch0_5`` and ``spare_ch1_5`` also
stand with flops on ``clk_acq_root`` and ``clk_smp_on``. Whether they, the
new RTL or the placement without ``optimize_mirroring`` moved the tree is
not yet known. The miss stands in ``signoff/pending``, and is the next work.

Release
-------

Release 1.1 is commit 88536fc, which adds this run's ``runs/signoff.csv``
and layout pictures to the run's files; its testbench also carries the
history overwrite case and the shift-mode interval, which came after the
run's commit. ``signoff run signoff/edenton_trg.toml --release -j 7`` at that
commit, on this run's build, beside the own checks and CI, gave:

.. code-block:: text

   SIGNOFF PASS edenton_trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing against this run's figures and the mutants
check at 28 of 30 and 17 of 20. ``make handoff RUN=r11`` on the same build
wrote the 14 hand-off files and passed its check and its bad input. It was
run again at commit bc2a582, whose integration notes are those of 1.1, and
that manifest is ``runs/r11_handoff_MANIFEST``. The
block is still not signed off, because the clock check misses its skew
target.

