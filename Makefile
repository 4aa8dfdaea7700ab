# Edenton-TRG build

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
NUM_CORES ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))

CONFIG = signoff/edenton_trg.toml
SIGNOFF_CORES ?= 6

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
STAGE_ENV = BUILD=$(abspath $(BUILD)) FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR)

.PHONY: flow synth scan floorplan pdn place check_floorplan FORCE
.PHONY: ci ci-function ci-flow ci-scripts bench function early cases unit
.PHONY: tree_picture four_state_reset loop_latency loop_latency_netlist check_bad_inputs check_floorplan_bad picture empty_area
.PHONY: clock_check hold_area vt_mix check_own_bad_inputs signoff views handoff scan_shift idle_power model_long_run access_gate_bad

flow: place

# Content stamps
# Each stage depends on a stamp of its inputs' content, not on their dates,
# so a kept build folder stays valid across fresh checkouts.
STAMPS = $(BUILD)/stamps

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The clock tree reads only the sinks and levels of the skew schedule, so
# its measured offsets and paths can be updated without a new tree.
$(STAMPS)/cts.sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out flow/skew_schedule,$(INPUTS_cts)) > $@.new
	@awk '!/^[[:space:]]*(#|$$)/ {print $$1, $$2}' flow/skew_schedule | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_synth = $(RTL) flow/config.mk flow/dont_use.mk flow/synth_canonicalize.tcl constraints/func.sdc
INPUTS_scan = flow/scan_replace.tcl flow/settings.tcl
INPUTS_floorplan = flow/floorplan.tcl flow/settings.tcl
INPUTS_pdn = flow/pdn.tcl flow/settings.tcl
INPUTS_place = flow/place.tcl flow/spare_cells.tcl flow/settings.tcl constraints/func.sdc

# Synthesis (ORFS)
include flow/dont_use.mk
ORFS_DIR = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_DIR)/results/asap7/edenton_trg/base
# ORFS makes 1_2_yosys.v and 1_2_yosys.sdc by one rule that is not grouped,
# so a parallel make (make ci) runs the whole synthesis once for each. It is
# therefore always called with one job.
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_DIR) \
	PROJECT_DIR=$(CURDIR) VERILOG_FILES="$(abspath $(RTL))" \
	DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(NUM_CORES)

synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(STAMPS)/synth.sha
	mkdir -p $(BUILD)
	TMPDIR=/tmp $(ORFS) clean_synth
	TMPDIR=/tmp $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Own stages, each reading the previous database
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb

$(BUILD)/2_scan.odb: $(BUILD)/1_synth.odb $(STAMPS)/scan.sha
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD)/2_scan.log flow/scan_replace.tcl

$(BUILD)/3_floorplan.odb: $(BUILD)/2_scan.odb $(STAMPS)/floorplan.sha
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD)/3_floorplan.log flow/floorplan.tcl

$(BUILD)/4_pdn.odb: $(BUILD)/3_floorplan.odb $(STAMPS)/pdn.sha
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD)/4_pdn.log flow/pdn.tcl

$(BUILD)/5_place.odb: $(BUILD)/4_pdn.odb $(STAMPS)/place.sha
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD)/5_place.log flow/place.tcl

# Scan stitch, clock tree, routing and views, each reading the previous database
.PHONY: stitch cts shift_hold grt route eco final gds

INPUTS_stitch = flow/scan_stitch.tcl flow/settings.tcl
INPUTS_cts = flow/cts.tcl flow/settings.tcl flow/stage_report.tcl flow/skew_schedule constraints/func.sdc \
	scripts/clock_tree/tree_report.tcl
INPUTS_shift_hold = flow/shift_hold.tcl flow/settings.tcl flow/stage_report.tcl constraints/shift.sdc
INPUTS_grt = flow/global_route.tcl flow/settings.tcl flow/stage_report.tcl constraints/func.sdc
INPUTS_route = flow/detail_route.tcl flow/settings.tcl
INPUTS_eco = flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/settings.tcl flow/stage_report.tcl constraints/func.sdc constraints/shift.sdc
INPUTS_eco_last = $(INPUTS_eco)
INPUTS_final = flow/final.tcl flow/settings.tcl flow/stage_report.tcl constraints/func.sdc

