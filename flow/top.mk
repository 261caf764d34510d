# bikaner_idx layout on the lane's views; included by the Makefile

TOP_ENV := FLOW_DESIGN=top FLOW_BUILD=$(TOP) FLOW_THREADS=$(THREADS)
LANE_VIEWS := build/idx_lane/views
TOP_COMMON := flow/common.tcl flow/top/open.tcl flow/top/settings.tcl constraints/bikaner_idx.func.sdc \
    tools/tools.mk $(LANE_VIEWS)/idx_lane.lef $(LANE_VIEWS)/idx_lane_SS.lib $(FLOW_SETTINGS_OVERRIDE)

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
top-floorplan: top-synth lane-views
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
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(TOP) IMAGE_STAGE=10_detail_place \
	    openroad -no_splash -exit flow/top/image.tcl > $(TOP)/image.log 2>&1 || { tail -5 $(TOP)/image.log; exit 1; }
	@echo "picture in $(TOP)/reports/10_detail_place.png"

top-early: top-place
	signoff run signoff/bikaner_idx.toml --early $(TOP)/10_detail_place.def --out $(TOP)/early

clean-top:
	rm -rf $(TOP)/[0-9]*_* $(TOP)/reports $(TOP)/lane_views.stamp $(TOP)/power_sources.toml $(TOP)/scan_chains.txt \
	    $(TOP)/early
