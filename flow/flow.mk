FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_VARIANT ?= base

# DFFHQx4 has no scan twin, and the HB delay cells are kept for hold repair after the tree. The
# platform overwrites DONT_USE_CELLS, so it is set here.
ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='DFFHQx4_ASAP7_75t_* HB*_ASAP7_75t_*'
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/eyre_bpu/$(FLOW_VARIANT)

# STAGE STAMPS
# The flow reruns a stage by the content of its inputs. The stamps are synced before every run of
# flow stages and recorded after it, also after a failed run, so that the stages that finished are kept.
# A record that fails fails the run.
# The detailed route repeats exactly only at one thread count, so it is pinned. It runs alone in
# make signoff, so it takes every core of the 15-core build machine.
ROUTE_THREADS ?= 15
STAMPS = python3 scripts/flow_stamps.py --threads $(ROUTE_THREADS)
FLOW_STAGES = $(STAMPS) sync $(FLOW_RESULTS) && { $(ORFS) $(1); status=$$?; $(STAMPS) record --after-sync $(FLOW_RESULTS) || status=1; exit $$status; }

.PHONY: synth floorplan place place-gp place-ci

synth:
	$(call FLOW_STAGES,synth)

floorplan:
	$(call FLOW_STAGES,floorplan)

place-gp:
	$(call FLOW_STAGES,$(abspath $(FLOW_RESULTS))/3_3_place_gp.odb)

# The clock tree starts from 3_place.odb, so the repaired placement takes its place.
place:
	$(call FLOW_STAGES,place place_repair_timing)
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb

# CI GATE THROUGH GLOBAL PLACEMENT
FLOORPLAN_DB = $(abspath $(FLOW_RESULTS))/2_floorplan.odb
PLACED_DB = $(abspath $(FLOW_RESULTS))/3_3_place_gp.odb
SYNTH_DB = $(abspath $(FLOW_RESULTS))/1_synth.odb

place-ci: place-gp
	CHECK_MODE=grid CHECK_DB=$(FLOORPLAN_DB) $(ORFS) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=place_checks_grid
	CHECK_MODE=func CHECK_DB=$(PLACED_DB) $(ORFS) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=place_checks_func
	CHECK_MODE=shift CHECK_DB=$(PLACED_DB) $(ORFS) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=place_checks_shift
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan FLOW_BUILD=$(FLOW_BUILD) FLOORPLAN_CHECK_DB=$(PLACED_DB)

# The placement checks must refuse a constraint on a missing port and a macro without supply vias.
.PHONY: place-checks-fail
place-checks-fail:
	! CHECK_MODE=func CHECK_DB=$(PLACED_DB) CHECK_SDC=$(abspath tests/cases/sdc_unmatched.sdc) $(ORFS) run \
		RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=place_checks_unmatched
	CHECK_DB=$(FLOORPLAN_DB) STRIPPED_DB=$(abspath $(FLOW_BUILD))/stripped_vias.odb $(ORFS) run \
		RUN_SCRIPT=$(abspath tests/cases/strip_macro_vias.tcl) RUN_LOG_NAME_STEM=strip_macro_vias
	! CHECK_MODE=grid CHECK_DB=$(abspath $(FLOW_BUILD))/stripped_vias.odb $(ORFS) run \
		RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=place_checks_stripped
	@echo "place checks refused both bad inputs"

# FLOORPLAN AND SCAN TARGETS
.PHONY: check-floorplan check-floorplan-fails

# The detailed placement once it exists, else global placement.
FLOORPLAN_CHECK_DB ?= $(if $(wildcard $(FLOW_RESULTS)/3_5_place_dp.odb),$(abspath $(FLOW_RESULTS))/3_5_place_dp.odb,$(PLACED_DB))

check-floorplan:
	CHECK_DB=$(FLOORPLAN_CHECK_DB) CHECK_SYNTH_DB=$(SYNTH_DB) $(ORFS) run \
		RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

# The check must refuse a rotated macro and a settings file that lets signals reach M9.
check-floorplan-fails:
	CHECK_DB=$(PLACED_DB) ROTATED_DB=$(abspath $(FLOW_BUILD))/rotated_macro.odb $(ORFS) run \
		RUN_SCRIPT=$(abspath tests/cases/rotate_macro.tcl) RUN_LOG_NAME_STEM=rotate_macro
	! CHECK_DB=$(abspath $(FLOW_BUILD))/rotated_macro.odb CHECK_SYNTH_DB=$(SYNTH_DB) $(ORFS) run \
		RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_rotated
	! CHECK_DB=$(PLACED_DB) CHECK_SYNTH_DB=$(SYNTH_DB) $(ORFS) run DESIGN_CONFIG=$(abspath tests/cases/floorplan_wrong_layer.mk) \
		RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_wrong_layer
	@echo "check-floorplan refused both bad inputs"
