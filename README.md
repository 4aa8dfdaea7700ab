# Edenton-TRG

Edenton-TRG is the two-channel automotive Ethernet PAM3 trigger of our
oscilloscope's acquisition ASIC, which carries two copies of it, one for
each channel pair. Each channel recovers symbols from eight ADC samples per
1 GHz `clk_smp` cycle, decodes 100BASE-T1 or 1000BASE-T1, compares every
frame with 16 masked byte conditions and, on a match with a good FCS, issues
a time-stamped trigger and sends the surrounding frames as 128-bit records
on `clk_acq`. Configuration is AHB-Lite on `hclk`. The block is one flat hard
macro in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) with 16 SRAM macros.
`doc/integration.rst` is written for the engineer who places the two copies.

![Routed layout of release 1.4 (run r18), cells shaded by unit](doc/layout.png)

The picture is the final database of run r18, release 1.4 (`make picture`),
each cell shaded by its unit as the legend shows. Channel 0 has the south
half and channel 1 the north half, each with its eight macros along its
outer edge. The data flows from the ADC pins at the west end of the midline
through the capture, interpolator and equalizer in the west half to the
decoders and frame match in the middle and the history and record FIFOs at
the east end, where the trigger pins are. Synthesis is flat, so a gate takes
the unit of the registers that it drives
(`scripts/layout_picture/unit_cells.tcl`). `doc/layout_spares.png` marks
the 14 spare-cell clusters.

## Release

Release 1.4 is commit 5e09764. It adds access clock gates at 14 of the
16 SRAM macros (18 gates, specification, SRAM access gates and Power), ends
a record with status 1 whenever a word that it still has to send is lost
(specification, Records), and carries ECO 1's fix of release 1.3 in the
sources. Run r18 (`make gds NUM_CORES=10` in a clean clone of commit
12cfe86 with an empty build folder, 2 h 44 min 35 s to the GDS, then `make
signoff RECORD=1 NUM_CORES=10 SIGNOFF_CORES=10` in the same clone at commit
598c520) gave `SIGNOFF PASS edenton_trg: 28 passed`, and every own check
passed. At the release commit, `signoff run signoff/edenton_trg.toml
--release -j 10` on r18's build gave `SIGNOFF PASS edenton_trg: 29 passed`
(not applicable: frozen, antenna, rebuilt, levels, faults), with the lock
check passing and the record check at 18 of 18 against r18's figures, and
`make handoff RUN=r18` wrote the views (`runs/r18_handoff_MANIFEST`).
**The block is signed off** at the targets below. The figures come from run r18, whose flow stages were built from
commit 12cfe86; the later commits up to the release change only the
testbench, the model's cases, the documents and the run records, which no
flow stage reads (`runs/r18_release_1_4.rst`).

Releases are named by commit, and the repository carries no tags. Release
1.3 was commit 8c861f6, release 1.2 commit 9d44033, release 1.1 commit
88536fc and release 1.0 commit 18e8f45. ECO 1's scripts and patch stay in
`eco/`. They run at commit 8c861f6, with that commit's Makefile and
sign-off configuration, on a build of release 1.2, and no target or CI
branch of the current Makefile uses them.

### Changes from release 1.3

Release 1.4 is a new layout from the sources. The ports, their pins and
sides, the outline, the floorplan and the power grid follow the same
scripts as before, so a chip that placed release 1.3 places 1.4 in the same
way (`doc/integration.rst`, Changes from release 1.3).

- **SRAM access gates.** The kit's macro views charge a clock pin on every
  edge whatever the enable holds, and at full load every macro was clocked
  in every cycle while only the coefficient tables were enabled in each. A
  gate inside each wrapper now passes an edge only when the macro reads or
  writes (the pattern tables, the history banks and both sides of the
  record FIFO macros). Each gate stands at its macro's clock pin and is
  driven by a copy of the branch buffer that drove the macro, so the
  branch nets keep the loads that the tree builder balanced
  (`flow/cts.tcl`, run record c2). Power on the workload at TT fell from
  123.2 to 81.51 mW, against the goal of at most 90 mW, with the macros
  at 46.83 mW of it. Assertions in the wrappers check that a gated edge
  comes only with the enable and that no enabled cycle goes without one.
