# bikaner_idx layout on the lane's views; included by the Makefile

TOP_ENV := FLOW_DESIGN=top FLOW_BUILD=$(TOP) FLOW_THREADS=$(THREADS)
LANE_VIEWS := $(LANE_SHARE)/views
TOP_COMMON := flow/common.tcl flow/top/open.tcl flow/top/settings.tcl constraints/bikaner_idx.func.sdc \
    tools/tools.mk $(LANE_VIEWS)/idx_lane.lef $(LANE_VIEWS)/idx_lane_SS.lib $(TOP)/lef/fakeregfile_128x64.lef \
    $(FLOW_SETTINGS_OVERRIDE)

# The register file with its M4 obstruction out to the pin edge (see the top's
# settings). Exactly one line may change, or the kit's view is not the one this
# was written for.
$(TOP)/lef/fakeregfile_128x64.lef: $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	@sed '/^  OBS/,/^  END/s/^    RECT 0\.1 0 8\.260 33\.600 ;$$/    RECT 0 0 8.360 33.600 ;/' $< > $@.tmp
	@changed=$$(diff $< $@.tmp | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "register file view: $$changed lines changed, expected 1"; rm -f $@.tmp; exit 1; fi
	@mv $@.tmp $@

# Once the lane is routed, the top reads the routed lane's own views. Until then
# they are written here from the lane's latest database, the last stage by number.
LANE_LATEST = $$(ls $(LANE)/[0-9]*_*.odb | sort -V | tail -1)

.PHONY: lane-views
ifneq ($(wildcard $(LANE)/15_final.odb),)
lane-views: lane-abstract
else
lane-views: lane-place
	$(call stage,$(TOP)/lane_views,$(LANE_LATEST) flow/lane_views.tcl flow/common.tcl flow/lane/settings.tcl \
	        constraints/idx_lane.func.sdc tools/tools.mk $(FLOW_SETTINGS_OVERRIDE),\
	    mkdir -p $(LANE_VIEWS) && latest=$(LANE_LATEST) && \
	    for corner in SS TT FF; do \
	        $(LANE_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(LANE_VIEWS) LANE_STAGE=$$(basename $$latest .odb) \
	            $(PNR) flow/lane_views.tcl > $(LANE_VIEWS)/$$corner.log 2>&1 || { tail -20 $(LANE_VIEWS)/$$corner.log; exit 1; }; \
	        tail -1 $(LANE_VIEWS)/$$corner.log; \
	    done)
endif

define top_stage
	$(call stage,$(TOP)/$(1),$(2) $(TOP_COMMON) flow/top/$(3).tcl,\
	    $(TOP_ENV) $(PNR) flow/top/$(3).tcl > $(TOP)/$(1).log 2>&1 || { tail -30 $(TOP)/$(1).log; exit 1; })
endef

.PHONY: top-floorplan top-macros top-pins top-power-grid top-taps top-scan-swap top-regions \
        top-global-place top-scan-stitch top-place
top-floorplan: top-synth lane-views $(TOP)/lef/fakeregfile_128x64.lef
	$(call top_stage,1_floorplan,$(TOP)/synth.v,floorplan)
top-macros: top-floorplan
	$(call top_stage,2_macros,$(TOP)/1_floorplan.stamp,macros)
top-pins: top-macros
	$(call top_stage,3_pins,$(TOP)/2_macros.stamp,pins)
top-power-grid: top-pins
	$(call top_stage,4_power_grid,$(TOP)/3_pins.stamp,power_grid)
	@cmp -s $(TOP)/power_sources.toml flow/top/power_sources.toml || \
	    echo "note: bump feed points differ from flow/top/power_sources.toml"
top-taps: top-power-grid
	$(call top_stage,5_taps,$(TOP)/4_power_grid.stamp,taps)
top-scan-swap: top-taps
	$(call top_stage,6_scan_swap,$(TOP)/5_taps.stamp,scan_swap)
top-regions: top-scan-swap
	$(call top_stage,7_regions,$(TOP)/6_scan_swap.stamp,regions)
top-global-place: top-regions
	$(call top_stage,8_global_place,$(TOP)/7_regions.stamp,global_place)
top-scan-stitch: top-global-place
	$(call top_stage,9_scan_stitch,$(TOP)/8_global_place.stamp,scan_stitch)
top-place: top-scan-stitch
	$(call top_stage,10_detail_place,$(TOP)/9_scan_stitch.stamp,detail_place)
	@cat $(TOP)/reports/10_detail_place.slack.txt

# picture of the placed top, and sign-off's early run on it
.PHONY: top-image top-early clean-top
top-image: top-place
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen IMAGE_STAGE=10_detail_place \
	    openroad -no_splash -exit flow/top/image.tcl > $(TOP)/image.log 2>&1 || { tail -5 $(TOP)/image.log; exit 1; }
	@echo "picture in $(TOP)/reports/10_detail_place.png"

top-early: top-place
	signoff run signoff/bikaner_idx.toml --early $(TOP)/10_detail_place.def --out $(TOP)/early

clean-top:
	rm -rf $(TOP)/[0-9]*_* $(TOP)/reports $(TOP)/lane_views.stamp $(TOP)/power_sources.toml $(TOP)/scan_chains.txt \
	    $(TOP)/early

# Stages after placement time SS and FF in one session, with the layout
# program's own settings from tools/.
TOP_HOOKS := tools/top_layout_hooks.tcl
TOP_CORNERS := flow/corners.tcl flow/top/corners.tcl $(TOP_HOOKS)
TOP_ROUTE_ENV := FLOW_HOOKS=$(TOP_HOOKS)

define top_route_stage
	$(call stage,$(TOP)/$(1),$(2) $(TOP_COMMON) $(TOP_CORNERS) flow/top/$(3).tcl,\
	    $(TOP_ENV) $(TOP_ROUTE_ENV) $(PNR) flow/top/$(3).tcl > $(TOP)/$(1).log 2>&1 || { tail -30 $(TOP)/$(1).log; exit 1; })
endef

.PHONY: top-clock-tree top-repair
top-clock-tree: top-place
	$(call top_route_stage,11_clock_tree,$(TOP)/10_detail_place.stamp $(LANE_VIEWS)/idx_lane_FF.lib flow/scan_order.tcl,clock_tree)
	@cat $(TOP)/reports/11_clock_tree.clocks.txt $(TOP)/reports/11_clock_tree.slack.txt
top-repair: top-clock-tree
	$(call top_route_stage,12_repair,$(TOP)/11_clock_tree.stamp,repair)
	@cat $(TOP)/reports/12_repair.slack.txt $(TOP)/reports/12_repair.hold_buffers.txt

# Global route is judged before its repair: overflow by layer from its log, by
# region from its congestion report, and slack by path group.
.PHONY: top-global-route
top-global-route: top-repair
	$(call top_route_stage,13_global_route,$(TOP)/12_repair.stamp,global_route)
	@sed -n '/Final congestion report/,/^Total/p' $(TOP)/13_global_route.log > $(TOP)/reports/13_global_route.layers.txt
	@cat $(TOP)/reports/13_global_route.layers.txt $(TOP)/reports/13_global_route.first.regions.txt \
	    $(TOP)/reports/13_global_route.regions.txt $(TOP)/reports/13_global_route.groups.txt \
	    $(TOP)/reports/13_global_route.gate.txt

# Detailed routing, the routed ECO, fill and the final figures
.PHONY: top-detail-route top-eco top-fill top-final top-gds
top-detail-route: top-global-route
	$(call top_route_stage,14_detail_route,$(TOP)/13_global_route.stamp,detail_route)
	@cat $(TOP)/reports/14_detail_route.groups.txt

# The routed ECO repairs hold with one corner loaded a session, SS and then FF.
# Each session judges hold again on the database it routed and saved, and a
# stage that left a miss there runs once more on its own database.
#   $(call eco_again,ENVIRONMENT,BUILD,STAGE)
eco_again = if grep -q '^eco .*: routed worst hold -' $(2)/$(3).log; then \
	    $(1) ECO_FROM=$(3) ECO_TO=$(3) $(PNR) flow/top/eco.tcl > $(2)/$(3).again.log 2>&1 \
	        || { tail -30 $(2)/$(3).again.log; exit 1; }; \
	    grep -h '^eco ' $(2)/$(3).again.log; \
	fi

#   $(call eco_stage,STAGE,CORNER,FROM STAGE)
define eco_stage
	$(call stage,$(TOP)/$(1),$(TOP)/$(3).stamp $(TOP_COMMON) $(TOP_CORNERS) flow/top/eco.tcl,\
	    $(TOP_ENV) $(TOP_ROUTE_ENV) ECO_CORNER=$(2) ECO_FROM=$(3) ECO_TO=$(1) $(PNR) flow/top/eco.tcl \
	        > $(TOP)/$(1).log 2>&1 || { tail -30 $(TOP)/$(1).log; exit 1; }; \
	    $(call eco_again,$(TOP_ENV) $(TOP_ROUTE_ENV) ECO_CORNER=$(2),$(TOP),$(1)))
	@grep -h '^eco ' $(TOP)/$(1).log
	@cat $(TOP)/reports/$(1).before.slack.txt $(TOP)/reports/$(1).slack.txt | grep -E '^[A-Z]+ (setup|hold) worst'
endef

top-eco: top-detail-route
	$(call eco_stage,15_eco_ss,SS,14_detail_route)
	$(call eco_stage,16_eco_ff,FF,15_eco_ss)
top-fill: top-eco
	$(call top_route_stage,17_fill,$(TOP)/16_eco_ff.stamp,fill)

# The copies for sign-off (final.def, final.gds) are written only when their
# content changed, and by rename, so that a make of a finished build never
# rewrites a file that a sign-off run is reading.
top-final: top-fill
	$(call top_route_stage,18_final,$(TOP)/17_fill.stamp,final)
	@cmp -s $(TOP)/18_final.def $(TOP)/final.def || \
	    { cp $(TOP)/18_final.def $(TOP)/final.def.tmp && mv $(TOP)/final.def.tmp $(TOP)/final.def; }
	@cat $(TOP)/reports/18_final.summary.txt $(TOP)/reports/18_final.groups.txt \
	    $(TOP)/reports/18_final.clocks.txt $(TOP)/reports/18_final.hold_buffers.txt

# GDS: the final DEF over the lane's GDS and the kit's cell layouts. The kit
# ships no layout of the SRAMs, which stay black boxes.
TOP_LEFS = $(KIT_LEFS) $(foreach master,fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(master).lef) \
    $(LANE_VIEWS)/idx_lane.lef
top-gds: top-final
	$(call stage,$(TOP)/19_gds,$(TOP)/18_final.stamp flow/top/gds.py $(LANE_SHARE)/final.gds,\
	    klayout -zz -r flow/top/gds.py -rd def_file=$(TOP)/18_final.def -rd out=$(TOP)/19_gds.gds \
	        -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" -rd blocks=$(LANE_SHARE)/final.gds \
	        -rd layouts="$(KIT_LAYOUTS)" -rd black_boxes="fakeram_256x128 fakeram7_64x256 fakeregfile_128x64" \
	        > $(TOP)/19_gds.log 2>&1 || { tail -5 $(TOP)/19_gds.log; exit 1; })
	@cmp -s $(TOP)/19_gds.gds $(TOP)/final.gds || \
	    { cp $(TOP)/19_gds.gds $(TOP)/final.gds.tmp && mv $(TOP)/final.gds.tmp $(TOP)/final.gds; }
	@tail -1 $(TOP)/19_gds.log

# Picture of the final layout. The picture program's congestion heat map stays
# empty for the top's global route (GUI-0072), so congestion is read from the
# router's region report (reports/13_global_route.regions.txt) instead.
.PHONY: top-route-image
top-route-image: top-final
	@for stage in 18_final:0; do \
	    $(TOP_ENV) QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$${stage%:*} IMAGE_CONGESTION=$${stage#*:} \
	        openroad -threads $(THREADS) -no_splash -exit flow/top/image.tcl > $(TOP)/image.log 2>&1 \
	        || { tail -5 $(TOP)/image.log; exit 1; }; \
	done
	@ls $(TOP)/reports/*.png