stitch: $(BUILD)/6_stitch.odb
cts: $(BUILD)/7_cts.odb
shift_hold: $(BUILD)/7_shift.odb
grt: $(BUILD)/8_grt.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/9_eco_last.odb
final: $(BUILD)/10_final.odb
gds: $(BUILD)/results/final.gds

$(BUILD)/6_stitch.odb: $(BUILD)/5_place.odb $(STAMPS)/stitch.sha
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD)/6_stitch.log flow/scan_stitch.tcl

$(BUILD)/7_cts.odb: $(BUILD)/6_stitch.odb $(STAMPS)/cts.sha
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD)/7_cts.log flow/cts.tcl
	DATABASE=$(abspath $@) OUT=$(abspath $(BUILD))/reports/7_cts_tree $(STAGE_ENV) \
	    $(OPENROAD) -log $(BUILD)/7_cts_tree.log scripts/clock_tree/tree_report.tcl

$(BUILD)/7_shift.odb: $(BUILD)/7_cts.odb $(STAMPS)/shift_hold.sha
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD)/7_shift.log flow/shift_hold.tcl

$(BUILD)/8_grt.odb: $(BUILD)/7_shift.odb $(STAMPS)/grt.sha
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD)/8_grt.log flow/global_route.tcl
	grep -A 16 'Final congestion report' $(BUILD)/8_grt.log > $(BUILD)/reports/8_grt_overflow.rpt

$(BUILD)/9_route.odb: $(BUILD)/8_grt.odb $(STAMPS)/route.sha
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD)/9_route.log flow/detail_route.tcl
	grep 'Number of violations' $(BUILD)/9_route.log > $(BUILD)/reports/9_route_violations.rpt

# Setup and hold repair on the routed database, a round for each mode
$(BUILD)/9_eco.odb: $(BUILD)/9_route.odb $(STAMPS)/eco.sha
	ECO_INPUT=9_route $(STAGE_ENV) $(OPENROAD) -log $(BUILD)/9_eco_extract.log flow/eco_extract.tcl
	ECO_MODE=func ECO_INPUT=9_route ECO_OUTPUT=9_eco_func $(STAGE_ENV) $(OPENROAD) -log $(BUILD)/9_eco_func.log flow/eco.tcl
	ECO_MODE=func ECO_OUTPUT=9_eco_func $(STAGE_ENV) $(OPENROAD) -log $(BUILD)/9_eco_func_route.log flow/eco_route.tcl
	ECO_MODE=shift ECO_INPUT=9_eco_func ECO_OUTPUT=9_eco $(STAGE_ENV) $(OPENROAD) -log $(BUILD)/9_eco_shift.log flow/eco.tcl
	ECO_MODE=shift ECO_OUTPUT=9_eco $(STAGE_ENV) $(OPENROAD) -log $(BUILD)/9_eco_shift_route.log flow/eco_route.tcl

# A last func round, since routing a round's repair leaves a few paths short
# of its margin (one func hold path at -2.4 ps at FF in run r5)
$(BUILD)/9_eco_last.odb: $(BUILD)/9_eco.odb $(STAMPS)/eco_last.sha
	ECO_MODE=func ECO_INPUT=9_eco ECO_OUTPUT=9_eco_last $(STAGE_ENV) $(OPENROAD) -log $(BUILD)/9_eco_last.log flow/eco.tcl
	ECO_MODE=func ECO_OUTPUT=9_eco_last $(STAGE_ENV) $(OPENROAD) -log $(BUILD)/9_eco_last_route.log flow/eco_route.tcl

$(BUILD)/10_final.odb: $(BUILD)/9_eco_last.odb $(STAMPS)/final.sha
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD)/10_final.log flow/final.tcl

# GDS
# KLayout reads the DEF with the platform's layer map and merges the cells'
# GDS as instances. The SRAM models have no layout, so their empty cells are
# allowed.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
LAYOUT_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_NAMES = fakeram_256x64 fakeram7_64x256 fakeregfile_128x64

