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

![Routed layout, run r9](doc/layout.png)

The picture is the final database of run r9 (`make picture`): channel 0 in
the south half, channel 1 in the north half, each channel's macros along its
outer edge in data-flow order from west to east.

## Release

Release 1.0 is commit 18e8f45. The tag `v1.0` marks the commit that adds
this statement and the run records to it. At commit 18e8f45,
`signoff run signoff/edenton_trg.toml --release -j 7` on the build of run r9
gave `SIGNOFF PASS edenton_trg: 29 passed` with the release bars (frozen,
antenna, rebuilt, levels and faults not applicable), and `make handoff RUN=r9`
wrote the hand-off views and passed its check. Run r9 built commit 869ea5a,
and every stage's input stamp in its build folder still holds at 18e8f45.
The later commits changed documents, the hand-off and CI targets, the
call of ORFS with one job, and the measured offsets in `flow/skew_schedule`,
which the tree stage does not read. The open items below stay open for 1.0.

## Targets and results

The block is **signed off**. Run r9 is `make signoff RECORD=1 NUM_CORES=7
SIGNOFF_CORES=7` on a clean clone of commit 869ea5a with an empty build
folder. It rebuilt every stage from synthesis to the GDS and gave
`SIGNOFF PASS edenton_trg: 28 passed`, and every own check passed
(`runs/r9_clean_rebuild.rst`, `runs/signoff.csv`). Its `make` was stopped
once during detailed route and started again on the same build after the
router had finished, as the run record describes. The figures below come
from run r9. The pending list (`signoff/pending`) is empty.

