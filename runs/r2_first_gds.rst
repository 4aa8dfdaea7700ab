r2: first routed database and GDS
=================================

The second routing attempt reached a clean detailed route, the final
database, the netlist, SPEF and GDS. It continues run r1's clock tree and
global route (RTL of commit 56fb67b, stage scripts as in commit 404fb41,
with the old scan lines of ``func.sdc``), so it is a first pass and not a
rebuild from the committed files.

Cause and fix of r1's stop: every macro's M4 pins sit between the M4
tracks, by 24 nm in normal orientation and 12 nm mirrored, so the router
found no access to some of the history banks' read pins. ``detail_route.tcl``
now moves each macro outward by less than one track pitch before routing.
The power-grid vias still land on the macros' supply straps, and the
sign-off macro check passes. The move belongs in the floorplan, which is the
next change.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 42 min 51 s with 8 threads and about 26 GB at its
peak. Its violation count went 20,169, 2,334, 1,277, 33, 0.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Clock tree (r1)
     - Global route, after repair
     - Final, extracted
   * - setup ``clk_smp`` (ps)
     - +18.4
     - +11.3
     - +13.4
   * - setup ``clk_acq`` / ``hclk`` (ps)
     - +1089 / +1670
     -
     - +1100.5 / +1672.9
   * - crossings, 1.0 ns bound (ps)
     - +582
     -
     - +11.8
   * - hold ``clk_smp``, FF (ps)
     - -3.4 (6 endpoints)
     - met (at least +10)
     - -11.4 (1 endpoint)
   * - hold buffers
     - 3,282 (2.26%)
     - 3,403 (2.34%)
     - 3,403 (2.34%)
   * - cells / cell area
     - 75,422 / 10,593 um2
     -
     - 75,574 / 10,608 um2
   * - ``clk_smp`` arrival min / mean / max
     - 262 / 289 / 327
     - 247 / 277 / 315
     - 228 / 253 / 299

The remaining hold miss and the thin crossing slack are both on
``scan_in[2]`` and ``scan_in[14]`` into the first SI pin of their chains. The
kit's scan flops time SI whatever ``scan_en`` holds, so this path exists in
func mode. Only the later ``func.sdc`` constrains it, and this run's hold
repair ran before that edit. The rebuild from the committed files repairs it.

The project's own checks on the final database with its SPEF
(``make clock_check hold_area vt_mix``): insertion 322.8 ps at SS and
213.9 ps at FF with the SDC's derates, ``clk_smp`` skew 75.8 ps at SS and
52.8 ps at FF, hold buffers 2.34% of the cell area, SLVT 6.10% of cells.
All pass. The nominal tree (253 ps mean at SS) is 3 ps above the plan's
250 ps.

The skew schedule (``flow/skew_schedule``) moved every SRAM clock pin one
level up the tree. The planned early offset on the coefficient tables did
not come out: they are 6 to 8 ps late, and the FIFO read clocks 19 to 32 ps
late. The LMS update and the descrambler met timing without an offset.

Not done in this run: the LEF and Liberty views, shift-mode timing in the
flow, and a consistent rebuild. The sign-off run on this database is
recorded in the run table.

Sign-off on this database
-------------------------

``signoff run signoff/edenton_trg.toml --only size,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals -j 12``
(folder ``build/signoff/r2``), with the configuration and SDC of commit
61c33b4. The function checks ran in CI on the same RTL. Not run on this
database: gatesim, equiv and rtl, which take hours on a netlist of this size.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   FAIL  crossings    6 of 8 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
   FAIL  slack        39 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  exceptions   2 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          25 of 25 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +13.4
     - +140.2
     - +199.9
   * - hold, func (ps)
     - -7.1
     - -8.4
     - -12.9
   * - setup, shift (ps)
     - +4090
     - +4316
     - +4437
   * - hold, shift (ps)
     - -85.1
     - -77.4
     - -74.1
   * - mean ``clk_smp`` arrival, func (ps)
     - 252.6
     - 194.2
     - 163.0

Other figures: power 123.0 mW on the workload (clock 12.1 mW, macros
88.6 mW, leakage 2.2 mW at TT), IR drop 4.93% on VDD and 3.63% on VSS, DRC
0 markers beyond the stock blocks' (43,047 stock markers), 0 router
violations, 75,576 placed cells, utilization 53.3%, port skew 77 ps, clock
slew 54.5 ps.

The failures and their causes:

- Setup is met in both modes at every corner.
- Hold in func misses at one endpoint, ``scan_in[2]`` into the first SI of
  chain 2, which this run's hold repair did not see (see above).
- Hold and removal in shift miss by up to 85 ps. In shift mode every flop
  runs on ``scan_clk``, so paths between the functional domains become
  same-clock paths, and the handshake clear flop drives the clear
  synchronizers' asynchronous set while the chains shift. The flow repairs
  hold in func mode only. The fix is hold repair with the shift SDC as
  well, and holding the internal asynchronous clears inactive while
  ``scan_mode`` is set, an RTL change.
- Slew: the ``acq_rst_n`` synchronizers' reset pins see 3.98 ns. A later
  look at the database showed the cause: one TIEHI cell drives 277 pins
  across the die (every asynchronous flop's unused reset or set pin among
  them), because the flow never spread the tie cells. A second group,
  0.66 ns on nets that ``scan_mode`` holds constant (the SRAM write
  blocking), went unrepaired because ``repair_design`` passes over nets
  under case analysis.
- IR drop: 4.93% on VDD, worst at the record FIFO macro at the south-east
  corner. The grid above the macros is too sparse for the power the
  specification assigns them.
- Crossings and exceptions read the scan ports against ``clk_smp``, before
  commit 408cf3a timed each scan port pair on its chain's clock. A rerun of
  those two checks on this database with that SDC (r2b, folder
  ``build/signoff/r2b``) passes both: crossings 8 of 8, exceptions 3 of 3.
- Goals: this run had no bench, so ``bench_symbol_rate_mbd`` was not
  measured (750.06 MBd in CI's bench run).

Logic checks on this database
-----------------------------

``signoff run signoff/edenton_trg.toml --only gatesim,equiv,rtl -j 6``
(folder ``build/signoff/r2_logic``) ran later, with the RTL of commit
1f35455, whose only change is the test-mode hold on the handshake clear.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 103 s
   PASS  gatesim      24 of 24 items passed, 507 s
   FAIL  rtl          3 of 6 items passed, 523 s
           fail registers: 3347 of 10427 registers' next states differ from the RTL
           fail resets: 6 of 10348 registers' resets and sets differ from the RTL
           fail macros: 6 of 1864 macro inputs differ from the RTL

The reset item is the newer RTL's test-mode hold on the clear
synchronizers, which this netlist predates. The register and macro items
come from names. ORFS synthesis inferred the register arrays (the
descrambler's run counters, the FFE's partial products, among others) as
memories, widened them and named the flops after the wide words, so the
netlist's ``run[1][0]`` stands for the RTL's ``run[4][0]``. The
canonicalize hook ``flow/synth_canonicalize.tcl`` now maps the arrays word
by word before synthesis. The rtl check on the scan netlist of the
resynthesized RTL (a configuration copy pointing at ``2_scan.odb``, folder
``build/signoff/rtl_try``) then passes, 6 of 6 items in 245 s.