# $(1): the folder that holds results/final.def
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(1)/results/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(1)/results
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=edenton_trg -rd in_def=$(1)/results/final.def \
	    -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd out_file=$(1)/results/final.gds \
	    -rd tech_file=$(1)/results/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    > $(1)/results/gds.log 2>&1
endef

$(BUILD)/results/final.gds: $(BUILD)/10_final.odb
	$(call stream_gds,$(BUILD))

# Floorplan and scan rules on the placed design
# CHECK_EDIT names an edit of the placed database, for the check's bad case.
check_floorplan: $(BUILD)/6_stitch.odb
	$(STAGE_ENV) CHECK_DATABASE=$(abspath $(BUILD))/6_stitch.odb $(if $(CHECK_EDIT),CHECK_EDIT=$(abspath $(CHECK_EDIT))) \
	    timeout 1200 $(OPENROAD) scripts/check_floorplan.tcl

# Sign-off checks that need only the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# Constraints and taps on the placed design
early: $(BUILD)/6_stitch.odb
	signoff run $(CONFIG) --early $(BUILD)/6_stitch.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# Own checks
# RTL_FILES names the RTL that the RTL checks read: an ECO's patched copy has its own list.
RTL_FILES ?= rtl/files.f

four_state_reset:
	tclsh scripts/four_state_reset/four_state_reset.tcl -gate_enables $(RTL_FILES)

loop_latency:
	tclsh scripts/loop_latency/loop_latency.tcl $(RTL_FILES)

# Each own check must fail on its bad input, for the right reason
check_bad_inputs:
	tclsh scripts/four_state_reset/four_state_reset.tcl -patch tests/cases/four_state_reset_bad/rec_valid_reset.patch rtl/files.f \
	    | tail -n 1 | grep -q '^FAIL four_state_reset: unknown samples [1-9]'
	tclsh scripts/loop_latency/loop_latency.tcl -patch tests/cases/loop_latency_bad/step_retiming.patch rtl/files.f \
	    | tail -n 1 | grep -q '^FAIL loop_latency: loop_latency_cycles 1[5-9]'

check_floorplan_bad: $(BUILD)/6_stitch.odb
	! $(MAKE) --no-print-directory check_floorplan CHECK_EDIT=tests/cases/check_floorplan/bad_floorplan.tcl

# Generated link cases
cases:
	python3 model/make_cases.py

# Unit benches of the RTL's authors
unit:
	$(MAKE) -C tests/unit/dsp
	$(MAKE) -C tests/unit/pcs
	$(MAKE) -C tests/unit/match
	$(MAKE) -C tests/unit/infra
	$(MAKE) -C tests/unit/infra sweep
	$(MAKE) -C tests/unit/record_builder

# Continuous integration: the source checks and the flow side by side
# The flow is the longest branch, so the other two run at a lower priority,
# which leaves synthesis and placement the larger share on a busy machine.
ci:
	$(MAKE) --no-print-directory -j 3 ci-function ci-flow ci-scripts

ci-function:
	nice -n 5 $(MAKE) --no-print-directory function

# The three checks of the stitched database run side by side, each with its
# output kept together. They start only once every stamp is settled, so the
# make inside check_floorplan_bad is the only one to rewrite a stamp then.
ci-flow:
	$(MAKE) --no-print-directory stitch
	$(MAKE) --no-print-directory -j 3 --output-sync=target early check_floorplan check_floorplan_bad

ci-scripts:
	nice -n 5 $(MAKE) --no-print-directory four_state_reset
	nice -n 5 $(MAKE) --no-print-directory loop_latency
	nice -n 5 $(MAKE) --no-print-directory check_bad_inputs

# Clock tree picture from the tree stage's report: make tree_picture
# CLOCK=clk_acq TITLE=... PNG=doc/clock_tree_clk_acq.png
CLOCK ?= clk_acq
PYTHON_EXE ?= python3
tree_picture: $(BUILD)/7_cts.odb
	$(PYTHON_EXE) scripts/clock_tree/tree_picture.py $(BUILD)/reports/7_cts_tree_$(CLOCK).csv \
	    $(or $(PNG),doc/clock_tree_$(CLOCK).png) "$(or $(TITLE),$(CLOCK) tree at the tree stage)"

