# vff_slice build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
WORK := $(CURDIR)/build/flow
STAMPS := $(WORK)/stamps
RESULTS := $(WORK)/results/asap7/vff_slice/base
LOGS := $(WORK)/logs/asap7/vff_slice/base
CONFIG := signoff/vff_slice.toml

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) \
	'DONT_USE_CELLS=$(DONT_USE_CELLS)'

# Threads of each stage
# Results repeat exactly only at a fixed thread count, so each stage's count is
# pinned here and hashed into its stamp. Detailed routing in the route stage
# takes most of the run.
THREADS = 8
THREADS_route = 12
THREADS_eco = 12
THREADS_eco_hold = 12
threads = $(or $(THREADS_$(1)),$(THREADS))

# Stage inputs
# Each stage is stamped with a hash of its inputs' content and of the stage
# before it, so a kept build folder is reused only where nothing changed. Paths
# in the hash count from the checkout, which may lie anywhere.
VERILOG_FILES = $(filter %.v,$(shell MAKEFLAGS= $(ORFS) -s print-VERILOG_FILES))
SYNTH_INPUTS = $(VERILOG_FILES) $(wildcard design.json) flow/config.mk flow/floorplan.mk \
	$(wildcard flow/synth/*) flow/sdc/vff_slice_flow.sdc
FLOW_INPUTS = $(filter-out flow/sdc/vff_slice_func.sdc flow/sdc/vff_slice_shift.sdc \
	flow/synth/% flow/spares/% flow/cts.mk flow/cts/% flow/eco/% flow/final/% flow/views/%, \
	$(sort $(shell find flow -type f)))
SPARE_INPUTS = flow/spares/spares.tcl flow/spares/spare_sites.tcl flow/cts/clock_tree.tcl
TOPUP_INPUTS = flow/spares/topup.tcl flow/spares/spare_sites.tcl flow/cts/clock_tree.tcl flow/eco/route_edits.tcl
CTS_INPUTS = $(wildcard flow/cts.mk flow/cts/*)
SETTINGS = $(FLOW_HOME) $(DONT_USE_CELLS) $(shell yosys -V) $(shell openroad -version 2>/dev/null)

# Run ORFS targets unless the stamp holds the hash of the inputs
# $(1) stage, $(2) stage before it, $(3) input files, $(4) result, $(5) ORFS targets,
# $(6) a command to run after them
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { $(if $(2),cat $(STAMPS)/$(2).hash;) echo '$(SETTINGS) threads $(call threads,$(1))'; sha256sum /dev/null $(patsubst $(CURDIR)/%,%,$(3)); } \
		| sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).hash 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, keeping $(notdir $(4))"; \
	else \
		echo "$(1): running"; \
		rm -f $(STAMPS)/$(1).hash; \
		$(ORFS) NUM_CORES=$(call threads,$(1)) $(5); \
		$(if $(6),$(6);) \
		echo "$$hash" > $(STAMPS)/$(1).hash; \
		echo "$(1): done"; \
	fi
endef

.PHONY: help
help:
	@echo "Flow:   synth floorplan global_place spares place cts route eco eco_hold spares_topup final"
	@echo "Checks: bench check_place check_floorplan early ci signoff"
	@echo "Views:  views clock_summary"
	@echo "Other:  clean"

# Flow stages
.PHONY: synth floorplan global_place spares place cts route eco eco_hold spares_topup final
synth:
	$(call stage,synth,,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,synth,$(FLOW_INPUTS),$(RESULTS)/2_floorplan.odb,do-floorplan)

# The global placement is kept as 3_3_place_gp_base.odb, and the spare cells
# (flow/spares/spares.tcl) go into the 3_3_place_gp.odb that the placement reads.
global_place: floorplan
	$(call stage,global_place,floorplan,,$(RESULTS)/3_3_place_gp_base.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,\
		cp $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_3_place_gp_base.odb)

spares: global_place
	$(call stage,spares,global_place,$(SPARE_INPUTS),$(RESULTS)/3_3_place_gp.odb,\
		run RUN_SCRIPT=$(CURDIR)/flow/spares/spares.tcl RUN_LOG_NAME_STEM=3_3_spares,\
		grep -q '^spares: done' $(LOGS)/3_3_spares.log)

place: spares
	$(call stage,place,spares,,$(RESULTS)/3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call stage,cts,place,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,do-cts)

# The routed database is kept as 5_route_base.odb. The timing ECO on it runs in
# two rounds (flow/eco/eco.tcl): the clock round writes 5_4_eco.odb, and the
# hold round on that writes 5_5_eco_hold.odb (moved from 5_route.odb, so
# that the late spares run again after it). The late spares on that
# (flow/spares/topup.tcl) write the 5_route.odb that the final stage reads.
ECO_RUN = run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl
route: cts
	$(call stage,route,cts,,$(RESULTS)/5_route_base.odb,do-route,\
		cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_base.odb && cp $(RESULTS)/5_route.sdc $(RESULTS)/5_route_base.sdc)

eco: route
	$(call stage,eco,route,$(wildcard flow/eco/*),$(RESULTS)/5_4_eco.odb,\
		$(ECO_RUN) VFF_ECO_ROUND=clock RUN_LOG_NAME_STEM=5_4_eco,\
		grep -q '^eco: done' $(LOGS)/5_4_eco.log)

eco_hold: eco
	$(call stage,eco_hold,eco,,$(RESULTS)/5_5_eco_hold.odb,\
		$(ECO_RUN) VFF_ECO_ROUND=hold RUN_LOG_NAME_STEM=5_5_eco_hold,\
		grep -q '^eco: done' $(LOGS)/5_5_eco_hold.log && mv $(RESULTS)/5_route.odb $(RESULTS)/5_5_eco_hold.odb)

spares_topup: eco_hold
	$(call stage,spares_topup,eco_hold,$(TOPUP_INPUTS),$(RESULTS)/5_route.odb,\
		run RUN_SCRIPT=$(CURDIR)/flow/spares/topup.tcl RUN_LOG_NAME_STEM=5_6_spares_topup,\
		grep -q '^topup: done' $(LOGS)/5_6_spares_topup.log)

final: spares_topup
	$(call stage,final,spares_topup,$(wildcard flow/final/*),$(RESULTS)/6_final.gds,do-finish do-gds)

# Hand-off views
# GDS, LEF with pin placement, Liberty for each corner (each written in a
# session of its own), the scan-inserted and final netlists, the extracted
# parasitics, the constraints of both modes with their clock arrivals
# resolved, the scan chains and a manifest. RUN_NAME and RUN_COMMIT name the
# layout in the files that are generated.
VIEWS := $(CURDIR)/build/views
VIEWS_WORK := $(CURDIR)/build/views_work
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
RUN_NAME ?= build/flow
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)
VIEW_RUN = $(ORFS) NUM_CORES=$(THREADS) run RUN_SCRIPT=$(CURDIR)/flow/views/views.tcl \
	VFF_VIEWS_DIR=$(VIEWS) VFF_FUNC_SDC=$(CURDIR)/flow/sdc/vff_slice_func.sdc
SDC_RUN = VFF_VIEWS_DIR=$(VIEWS) VFF_VIEWS_WORK=$(VIEWS_WORK) VFF_RUN='$(RUN_NAME)' VFF_COMMIT='$(RUN_COMMIT)'
.PHONY: views
views: final
	rm -rf $(VIEWS) $(VIEWS_WORK) && mkdir -p $(VIEWS) $(VIEWS_WORK)
	VFF_VIEW=liberty $(VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	VFF_VIEW=liberty $(VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	VFF_VIEW=lef $(VIEW_RUN) RUN_LOG_NAME_STEM=views_lef
	VFF_VIEW=scan $(VIEW_RUN) RUN_LOG_NAME_STEM=views_scan
	cp $(RESULTS)/6_final.gds $(VIEWS)/vff_slice.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/vff_slice_final.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/vff_slice.spef
	for view in vff_slice_slow.lib vff_slice_fast.lib vff_slice.lef vff_slice_scan.v; do \
		test -s $(VIEWS)/$$view || { echo "views: $$view is missing"; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			$(SDC_RUN) VFF_SDC_STEP=resolve VFF_MODE=$$mode VFF_SOURCE_SDC=$(CURDIR)/flow/sdc/vff_slice_$$mode.sdc \
				$(ORFS) NUM_CORES=$(THREADS) run RUN_SCRIPT=$(CURDIR)/flow/views/handoff_sdc.tcl \
				CORNERS=$$corner RUN_LOG_NAME_STEM=views_sdc_$${mode}_$$corner; \
		done; \
		$(SDC_RUN) VFF_SDC_STEP=write VFF_MODE=$$mode VFF_SOURCE_SDC=$(CURDIR)/flow/sdc/vff_slice_$$mode.sdc \
			VFF_CORNERS='$(VIEW_CORNERS)' openroad -exit -no_init -no_splash $(CURDIR)/flow/views/handoff_sdc.tcl; \
		for corner in $(VIEW_CORNERS); do \
			$(SDC_RUN) VFF_SDC_STEP=check VFF_MODE=$$mode VFF_HANDOFF_SDC=$(VIEWS)/vff_slice_$$mode.sdc \
				$(ORFS) NUM_CORES=$(THREADS) run RUN_SCRIPT=$(CURDIR)/flow/views/handoff_sdc.tcl \
				CORNERS=$$corner RUN_LOG_NAME_STEM=views_sdc_check_$${mode}_$$corner; \
		done; \
	done
	VFF_VIEWS_DIR=$(VIEWS) VFF_RUN='$(RUN_NAME)' VFF_COMMIT='$(RUN_COMMIT)' $(ORFS) NUM_CORES=$(THREADS) run \
		RUN_SCRIPT=$(CURDIR)/flow/views/scan_chains.tcl RUN_LOG_NAME_STEM=views_scan_chains
	SCAN_SHIFT_WORK=$(VIEWS_WORK)/scan_shift scripts/scan_shift.sh $(VIEWS)/vff_slice_final.v \
		$(VIEWS)/vff_slice_scan_chains.txt $(RESULTS)/vff_scan_chains.txt
	flow/views/manifest.sh $(VIEWS) '$(RUN_NAME)' '$(RUN_COMMIT)'
	@echo "views: $(VIEWS)"

# One-page clock summary
# Written from the reports that own_checks leaves in build/ and from a report
# of the tree's structure on the final database. A report older than that
# database stops it.
CLOCK_SUMMARY_WORK ?= $(CURDIR)/build/clock_summary
.PHONY: clock_summary
clock_summary:
	mkdir -p $(CLOCK_SUMMARY_WORK)
	for corner in slow fast; do \
		VFF_TREE_OUT=$(CLOCK_SUMMARY_WORK)/clock_tree_$$corner.txt VFF_FLOW_SDC=$(CURDIR)/flow/sdc/vff_slice_flow.sdc \
			$(ORFS) NUM_CORES=$(THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl \
			CORNERS=$$corner RUN_LOG_NAME_STEM=clock_tree_$$corner; \
	done
	python3 scripts/clock_summary_doc.py --results $(RESULTS) --idle-power build/idle_power \
		--tree $(CLOCK_SUMMARY_WORK) --run '$(RUN_NAME)' --commit '$(RUN_COMMIT)' --out doc/clock_summary.rst

# Checks
.PHONY: bench fourstate rtl_fabric lane_gate check_place check_floorplan check_spares floorplan_drop power_sources early ci signoff
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8

fourstate:
	tests/fourstate/run.sh

# Bit 4 of the lookup's fabric index, proved 0 on the RTL
rtl_fabric:
	tests/rtl_fabric/run.sh

# The egress lane gate saves power only, and the testbench catches it held open
lane_gate:
	tests/lane_gate/run.sh

check_place: spares
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb $(ORFS) NUM_CORES=$(THREADS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place

# Spare cells of the final layout: mix, ties, open outputs and reach
SPARES_ODB ?= $(RESULTS)/6_final.odb
check_spares:
	CHECK_ODB=$(SPARES_ODB) openroad -exit -no_init -no_splash scripts/check_spares.tcl

# Static drop of the floorplan's grid at the sizing density, with the macro loads
floorplan_drop: floorplan
	$(ORFS) NUM_CORES=$(THREADS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/floorplan_drop.tcl \
		RUN_LOG_NAME_STEM=floorplan_drop

# Feed points under the bumps for [power] in signoff/vff_slice.toml
power_sources: floorplan
	$(ORFS) NUM_CORES=$(THREADS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/power_sources.tcl \
		RUN_LOG_NAME_STEM=power_sources | sed -n '/^\[power\]/,$$p'

# The tap rule of the floorplan check needs cells on rows, so it reads the legalized database.
check_floorplan: place
	CHECK_ODB=$(RESULTS)/3_place.odb $(ORFS) NUM_CORES=$(THREADS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb

ci:
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory rtl_fabric
	$(MAKE) --no-print-directory lane_gate
	$(MAKE) --no-print-directory spares
	$(MAKE) --no-print-directory check_place
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check_floorplan
	$(MAKE) --no-print-directory early

# The project's own checks of the targets that sign-off does not measure
# Each runs even when one before it fails, and the target fails if any did.
.PHONY: own_checks
own_checks: final
	status=0; \
	scripts/clock_summary.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_final.spef || status=1; \
	scripts/idle_power.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef || status=1; \
	scripts/scan_shift.sh $(RESULTS)/6_final.odb $(RESULTS)/vff_scan_chains.txt || status=1; \
	CHECK_ODB=$(RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/check_spares.tcl || status=1; \
	tests/fourstate/run.sh || status=1; \
	exit $$status

# Run both, then fail if either failed
signoff: final
	status=0; \
	signoff run $(CONFIG) || status=1; \
	$(MAKE) --no-print-directory -k own_checks || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(WORK) build/signoff/vff_slice build/signoff/vff_slice.early
