# Edenton-TRG

Edenton-TRG is the two-channel automotive Ethernet PAM3 trigger of our
oscilloscope's acquisition ASIC. Each channel recovers symbols from eight ADC
samples per 1 GHz `clk_smp` cycle, decodes 100BASE-T1 or 1000BASE-T1, compares
every frame with 16 masked byte conditions and, on a match with a good FCS,
issues a time-stamped trigger and sends the surrounding frames as 128-bit
records on `clk_acq`. Configuration is AHB-Lite on `hclk`. The block is built
flat in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) with 16 SRAM macros.

![Routed layout, run r7](doc/layout.png)

The picture is the final database of run r7 (`make picture`): channel 0 in
the south half, channel 1 in the north half, each channel's macros along its
outer edge in data-flow order from west to east.

## Targets and results

The block is **signed off**: `make signoff` gave `SIGNOFF PASS edenton_trg:
28 passed` in run r7, and every own check passed. Run r7 is a `make signoff`
in a clone of commit 0c30b60 (with commit d662227's ECO route retry pulled in
before the ECO stage, which needed no retry); it ran every stage from the
clock tree on, and took synthesis to scan stitch of the same inputs from
run r6 (`runs/r7_signoff_pass.rst`). The figures below come from run r7
unless the run column names another. The pending list (`signoff/pending`)
is empty. After run r7, commit 3a1e615 shared one search between the tree
stage's two hookups without changing what they do: on run r7's stitched
database the stage printed the same register moves and SRAM clock hookups.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | slack >= 0 | func +10.0 ps at SS (+242.5 TT, +307.9 FF); shift +4115 ps; TNS 0 | r7 sign-off |
| Hold at SS and FF, both modes | slack >= 0 | func +22.9 SS, +16.8 TT, +10.0 FF; shift +18.4 SS, +16.8 TT, +8.3 FF (ps); TNS 0 | r7 sign-off |
| Timing-recovery loop latency at 750 MBd | at most 14 cycles | 12 cycles on the RTL and on the final netlist | r7 (`make loop_latency loop_latency_netlist`) |
| Symbol rate, workload at 750 MBd + 100 ppm | at least 750 MBd | 750.09 MBd | r7 sign-off (bench) |
| `clk_smp` insertion at every flop | at most 350 ps | 295.6 ps SS, 232.5 ps TT, 199.4 ps FF, with the SDC's derates | r7 (`make clock_check`) |
| Nominal `clk_smp` tree (plan, design review DR8) | at most 250 ps at SS | 247.1 ps mean at the unscheduled flops with the SDC's derates, 235.3 ps without | r7 (`make clock_check`) |
| Skew among unscheduled flops | at most 80 ps | `clk_smp` 70.0 / 60.3 / 55.3 ps, `clk_acq` 49.3 / 46.7 / 45.3 ps, `hclk` 9.1 / 8.9 / 9.3 ps (SS / TT / FF) | r7 |
| Scheduled offsets | within 100 ps of nominal | -16.9 to +16.8 ps at SS, at most 21.1 ps at FF (`flow/skew_schedule`) | r7 |
| Hold buffers | at most 10% of std-cell area | 2.92% (4,377 cells, 319.1 um²) | r7 (`make hold_area`) |
| Idle std-cell power | at most 15% of full load | 7.11% (2.448 of 34.454 mW) | r7 (`make idle_power`) |
| SLVT share | at most 32% of cells | 5.85% (4,576 of 78,226 cells) | r7 (`make vt_mix`) |
| Outline | rectangle 1.2:1 at 52% starting utilization | die 225.180 x 187.650 um (42,255.0 um²), core 222.588 x 185.490 um (41,287.8 um²), 1.200:1, 51.94% | `make check_floorplan` in CI at d662227 (placement inputs as in r7) |
| Signal layers | M1 to M7, M8 and M9 for power | no net above M7, supply pins on M9 | r7 sign-off (routing) |
| Static IR drop | at most 2.5% per rail | VDD 1.20% (8.39 mV), VSS 1.14% (7.98 mV) | r7 sign-off |
| DRC, LVS | clean | DRC passes (no marker beyond the stock blocks' rule classes), LVS passes, 0 router violations | r7 sign-off |
| Size | about 50,000 placed instances | 78,226 placed cells, 72,970 after synthesis with 8 FFE taps | r7, s1 |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`) and the design review (`doc/design_review.rst`); the
reference model and the generated link cases; the full RTL with every unit and
all 16 macros; the testbench with twelve runs, with coverage at 97.9% of
lines and 97.0% of branches and 28 of 30 and 17 of 20 mutants caught (r7); the
constraints for `func` and `shift`; the flow from synthesis through scan
stitching, clock tree, routing and the ECO rounds to the GDS and the hand-off
views; sign-off in both modes at SS, TT and FF (run r7, `runs/signoff.csv`);
the own checks, each seen to fail on its bad input; the nominal `clk_smp`
tree within the plan's 250 ps at SS (design review DR8), with SLVT root
cells, one root buffer ahead of the root gates, and no register left on a
branch net of a tree.

Open:

- The nominal `clk_smp` tree meets the plan by 2.9 ps at SS (247.1 ps
  with the SDC's derates), and the worst func setup slack at SS is the
  flow's 10 ps margin, so a change to the tree or the logic leaves
  little room.
- The block has 78,226 placed cells, about 55% above the planned 50,000,
  with the FFE at the lowest allowed tap count (runs/s1_first_synthesis.rst).
- With `PRE_ADAPT` set, a small detector bias moves the stamps past their
  tolerance in the long model run (design review RF1).
- Mutants 25, 29, 90, 92 and 102 survive the testbench.
- The flow's timing views of the clock gates, and the flow's extraction,
  read differently from sign-off. The ECO stage reads clock gate views
  without the arc condition and repairs slew with a 15% margin
  (`runs/r4_make_signoff.rst`). The stages before it still use the kit's
  views, so shift-mode hold behind the root gates is first repaired there.
- The skew schedule lists run r7's measured offsets; the tree stage reads
  only its sinks and levels.
- An ECO round's detailed route can stop on DRT-1231 (run r6); the stage
  retries with the named instance's wires removed. No run has needed a
  retry yet: the wire removal has run only on a copy of run r6's database,
  stopped before the router, and the log parse only on run r6's log.

The block is one flat level, so there is no timing across a hierarchy to
add: sign-off's own timing of the flat layout is the flat timing.

RTL freeze is declared at commit 1f35455, the last change to `rtl/`. The
outline is fixed with it: a die of 225.180 x 187.650 um (42,255.0 um²)
around a core of 222.588 x 185.490 um (41,287.8 um²).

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
under a parallel make it would run the synthesis twice.

`make signoff` rebuilds every stage from synthesis to the GDS and the
views, runs the whole sign-off command, then the own checks on the final
database and netlist, and ends on the sign-off verdict. The stages and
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

`make handoff RUN=r8` writes what chip integration takes into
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
`check_own_bad_inputs`. Other targets are `make bench`, `make function`,
`make early`, `make unit` (the unit benches), `make cases` (regenerates
`tests/cases` from `model/`) and `make picture`. `python3 model/long_run.py`
runs the long receiver-model run with a detector bias.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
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
| `scripts/` | own checks and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and run records |
