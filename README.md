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

![Routed layout, run r11](doc/layout.png)

The picture is the final database of run r11 (`make picture`): channel 0 in
the south half, channel 1 in the north half, each channel's macros along its
outer edge in data-flow order from west to east. `doc/layout_spares.png`
marks the 14 spare-cell clusters in the same database.

## Release

Release 1.1 is commit 88536fc. At that commit `signoff run
signoff/edenton_trg.toml --release -j 7` on the build of run r11 gave
`SIGNOFF PASS edenton_trg: 29 passed` with the release bars (frozen, antenna, rebuilt, levels and faults not applicable; mutants 28 of 30 and 17 of 20 with the release's testbench), and `make handoff RUN=r11` wrote the hand-off views and
passed its check. The later commits change the clock check's handling of
outputs that drive nothing, the documents, the pending list and the run
records. **The block is not signed off:** the sign-off command passes, but
the own clock check fails the skew target (below and `signoff/pending`).
Releases are named by commit; the repository carries no tags. Release 1.0
was commit 18e8f45.

### Changes from release 1.0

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

Run r11 is `make signoff RECORD=1 NUM_CORES=7 SIGNOFF_CORES=7` on a clean
clone of commit 6d2f6c0 with an empty build folder, moved to commit fe04cd1
(an ECO setup repair that found nothing to repair) during detailed route
(`runs/r11_release_1_1.rst`). It gave `SIGNOFF PASS edenton_trg: 28
passed`, and every own check passed but the clock check, which fails the
skew target. The figures below come from run r11, and `runs/signoff.csv` is
its record.

| Target | Limit | Measured (run r11) | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | slack >= 0 | func +35.8 ps at SS (+244.2 TT, +286.3 FF); shift +4108.6 ps; TNS 0 | sign-off |
| Hold at SS and FF, both modes | slack >= 0 | func +27.9 SS, +16.9 TT, +9.7 FF; shift +17.3 SS, +17.2 TT, +7.5 FF (ps, removal included); TNS 0 | sign-off |
| Timing-recovery loop latency at 750 MBd | at most 14 cycles | 12 cycles on the RTL and on the final netlist | `make loop_latency loop_latency_netlist` |
| Symbol rate, workload at 750 MBd + 100 ppm | at least 750 MBd | 750.09 MBd | sign-off (bench) |
| `clk_smp` insertion at every flop | at most 350 ps | 315.0 ps SS, 252.0 ps TT, 219.2 ps FF, with the SDC's derates | `make clock_check` |
| Nominal `clk_smp` tree (plan, design review DR8) | at most 250 ps at SS | 247.1 ps mean at the unscheduled flops with the SDC's derates, 235.4 ps without | `make clock_check` |
| Skew among unscheduled flops | at most 80 ps | **missed**: `clk_smp` 87.4 / 77.2 / 72.3 ps, `clk_acq` 94.8 / 87.3 / 83.3 ps, `hclk` 5.7 / 5.3 / 5.1 ps (SS / TT / FF) | `make clock_check` |
| Scheduled offsets | within 100 ps of nominal | -16.0 to +41.0 ps at SS, at most +47.4 ps at FF (`flow/skew_schedule`) | `make clock_check` |
| Hold buffers | at most 10% of std-cell area | 3.03% (4,569 cells, 333.1 um²) | `make hold_area` |
| Idle std-cell power | at most 15% of full load | 7.05% (2.442 of 34.644 mW) | `make idle_power` |
| SLVT share | at most 32% of cells | 5.71% (4,494 of 78,679 cells) | `make vt_mix` |
| Outline | rectangle 1.2:1 at 52% starting utilization, die at most 42,256 um² | die 225.180 x 187.650 um (42,255.0 um²), core 222.588 x 185.490 um (41,287.8 um²), unchanged from 1.0 | sign-off (goal `die_area_um2`) |
| Signal layers | M1 to M7, M8 and M9 for power | no net above M7, supply pins on M9 | sign-off (routing) |
| Static IR drop | at most 2.5% per rail | VDD 1.20% (8.39 mV), VSS 1.14% (7.98 mV) | sign-off |
| Slew, capacitance, fanout | the kit's limits (slew 320 ps) | worst slew 288.7 ps at SS, 292.2 ps at FF | sign-off |
| DRC, LVS | clean | DRC passes (no marker beyond the stock blocks' rule classes), LVS passes, 0 router violations | sign-off |
| Scan | 16 chains | 16 chains, 11,257 flops, shifted through in simulation | `make scan_shift` |
| Size | about 50,000 placed instances in the mission; about 78,000 in the corrected plan (specification, Size) | 78,679 placed cells, 73,031 after synthesis | sign-off |

The power, IR drop and every timing figure through an SRAM rest on the
macros' typical-only views, so they are estimates (`doc/integration.rst`).
Power on the workload at TT is 123.2 mW.

## What is closed and what is open

Closed: the specification, the interface and the design review (RF3
closed in 1.1); the reference model and the generated link cases; the full
RTL with every unit and all 16 macros; the testbench with twelve runs, with
coverage at 97.8% of lines and 96.4% of branches; the constraints for `func`
and `shift`; the flow from synthesis to the GDS, repeatable at a fixed
thread count through global route; sign-off in both modes at SS, TT and FF
from a full rebuild (run r11); the ECO route's retry after `DRT-1231`, which
run r11's func round needed twice; the own checks but one, each seen to fail
on its bad input; the spare cells; the hand-off views and the integration
notes.

Open for release 1.1:

- **Skew among unscheduled flops**, an own-check target, is missed in run
  r11: `clk_smp` 87.4 ps and `clk_acq` 94.8 ps at SS against 80 ps (r9:
  67.0 and 48.2 ps). The latest sinks are record FIFO flops at the east end,
  and the spread is already there after the tree stage. Its cause is not yet
  found, so the block is not signed off (`signoff/pending`). The sign-off
  command's own clock checks (port-register skew, slew) pass.
- With `PRE_ADAPT` set, a small detector bias moves the stamps past their
  tolerance in the long model run: lock point 171 units of 1/256 sample
  from the symbol time against a tolerance of 128 (design review RF1).
  Software must keep `PRE_ADAPT` clear while stamps matter. The RTL does
  not enforce it.
- Mutants 25, 29, 91, 92 and 103 survive the mutants check. 25, 29 and 103
  are caught by assertions in the RTL, which the check leaves out; 91 and
  92 change no reachable output (`tb/README.rst`).
- The nominal `clk_smp` tree is 247.1 ps at SS against the plan's 250 ps.
- The low-density areas of the logic band stay (specification, Floorplan).
- Detailed route and the ECO were not run twice, so their repeatability is
  not shown. The hold repair before routing leaves the routed database
  -25.0 ps short at FF, and the ECO then needs 734 hold buffers.

The block is one flat level, so there is no timing across a hierarchy to
add: sign-off's own timing of the flat layout is the flat timing.

RTL freeze is declared again at commit 2a30126, the last change to `rtl/`
for release 1.1 (the record builder, the RF3 fix and the assertions, whose
reasons are in the design review and `runs/r11_release_1_1.rst`). The
outline is unchanged: a die of 225.180 x 187.650 um (42,255.0 um²) around a
core of 222.588 x 185.490 um (41,287.8 um²).

## Hand-off

`make handoff RUN=r11` on the build of a `make signoff` writes
`build/handoff/`. It holds the GDS, the abstract LEF, the scan-inserted
netlist and its SPEF, a Liberty timing view and a stand-alone SDC for each
mode (`func`, `shift`) at SS and FF, the skew schedule, the integration
notes and a `MANIFEST` with each file's size, SHA-256, run and commit.
`runs/r11_handoff_MANIFEST` is the manifest of the release hand-off,
written from run r11's build at commit bc2a582 so that it carries the 1.1
integration notes, and a rebuild can be checked against its sizes and
SHA-256 sums (GDS 102,713,550 bytes, netlist 9,720,333, SPEF 119,474,612). `doc/integration.rst` (Changes from
release 1.0) says which views changed and how the port timing moved.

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

The flow is the longest branch, mostly synthesis and placement, so the other
two run at a lower priority. ORFS is always called with one job, because
under a parallel make it would run the synthesis twice. `.ci/run` makes a
fresh build folder under `TMPDIR` for every run, refuses a checkout that
already has `build/`, and checks for every tool that `make ci` uses. At commit
0926f79 it passed in about 17 minutes, with an empty HOME, beside the
release run and the own checks of run r11. A kept build folder takes a few minutes, since each stage is
stamped by the content of its inputs.

`make signoff` rebuilds every stage from synthesis to the GDS, runs the
whole sign-off command, then the own checks on the final database and
netlist, and ends on the sign-off verdict. It took 3 h 23 min on
seven threads in run r9, and 3 h 27 min to the GDS in run r11, whose ECO
route needed three attempts in its func round. A detailed route of this block holds up to 27 GB,
so two runs can share a 48 GB machine only while at most one of them
routes (run r8). The stages and
their databases in `build/flow` are:

| Stage | Target | Database |
|---|---|---|
| synthesis (ORFS) | `synth` | `1_synth.odb` |
| scan flop swap, floorplan, power grid, placement with the spare cells | `place` | `2_scan.odb` to `5_place.odb` |
| scan stitch by placement | `stitch` | `6_stitch.odb` |
| clock tree with SRAM clock pins on the register tree, repair | `cts` | `7_cts.odb` |
| shift-mode hold repair | `shift_hold` | `7_shift.odb` |
| global route, antenna repair, repair | `grt` | `8_grt.odb` |
| detailed route | `route` | `9_route.odb` |
| ECO on the routed database: setup (sizing only) and hold in a func round, hold in a shift round, a last func round | `eco` | `9_eco_func.odb`, `9_eco.odb`, `9_eco_last.odb` |
| fill, netlist, DEF, SPEF | `final` | `10_final.odb`, `results/` |
| GDS, then the hand-off views | `gds`, `views` (`handoff`) | `results/final.gds`, `build/handoff` |

`make handoff RUN=r11` writes what chip integration takes into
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
`check_own_bad_inputs`, and `make handoff` checks its folder and its bad
input. Other targets are `make bench`, `make function`, `make early`,
`make unit` (the unit benches), `make cases` (regenerates `tests/cases` from
`model/`), `make picture` (the layout and the spare cells, 1,600 pixels wide), `make empty_area` (the empty area of the rows in
the picture's database) and `make size_table` (cells by unit, for the
specification). `python3 model/long_run.py`
runs the long receiver-model run with a detector bias.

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and run records |