# Layout pictures for the README, from the latest placed or routed database
# The second marks the spare cells.
PICTURE_DB ?= $(BUILD)/5_place.odb
PICTURE = DB=$(PICTURE_DB) QT_QPA_PLATFORM=offscreen timeout 900 \
	openroad -no_init -no_splash -exit scripts/layout_picture/layout_picture.tcl
# doc/layout.png shades each unit's cells (scripts/layout_picture/units.tcl)
# with a legend; doc/layout_spares.png is the GUI's view with the spare cells
# marked. PICTURE_TITLE names the run and commit.
PICTURE_TITLE ?= $(notdir $(PICTURE_DB))
picture:
	mkdir -p build/picture
	DB=$(PICTURE_DB) OUT=build/picture/units.csv timeout 900 \
	    openroad -no_init -no_splash -exit scripts/layout_picture/unit_cells.tcl
	$(PYTHON_EXE) scripts/layout_picture/unit_picture.py build/picture/units.csv \
	    scripts/layout_picture/units.tcl doc/layout.png "$(PICTURE_TITLE)"
	OUT=build/picture/layout_spares_full.png MARK='spare_*' $(PICTURE)
	convert build/picture/layout_spares_full.png -resize 1600x -colors 64 doc/layout_spares.png

# Empty area of the rows in the same database
empty_area:
	DB=$(PICTURE_DB) timeout 600 openroad -no_init -no_splash -exit scripts/layout_picture/empty_area.tcl

# Size by unit for the specification (not in CI)
# The flow's synthesis runs again with every module kept, in a work folder of
# its own (the later WORK_HOME on the command line wins), so that each cell
# keeps its unit's name. The table is printed as reStructuredText.
.PHONY: size_table
SIZE_ORFS_DIR = $(abspath $(BUILD))/size
size_table: $(BUILD)/1_synth.odb
	mkdir -p $(SIZE_ORFS_DIR)
	TMPDIR=/tmp $(ORFS) WORK_HOME=$(SIZE_ORFS_DIR) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	    clean_synth synth > $(SIZE_ORFS_DIR)/synth.log 2>&1
	@DATABASE=$(SIZE_ORFS_DIR)/results/asap7/edenton_trg/base/1_synth.odb FLAT_DATABASE=$(abspath $(BUILD))/1_synth.odb \
	    $(OPENROAD) scripts/size_table/size_table.tcl

# Own checks on a database with a clock tree (run from make signoff, not CI)
# They name no build target as a prerequisite, so a check never rebuilds the flow.
CHECK_DB ?= $(BUILD)/10_final.odb
CHECK_SPEF ?= $(if $(filter %10_final.odb,$(CHECK_DB)),$(BUILD)/results/final.spef)
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 3
CLOCK_CHECK = $(STAGE_ENV) timeout 4000 $(CHECK_OPENROAD) scripts/clock_check/clock_check.tcl
HOLD_AREA = $(STAGE_ENV) timeout 600 $(CHECK_OPENROAD) scripts/hold_area/hold_area.tcl
VT_MIX = $(STAGE_ENV) timeout 600 $(CHECK_OPENROAD) scripts/vt_mix/vt_mix.tcl

clock_check:
	DATABASE=$(abspath $(CHECK_DB)) $(if $(CHECK_SPEF),SPEF=$(abspath $(CHECK_SPEF))) $(CLOCK_CHECK)

hold_area:
	DATABASE=$(abspath $(CHECK_DB)) $(HOLD_AREA)

vt_mix:
	DATABASE=$(abspath $(CHECK_DB)) $(VT_MIX)

# Loop latency on the final netlist
LOOP_NETLIST ?= $(BUILD)/results/final.v
loop_latency_netlist:
	tclsh scripts/loop_latency/loop_latency.tcl -netlist $(LOOP_NETLIST) $(RTL_FILES)