- **Record end status.** The builder decided the end status from whether
  every frame had been started before it looked for a loss, so a record
  whose last frame lost words in history while `rec_ready` was low was
  zero-filled and still closed as complete. The word watch now counts only
  words that the record still has to read, and a loss is decided before
  completeness, so a record whose words were all read before a stall still
  ends complete. The `lengths` run plays both cases on the two channels
  (`tb/README.rst`, History overwrite). On the builder before the fix it
  fails with end status 0 where 1 is due.
- **ECO 1 in the sources.** `rtl/`, the testbench and the receiver model
  carry the bounded precursor tap, so `make signoff` builds the block in
  one run again, with one sign-off configuration.
- **Power reports.** `make power_breakdown` splits a sign-off run's power
  by macro and pin class, standard-cell group and unit, `make macro_ir`
  gives the IR drop at each macro's supply pins, and `make macro_pins` the
  clock arrival and worst input slack at each macro (run record b1).
- **Documents.** The interface now gives the two wait states of an
  immediate ERROR, the pace of the words that close a record cut by a
  `clk_smp` reset, the tap order in a coefficient entry, the staging
  registers' behaviour through a reset, and the settling time of the stamps
  after `LOCKED` at 100BASE-T1 (`python3 model/lock_settling.py`). The
  specification gives the scrambler recurrences, how aborted frames are
  counted and recorded, the record numbers after a `clk_acq` reset, the
  lock window's unit, the pair after a bad delimiter and the restart of a
  hung timing acquisition.

### Changes in release 1.3, from release 1.2

Release 1.3 (commit 8c861f6) fixes design review RF1 as a functional ECO on release 1.2's
routed database, so that chip integration takes new views with nothing
moved. Ports, pins, their order, the outline, the power grid, the supply
pins, the placement and the clock tree are release 1.2's.

- **The fix.** With `PRE_ADAPT` set, the adapting precursor tap walked away
  from the value that software wrote, and a detector bias of 3 LSB moved
  the lock point past the stamp tolerance of 128 units (229 units at worst
  in the long model run). Tap 0 now steps only inside the aligned block of
  64 values that holds its written value: a step that would carry out of
  or borrow into its low six bits is not taken. The specification
  (Adaptation) derives the block from the room that it leaves in the
  direction of the walk. A block of 128 leaves up to 127 steps and failed
  at 138.6 units; a block of 64 leaves at most 63 and gave 102.5 units at
  worst, with every test case free of decision errors and every test
  channel's trim inside its block. A window around the written value would
  serve as well but needs 16 new flops a channel; the block needs none.
- **Metal-only.** The step logic already forms the carry out of the low
  six bits for bit 6's next state. In each channel one spare cell (an
  `AO22` used as an OR in channel 0, an `OA21` used as an AND in channel 1,
  as synthesis left the polarities) adds that carry to the net that allows
  tap 0 to step (`eco/rf1_edit.tcl`). No cell is added, removed, moved or
  resized.
- **Only the changed nets routed.** The eight changed nets are routed in a
  scratch database in which every other net is held as fixed shapes, and
  their wires are copied into the edited database (`eco/rf1_route.py`), so
  no other wire moves. The frozen check counts 8 nets rerouted and no base
  layer changed. The router does not hold a new wire to the corner spacing
  of such fixed shapes, and a trial's sign-off routing check found two
  corner-spacing markers between new and held wires. Each attempt is now
  checked with the router's own checker on the edited database, where the
  held wires are ordinary nets, and a marker becomes a small obstruction
  for the next attempt. In run r16 the first attempt had three markers and
  the second none.
- **Sources as a patch.** `rtl/`, the flow's stages, `design.json` and
  `signoff/edenton_trg.toml` are release 1.2's, so `make` still rebuilds
  1.2 and its sign-off. `eco/rf1.patch` changes the RTL, the testbench's
  `lock_adapt` run and the receiver model, and `make` applies it to a copy
  in `build/eco1/src`, which the ECO's design file (`eco/design.json`) and
  sign-off configuration (`signoff/edenton_trg_eco1.toml`) name. The
  patched RTL is synthesised with the flow's settings for `equiv`.
