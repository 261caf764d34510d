# Bikaner-IDX build: synthesis, lane layout and the checks that CI runs

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

RTL := $(wildcard rtl/*.sv)
LANE := build/lane
TOP := build/bikaner_idx
# the lane's synthesized netlist, final layout and views, as the top reads them
LANE_SHARE := build/idx_lane
LANE_ENV := FLOW_DESIGN=lane FLOW_BUILD=$(LANE) FLOW_THREADS=$(THREADS)

# A stage runs again only when the content of its inputs changes. Its stamp holds
# the hash of those inputs (and of the stamp of the stage before), not a date.
#   $(call stage,NAME,INPUT FILES,COMMAND)
define stage
	@mkdir -p $(dir $(1))
	@key=$$(cat $(2) | sha256sum | cut -c1-16); \
	if [ -f $(1).stamp ] && [ "$$(cat $(1).stamp)" = "$$key" ]; then \
	    echo "$(notdir $(1)): inputs unchanged"; \
	else \
	    rm -f $(1).stamp; \
	    echo "$(notdir $(1)): running"; \
	    ( $(3) ); \
	    echo $$key > $(1).stamp; \
	fi
endef

# Files that sign-off reads are copied only when their content changed, and by
# rename, so that a make of a finished build never rewrites one under a run.
#   $(call copy_changed,SOURCE,TARGET)
copy_changed = cmp -s $(1) $(2) || { cp $(1) $(2).tmp && mv $(2).tmp $(2); }

.PHONY: help
help:
	@echo "Synthesis"
	@echo "  make lane-synth        idx_lane alone, at the slow corner"
	@echo "  make top-synth         bikaner_idx with idx_lane as a black box"
	@echo "Lane layout, each target runs the stages before it"
	@echo "  make lane-floorplan    die, core, rows and tracks"
	@echo "  make lane-macros       node SRAMs and their keep-outs"
	@echo "  make lane-pins         ports on their edges"
	@echo "  make lane-power-grid   supply grid to M6"
	@echo "  make lane-taps         well taps and end caps"
	@echo "  make lane-scan-swap    scan flops in place of plain flops"
	@echo "  make lane-global-place timing-driven global placement and its checks"
	@echo "  make lane-scan-stitch  eight scan chains by location, for placement"
	@echo "  make lane-place        repair and detailed placement, with timing reports"
	@echo "  make lane-clock-tree   clock tree, SRAM clocks on the register tree, chains again in clock-leaf order"
	@echo "  make lane-repair       setup and hold repair at SS and FF"
	@echo "  make lane-global-route global route, repair on its wires, congestion report"
	@echo "  make lane-detail-route detailed route, router violations, antenna check"
	@echo "  make lane-fill         filler cells in every row"
	@echo "  make lane-final        final database, DEF and netlist, with the routed figures"
	@echo "  make lane-gds          final GDS with the kit's cell layouts"
	@echo "  make lane-abstract     LEF and SS, TT, FF timing views of the routed lane"
	@echo "  make lane-image        pictures of the global route with its congestion, and of the final layout"
	@echo "ECO revision of the top (eco/)"
	@echo "  make eco-fetch         fetch bus to the south edge on the base's final database, repair, route"
	@echo "  make eco-gds           hold per corner, fill, final figures and GDS of the ECO revision"
	@echo "  make eco-checks        own checks on the ECO revision's top"
	@echo "  make eco-latency       the testbench's latency run on the ECO revision's final netlist"
	@echo "  make top-latency       the same on the base's final netlist"
	@echo "Hand-off"
	@echo "  make top-views         LEF, Liberty at SS, TT and FF and pin order of the base top, in build/handoff/work/"
	@echo "  make eco-views         the same for the ECO revision"
	@echo "  make handoff           both revisions and the lane with all their views in build/handoff/"
	@echo "Checks"
	@echo "  make lane-equiv        synthesized lane netlist against the RTL"
	@echo "  make lane-equiv-placed placed lane netlist against the RTL, scan held off"
	@echo "  make lane-equiv-routed routed lane netlist against the RTL, scan held off"
	@echo "  make lane-check        placed lane and settings against the floorplan and scan targets"
	@echo "  make ci-flow           lane to detailed placement, both proofs and the check"
	@echo "  make ci                every CI step (checks/ci_steps.sh)"
	@echo "  make model             the protocol models (outside CI)"
	@echo "  make ci-early-lane     sign-off's early run on the placed lane"
	@echo "  make ci-early-top      sign-off's early run on the placed top"
	@echo "  make checks            the project's own checks (checks/README.rst)"
	@echo "  make signoff           both levels and the ECO revision to GDS, sign-off on each, then the own checks"
	@echo "  make clean-lane        remove the lane's build folder"

# synthesis
.PHONY: lane-synth top-synth
lane-synth:
	$(call stage,$(LANE)/synth,$(RTL) tools/synth.tcl tools/tools.mk constraints/idx_lane.func.sdc,\
	    $(SYNTH) idx_lane $(LANE)/synth > $(LANE)/synth.log 2>&1 || { tail -20 $(LANE)/synth.log; exit 1; })
	@mkdir -p $(LANE_SHARE) && $(call copy_changed,$(LANE)/synth/idx_lane.v,$(LANE_SHARE)/synth.v)
	@cat $(LANE)/synth/vt.txt

top-synth:
	$(call stage,$(TOP)/synth,$(RTL) tools/synth.tcl tools/tools.mk constraints/bikaner_idx.func.sdc,\
	    $(SYNTH) bikaner_idx $(TOP)/synth idx_lane > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; })
	@$(call copy_changed,$(TOP)/synth/bikaner_idx.v,$(TOP)/synth.v)
	@cat $(TOP)/synth/vt.txt

# lane layout
LANE_COMMON := flow/common.tcl flow/lane/settings.tcl constraints/idx_lane.func.sdc tools/tools.mk $(FLOW_SETTINGS_OVERRIDE)

define lane_stage
	$(call stage,$(LANE)/$(1),$(2) $(LANE_COMMON) flow/$(3).tcl,\
	    $(LANE_ENV) $(PNR) flow/$(3).tcl > $(LANE)/$(1).log 2>&1 || { tail -30 $(LANE)/$(1).log; exit 1; })
endef

.PHONY: lane-floorplan lane-macros lane-pins lane-power-grid lane-taps lane-scan-swap \
        lane-global-place lane-scan-stitch lane-place
lane-floorplan: lane-synth
	$(call lane_stage,1_floorplan,$(LANE)/synth/idx_lane.v,floorplan)
lane-macros: lane-floorplan
	$(call lane_stage,2_macros,$(LANE)/1_floorplan.stamp,macros)
lane-pins: lane-macros
	$(call lane_stage,3_pins,$(LANE)/2_macros.stamp,pins)
lane-power-grid: lane-pins
	$(call lane_stage,4_power_grid,$(LANE)/3_pins.stamp,power_grid)
lane-taps: lane-power-grid
	$(call lane_stage,5_taps,$(LANE)/4_power_grid.stamp,taps)
lane-scan-swap: lane-taps
	$(call lane_stage,6_scan_swap,$(LANE)/5_taps.stamp,scan_swap)
lane-global-place: lane-scan-swap
	$(call lane_stage,7_global_place,$(LANE)/6_scan_swap.stamp,global_place)
lane-scan-stitch: lane-global-place
	$(call lane_stage,8_scan_stitch,$(LANE)/7_global_place.stamp,scan_stitch)
lane-place: lane-scan-stitch
	$(call lane_stage,9_detail_place,$(LANE)/8_scan_stitch.stamp,detail_place)
	@cat $(LANE)/reports/9_detail_place.slack.txt

# Stages after the tree time both corners in one session.
.PHONY: lane-clock-tree lane-repair lane-global-route lane-detail-route
lane-clock-tree: lane-place
	$(call lane_stage,10_clock_tree,$(LANE)/9_detail_place.stamp flow/corners.tcl flow/scan_order.tcl,clock_tree)
	@cat $(LANE)/reports/10_clock_tree.slack.txt
lane-repair: lane-clock-tree
	$(call lane_stage,11_repair,$(LANE)/10_clock_tree.stamp flow/corners.tcl,repair)
	@cat $(LANE)/reports/11_repair.slack.txt
lane-global-route: lane-repair
	$(call lane_stage,12_global_route,$(LANE)/11_repair.stamp flow/corners.tcl,global_route)
	@grep -E 'GRT-9010|GRT-9011|GRT-0018' $(LANE)/12_global_route.log | tail -3
	@cat $(LANE)/reports/12_global_route.slack.txt
lane-detail-route: lane-global-route
	$(call lane_stage,13_detail_route,$(LANE)/12_global_route.stamp flow/corners.tcl,detail_route)
	@cat $(LANE)/reports/13_detail_route.slack.txt

.PHONY: lane-fill lane-final
lane-fill: lane-detail-route
	$(call lane_stage,14_fill,$(LANE)/13_detail_route.stamp,fill)
lane-final: lane-fill
	$(call lane_stage,15_final,$(LANE)/14_fill.stamp flow/corners.tcl,final)
	@mkdir -p $(LANE_SHARE) && $(call copy_changed,$(LANE)/15_final.def,$(LANE_SHARE)/final.def)
	@cat $(LANE)/reports/15_final.summary.txt $(LANE)/reports/15_final.slack.txt

# GDS: the final DEF over the kit's cell layouts. The kit ships no layout of the
# SRAM, which stays a black box.
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
KIT_LAYOUTS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: lane-gds lane-abstract lane-image
lane-gds: lane-final
	$(call stage,$(LANE)/16_gds,$(LANE)/15_final.stamp flow/gds.py,\
	    klayout -zz -r flow/gds.py -rd def_file=$(LANE)/15_final.def -rd out=$(LANE)/16_gds.gds \
	        -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd layouts="$(KIT_LAYOUTS)" \
	        -rd black_boxes=fakeram_256x128 > $(LANE)/16_gds.log 2>&1 || { tail -5 $(LANE)/16_gds.log; exit 1; })
	@$(call copy_changed,$(LANE)/16_gds.gds,$(LANE_SHARE)/final.gds)
	@tail -1 $(LANE)/16_gds.log

# Pictures: the global route's placement with its congestion map, and the final layout
lane-image: lane-final
	@for stage in 12_global_route:1 15_final:0; do \
	    $(LANE_ENV) QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$${stage%:*} IMAGE_CONGESTION=$${stage#*:} \
	        openroad -no_splash -exit flow/lane_image.tcl > $(LANE)/image.log 2>&1 || { tail -5 $(LANE)/image.log; exit 1; }; \
	done
	@ls $(LANE)/reports/*.png

# Abstract and timing views of the routed lane for the top, one corner a session
LANE_VIEWS := $(LANE_SHARE)/views
lane-abstract: lane-final
	$(call stage,$(LANE)/17_abstract,$(LANE)/15_final.stamp flow/lane_abstract.tcl $(LANE_COMMON),\
	    for corner in SS TT FF; do \
	        $(LANE_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(LANE_VIEWS) \
	            $(PNR) flow/lane_abstract.tcl > $(LANE)/17_abstract.$$corner.log 2>&1 \
	            || { tail -20 $(LANE)/17_abstract.$$corner.log; exit 1; }; \
	        tail -1 $(LANE)/17_abstract.$$corner.log; \
	    done)

# equivalence, run where the inputs lie one folder below, without links on the way
LANE_REAL = $(realpath $(LANE))
.PHONY: lane-equiv lane-equiv-placed lane-equiv-routed
lane-equiv: lane-synth
	$(call stage,$(LANE)/equiv_synth,$(LANE)/synth/idx_lane.v tools/idx_lane.synth.equiv.yaml,\
	    $(call equiv_libs,$(LANE_REAL)/equiv) && \
	    cd $(LANE_REAL) && $(EQUIV) $(CURDIR)/tools/idx_lane.synth.equiv.yaml > equiv/synth.log 2>&1 \
	    || { tail -5 equiv/synth.log; exit 1; })
	@tail -1 $(LANE)/equiv/synth.log

lane-equiv-placed: lane-place
	$(call stage,$(LANE)/equiv_placed,$(LANE)/9_detail_place.v tools/idx_lane.placed.equiv.yaml $(RTL),\
	    $(call equiv_libs,$(LANE_REAL)/equiv) && \
	    $(call reference_without_scan,idx_lane,$(LANE_REAL)/equiv/idx_lane.noscan.ref.v) && \
	    $(call netlist_without_scan,$(LANE)/9_detail_place.v,$(LANE_REAL)/equiv/idx_lane.noscan.v) && \
	    cd $(LANE_REAL) && $(EQUIV) $(CURDIR)/tools/idx_lane.placed.equiv.yaml > equiv/placed.log 2>&1 \
	    || { tail -5 equiv/placed.log; exit 1; })
	@tail -1 $(LANE)/equiv/placed.log

lane-equiv-routed: lane-final
	$(call stage,$(LANE)/equiv_routed,$(LANE)/15_final.v tools/idx_lane.routed.equiv.yaml $(RTL),\
	    $(call equiv_libs,$(LANE_REAL)/equiv) && \
	    $(call reference_without_scan,idx_lane,$(LANE_REAL)/equiv/idx_lane.noscan.ref.v) && \
	    $(call netlist_without_scan,$(LANE)/15_final.v,$(LANE_REAL)/equiv/idx_lane.routed.noscan.v) && \
	    cd $(LANE_REAL) && $(EQUIV) $(CURDIR)/tools/idx_lane.routed.equiv.yaml > equiv/routed.log 2>&1 \
	    || { tail -5 equiv/routed.log; exit 1; })
	@tail -1 $(LANE)/equiv/routed.log

# floorplan and scan targets
.PHONY: lane-check
lane-check: lane-place
	$(LANE_ENV) $(PNR) checks/floorplan_check.tcl

.PHONY: ci-flow
ci-flow: lane-place lane-equiv lane-equiv-placed lane-check

# sign-off's early runs on the placed levels
.PHONY: ci-early-lane ci-early-top ci model
ci-early-lane: lane-place
	signoff run signoff/idx_lane.toml --early $(LANE)/9_detail_place.def --out build/ci/early_lane -j $(THREADS)

ci-early-top: top-place
	signoff run signoff/bikaner_idx.toml --early $(TOP)/10_detail_place.def --out build/ci/early_top -j $(THREADS)

# every CI step, one line each and the count at the end
ci:
	bash checks/ci_steps.sh

# the layout pictures that the documents show, cut down from the flows' own pictures
.PHONY: pictures
pictures:
	convert $(TOP)/reports/10_detail_place.png -resize 640x doc/images/bikaner_idx_placed.png
	convert $(TOP)/reports/18_final.png -resize 640x doc/images/bikaner_idx_routed.png
	convert $(LANE)/reports/15_final.png -resize 640x doc/images/idx_lane_routed.png
	convert $(ECO)/reports/18_final.png -resize 640x doc/images/bikaner_idx_eco_routed.png

# protocol models, outside CI
model:
	bash model/murphi/run.sh

# Both levels from the committed files to GDS, a whole sign-off run on each and
# the own checks. Every step runs even after one has failed, so one run shows
# every miss. It takes about three hours, and runs outside CI. SIGNOFF_FLAGS
# passes --record or --release to every sign-off run (not both: a release
# compares its figures with a record written by an earlier run), and
# SIGNOFF_JOBS keeps the sign-off runs at four jobs, which the top's run needs
# in memory.
# The steps run one after another. The hand-off comes after the layouts and
# before the first sign-off run, never beside one, so that it reads the same
# files that sign-off then judges.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	@failed=""; date -u +"signoff: started %F %T UTC"; \
	$(MAKE) --no-print-directory lane-gds lane-abstract lane-equiv-routed || failed="$$failed lane-layout"; \
	$(MAKE) --no-print-directory top-gds top-image top-route-image || failed="$$failed top-layout"; \
	$(MAKE) --no-print-directory eco-gds eco-image || failed="$$failed eco-layout"; \
	$(MAKE) --no-print-directory handoff > build/handoff.log 2>&1 || failed="$$failed handoff"; \
	tail -1 build/handoff.log; \
	for level in idx_lane bikaner_idx bikaner_idx_eco; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff.$$level.log 2>&1 || true; \
	    date -u +"signoff: $$level ended %T UTC"; tail -1 build/signoff.$$level.log; \
	    grep -q '^SIGNOFF PASS' build/signoff.$$level.log || failed="$$failed signoff-$$level"; \
	done; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	date -u +"signoff: ended %F %T UTC"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL ($$failed )"; exit 1; fi; \
	echo "signoff: PASS"

.PHONY: clean-lane
clean-lane:
	rm -rf $(LANE)

include flow/top.mk
include checks/checks.mk
include eco/eco.mk
include flow/handoff.mk