# Shift through every chain of the final netlist
SCAN_NETLIST ?= $(BUILD)/results/final.v
scan_shift:
	tclsh scripts/scan_shift/scan_shift.tcl $(SCAN_NETLIST)

# Idle against full-load standard-cell power on the final layout, from a sign-off run of it
IDLE_RUN ?= build/signoff/full
idle_power:
	tclsh scripts/idle_power/idle_power.tcl $(IDLE_RUN)

# Each must fail on its bad input
check_own_bad_inputs:
	tclsh scripts/scan_shift/scan_shift.tcl -edit tests/cases/scan_shift_bad/swap_links.tcl $(SCAN_NETLIST) \
	    | tail -n 1 | grep -q '^FAIL scan_shift: [1-9][0-9]* of 16 chains fail'
	$(STAGE_ENV) timeout 600 $(CHECK_OPENROAD) tests/cases/clock_check_bad/leaf_delay.tcl
	DATABASE=$(abspath build/checks)/clock_check_bad.odb $(CLOCK_CHECK) | tail -n 1 | grep -q '^FAIL clock_check: .*fast: .*faults: clk_smp skew'
	$(STAGE_ENV) timeout 600 $(CHECK_OPENROAD) tests/cases/clock_check_bad/root_delay.tcl
	DATABASE=$(abspath build/checks)/clock_check_root_bad.odb $(CLOCK_CHECK) | tail -n 1 | grep -q '^FAIL clock_check: .*slow: .*faults: .*clk_smp tree'
	$(STAGE_ENV) timeout 600 $(CHECK_OPENROAD) tests/cases/hold_area_bad/extra_hold_buffers.tcl
	DATABASE=$(abspath build/checks)/hold_area_bad.odb $(HOLD_AREA) | tail -n 1 | grep -q '^FAIL hold_area: .*, 1[0-9]\.[0-9]*%$$'
	$(STAGE_ENV) timeout 600 $(CHECK_OPENROAD) tests/cases/vt_mix_bad/slvt_swap.tcl
	DATABASE=$(abspath build/checks)/vt_mix_bad.odb $(VT_MIX) | tail -n 1 | grep -q '^FAIL vt_mix: SLVT [0-9]* of [0-9]* cells, 3[3-9]\.'
	tclsh scripts/idle_power/idle_power.tcl -edit tests/cases/idle_power_bad/open_root_gates.tcl $(IDLE_RUN) \
	    | tail -n 1 | grep -q '^FAIL idle_power: idle [0-9.]* mW of full load [0-9.]* mW, [0-9.]*%, limit 15%$$'
	$(MAKE) --no-print-directory access_gate_bad power_breakdown_bad
	python3 scripts/power_breakdown/macro_ir.py tests/cases/macro_ir_bad \
	    | tail -n 1 | grep -q '^FAIL macro_ir: .*VDD.voltage.csv holds 2 macros, not 16$$'

# The access gates' assertions on two broken copies of the RTL: a gate whose
# enable is tied high clocks its macro without the enable, and one tied low
# leaves an enabled write without an edge.
ACCESS_GATE_CASES = enable_tied_high:'SRAM clocked without its enable' \
	write_enable_tied_low:'register file write enable set without a clock edge'