- **Tests that fail on 1.2.** The `lock_adapt` run drives tap 0 against
  both edges of its block and reads it back. On the 1.2 RTL it reads
  0x0596 where the bound is 0xFFBF. `make model_long_run` shows the
  released model missing the stamp tolerance at +3 and -3 LSB (229.4 and
  162.1 units) and the patched one keeping it (49.5 and 87.3).
- **Repeat.** Run r15 rebuilt release 1.2 from a clean clone at seven
  threads. Every database from synthesis through detailed route, the three
  ECO rounds and the final database is byte-equal to run r13's, and so are
  the DEF and the netlist. The SPEF differs in its date line and the GDS in
  its time stamps only. Of the hand-off views, the LEF, the netlist, the
  skew schedule and three Liberty views are byte-equal, the SDCs differ in
  the run named in their first line, and the FF `func` view lists two
  timing groups of `acq_rst_n` in the other order (`runs/r15_rebuild_1_2.rst`).
  The release needed no 1.2.1, and ECO 1 starts from r15's final database.

### Changes in release 1.2, from release 1.1

Release 1.1 passed the sign-off command but missed the skew target of 80 ps
in the own clock check (`clk_smp` 87.4 ps and `clk_acq` 94.8 ps at SS in run
r11), so it was not signed off. Release 1.2 has the same RTL, ports, pins
and outline. The changes are all in the flow:

- **Skew at its cause.** The tree builder balances the register tree
  without the SRAM clock pins, and the tree stage hangs them on afterwards.
  A macro with an early offset went one level up, onto a branch net that
  also drives 10 to 20 leaf buffers, and its pin and long wire made every
  leaf on that net late. In run r11 the record FIFO macros did this on one
  `clk_acq` branch and two `clk_smp` branches, and the latest flops were the
  record FIFOs' own. Such a macro now takes a twin of the branch buffer,
  the same cell beside it on the same input, which drives only the macros
  (`flow/cts.tcl`). The trials that found the cause rebuilt only the tree
  from r11's placement. The spare flops and the builder's clustering
  settings changed nothing, and the twin took the `clk_acq` spread at the
  tree stage from 86.9 to 21.1 ps and the `clk_smp` spread from 51.2 to
  36.4 ps (`runs/c1_tree_trials.rst`, with pictures of the `clk_acq` tree
  before and after in `doc/clock_tree_clk_acq_r11.png` and
  `doc/clock_tree_clk_acq.png`). At sign-off the skew is now 34.1 ps for
  `clk_smp` and 18.3 ps for `clk_acq` at SS, and `clk_smp` insertion fell
  from 315.0 to 263.3 ps.
- **Routed hold in line with global route.** With the tree balanced, the
  routed database starts the ECO at +5.0 ps of hold at FF, against -25.0 ps
  on 152 endpoints in run r11. Global route and the ECO now write every
  near-critical hold endpoint with its launch clock, capture clock and data
  delay, and `scripts/clock_tree/hold_compare.py` joins the two. Routing
  makes both clocks about 15 ps faster than the estimate and the data about
  4 ps faster, a loss of 3.6 ps on average, inside the 10 ps margin. The
  ECO's func round added 119 hold buffers (r11: 734, r9: 238) and routed 366
  nets again (r11: 2,139), and no route needed a retry. The ECO took 1 h 41
  min against 2 h 24 min.
- **Repeat.** Run r14 built the same commit again at the same thread count.
  Their databases are byte-equal at every stage from synthesis through
  global route. Its detailed route, run beside r13's sign-off, was stopped
  by the kernel for lack of memory, so the repeat of detailed route, the
  ECO and the GDS is not shown yet.
- **Reports.** The tree stage writes `reports/7_cts_tree.rpt`: for each
  clock the earliest and latest flops with their buffer levels, wire length
  from the pin, and the fanout and span of their leaf and branch buffers.
  `make tree_picture` draws a tree from it.
- **Layout picture.** `doc/layout.png` now shades each unit's cells, with a
  legend.

### Changes in release 1.1, from release 1.0

Release 1.0 (commit 18e8f45) did not rebuild to a pass. `make signoff` on a
clean clone of its files failed setup at SS by 3.0 ps, on a record builder
path from its `state` register into `fifo_data`, while run r9 had passed at
+6.1 ps. Two builds of one commit did not repeat each other, and the margin
was smaller than their spread. Release 1.1 has the same ports, pins and
outline, and these changes:

- **Repeatable flow.** `optimize_mirroring` broke ties in an order that
  changed from run to run, so two builds mirrored one cell differently and
  every later stage differed (run r10). No stage runs it now. Runs r11 and
  r12, two clean builds of one commit at seven threads, gave byte-equal
  databases at every stage from synthesis through global route.
- **Record builder.** `fifo_data` is now loaded through one-hot selects
  registered from the next state, one copy per 16-bit lane, and a flat
  AND-OR of its four sources, in place of a decode of `state` that drove
  about 190 loads through a six-gate mux. An unbounded proof shows the new
  module equal to the old one at every output in every cycle
  (`make -C tests/unit/record_builder`). The worst func setup at SS is now +35.8 ps in run r11, on a register read path of channel 0 (`u_regs.command_address` to `ans_rdata`), against +6.1 ps in run r9 and -3.0 ps in the rebuild of 1.0. The record builder's next-state paths into the new selects come next, then the interpolator's row sums and the loop filter step (global route estimates).
- **ECO setup repair.** The ECO's func rounds resize and swap thresholds on
  the extracted wires to a 25 ps setup margin before the hold repair. In run r11 the routed database already held +35.8 ps, so the repair changed nothing.
- **Design review RF3 fixed.** One acknowledge flop in `clk_smp` now decides
  both a channel write and its answer: a write answered ERROR by the
  time-out never lands, whatever the clock does. The testbench's
  `stopped_clock` run sweeps the stop and the restart of `clk_smp` over
  register, tap and table writes on both channels (648 cases). It failed
  with 128 misses on the 1.0 RTL and passes now. An access in the first
  cycle after `hresetn` now takes about 15 wait states instead of 12.
- **Spare cells.** 196 spare cells in 14 clusters (specification, Floorplan)
  for metal-only fixes, placed after global placement.
- **Mutants.** Mutants 25, 29 and 102 of the 1.0 draw break rules that the
  specification states, which now stand as assertions in the RTL (clock
  edges of the register banks, SRAM enables in shift mode, an idle root
  gate). Each fails every run of the bench with the mutant made by hand.
  The mutants check reads the RTL without assertions, so they do not change
  its score. A new survivor of the record builder's new text is caught by a
  history overwrite case, and the `smp_reset` run now has a shift-mode
  interval. The score is 28 of 30 and 17 of 20 (`make function` at the release), with survivors 25, 29, 91, 92 and 103.
- **CI** starts from a fresh temporary build folder and checks every tool
  that `make ci` uses.

## Targets and results

Run r18 gives the figures below, on the final database of release 1.4
(`runs/r18_release_1_4.rst`); `runs/signoff.csv` holds its record beside
release 1.3's ECO configuration (run r16).

