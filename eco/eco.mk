# ECO revision of bikaner_idx: the fetch bus on the south edge and the tighter
# query and result budgets, as scripts on the base's final database. The lane
# is not changed. Included by the Makefile.

ECO := build/bikaner_idx_eco
ECO_ENV := FLOW_DESIGN=top FLOW_BUILD=$(ECO) FLOW_THREADS=$(THREADS) FLOW_SETTINGS_OVERRIDE=eco/settings.tcl \
    FLOW_HOOKS=$(TOP_HOOKS)
ECO_COMMON := $(TOP_COMMON) $(TOP_CORNERS) eco/settings.tcl constraints/bikaner_idx_eco.func.sdc

#   $(call eco_route_stage,STAGE,INPUTS,SCRIPT,ENVIRONMENT)
define eco_route_stage
	$(call stage,$(ECO)/$(1),$(2) $(ECO_COMMON) $(3),\
	    $(ECO_ENV) $(4) $(PNR) $(3) > $(ECO)/$(1).log 2>&1 || { tail -30 $(ECO)/$(1).log; exit 1; })
endef

.PHONY: eco-fetch eco-hold eco-final eco-gds
eco-fetch: top-final
	$(call eco_route_stage,14_fetch_south,$(TOP)/18_final.stamp,eco/fetch_south.tcl)
	@grep -h '^eco fetch' $(ECO)/14_fetch_south.log
	@cat $(ECO)/reports/14_fetch_south.groups.txt

# hold with one corner loaded a session, as in the base
eco-hold: eco-fetch
	$(call stage,$(ECO)/15_eco_ss,$(ECO)/14_fetch_south.stamp $(ECO_COMMON) flow/top/eco.tcl,\
	    $(ECO_ENV) ECO_CORNER=SS ECO_FROM=14_fetch_south ECO_TO=15_eco_ss $(PNR) flow/top/eco.tcl \
	        > $(ECO)/15_eco_ss.log 2>&1 || { tail -30 $(ECO)/15_eco_ss.log; exit 1; }; \
	    $(call eco_again,$(ECO_ENV) ECO_CORNER=SS,$(ECO),15_eco_ss))
	@grep -h '^eco ' $(ECO)/15_eco_ss.log
	$(call stage,$(ECO)/16_eco_ff,$(ECO)/15_eco_ss.stamp $(ECO_COMMON) flow/top/eco.tcl,\
	    $(ECO_ENV) ECO_CORNER=FF ECO_FROM=15_eco_ss ECO_TO=16_eco_ff $(PNR) flow/top/eco.tcl \
	        > $(ECO)/16_eco_ff.log 2>&1 || { tail -30 $(ECO)/16_eco_ff.log; exit 1; }; \
	    $(call eco_again,$(ECO_ENV) ECO_CORNER=FF,$(ECO),16_eco_ff))
	@grep -h '^eco ' $(ECO)/16_eco_ff.log

# final.def and final.gds change only with their content, as in the base
eco-final: eco-hold
	$(call eco_route_stage,17_fill,$(ECO)/16_eco_ff.stamp,flow/top/fill.tcl)
	$(call eco_route_stage,18_final,$(ECO)/17_fill.stamp,flow/top/final.tcl)
	@cmp -s $(ECO)/18_final.def $(ECO)/final.def || \
	    { cp $(ECO)/18_final.def $(ECO)/final.def.tmp && mv $(ECO)/final.def.tmp $(ECO)/final.def; }
	@cat $(ECO)/reports/18_final.summary.txt $(ECO)/reports/18_final.groups.txt \
	    $(ECO)/reports/18_final.clocks.txt $(ECO)/reports/18_final.hold_buffers.txt