access_gate_bad:
	@for item in $(ACCESS_GATE_CASES); do \
	    case=$${item%%:*}; message=$${item#*:}; work=build/checks/access_gate_$$case; \
	    rm -rf $$work; mkdir -p $$work; \
	    git ls-files rtl tb tests/cases design.json signoff | tar cf - -T - | tar xf - -C $$work; \
	    patch -d $$work -p1 --forward --batch -s < tests/cases/access_gate_bad/$$case.patch || exit 1; \
	    (cd $$work && signoff run signoff/edenton_trg.toml --only bench -j $(SIGNOFF_CORES) --out build/signoff) > $$work/bench.log 2>&1; \
	    grep -q "Assertion failed.*$$message" $$work/bench.log && grep -q '^SIGNOFF FAIL' $$work/bench.log \
	        || { echo "FAIL access_gate_bad: $$case did not fail with '$$message'"; exit 1; }; \
	    echo "access_gate_bad: $$case fails the bench with '$$message'"; \
	done

# Worst static IR drop at each SRAM macro in a sign-off run (a report)
.PHONY: macro_ir
macro_ir:
	python3 scripts/power_breakdown/macro_ir.py $(POWER_RUN)

# Clock arrival and worst input slack at each SRAM macro, setup at SS and
# hold at FF, each corner in a session of its own (a report, not a check)
.PHONY: macro_pins
macro_pins:
	mkdir -p build/checks
	for corner in slow fast; do \
	    CORNER=$$corner DATABASE=$(abspath $(CHECK_DB)) SPEF=$(abspath $(CHECK_SPEF)) \
	        OUT=$(abspath build/checks)/macro_pins_$$corner.csv $(STAGE_ENV) \
	        timeout 1200 $(CHECK_OPENROAD) scripts/clock_tree/macro_pins.tcl > build/checks/macro_pins_$$corner.log 2>&1 \
	        || { tail -n 5 build/checks/macro_pins_$$corner.log; exit 1; }; \
	done
	cat build/checks/macro_pins_slow.csv build/checks/macro_pins_fast.csv

# Power breakdown of a sign-off run: macros by pin, standard cells by group and unit
.PHONY: power_breakdown power_breakdown_bad
POWER_RUN ?= build/signoff/full
POWER_BAD = tests/cases/power_breakdown_bad
POWER_BREAKDOWN = timeout 1200 openroad -no_init -no_splash -exit -threads 1 scripts/power_breakdown/power_breakdown.tcl

power_breakdown:
	RUN=$(POWER_RUN) $(POWER_BREAKDOWN)

# Each bad input must end in its own FAIL line
power_breakdown_bad:
	RUN=$(POWER_BAD) $(POWER_BREAKDOWN) \
	    | tail -n 1 | grep -q '^FAIL power_breakdown: $(POWER_BAD)/report.json not found$$'
	RUN=$(POWER_RUN) EDIT=$(POWER_BAD)/unparsed_line.tcl $(POWER_BREAKDOWN) \
	    | tail -n 1 | grep -q '^FAIL power_breakdown: .*/power/instances.tsv line [0-9]*: unparsed: u_ch0.u_coef_table.u_macro'
	RUN=$(POWER_RUN) EDIT=$(POWER_BAD)/missing_activity.tcl $(POWER_BREAKDOWN) \
	    | tail -n 1 | grep -q '^FAIL power_breakdown: no activity for u_ch0.u_pattern_table.u_macro.ce_in$$'
	RUN=$(POWER_RUN) EDIT=$(POWER_BAD)/wrong_macro_mw.tcl $(POWER_BREAKDOWN) \
	    | tail -n 1 | grep -q '^FAIL power_breakdown: total [0-9.]* mW against sign-off.s [0-9.]* mW, [0-9.]*% off (at most 0.5%)$$'

# Hand-off views
# handoff writes into build/handoff what chip integration takes: the GDS,
# the abstract, the netlist and SPEF of the final database, a timing view and
# an SDC for each mode and corner, the skew schedule and the integration
# notes, then a manifest that names the run
# (RUN=r8) and the commit. Like the own checks, it names no build target, so
# it never rebuilds the flow. views builds the flow to the GDS first. The
# release takes make signoff, then make handoff on the same build.
HANDOFF ?= $(dir $(BUILD))handoff
HANDOFF_RESULTS = $(addprefix $(BUILD)/results/,final.gds final.v final.spef)

ifneq ($(filter handoff views,$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error name the run for the hand-off manifest, for example RUN=r8)
endif
endif

handoff:
	@test -s $(BUILD)/10_final.odb || { echo "handoff: $(BUILD)/10_final.odb is missing"; exit 1; }
	@for file in $(HANDOFF_RESULTS); do \
	    test -s $$file -a $$file -nt $(BUILD)/10_final.odb || { echo "handoff: $$file is missing or older than 10_final.odb"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/results/final.gds $(HANDOFF)/edenton_trg.gds
	cp $(BUILD)/results/final.v $(HANDOFF)/edenton_trg.v
	cp $(BUILD)/results/final.spef $(HANDOFF)/edenton_trg.spef
	cp flow/skew_schedule $(HANDOFF)/skew_schedule
	cp doc/integration.rst $(HANDOFF)/integration.rst
	for mode in func shift; do \
	    for corner in slow fast; do \
	        MODE=$$mode CORNER=$$corner RUN=$(RUN) HANDOFF=$(abspath $(HANDOFF)) $(STAGE_ENV) \
	            $(OPENROAD) -log $(BUILD)/handoff_sdc_$${mode}_$$corner.log flow/handoff_sdc.tcl || exit 1; \
	        MODE=$$mode CORNER=$$corner HANDOFF=$(abspath $(HANDOFF)) $(STAGE_ENV) \
	            $(OPENROAD) -log $(BUILD)/views_$${mode}_$$corner.log flow/views.tcl || exit 1; \
	    done; \
	done
	tclsh scripts/handoff/manifest.tcl $(HANDOFF) $(RUN)
	HANDOFF=$(HANDOFF) sta -no_init -no_splash -exit scripts/handoff/check_handoff.tcl
	HANDOFF=tests/cases/handoff_bad sta -no_init -no_splash -exit scripts/handoff/check_handoff.tcl \
	    | tail -n 1 | grep -q '^FAIL handoff: 2 of 2 files: edenton_trg.gds missing; edenton_trg_func_fast.lib is at 0.63 V 100 C, fast is 0.77 V 0 C$$'

views: $(BUILD)/results/final.gds
	$(MAKE) --no-print-directory handoff

# Full sign-off: every stage to GDS, the sign-off command and the own checks
# RECORD=1 renews runs/signoff.csv from this run's figures.
# The own checks run whatever the verdict, which decides the target's status last.
signoff: $(BUILD)/results/final.gds
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(if $(RECORD),--record) --out build/signoff/full; \
	    echo $$? > build/signoff/full.status
	$(MAKE) --no-print-directory four_state_reset loop_latency check_bad_inputs
	$(MAKE) --no-print-directory clock_check hold_area vt_mix scan_shift loop_latency_netlist idle_power power_breakdown macro_ir check_own_bad_inputs
	test "$$(cat build/signoff/full.status)" = 0

# Long runs of the receiver model at a phase-detector bias (not in CI, about
# 90 s each, side by side under make -j 4): with the precursor tap unbounded,
# as in release 1.2, the model must miss the stamp tolerance, and with the
# aligned block it must keep it
MODEL_CASES = plus3 minus3
MODEL_ARGS_plus3 = --bias 3 --seed 7
MODEL_ARGS_minus3 = --bias -3 --seed 8

model_long_run: $(foreach case,$(MODEL_CASES),build/model/unbounded_$(case).log build/model/block_$(case).log)
	@for case in $(MODEL_CASES); do \
	    grep -q '^FAIL: phase error reaches' build/model/unbounded_$$case.log && \
	        test "$$(tail -n 1 build/model/unbounded_$$case.log)" = FAIL \
	        || { echo "FAIL model_long_run: the unbounded tap kept the tolerance at $$case"; exit 1; }; \
	    test "$$(tail -n 1 build/model/block_$$case.log)" = PASS \
	        || { echo "FAIL model_long_run: the aligned block failed at $$case"; exit 1; }; \
	    grep -h '^phase error' build/model/unbounded_$$case.log build/model/block_$$case.log; \
	done
	@echo "PASS model_long_run: the unbounded tap misses the stamp tolerance and the aligned block keeps it"

build/model/unbounded_%.log: FORCE
	mkdir -p build/model
	python3 model/long_run.py --pre-adapt --pre-limit none $(MODEL_ARGS_$*) > $@ || true

build/model/block_%.log: FORCE
	mkdir -p build/model
	python3 model/long_run.py --pre-adapt $(MODEL_ARGS_$*) > $@ || true
