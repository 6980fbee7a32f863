SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
CONFIG := signoff/eyre_bpu.toml

include flow/flow.mk

.PHONY: help bench mutants coverage early ci signoff check-fourstate check-targets check-targets-bad check-scan check-scan-bad trial-route views \
	check-stamps check-stamps-bad

help:
	@echo "targets: bench mutants coverage synth floorplan place place-ci trial-route early ci signoff kit-update eco eco-signoff check-stamps"

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff_mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff_coverage

# CONSTRAINTS ON THE PLACED DATABASE
early:
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff_early

# OWN CHECKS
check-fourstate:
	scripts/check_fourstate.sh

TARGETS_SYNTH ?= $(FLOW_RESULTS)/1_synth.odb
TARGETS_START ?= $(FLOW_RESULTS)/2_floorplan.odb
TARGETS_ODB ?= $(FLOW_RESULTS)/3_6_place_repair_timing.odb
TARGETS_BENCH ?= build/signoff_bench/report.json

TARGETS_BANNED_MAX ?=

# Placed cells as the specification's Size section corrects the estimate: the frozen level by class,
# and the ECO with the helper cells of the kit update's decompositions on top.
PLACED_ESTIMATE = 62500
PLACED_ESTIMATE_ECO = 65700
TARGETS_ESTIMATE ?= $(PLACED_ESTIMATE)

TARGETS_ENV = SYNTH_ODB=$(TARGETS_SYNTH) START_ODB=$(TARGETS_START) ODB=$(TARGETS_ODB) BANNED_CELLS=build/eco/kit/banned_cells.txt

check-targets: build/eco/kit/banned_cells.txt
	$(TARGETS_ENV) BENCH_REPORT=$(TARGETS_BENCH) PLACED_ESTIMATE=$(TARGETS_ESTIMATE) BANNED_MAX=$(TARGETS_BANNED_MAX) \
		openroad -exit -no_init scripts/check_targets.tcl

# A bench report with a six-cycle redirect must fail the redirect latency, and the requirements'
# uncorrected 50,000 must fail the placed cells of the database.
TARGETS_BAD_DIR = build/targets_bad

check-targets-bad: build/eco/kit/banned_cells.txt
	mkdir -p $(TARGETS_BAD_DIR)
	! $(TARGETS_ENV) BENCH_REPORT=tests/cases/bench_report_slow.json PLACED_ESTIMATE=$(TARGETS_ESTIMATE) \
		openroad -exit -no_init scripts/check_targets.tcl > $(TARGETS_BAD_DIR)/slow_redirect.txt
	grep "redirect latency .* FAIL$$" $(TARGETS_BAD_DIR)/slow_redirect.txt
	! grep -v "^redirect latency" $(TARGETS_BAD_DIR)/slow_redirect.txt | grep -q "FAIL$$"
	! $(TARGETS_ENV) BENCH_REPORT=$(TARGETS_BENCH) PLACED_ESTIMATE=50000 \
		openroad -exit -no_init scripts/check_targets.tcl > $(TARGETS_BAD_DIR)/uncorrected_estimate.txt
	grep "^placed cells .* FAIL$$" $(TARGETS_BAD_DIR)/uncorrected_estimate.txt
	! grep -v "^placed cells" $(TARGETS_BAD_DIR)/uncorrected_estimate.txt | grep -q "FAIL$$"
	@echo "check-targets refused the six-cycle redirect and the uncorrected estimate"

SCAN_ODB ?= $(FLOW_RESULTS)/3_6_place_repair_timing.odb
SCAN_REPORT ?= $(FLOW_BUILD)/reports/asap7/eyre_bpu/$(FLOW_VARIANT)/scan_chains.txt

check-scan:
	SCAN_ODB=$(SCAN_ODB) SCAN_REPORT=$(SCAN_REPORT) scripts/check_scan.sh

# A chain that a planted short cut shortens must fail the shift test
check-scan-bad:
	mkdir -p build/scan_bad
	SCAN_ODB=$(SCAN_ODB) SCAN_REPORT=$(SCAN_REPORT) BROKEN_ODB=build/scan_bad/broken.odb openroad -exit -no_init tests/cases/break_scan_chain.tcl
	! SCAN_ODB=build/scan_bad/broken.odb SCAN_REPORT=$(SCAN_REPORT) SCAN_BUILD=build/scan_bad scripts/check_scan.sh