| Target | Limit | Measured (run r18) | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | slack >= 0 | func +41.2 ps at SS (+249.5 TT, +302.8 FF); shift +4049.0 ps; TNS 0 | sign-off |
| Hold at SS and FF, both modes | slack >= 0 | func +30.9 SS, +17.4 TT, +9.3 FF; shift +11.6 SS, +14.8 TT, +7.8 FF (ps, removal and output checks included); TNS 0 | sign-off |
| Timing-recovery loop latency at 750 MBd | at most 14 cycles | 12 cycles on the RTL and on the final netlist | `make loop_latency loop_latency_netlist` |
| Symbol rate, workload at 750 MBd + 100 ppm | at least 750 MBd | 750.09 MBd | sign-off (bench) |
| Stamp accuracy at 1000BASE-T1, also with `PRE_ADAPT` set and 3 LSB of detector bias | within 128 units of 1/256 sample | 102.5 units at worst with the block's edge as far as it can be, 90.5 in the long-run channel's own block (release 1.2: 229.4) | `make model_long_run`, specification (Adaptation) |
| `clk_smp` insertion at every flop | at most 350 ps | 271.3 ps SS, 212.7 ps TT, 182.8 ps FF, with the SDC's derates | `make clock_check` |
| Nominal `clk_smp` tree (plan, design review DR8) | at most 250 ps at SS | 249.4 ps mean at the unscheduled flops with the SDC's derates | `make clock_check` |
| Skew among unscheduled flops | at most 80 ps | `clk_smp` 41.8 / 36.6 / 35.0 ps, `clk_acq` 11.9 / 10.6 / 10.0 ps, `hclk` 9.5 / 9.1 / 9.1 ps (SS / TT / FF) | `make clock_check` |
| Scheduled offsets | within 100 ps of nominal | -23.9 to +8.2 ps at SS, -18.4 to +5.2 ps at FF (`flow/skew_schedule`) | `make clock_check` |
| Hold buffers | at most 10% of std-cell area | 2.05% (3,065 cells, 223.4 um²) | `make hold_area` |
| Idle std-cell power | at most 15% of full load | 6.87% (2.385 of 34.686 mW) | `make idle_power` |
| Power on the workload at TT (goal of release 1.4) | at most 90 mW | 81.51 mW, of which 46.83 mW in the macros (release 1.3: 123.2 and 88.6) | sign-off (power, goal `power_mw`), `make power_breakdown` |
| SLVT share | at most 32% of cells | 5.71% (4,416 of 77,315 cells) | `make vt_mix` |
| Outline | rectangle 1.2:1 at 52% starting utilization, die at most 42,256 um² | die 225.180 x 187.650 um (42,255.0 um²), core 222.588 x 185.490 um (41,287.8 um²), unchanged from 1.0 | sign-off (goal `die_area_um2`) |
| Signal layers | M1 to M7, M8 and M9 for power | no net above M7, supply pins on M9 | sign-off (routing) |
| Static IR drop | at most 2.5% per rail | VDD 0.60% (4.19 mV), VSS 0.58% (4.03 mV) | sign-off |
| Slew, capacitance, fanout | the kit's limits (slew 320 ps) | worst slew 301.7 ps at SS, 264.5 ps at FF | sign-off |
| DRC, LVS | clean | DRC passes (no marker beyond the stock blocks' rule classes), LVS passes, 0 router violations | sign-off |
| Scan | 16 chains | 16 chains, 11,257 flops, shifted through in simulation | `make scan_shift` |
| Size | about 50,000 placed instances in the mission; about 78,000 in the corrected plan (specification, Size) | 77,315 placed cells, 73,158 after synthesis | sign-off |

The power, IR drop and every timing figure through an SRAM rest on the
macros' typical-only views, so they are estimates (`doc/integration.rst`).
The testbench checks the records' end status against the specification in
the `lengths` run, and the bench, coverage (98.0% of lines, 96.7% of
branches) and mutants (28 of 30, 17 of 20) pass in r18's sign-off.

## What is closed and what is open

Closed: the specification, the interface and the design review (RF3
closed in 1.1, RF1 in 1.3, the findings ER1 to ER5 of the reviewed ECO plan
and PR1 to PR3 of the reviewed power plan covered); the reference model and
the generated link cases; the full RTL with every unit and all 16 macros;
the testbench with twelve runs; the constraints for `func` and `shift`; the
flow from synthesis to the GDS, repeatable at a fixed thread count (runs
r13 and r15); sign-off in both modes at SS, TT and FF from a full rebuild
(run r18); every own check, each seen to fail on its bad input; the clock
skew target, met at its cause; the power goal of release 1.4, met by access
gates at the macros; the records' end status as the specification states
it; the spare cells; the hand-off views and the integration notes.

Open for release 1.4:

- Mutants 26, 29, 91, 102 and 110 survive the mutants check. 26, 29 and 102
  are caught by assertions in the RTL, which the check leaves out; 91
  changes no reachable output; 110 needs a shift interval in which frame
  match asks for a pattern read, which no run has yet (`tb/README.rst`).
- The bench takes about 35 s of Verilator time on a quiet machine and up to
  51 s on a loaded one (r18's sign-off), against the plan's 40 s.
- The nominal `clk_smp` tree is 249.4 ps at SS against the plan's 250 ps,
  so the tree has almost no room left for a change.
- The block of 64 leaves one test channel (the 750 MBd bench cases) only 2
  steps of trim above its settled tap, and only a constant detector bias of
  up to 3 LSB, on one channel, was run long (specification, Adaptation).
- The held-record cases lose words only in a record's last frame, through
  history. The bench has no case in which an earlier or a middle frame of a
  record is lost in history (`tb/README.rst`).
- After settling, the receiver model's worst single-symbol stamp error at
  100BASE-T1 is about 250 units (`python3 model/lock_settling.py`), where
  the specification's figure of 103 units comes from the cases' frame
  stamps; both are within the tolerance of 512.
- In shift mode the mean `scan_clk` arrival at the registers is 32.4 ps
  later at SS than in release 1.3 (321.3 against 288.9 ps), within the
  port skew limit, and its cause was not found, since release 1.3's
  database is no longer on the build machine (`doc/integration.rst`,
  Changes from release 1.3).
- The low-density areas of the logic band stay (specification, Floorplan).
- The flow's three ECO rounds take about 1 h 35 min for about 235 hold
  buffers, since each round's detailed route passes over the whole block.
- The tree builder's own clustering makes some leaves about 55 um wide, and
  the latest flops of both clocks sit on such leaves. It is left alone while
  the skew has 38 ps of room.

The block is one flat level, so there is no timing across a hierarchy to
add: sign-off's own timing of the flat layout is the flat timing.

The RTL changed in release 1.4 for the access gates and the record builder
(commit 12cfe86 is the last change to `rtl/`). The outline is unchanged: a
die of 225.180 x 187.650 um (42,255.0 um²) around a core of 222.588 x
185.490 um (41,287.8 um²).

## Hand-off

`make handoff RUN=r18` writes `build/handoff/` from the final database of
run r18. It holds the GDS, the abstract LEF, the scan-inserted netlist and
its SPEF, a Liberty timing view and a stand-alone SDC for each mode
(`func`, `shift`) at SS and FF, the skew schedule, the integration notes and
a `MANIFEST` with each file's size, SHA-256, run and commit.
`runs/r18_handoff_MANIFEST` is the manifest of the release hand-off,
written from run r18's build at the release commit 5e09764 (GDS 102,363,146
bytes, netlist 9,623,150). The abstract LEF has release 1.3's size, 106,139
bytes, and a new SHA-256; its pins were checked equal to 1.3's on the
database, and 1.3's file is no longer on the build machine to compare.
`doc/integration.rst` (Changes from release 1.3) says which views changed
and how the port timing moved. The manifests of earlier releases are
`runs/r16_handoff_MANIFEST` (1.3), `runs/r13_handoff_MANIFEST` and
`runs/r15_handoff_MANIFEST` (1.2).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs three branches side by side:

- `signoff run signoff/edenton_trg.toml --only lock,design,bench,coverage,mutants`
  (coverage must reach 90% of lines and of branches),
- the flow through scan stitching, then `signoff run --early` on the
  stitched database and `make check_floorplan` with its bad input, these
  three side by side,
- the own checks on the RTL (four-state reset, loop latency), each with its
  bad input from `tests/cases`.

The flow is the longest branch, mostly synthesis and placement, so the
others run at a lower priority. ORFS is always called with one job, because
under a parallel make it would run the synthesis twice. `.ci/run` makes a
fresh build folder under `TMPDIR` for every run, refuses a checkout that
already has `build/`, and checks for every tool that `make ci` uses. With an
empty HOME it passed at commit 93b19c0 in 15 min 39 s, at commit 90a8339
in 16 min 6 s beside run r18's detailed route, and at commit 2dd9dbd, after
the release, in 14 min 42 s. A kept build folder takes a
few minutes, since each stage is stamped by the content of its inputs.

`make signoff` rebuilds every stage from synthesis to the GDS, runs the
whole sign-off command, and then the own checks on the RTL, the final
database and netlist, and the power breakdown of the sign-off run. It took 3 h 23 min on
seven threads in run r9, 3 h 27 min to the GDS in run r11, whose ECO
route needed three attempts in its func round, and 2 h 59 min to the GDS in
run r13, of which the ECO took 1 h 41 min. In run r18 it took 2 h 44 min
to the GDS on ten threads, then 1 h 4 min for the sign-off command and the
own checks. A detailed route of this block holds up to 27 GB,
so two runs can share a 48 GB machine only while at most one of them
routes (run r8). The stages and
their databases in `build/flow` are:

| Stage | Target | Database |
|---|---|---|
| synthesis (ORFS) | `synth` | `1_synth.odb` |
| scan flop swap, floorplan, power grid, placement with the spare cells | `place` | `2_scan.odb` to `5_place.odb` |
| scan stitch by placement | `stitch` | `6_stitch.odb` |
| clock tree with SRAM clock pins on the register tree, repair, tree report | `cts` | `7_cts.odb` |
| shift-mode hold repair | `shift_hold` | `7_shift.odb` |
| global route, antenna repair, repair | `grt` | `8_grt.odb` |
| detailed route | `route` | `9_route.odb` |
| ECO on the routed database: setup (sizing only) and hold in a func round, hold in a shift round, a last func round | `eco` | `9_eco_func.odb`, `9_eco.odb`, `9_eco_last.odb` |
| fill, netlist, DEF, SPEF | `final` | `10_final.odb`, `results/` |
| GDS, then the hand-off views | `gds`, `views` (`handoff`) | `results/final.gds`, `build/handoff` |

`make handoff RUN=r13` writes what chip integration takes into
`build/handoff`, from the final database and its results, and never rebuilds
a stage: the GDS, the abstract LEF, the scan-inserted netlist and its SPEF,
a Liberty timing view and an SDC for each mode (`func`, `shift`) at each
corner (slow, fast), and a `MANIFEST` that gives each file's size and
SHA-256, the run and the commit, and says which file is for what. Each view
and each SDC is written in an OpenROAD session of its own. The SDCs are
`constraints/func.sdc` and `constraints/shift.sdc` written out by
`write_sdc` at one corner, with every port delay tied to its reference
register and every exception's reason kept as `-comment`, so they need no
sign-off helper. The target ends by checking the folder against its manifest
and the check's bad input (`tests/cases/handoff_bad`). `make views` builds
the flow to the GDS and then runs `make handoff`, so it needs `RUN` as well.
A release takes `make signoff`, then `make handoff` on the same build.

Each stage is redone when its inputs' content changes. The own checks are
`four_state_reset`, `loop_latency` (RTL), `loop_latency_netlist`,
`scan_shift`, `clock_check` (SS, TT and FF), `hold_area`, `vt_mix` and
`idle_power`, each with its bad input under `check_bad_inputs` or
`check_own_bad_inputs`, which also runs `access_gate_bad` (the access
gates' assertions on two broken copies of the RTL) and the bad inputs of
`power_breakdown`, and `make handoff` checks its folder and its bad
input. Other targets are `make bench`, `make function`, `make early`,
`make unit` (the unit benches), `make cases` (regenerates `tests/cases` from
`model/`), `make picture` (the layout shaded by unit and the spare cells, 1,600 pixels wide), `make tree_picture` (a clock tree from the tree stage's report), `make empty_area` (the empty area of the rows in
the picture's database) and `make size_table` (cells by unit, for the
specification). `python3 model/long_run.py`
runs the long receiver-model run with a detector bias, and `make
model_long_run` runs it at +3 and -3 LSB with `PRE_ADAPT`, once with the
precursor tap unbounded as in release 1.2, which must miss the stamp
tolerance, and once with the aligned block, which must keep it. `make
power_breakdown POWER_RUN=build/signoff/full` splits a sign-off run's
power by macro and pin class, standard-cell group and unit
(`scripts/power_breakdown`), `make macro_ir` gives the worst static IR drop
at each macro's supply pins from the same run, and `make macro_pins` the
clock arrival and worst input slack at each macro (setup at SS, hold at FF,
one corner a session). `python3 model/lock_settling.py` gives the receiver
model's stamp error against the symbols since `LOCKED` at both rates.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`,
Verilator, Icarus Verilog,
Python 3 with NumPy, Tcl with tcllib (`json`), KLayout for the GDS, and
ImageMagick's `convert` for the picture. `build/` may be a link to a folder
outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds our own SRAM models |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the generator of `tests/cases` |
| `tests/` | generated cases, bad inputs of the own checks, unit benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | own checks, the hand-off manifest and check, the size table and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `eco/` | ECO 1 of release 1.3 (scripts and patch), kept as it ran at commit 8c861f6 and used by no target |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and run records |