| Target | Limit | Measured (run r9) | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | slack >= 0 | func +6.1 ps at SS (+233.5 TT, +303.6 FF); shift +4114.8 ps; TNS 0 | sign-off |
| Hold at SS and FF, both modes | slack >= 0 | func +26.4 SS, +16.9 TT, +10.0 FF; shift +16.6 SS, +10.2 TT, +6.5 FF (ps, reset removal); TNS 0 | sign-off |
| Timing-recovery loop latency at 750 MBd | at most 14 cycles | 12 cycles on the RTL and on the final netlist | `make loop_latency loop_latency_netlist` |
| Symbol rate, workload at 750 MBd + 100 ppm | at least 750 MBd | 750.09 MBd | sign-off (bench) |
| `clk_smp` insertion at every flop | at most 350 ps | 294.5 ps SS, 231.3 ps TT, 198.2 ps FF, with the SDC's derates | `make clock_check` |
| Nominal `clk_smp` tree (plan, design review DR8) | at most 250 ps at SS | 247.7 ps mean at the unscheduled flops with the SDC's derates, 235.9 ps without | `make clock_check` |
| Skew among unscheduled flops | at most 80 ps | `clk_smp` 67.0 / 57.7 / 52.9 ps, `clk_acq` 48.2 / 45.6 / 44.3 ps, `hclk` 7.1 / 6.8 / 7.0 ps (SS / TT / FF) | `make clock_check` |
| Scheduled offsets | within 100 ps of nominal | -16.3 to +14.8 ps at SS, at most 19.3 ps at FF (`flow/skew_schedule`) | `make clock_check` |
| Hold buffers | at most 10% of std-cell area | 2.54% (3,784 cells, 275.9 um²) | `make hold_area` |
| Idle std-cell power | at most 15% of full load | 7.11% (2.449 of 34.456 mW) | `make idle_power` |
| SLVT share | at most 32% of cells | 5.89% (4,569 of 77,623 cells) | `make vt_mix` |
| Outline | rectangle 1.2:1 at 52% starting utilization, die at most 42,256 um² | die 225.180 x 187.650 um (42,255.0 um²), core 222.588 x 185.490 um (41,287.8 um²), 1.200:1, 51.9% | sign-off (goal `die_area_um2`), `3_floorplan.log` |
| Signal layers | M1 to M7, M8 and M9 for power | no net above M7, supply pins on M9 | sign-off (routing) |
| Static IR drop | at most 2.5% per rail | VDD 1.20% (8.39 mV), VSS 1.14% (7.98 mV) | sign-off |
| Slew, capacitance, fanout | the kit's limits (slew 320 ps) | worst slew 295.5 ps at SS, 283.9 ps at FF | sign-off |
| DRC, LVS | clean | DRC passes (no marker beyond the stock blocks' rule classes), LVS passes, 0 router violations | sign-off |
| Size | about 50,000 placed instances in the mission; about 78,000 in the corrected plan (specification, Size) | 77,623 placed cells, 72,970 after synthesis with 8 FFE taps | sign-off |

The power, IR drop and every timing figure through an SRAM rest on the
macros' typical-only views, so they are estimates (`doc/integration.rst`).

## What is closed and what is open

Closed: the specification, the interface and the design review; the
reference model and the generated link cases; the full RTL with every unit
and all 16 macros; the testbench with twelve runs, with coverage at 97.9% of
lines and 97.0% of branches; the constraints for `func` and `shift`; the flow
from synthesis through scan stitching, clock tree, routing and the ECO rounds
to the GDS, with every stage reading the clock gate views that sign-off
reads; sign-off in both modes at SS, TT and FF from a full rebuild (run r9);
the own checks, each seen to fail on its bad input; the hand-off views and
the integration notes.

Open, and left open for release 1.0:

- With `PRE_ADAPT` set, a small detector bias moves the stamps past their
  tolerance in the long model run: lock point 171 units of 1/256 sample
  from the symbol time against a tolerance of 128 (design review RF1).
  Software must keep `PRE_ADAPT` clear while stamps matter. The RTL does
  not enforce it.
- A write whose request has entered the `clk_smp` synchronizer when
  `clk_smp` stops is answered ERROR by time-out and still lands when the
  clock starts again, where the interface says that it never takes effect
  (design review RF3, seen in a scratch bench sweep, not in the testbench).
  After such an ERROR, software must write the register again or read it
  back.
- Mutants 25, 29, 90, 92 and 102 survive: 28 of 30 and 17 of 20 are caught
  (run r9). None changes anything at the ports that the specification lets a
  testbench judge, so no better test could be written. `tb/README.rst` gives
  the reason for each.
- Little margin is left. The nominal `clk_smp` tree is 247.7 ps at SS
  (235.9 ps without the SDC's derates) against the plan's 250 ps, and the
  worst func setup slack at SS is +6.1 ps.
- The low-density areas of the logic band stay (specification, Floorplan).
  Target densities of 0.55 and 0.57 filled most of them but spread the
  `clk_acq` tree to 151 and 97 ps at the tree stage.
- The retry of an ECO round's detailed route after DRT-1231 has not yet run
  end to end, since no run has needed it since run r6.

The block is one flat level, so there is no timing across a hierarchy to
add: sign-off's own timing of the flat layout is the flat timing.

RTL freeze is declared at commit 1f35455, the last change to `rtl/`. The
outline is fixed with it: a die of 225.180 x 187.650 um (42,255.0 um²)
around a core of 222.588 x 185.490 um (41,287.8 um²).

## Hand-off

`make handoff RUN=r9` on the build of a `make signoff` writes
`build/handoff/`. It holds the GDS, the abstract LEF, the scan-inserted
netlist and its SPEF, a Liberty timing view and a stand-alone SDC for each
mode (`func`, `shift`) at SS and FF, the skew schedule, the integration
notes and a `MANIFEST` with each file's size, SHA-256, run and commit.
`make handoff RUN=r9` wrote the release hand-off from run r9's build at commit
18e8f45 (sizes from its `MANIFEST`):

| File | Bytes |
|---|---|
| `edenton_trg.gds` | 102,572,424 |
| `edenton_trg.lef` | 106,139 |
| `edenton_trg.v` | 9,595,076 |
| `edenton_trg.spef` | 119,953,036 |
| `skew_schedule` | 1,204 |
| `integration.rst` | 34,172 |
| `edenton_trg_func_slow.lib` | 601,256 |
| `edenton_trg_func_slow.sdc` | 286,847 |
| `edenton_trg_func_fast.lib` | 599,563 |
| `edenton_trg_func_fast.sdc` | 277,881 |
| `edenton_trg_shift_slow.lib` | 601,688 |
| `edenton_trg_shift_slow.sdc` | 283,950 |
| `edenton_trg_shift_fast.lib` | 599,862 |
| `edenton_trg_shift_fast.sdc` | 287,889 |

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
under a parallel make it would run the synthesis twice. From an empty build
folder, `.ci/run` took 13 min 51 s at commit 6bc913d, beside run r9's ECO
stage. A kept build folder takes a few minutes, since each stage is
stamped by the content of its inputs.

`make signoff` rebuilds every stage from synthesis to the GDS, runs the
whole sign-off command, then the own checks on the final database and
netlist, and ends on the sign-off verdict. It took 3 h 23 min on
seven threads in run r9. A detailed route of this block holds up to 27 GB,
so two runs can share a 48 GB machine only while at most one of them
routes (run r8). The stages and
their databases in `build/flow` are:

| Stage | Target | Database |
|---|---|---|
| synthesis (ORFS) | `synth` | `1_synth.odb` |
| scan flop swap, floorplan, power grid, placement | `place` | `2_scan.odb` to `5_place.odb` |
| scan stitch by placement | `stitch` | `6_stitch.odb` |
| clock tree with SRAM clock pins on the register tree, repair | `cts` | `7_cts.odb` |
| shift-mode hold repair | `shift_hold` | `7_shift.odb` |
| global route, antenna repair, repair | `grt` | `8_grt.odb` |
| detailed route | `route` | `9_route.odb` |
| ECO on the routed database, a func, a shift and a last func round | `eco` | `9_eco_func.odb`, `9_eco.odb`, `9_eco_last.odb` |
| fill, netlist, DEF, SPEF | `final` | `10_final.odb`, `results/` |
| GDS, then the hand-off views | `gds`, `views` (`handoff`) | `results/final.gds`, `build/handoff` |

`make handoff RUN=r9` writes what chip integration takes into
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
`model/`), `make picture`, `make empty_area` (the empty area of the rows in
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