# GLOBAL ROUTE OF THE PLACEMENT, BEFORE THE TREE
# TRIAL_LAYER_ADJUSTMENT=0 routes with the platform's flat adjustment instead of the flow's own.
TRIAL_ROUTE_DIR ?= build/trial_route
TRIAL_LAYER_ADJUSTMENT ?= 1

trial-route:
	mkdir -p $(TRIAL_ROUTE_DIR)
	CHECK_DB=$(abspath $(FLOW_RESULTS))/3_6_place_repair_timing.odb GRT_REPORT=$(abspath $(TRIAL_ROUTE_DIR))/congestion.rpt \
		TRIAL_LAYER_ADJUSTMENT=$(TRIAL_LAYER_ADJUSTMENT) \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/trial_global_route.tcl) RUN_LOG_NAME_STEM=$(notdir $(TRIAL_ROUTE_DIR)) \
		> $(TRIAL_ROUTE_DIR)/trial_route.log 2>&1

# CLOCK TREE WITHOUT REPAIR, FOR THE GATED BRANCHES
TRIAL_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
TRIAL_CTS_DIR ?= build/trial_cts
TRIAL_CTS_REPAIR ?= 0

.PHONY: trial-cts
trial-cts:
	mkdir -p $(TRIAL_CTS_DIR)
	CHECK_DB=$(abspath $(FLOW_RESULTS))/3_place.odb TRIAL_CTS_ARGS='$(TRIAL_CTS_ARGS)' TRIAL_CTS_REPAIR=$(TRIAL_CTS_REPAIR) \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/trial_clock_tree.tcl) RUN_LOG_NAME_STEM=$(notdir $(TRIAL_CTS_DIR)) \
		> $(TRIAL_CTS_DIR)/trial_cts.log 2>&1

# LAYOUT PICTURE
# Instance boxes by class, from the newest database of the flow unless PICTURE_ODB names one.
PICTURE_ODB ?= $(lastword $(wildcard $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/6_final.odb $(FIX_FINAL)/6_final.odb))
PICTURE ?= runs/layout.png

PICTURE_REFERENCE ?=

.PHONY: picture picture-eco
picture:
	mkdir -p build/picture
	ODB=$(PICTURE_ODB) REFERENCE_ODB=$(PICTURE_REFERENCE) DUMP=build/picture/boxes.csv openroad -exit -no_init \
		scripts/placement_dump.tcl
	python3 scripts/placement_picture.py build/picture/boxes.csv $(PICTURE)

# The ECO's final database, with the cells that the ECO added, swapped or moved in magenta
picture-eco:
	$(MAKE) picture PICTURE_ODB=$(ECO_ODB) PICTURE_REFERENCE=$(FROZEN_ODB) PICTURE=runs/layout_eco.png

# ROUTING AND IR MAPS
# Track usage of the detailed route in 5 um tiles, and the static drop of the last sign-off run.
SIGNOFF_OUT ?= build/signoff/eyre_bpu

.PHONY: maps
maps:
	mkdir -p build/maps
	python3 scripts/routing_map.py $(FROZEN_RESULTS)/6_final.def build/maps/routing.csv 5
	python3 scripts/heatmap.py build/maps/routing.csv x y worst runs/routing_map.png 440 high 5
	python3 scripts/heatmap.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv "X location" "Y location" Voltage runs/ir_vdd.png 440 low 2
	python3 scripts/heatmap.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv "X location" "Y location" Voltage runs/ir_vss.png 440 high 2

# STAGE AND STEP STAMPS ON PLACEHOLDER RESULTS
check-stamps:
	tests/cases/flow_stamps.sh
	tests/cases/step_stamps.sh

# Stamps taken from the file names instead of their content must fail the test at the edited hook, and
# a sync that leaves nothing for the record of a clean build's first run must fail it there. Step
# stamps taken from the files' dates must fail the step test where only a date changed.
STAMPS_BAD_DIR = build/stamps_bad