eco-gds: eco-final
	$(call stage,$(ECO)/19_gds,$(ECO)/18_final.stamp flow/top/gds.py build/idx_lane/final.gds,\
	    klayout -zz -r flow/top/gds.py -rd def_file=$(ECO)/18_final.def -rd out=$(ECO)/19_gds.gds \
	        -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" -rd blocks=build/idx_lane/final.gds \
	        -rd layouts="$(KIT_LAYOUTS)" -rd black_boxes="fakeram_256x128 fakeram7_64x256 fakeregfile_128x64" \
	        > $(ECO)/19_gds.log 2>&1 || { tail -5 $(ECO)/19_gds.log; exit 1; })
	@cmp -s $(ECO)/19_gds.gds $(ECO)/final.gds || \
	    { cp $(ECO)/19_gds.gds $(ECO)/final.gds.tmp && mv $(ECO)/final.gds.tmp $(ECO)/final.gds; }
	@tail -1 $(ECO)/19_gds.log

# The project's own checks on the ECO revision's top: scan shift, the four-state
# run and flat timing on its netlist, and the top's layout and crossing targets.
# The lane is the base's. The overflow is read from the fetch stage's
# incremental global route, over the whole top.
ECO_CHECKS := build/checks_eco
ECO_CHECK_VARS := CHECKS=$(ECO_CHECKS) CHECK_CELLS=build/checks/cells LIBERTY_CELLS=build/checks/liberty_cells \
    TOP_FINAL_DB=$(ECO)/18_final.odb TOP_STITCHING=$(TOP)/scan_chains.txt \
    TOP_SPEF=$(ECO_CHECKS)/spef/bikaner_idx.spef LANE_SPEF=build/checks/spef/idx_lane.spef \
    FLAT_FUNC_SDC=constraints/bikaner_idx_eco.func.sdc TOP_GLOBAL_ROUTE_DB=$(ECO)/14_fetch_south.odb \
    TOP_CONGESTION_REPORT=$(ECO)/reports/14_fetch_south.congestion.rpt

.PHONY: eco-checks
eco-checks: build/checks/spef/idx_lane.spef build/checks/cells/cells.f build/checks/liberty_cells/cells.v
	@failed=""; \
	for check in checks-scan-top checks-four-state-final checks-flat-timing checks-targets-top checks-crossing \
	        checks-overflow checks-eco-budgets; do \
	    $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco checks: FAIL ($$failed )"; exit 1; fi; \
	echo "eco checks: PASS"

# picture of the ECO revision's final layout
.PHONY: eco-image
eco-image: eco-final
	$(ECO_ENV) QT_QPA_PLATFORM=offscreen IMAGE_STAGE=18_final IMAGE_CONGESTION=0 \
	    openroad -threads $(THREADS) -no_splash -exit flow/top/image.tcl > $(ECO)/image.log 2>&1 \
	    || { tail -5 $(ECO)/image.log; exit 1; }
	@ls $(ECO)/reports/*.png

# The ECO's query and result budgets, which sign-off holds only to the base's
# limits, read from its SDC on its final database
ECO_BUDGETS := query_* 520 result_* 550
.PHONY: checks-eco-budgets
checks-eco-budgets:
	@mkdir -p $(ECO_CHECKS)
	@status=0; $(CHECK_ENV) TARGETS_DB=$(ECO)/18_final.odb TARGETS_ITEMS=budgets TARGETS_CORNER=SS \
	    TARGETS_SDC=$(or $(ECO_BUDGET_SDC),constraints/bikaner_idx_eco.func.sdc) TARGETS_BUDGETS="$(ECO_BUDGETS)" \
	    $(PNR) checks/targets.tcl > $(ECO_CHECKS)/budgets.log 2>&1 || status=1; \
	grep -E '^budget' $(ECO_CHECKS)/budgets.log || { echo "budgets: FAIL (see $(ECO_CHECKS)/budgets.log)"; status=1; }; \
	exit $$status

# The testbench's latency run, with seven after it as the bench list gives it,
# on final netlists. The bench reaches the top through its ports only. As in the
# scan shift check, the netlists are compiled in two states from a random start
# on the Liberty cell models, without delays or timing checks. The four-state
# simulator showed no result of this run after 20 minutes, the compiled one
# takes half a minute.
#   $(call netlist_latency,NAME,NETLISTS)
LATENCY_OUT ?= build/ecolat
LATENCY_ARGS ?= +test=latency +then=seven
LATENCY_BENCH := tb/fetch_memory.sv tb/cfg_monitor.sv tb/bikaner_idx_tb.sv
ECO_LATENCY_NETLIST ?= $(ECO)/18_final.v

define netlist_latency
	@for file in $(2) $(LATENCY_BENCH) $(SRAM_MODELS); do \
	    [ -f $$file ] || { echo "latency $(1): FAIL (no file $$file)"; exit 1; }; done
	@mkdir -p $(LATENCY_OUT)
	@rm -rf $(LATENCY_OUT)/latency_$(1).build
	@status=0; timeout $(SIM_LIMIT) $(call sim_compiled_build,bikaner_idx_tb,$(LIBERTY_CELLS)/cells.v \
	    $(LIBERTY_CELLS)/clock_gates.v $(SRAM_MODELS) $(2) $(LATENCY_BENCH),$(LATENCY_OUT)/latency_$(1).build) \
	    > $(LATENCY_OUT)/latency_$(1).build.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "latency $(1): FAIL (build, see $(LATENCY_OUT)/latency_$(1).build.log)"; exit 1; fi
	@status=0; timeout $(SIM_LIMIT) $(call sim_compiled_run,$(LATENCY_OUT)/latency_$(1).build/bikaner_idx_tb,$(LATENCY_ARGS)) \
	    > $(LATENCY_OUT)/latency_$(1).log 2>&1 || status=$$?; \
	grep -E '^FIGURE (seven_)?latency_cycles|^BENCH' $(LATENCY_OUT)/latency_$(1).log || true; \
	if [ $$status -eq 124 ]; then echo "latency $(1): FAIL (time-out after $(SIM_LIMIT) s)"; exit 1; fi; \
	if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(LATENCY_OUT)/latency_$(1).log \
	        || ! grep -q '^BENCH PASS' $(LATENCY_OUT)/latency_$(1).log \
	        || ! grep -q '^FIGURE latency_cycles' $(LATENCY_OUT)/latency_$(1).log \
	        || { case "$(LATENCY_ARGS)" in *then=seven*) ! grep -q '^FIGURE seven_latency_cycles' $(LATENCY_OUT)/latency_$(1).log;; \
	            *) false;; esac; }; then \
	    echo "latency $(1): FAIL (see $(LATENCY_OUT)/latency_$(1).log)"; exit 1; fi; \
	echo "latency $(1): PASS"
endef

.PHONY: eco-latency top-latency
eco-latency: $(LIBERTY_CELLS)/cells.v
	$(call netlist_latency,eco,$(LANE_FINAL_NETLIST) $(ECO_LATENCY_NETLIST))

top-latency: $(LIBERTY_CELLS)/cells.v
	$(call netlist_latency,top,$(LANE_FINAL_NETLIST) $(or $(TOP_FINAL_NETLIST),no-final-netlist-of-the-top))