check-stamps-bad:
	rm -rf $(STAMPS_BAD_DIR)
	mkdir -p $(STAMPS_BAD_DIR)/content $(STAMPS_BAD_DIR)/clean $(STAMPS_BAD_DIR)/step_dates
	cp scripts/flow_stamps.py $(STAMPS_BAD_DIR)/content/
	patch -s -d $(STAMPS_BAD_DIR)/content -p2 < tests/faults/flow_stamps_ignore_content.patch
	! STAMPS_SCRIPT=$(STAMPS_BAD_DIR)/content/flow_stamps.py tests/cases/flow_stamps.sh > $(STAMPS_BAD_DIR)/content/test.txt 2>&1
	grep "^FAILED" $(STAMPS_BAD_DIR)/content/test.txt
	grep -q "^FAILED: sync did not print 'clock tree runs: flow/cts_post.tcl changed'" $(STAMPS_BAD_DIR)/content/test.txt
	cp scripts/flow_stamps.py $(STAMPS_BAD_DIR)/clean/
	patch -s -d $(STAMPS_BAD_DIR)/clean -p2 < tests/faults/flow_stamps_clean_build.patch
	! STAMPS_SCRIPT=$(STAMPS_BAD_DIR)/clean/flow_stamps.py tests/cases/flow_stamps.sh > $(STAMPS_BAD_DIR)/clean/test.txt 2>&1
	grep "^FAILED" $(STAMPS_BAD_DIR)/clean/test.txt
	grep -q "^FAILED: record after the first sync of a clean build" $(STAMPS_BAD_DIR)/clean/test.txt
	cp scripts/step_stamps.py $(STAMPS_BAD_DIR)/step_dates/
	patch -s -d $(STAMPS_BAD_DIR)/step_dates -p2 < tests/faults/step_stamps_dates.patch
	! STEP_STAMPS_SCRIPT=$(STAMPS_BAD_DIR)/step_dates/step_stamps.py tests/cases/step_stamps.sh > $(STAMPS_BAD_DIR)/step_dates/test.txt 2>&1
	grep "^FAILED" $(STAMPS_BAD_DIR)/step_dates/test.txt
	grep -q "^FAILED: stamps check exited 10, not 0" $(STAMPS_BAD_DIR)/step_dates/test.txt
	@echo "check-stamps refused the stamps that ignore content, the sync that forgets a clean build and the step stamps by date"

# CONTINUOUS INTEGRATION
ci:
	scripts/ci_test.sh

# ANY FLOW STAGE (make flow-cts, flow-route, flow-finish)
flow-%:
	$(call FLOW_STAGES,$*)

# The frozen level's final database is the one that the repair of the route writes.
FROZEN_RESULTS = $(FIX_FINAL)
FINAL_ODB = $(FROZEN_RESULTS)/6_final.odb

# ROUTE AND REPAIR ON THE EXTRACTED ROUTE
# The router's database is kept as 5_2_route_drt.odb; the repair on the extracted route and the
# reroute of what it touched run in the router's session (flow/route_repair.tcl, the flow's
# POST_DETAIL_ROUTE_TCL), and the result is 5_2_route.odb. The clock tree, the global route and the
# detailed route are three runs, each with its own stamp record, so that a run stopped in the detailed
# route keeps the tree and the global route.
.PHONY: route route-stages
route:
	$(MAKE) --no-print-directory route-stages FLOW_THREADS=$(ROUTE_THREADS)

route-stages:
	$(call FLOW_STAGES,cts)
	$(call FLOW_STAGES,grt)
	$(call FLOW_STAGES,$(abspath $(FLOW_RESULTS))/5_2_route.odb)

# Threshold swaps alone on a routed database (VT_ROUTE in the results folder), the last step of the
# route stage, as a stage of its own for a database routed before that step existed. It writes
# 5_2_route_vt.odb beside the route.
.PHONY: route-vt-eco
VT_ROUTE ?= 5_2_route.odb

route-vt-eco:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/route_vt_eco.tcl) RUN_LOG_NAME_STEM=route_vt_eco EYRE_VT_ROUTE=$(VT_ROUTE)

# STEP STAMPS
# A scripted step outside the flow's stages (the views and the ECO's steps) reruns when the content of
# what it reads changes: the databases it starts from, the project's scripts and settings, the thread
# count and the tool's version; dates do not count. A make signoff that a stop ends thus resumes at the
# step it was in.
STEP_STAMPS = python3 scripts/step_stamps.py
OPENROAD_VERSION = $(shell openroad -version 2>/dev/null)
# $(call STEP,name,stamp arguments,command): run the command and record the stamp, unless it is up to
# date; an error of the check itself fails.
STEP = status=0; $(STEP_STAMPS) check $(1) $(2) || status=$$?; \
	if [ $$status -eq 10 ]; then $(3) && $(STEP_STAMPS) record $(1) $(2); else exit $$status; fi
step-inputs = $(foreach file,$(1),--input $(file))
step-outputs = $(foreach file,$(1),--output $(file))

# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, SPEF, SDC by mode and one Liberty timing model per corner, each corner
# in a session of its own.
VIEW_DIR = build/views
VIEW_LEVEL = eyre_bpu
VIEW_FILES = eyre_bpu.gds eyre_bpu.spef eyre_bpu_slow.lib eyre_bpu_typical.lib eyre_bpu_fast.lib eyre_bpu.lef \
	eyre_bpu.v eyre_bpu_func.sdc eyre_bpu_shift.sdc
VIEW_STAMP = --stamp $(VIEW_DIR)/views.stamp \
	$(call step-inputs,$(FINAL_ODB) $(FROZEN_RESULTS)/6_final.spef $(FROZEN_RESULTS)/6_final.gds flow/write_views.tcl \
		flow/config.mk $(wildcard constraints/*.sdc)) \
	--value "openroad=$(OPENROAD_VERSION)" $(call step-outputs,$(addprefix $(VIEW_DIR)/,$(VIEW_FILES)))

.PHONY: views views-write
views:
	mkdir -p $(VIEW_DIR)
	$(call STEP,views,$(VIEW_STAMP),$(MAKE) --no-print-directory views-write)
	ls -l $(VIEW_DIR)

views-write:
	cp $(FROZEN_RESULTS)/6_final.gds $(VIEW_DIR)/eyre_bpu.gds
	cp $(FROZEN_RESULTS)/6_final.spef $(VIEW_DIR)/eyre_bpu.spef
	for corner in slow typical fast; do \
		VIEW_LEVEL=$(VIEW_LEVEL) VIEW_DB=$(abspath $(FINAL_ODB)) VIEW_SPEF=$(abspath $(FROZEN_RESULTS))/6_final.spef VIEW_DIR=$(abspath $(VIEW_DIR)) \
			$(ORFS) run CORNERS=$$corner RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# COMMITTED VIEWS
# The small views that chip integration reads are copied from both levels' builds into views/ for a
# release, and the sign-off's rebuilt check compares them with the ones just built.
COMMITTED_VIEWS = eyre_bpu.lef eyre_bpu_slow.lib eyre_bpu_typical.lib eyre_bpu_fast.lib eyre_bpu_func.sdc eyre_bpu_shift.sdc

.PHONY: views-commit
views-commit:
	mkdir -p views/eyre_bpu views/eyre_bpu_eco
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS)) views/eyre_bpu/
	cp $(addprefix $(ECO_DIR)/views/,$(COMMITTED_VIEWS)) views/eyre_bpu_eco/

# FULL SIGN-OFF
# From a clean checkout: placement, the clock tree, routing with its repair and GDS, and the repair of
# the routed database on its own extraction, which gives the frozen level's final database; then the
# kit-update ECO's edit and route on that database, alone, since its router takes every core and up to
# 32 GB.
# The frozen level's views, sign-off run and own checks then run beside the ECO's final report and
# views, and the ECO's sign-off follows. Every verdict is kept in build/status and the target fails at
# the end if any of them did. Each stage and step keeps a content stamp, so that a make signoff ended
# by a stop resumes, in a later run of the same command, at the stage it was in.
STATUS_DIR = build/status

SIGNOFF_FROZEN_JOBS ?= 6
SIGNOFF_ECO_JOBS ?= 8

.PHONY: signoff signoff-frozen signoff-status eco-finish-status
signoff:
	rm -rf $(STATUS_DIR)
	mkdir -p $(STATUS_DIR)
	$(MAKE) place
	$(MAKE) route
	$(call FLOW_STAGES,finish)
	$(MAKE) route-fix route-fix-final
	$(MAKE) eco-edit eco-route eco-fix; echo $$? > $(STATUS_DIR)/eco_route
	$(MAKE) -j2 --no-print-directory signoff-frozen eco-finish-status
	$(MAKE) eco-signoff
	$(MAKE) signoff-status

eco-finish-status:
	mkdir -p $(STATUS_DIR)
	$(MAKE) eco-views views-eco; echo $$? > $(STATUS_DIR)/eco_views

# The views first, since the sign-off run compares the committed ones with them; then the sign-off run
# and the simulations side by side. The targets read the sign-off run's bench.
.PHONY: frozen-views frozen-run frozen-simulations
signoff-frozen:
	mkdir -p $(STATUS_DIR)
	$(MAKE) --no-print-directory frozen-views
	$(MAKE) -j2 --no-print-directory frozen-run frozen-simulations
	$(MAKE) check-targets TARGETS_ODB=$(FINAL_ODB) TARGETS_BENCH=build/signoff/eyre_bpu/report.json; \
		echo $$? > $(STATUS_DIR)/check_targets

frozen-views:
	$(MAKE) views; echo $$? > $(STATUS_DIR)/views

frozen-run:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_FROZEN_JOBS); echo $$? > $(STATUS_DIR)/signoff_eyre_bpu

frozen-simulations:
	$(MAKE) check-fourstate; echo $$? > $(STATUS_DIR)/check_fourstate
	$(MAKE) check-scan SCAN_ODB=$(FINAL_ODB); echo $$? > $(STATUS_DIR)/check_scan

signoff-status:
	@failed=0; for file in $(STATUS_DIR)/*; do \
		echo "$$(basename $$file): exit $$(cat $$file)"; [ "$$(cat $$file)" = 0 ] || failed=1; \
	done; exit $$failed

# REPAIR OF THE FROZEN ROUTE
# A second repair on the routed frozen database, on its own extraction: clock leaves over the clock slew
# limit get a second buffer at their sinks beyond FIX_CLOCK_RADIUS um, nets over the slew limit are
# split, an input port that meets logic without a buffer gets one, and what changed is rerouted
# (flow/route_fix.tcl). It writes the flow variant route_fix, from
# which the final report and the GDS are written as for the ECO. Its final database is the frozen level's.
FIX_DIR = build/fix
FIX_FINAL = $(FIX_DIR)/flow/results/asap7/eyre_bpu/route_fix
FIX_SETTINGS = FIX_ROUNDS=2 FIX_CLOCK_SLEW=58 FIX_CLOCK_RADIUS=30 FIX_SLEW_MARGIN=15 FIX_CAP_MARGIN=10 FIX_SETUP_MARGIN=5 \
	FIX_HOLD_MARGIN=5 FIX_HOLD_SETUP_SPARE=50 FIX_HOLD_CELL=HB1xp67_ASAP7_75t_L FIX_PORT_BUFFER=BUFx4_ASAP7_75t_L
FIX_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FIX_DIR)/flow) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=route_fix \
	DONT_USE_CELLS='DFFHQx4_ASAP7_75t_* HB*_ASAP7_75t_*'

FIX_SCRIPTS = flow/route_fix.tcl eco/eco_util.tcl eco/tile_edge_pins.py flow/split_nets.tcl flow/vt_swap.tcl \
	flow/extract_route.tcl flow/config.mk
FIX_OUT = $(FIX_FINAL)/6_1_fill.odb $(FIX_FINAL)/6_1_fill.sdc
FIX_VALUES = --value "openroad=$(OPENROAD_VERSION)" --value "threads=$(ROUTE_THREADS)" --value "settings=$(FIX_SETTINGS)"
FIX_STAMP = --stamp $(FIX_DIR)/fix.stamp $(FIX_VALUES) \
	$(call step-inputs,$(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FIX_SCRIPTS)) $(call step-outputs,$(FIX_OUT))
FIX_FINAL_OUT = $(addprefix $(FIX_FINAL)/,6_final.odb 6_final.gds 6_final.spef 6_final.sdc 6_final.def)
FIX_FINAL_STAMP = --stamp $(FIX_DIR)/final.stamp $(FIX_VALUES) \
	$(call step-inputs,$(FIX_OUT) flow/final_report.tcl flow/final_report_corners.tcl flow/config.mk) \
	$(call step-outputs,$(FIX_FINAL_OUT))

.PHONY: route-fix route-fix-run route-fix-final route-fix-final-run
route-fix:
	$(call STEP,route-fix,$(FIX_STAMP),$(MAKE) --no-print-directory route-fix-run)

route-fix-run:
	mkdir -p $(FIX_FINAL)
	$(FIX_SETTINGS) ECO_DIR=$(abspath $(FIX_DIR)) EYRE_ECO_DIR=$(abspath eco) \
		FIX_ROUTED_ODB=$(abspath $(FLOW_RESULTS))/6_1_fill.odb FIX_ROUTED_SDC=$(abspath $(FLOW_RESULTS))/6_1_fill.sdc \
		$(FIX_ORFS) CORNERS="slow typical fast" run RUN_SCRIPT=$(abspath flow/route_fix.tcl) RUN_LOG_NAME_STEM=route_fix

# The GDS is merged from the report's DEF, so the two run one after the other.
route-fix-final:
	$(call STEP,route-fix-final,$(FIX_FINAL_STAMP),$(MAKE) --no-print-directory route-fix-final-run)

route-fix-final-run:
	$(FIX_ORFS) do-6_report
	$(FIX_ORFS) do-gds
	cp $(FIX_FINAL)/6_1_fill.sdc $(FIX_FINAL)/6_final.sdc

# KIT UPDATE
# Banned cells from the flow's Liberty files, and the layer RC and extraction rules with 10% more
# capacitance on M1 to M7, all written into the build folder from the installed kit.
KIT_DIR = build/eco/kit
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7

.PHONY: kit-update check-kit-update check-kit-update-bad
kit-update: $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/setRC.tcl

$(KIT_DIR)/banned_cells.txt: eco/kit_cells.py eco/liberty.py flow/config.mk
	mkdir -p $(KIT_DIR)
	$(ORFS) -s print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES > $(KIT_DIR)/libraries.txt
	python3 eco/kit_cells.py $(KIT_DIR)/libraries.txt $(KIT_DIR) > $(KIT_DIR)/kit_cells.txt || (cat $(KIT_DIR)/kit_cells.txt; exit 1)
	sed -n '1,/^by reason/p' $(KIT_DIR)/kit_cells.txt

$(KIT_DIR)/setRC.tcl: eco/kit_rc.py $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules
	mkdir -p $(KIT_DIR)
	python3 eco/kit_rc.py $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_DIR)

check-kit-update: kit-update
	python3 eco/check_kit.py $(KIT_PLATFORM)/setRC.tcl $(KIT_DIR)/setRC.tcl \
		$(KIT_PLATFORM)/rcx_patterns.rules $(KIT_DIR)/rcx_patterns.rules

# The check must refuse rules with M8 raised too, and a layer RC with M3 raised by 11%.
check-kit-update-bad:
	for fault in m8 m3; do \
		tests/cases/kit_rc_fault.sh $$fault $(KIT_PLATFORM) build/eco/kit_$$fault || exit 1; \
		python3 eco/check_kit.py $(KIT_PLATFORM)/setRC.tcl build/eco/kit_$$fault/setRC.tcl \
			$(KIT_PLATFORM)/rcx_patterns.rules build/eco/kit_$$fault/rcx_patterns.rules \
			> build/eco/kit_$$fault/check.txt; \
		status=$$?; cat build/eco/kit_$$fault/check.txt; \
		[ $$status -ne 0 ] && grep -q "M$${fault#m} .* became" build/eco/kit_$$fault/check.txt || exit 1; \
	done
	@echo "check-kit-update refused both planted faults"

# KIT-UPDATE ECO
# On a copy of the frozen routed database, whichever one signs off: swaps and decompositions of the
# banned cells, repair under the updated layer RC, a new route and extraction with the updated
# rules. ORFS then writes the final views and the GDS of the variant eco.
FROZEN_ODB ?= $(FINAL_ODB)
FROZEN_SDC ?= $(FROZEN_RESULTS)/6_final.sdc
# The ECO's route runs alone, like the frozen route.
ECO_THREADS ?= $(ROUTE_THREADS)
ECO_ROUNDS ?= 2
ECO_DIR = build/eco
ECO_RESULTS = $(ECO_DIR)/flow/results/asap7/eyre_bpu/eco
# The repair of the routed ECO writes its database as a flow variant of its own, eco_fix, from which
# the final report, the GDS and the views are written.
ECO_FINAL = $(ECO_DIR)/flow/results/asap7/eyre_bpu/eco_fix
ECO_ORFS = $(ECO_ORFS_ANY) FLOW_VARIANT=eco
ECO_FIX_ORFS = $(ECO_ORFS_ANY) FLOW_VARIANT=eco_fix
ECO_ORFS_ANY = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(ECO_DIR)/flow) \
	NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS='DFFHQx4_ASAP7_75t_* HB*_ASAP7_75t_*' \
	LAYER_PARASITICS_FILE=$(abspath $(KIT_DIR))/setRC.tcl \
	RCX_RULES=$(abspath $(KIT_DIR))/rcx_patterns.rules

ECO_SETTINGS = ECO_ROUNDS=$(ECO_ROUNDS) ECO_SETUP_ITERATIONS=300 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 \
	ECO_HOLD_ITERATIONS=4000 ECO_SLEW_MARGIN=15 ECO_CAP_MARGIN=10
ECO_ENV = ECO_START_ODB=$(abspath $(ECO_DIR))/start/6_final.odb ECO_START_SDC=$(abspath $(ECO_DIR))/start/6_final.sdc \
	ECO_KIT_DIR=$(abspath $(KIT_DIR)) ECO_DIR=$(abspath $(ECO_DIR)) $(ECO_SETTINGS)

# Stamps of the ECO's steps: the scripts that each step runs or sources, the settings, the kit update's
# files and the databases that each step reads. The repair of the routed ECO has a script of its own,
# which only its own step reads, and the final report's hooks are read by the views step alone.
ECO_FIX_SCRIPT = eco/eco_fix.tcl
ECO_SCRIPTS = eco/eco_util.tcl eco/eco_edit.tcl eco/eco_route.tcl eco/tile_edge_pins.py flow/grt_pre.tcl \
	flow/grt_post.tcl flow/split_nets.tcl flow/vt_swap.tcl flow/extract_route.tcl flow/config.mk
ECO_REPORT_SCRIPTS = flow/final_report.tcl flow/final_report_corners.tcl flow/config.mk
KIT_FILES = $(addprefix $(KIT_DIR)/,banned_cells.txt replacements.tcl setRC.tcl rcx_patterns.rules)
ECO_VALUES = --value "openroad=$(OPENROAD_VERSION)" --value "threads=$(ECO_THREADS)" --value "settings=$(ECO_SETTINGS)"
ECO_EDIT_OUT = $(ECO_DIR)/start/6_final.odb $(ECO_DIR)/start/6_final.sdc $(ECO_RESULTS)/eco_1_edit.odb $(ECO_RESULTS)/eco_1_edit.sdc
ECO_EDIT_STAMP = --stamp $(ECO_DIR)/edit.stamp $(ECO_VALUES) \
	$(call step-inputs,$(FROZEN_ODB) $(FROZEN_SDC) $(ECO_SCRIPTS) $(KIT_FILES)) $(call step-outputs,$(ECO_EDIT_OUT))
ECO_ROUTE_OUT = $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
ECO_ROUTE_STAMP = --stamp $(ECO_DIR)/route.stamp $(ECO_VALUES) \
	$(call step-inputs,$(ECO_EDIT_OUT) $(ECO_SCRIPTS) $(KIT_FILES)) $(call step-outputs,$(ECO_ROUTE_OUT))
ECO_FIX_OUT = $(ECO_FINAL)/6_1_fill.odb $(ECO_FINAL)/6_1_fill.sdc
ECO_FIX_STAMP = --stamp $(ECO_DIR)/fix.stamp $(ECO_VALUES) --value "fix=$(ECO_FIX_SETTINGS)" \
	$(call step-inputs,$(ECO_ROUTE_OUT) $(ECO_DIR)/start/6_final.odb $(ECO_SCRIPTS) $(ECO_FIX_SCRIPT) $(KIT_FILES)) \
	$(call step-outputs,$(ECO_FIX_OUT))
ECO_VIEWS_OUT = $(addprefix $(ECO_FINAL)/,6_final.odb 6_final.gds 6_final.spef 6_final.sdc)
ECO_VIEWS_STAMP = --stamp $(ECO_DIR)/final.stamp $(ECO_VALUES) \
	$(call step-inputs,$(ECO_FIX_OUT) $(ECO_REPORT_SCRIPTS) $(KIT_FILES)) $(call step-outputs,$(ECO_VIEWS_OUT))

.PHONY: eco eco-edit eco-route eco-fix eco-views eco-edit-run eco-route-run eco-fix-run eco-views-run
eco:
	$(MAKE) eco-edit
	$(MAKE) eco-route
	$(MAKE) eco-fix
	$(MAKE) eco-views
	$(MAKE) views-eco

# Swaps, decompositions and repair up to the global route: 15 minutes and 4 GB on run B
eco-edit: kit-update
	$(call STEP,eco-edit,$(ECO_EDIT_STAMP),$(MAKE) --no-print-directory eco-edit-run)

eco-edit-run:
	mkdir -p $(ECO_DIR)/start $(ECO_RESULTS)
	cp $(FROZEN_ODB) $(ECO_DIR)/start/6_final.odb
	cp $(FROZEN_SDC) $(ECO_DIR)/start/6_final.sdc
	$(ECO_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_edit.tcl) RUN_LOG_NAME_STEM=eco_edit

# Detailed route, extraction and the rounds on extracted parasitics; the router needs over 20 GB.
eco-route: kit-update
	$(call STEP,eco-route,$(ECO_ROUTE_STAMP),$(MAKE) --no-print-directory eco-route-run)

eco-route-run:
	$(ECO_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_route.tcl) RUN_LOG_NAME_STEM=eco_route

# Repair of the routed ECO on its own extraction, split of slow nets first, and a reroute of what it
# touched (eco/eco_fix.tcl); about 1.5 hours a round, the detailed route alone like the route's.
ECO_FIX_ROUNDS ?= 2
ECO_FIX_SETTINGS = ECO_FIX_ROUNDS=$(ECO_FIX_ROUNDS)
eco-fix: kit-update
	$(call STEP,eco-fix,$(ECO_FIX_STAMP),$(MAKE) --no-print-directory eco-fix-run)

eco-fix-run:
	mkdir -p $(ECO_FINAL)
	$(ECO_ENV) $(ECO_FIX_SETTINGS) ECO_ROUTED_ODB=$(abspath $(ECO_RESULTS))/6_1_fill.odb \
		ECO_ROUTED_SDC=$(abspath $(ECO_RESULTS))/6_1_fill.sdc \
		$(ECO_FIX_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FIX_SCRIPT)) RUN_LOG_NAME_STEM=eco_fix

# The final report extracts again with RCX_RULES and reads the layer RC from LAYER_PARASITICS_FILE.
eco-views: kit-update
	$(call STEP,eco-views,$(ECO_VIEWS_STAMP),$(MAKE) --no-print-directory eco-views-run)

# The GDS is merged from the report's DEF, so the two run one after the other also under make -j.
eco-views-run:
	$(ECO_FIX_ORFS) do-6_report
	$(ECO_FIX_ORFS) do-gds
	cp $(ECO_FINAL)/6_1_fill.sdc $(ECO_FINAL)/6_final.sdc

# Hand-off views of the ECO database, as make views writes them for the frozen one
.PHONY: views-eco
# The folder is given whole, because the flow's make, which writes the timing models, runs in FLOW_HOME.
views-eco:
	$(MAKE) views VIEW_DIR=$(abspath $(ECO_DIR))/views VIEW_LEVEL=eyre_bpu_eco FROZEN_RESULTS=$(ECO_FINAL) \
		FINAL_ODB=$(ECO_FINAL)/6_final.odb

# FROZEN GRID AND MACROS
# What [frozen] cannot tell from the rerouted signals: the grid's shapes on every layer and the
# macros' places and orientations.
ECO_ODB = $(ECO_FINAL)/6_final.odb

.PHONY: check-frozen-grid check-frozen-grid-bad eco-targets eco-signoff
check-frozen-grid:
	FROZEN_ODB=$(FROZEN_ODB) CHECK_ODB=$(ECO_ODB) openroad -exit -no_init eco/check_frozen.tcl

# The check must refuse a macro moved by one site and a missing M2 rail segment.
check-frozen-grid-bad:
	mkdir -p $(ECO_DIR)/frozen_bad
	CHECK_DB=$(FROZEN_ODB) CHANGED_DB=$(ECO_DIR)/frozen_bad/changed.odb openroad -exit -no_init tests/cases/move_macro_and_rail.tcl
	! FROZEN_ODB=$(FROZEN_ODB) CHECK_ODB=$(ECO_DIR)/frozen_bad/changed.odb openroad -exit -no_init eco/check_frozen.tcl \
		> $(ECO_DIR)/frozen_bad/check.txt
	tail -3 $(ECO_DIR)/frozen_bad/check.txt
	grep -q "macro missing or changed" $(ECO_DIR)/frozen_bad/check.txt
	grep -q "grid shape missing or changed: VDD M2" $(ECO_DIR)/frozen_bad/check.txt
	@echo "check-frozen-grid refused the moved macro and the missing rail"

# No banned instance may be left. The RTL is the frozen design's, so the redirect latency is read
# from the frozen level's bench.
eco-targets:
	$(MAKE) check-targets TARGETS_ODB=$(ECO_ODB) TARGETS_BANNED_MAX=0 TARGETS_ESTIMATE=$(PLACED_ESTIMATE_ECO) \
		TARGETS_BENCH=build/signoff/eyre_bpu/report.json

eco-signoff:
	mkdir -p $(STATUS_DIR)
	$(MAKE) check-frozen-grid; echo $$? > $(STATUS_DIR)/check_frozen_grid
	$(MAKE) eco-targets; echo $$? > $(STATUS_DIR)/check_targets_eco
	$(MAKE) check-scan SCAN_ODB=$(ECO_ODB) SCAN_BUILD=$(ECO_DIR)/scan; echo $$? > $(STATUS_DIR)/check_scan_eco
	$(SIGNOFF) run signoff/eyre_bpu_eco.toml -j $(SIGNOFF_ECO_JOBS); echo $$? > $(STATUS_DIR)/signoff_eyre_bpu_eco
