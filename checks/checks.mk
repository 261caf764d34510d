# The project's own checks beside sign-off; included by the Makefile.
# Each fails on a miss and when its inputs are missing.

CHECKS := build/checks
CHECK_CELLS := $(CHECKS)/cells
CHECK_ENV := PLATFORM_DIR=$(PLATFORM_DIR)

# final netlists and databases of each level
LANE_FINAL_DB := $(LANE)/15_final.odb
LANE_FINAL_NETLIST ?= $(LANE)/15_final.v
LANE_SYNTH_NETLIST := build/idx_lane/synth.v
LANE_STITCHING ?= $(LANE)/scan_chains.txt
TOP_SYNTH_NETLIST := $(TOP)/synth.v
TOP_FINAL_DB ?= $(lastword $(sort $(wildcard $(TOP)/*_final.odb)))
TOP_FINAL_NETLIST ?= $(TOP_FINAL_DB:.odb=.v)
TOP_STITCHING ?= $(TOP)/scan_chains.txt
TOP_GLOBAL_ROUTE_DB ?= $(lastword $(sort $(wildcard $(TOP)/*_global_route.odb)))
TOP_CONGESTION_REPORT ?= $(TOP)/reports/$(basename $(notdir $(TOP_GLOBAL_ROUTE_DB))).congestion.rpt

# The flows write no parasitics, so each level's final database is extracted
# here. Give LANE_SPEF or TOP_SPEF to time with others, such as sign-off's.
# TOP_SPEF=none times the lanes' wires alone, which tries out the set-up on a
# top that is not routed yet and always fails.
LANE_SPEF ?= $(CHECKS)/spef/idx_lane.spef
TOP_SPEF ?= $(CHECKS)/spef/bikaner_idx.spef

# longest run of one simulation, in seconds
SIM_LIMIT := 3600

SRAM_MODELS := sim/fakeram_256x128.v sim/fakeram7_64x256.v sim/fakeregfile_128x64.v

.PHONY: checks checks-scan checks-scan-lane checks-scan-top checks-four-state checks-four-state-synth \
        checks-four-state-final checks-flat-timing checks-targets checks-targets-lane checks-targets-top \
        checks-crossing checks-overflow checks-hold-buffers grant-assertions

# every check, each run even when one before has failed
checks:
	@failed=""; \
	for check in checks-scan-lane checks-scan-top checks-four-state-synth checks-four-state-final \
	        checks-flat-timing checks-targets-lane checks-targets-top checks-crossing checks-overflow; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL ($$failed )"; exit 1; fi; \
	echo "checks: PASS"

$(CHECK_CELLS)/cells.f: checks/cell_models.tcl
	tclsh checks/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $(CHECK_CELLS)

# Liberty cell models for the scan shift run, with our clock gate under every
# clock gate's name
CELL_LIBERTY := $(foreach vt,R L SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)VT_TT_nldm_211120.lib.gz INVBUF_$(vt)VT_TT_nldm_220122.lib.gz OA_$(vt)VT_TT_nldm_211120.lib.gz \
    SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz SEQ_$(vt)VT_TT_nldm_220123.lib))
LIBERTY_CELLS := $(CHECKS)/liberty_cells

$(LIBERTY_CELLS)/cells.v: checks/cell_models.tcl sim/ICGx1_ASAP7_75t_R.v
	@mkdir -p $(LIBERTY_CELLS)
	$(call cell_models,$(CELL_LIBERTY),$@)
	tclsh checks/cell_models.tcl -clock-gates sim/ICGx1_ASAP7_75t_R.v $(LIBERTY_CELLS)/clock_gates.v $(CELL_LIBERTY)

# scan shift: chains traced in the netlist, then shifted in the compiled simulator
#   $(call scan_shift,LEVEL,TOP MODULE,CHAINS,NETLISTS,STITCHING RECORDS)
define scan_shift
	@for file in $(4); do [ -f $$file ] || { echo "scan shift $(1): FAIL (no netlist $$file)"; exit 1; }; done
	@mkdir -p $(CHECKS)
	@tclsh checks/scan_shift.tcl $(2) $(3) $(CHECKS)/scan_$(1).chains.f $(4) $(5)
	@rm -rf $(CHECKS)/scan_$(1).build
	@status=0; timeout $(SIM_LIMIT) $(call sim_compiled_build,scan_shift_$(1)_tb,$(LIBERTY_CELLS)/cells.v \
	    $(LIBERTY_CELLS)/clock_gates.v $(SRAM_MODELS) $(4) checks/scan_shift.sv,$(CHECKS)/scan_$(1).build) \
	    > $(CHECKS)/scan_$(1).build.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "scan shift $(1): FAIL (build, see $(CHECKS)/scan_$(1).build.log)"; exit 1; fi
	@status=0; timeout $(SIM_LIMIT) $(call sim_compiled_run,$(CHECKS)/scan_$(1).build/scan_shift_$(1)_tb,\
	    $$(cat $(CHECKS)/scan_$(1).chains.f) $(SCAN_ARGS)) > $(CHECKS)/scan_$(1).log 2>&1 || status=$$?; \
	grep -E '^chain [0-9]+:|^scan shift' $(CHECKS)/scan_$(1).log || true; \
	if [ $$status -eq 124 ]; then echo "scan shift $(1): FAIL (time-out after $(SIM_LIMIT) s)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^scan shift: PASS' $(CHECKS)/scan_$(1).log; then \
	    echo "scan shift $(1): FAIL (see $(CHECKS)/scan_$(1).log)"; exit 1; fi

endef

checks-scan: checks-scan-lane checks-scan-top

checks-scan-lane: $(LIBERTY_CELLS)/cells.v
	$(call scan_shift,lane,idx_lane,8,$(LANE_FINAL_NETLIST),-listing idx_lane $(LANE_STITCHING))

checks-scan-top: $(LIBERTY_CELLS)/cells.v
	$(call scan_shift,top,bikaner_idx,9,$(LANE_FINAL_NETLIST) $(or $(TOP_FINAL_NETLIST),no-final-netlist-of-the-top),\
	    -listing idx_lane $(LANE_STITCHING) -listing bikaner_idx $(TOP_STITCHING))

# four-state run of the top from X, on the synthesized and the final netlists
#   $(call four_state,NAME,NETLISTS,PLUSARGS)
define four_state
	@for file in $(2); do [ -f $$file ] || { echo "four-state $(1): FAIL (no netlist $$file)"; exit 1; }; done
	@mkdir -p $(CHECKS)
	@{ cat $(CHECK_CELLS)/cells.f; printf '%s\n' $(SRAM_MODELS) $(2) checks/four_state.sv; } > $(CHECKS)/four_state_$(1).f
	@status=0; timeout $(SIM_LIMIT) $(call sim_netlist,four_state_tb,$(CHECKS)/four_state_$(1).f,$(3)) \
	    > $(CHECKS)/four_state_$(1).log 2>&1 || status=$$?; \
	grep -E '^[a-z_]+: (known|unknown)|^four-state' $(CHECKS)/four_state_$(1).log || true; \
	if [ $$status -eq 124 ]; then echo "four-state $(1): FAIL (time-out after $(SIM_LIMIT) s)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^four-state: PASS' $(CHECKS)/four_state_$(1).log; then \
	    echo "four-state $(1): FAIL (see $(CHECKS)/four_state_$(1).log)"; exit 1; fi
endef

checks-four-state: checks-four-state-synth checks-four-state-final

checks-four-state-synth: $(CHECK_CELLS)/cells.f
	$(call four_state,synth,$(LANE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST),$(FOUR_STATE_ARGS))

checks-four-state-final: $(CHECK_CELLS)/cells.f
	$(call four_state,final,$(LANE_FINAL_NETLIST) $(or $(TOP_FINAL_NETLIST),no-final-netlist-of-the-top),$(FOUR_STATE_ARGS))

# parasitics of a routed database
$(CHECKS)/spef/idx_lane.spef: $(LANE_FINAL_DB) checks/extract_spef.tcl
	@mkdir -p $(CHECKS)/spef
	$(CHECK_ENV) EXTRACT_DB=$(LANE_FINAL_DB) EXTRACT_SPEF=$@ $(PNR) checks/extract_spef.tcl > $(CHECKS)/extract_lane.log 2>&1 \
	    || { tail -3 $(CHECKS)/extract_lane.log; exit 1; }

$(CHECKS)/spef/bikaner_idx.spef: $(TOP_FINAL_DB) checks/extract_spef.tcl
	@[ -n "$(TOP_FINAL_DB)" ] || { echo "extraction: FAIL (no final database of the top)"; exit 1; }
	@mkdir -p $(CHECKS)/spef
	$(CHECK_ENV) EXTRACT_DB=$(TOP_FINAL_DB) EXTRACT_SPEF=$@ $(PNR) checks/extract_spef.tcl > $(CHECKS)/extract_top.log 2>&1 \
	    || { tail -3 $(CHECKS)/extract_top.log; exit 1; }

# flat timing of the top with its lanes, each mode at SS and FF
checks-flat-timing: $(filter-out none,$(LANE_SPEF) $(TOP_SPEF))
	@failed=0; \
	for mode in func scan_shift; do \
	    for corner in SS FF; do \
	        $(CHECK_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	            FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) \
	            FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_LANE_NETLIST=$(LANE_FINAL_NETLIST) FLAT_LANE_SPEF=$(LANE_SPEF) \
	            FLAT_REPORTS=$(CHECKS)/flat timeout $(SIM_LIMIT) $(PNR) checks/flat_timing.tcl \
	            > $(CHECKS)/flat.$$mode.$$corner.log 2>&1 || failed=1; \
	        grep -E '^flat ' $(CHECKS)/flat.$$mode.$$corner.log \
	            || { echo "flat $$mode $$corner: FAIL (see $(CHECKS)/flat.$$mode.$$corner.log)"; failed=1; }; \
	    done; \
	done; \
	exit $$failed

# targets that sign-off does not measure
# The crossing is timed on extracted wires where the database is routed and on
# placement estimates where it is not, unless CROSSING_SPEF is given.
#   $(call targets,DATABASE,ITEMS,CORNER)
define targets
	@mkdir -p $(CHECKS)
	@status=0; $(CHECK_ENV) TARGETS_DB=$(or $(1),no-database) TARGETS_ITEMS=$(2) TARGETS_CORNER=$(3) \
	    $(PNR) checks/targets.tcl > $(CHECKS)/targets.$(2).$(notdir $(basename $(1)))$(3).log 2>&1 || status=$$?; \
	grep -E '^[a-z_]+[a-z_ ]*: .*(PASS|FAIL)' $(CHECKS)/targets.$(2).$(notdir $(basename $(1)))$(3).log \
	    || echo "targets $(2): FAIL (see $(CHECKS)/targets.$(2).$(notdir $(basename $(1)))$(3).log)"; \
	exit $$status
endef

checks-targets: checks-targets-lane checks-targets-top checks-crossing checks-overflow

checks-targets-lane:
	$(call targets,$(LANE_FINAL_DB),layout)

checks-targets-top:
	$(call targets,$(TOP_FINAL_DB),layout)

checks-crossing:
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in SS FF; do \
	    $(CHECK_ENV) TARGETS_DB=$(or $(TOP_FINAL_DB),no-final-database-of-the-top) TARGETS_ITEMS=crossing \
	        TARGETS_CORNER=$$corner TARGETS_SPEF=$(CROSSING_SPEF) $(PNR) checks/targets.tcl \
	        > $(CHECKS)/targets.crossing.$$corner.log 2>&1 || status=1; \
	    grep -E '^crossing' $(CHECKS)/targets.crossing.$$corner.log \
	        || { echo "crossing $$corner: FAIL (see $(CHECKS)/targets.crossing.$$corner.log)"; status=1; }; \
	done; \
	exit $$status

# global-route overflow over the strips and the channel, with each layer's use
checks-overflow:
	@[ -n "$(TOP_GLOBAL_ROUTE_DB)" ] || { echo "overflow: FAIL (no global route of the top yet)"; exit 1; }
	@mkdir -p $(CHECKS)
	@status=0; $(CHECK_ENV) OVERFLOW_DB=$(TOP_GLOBAL_ROUTE_DB) OVERFLOW_REPORT=$(TOP_CONGESTION_REPORT) \
	    $(PNR) checks/targets_overflow.tcl > $(CHECKS)/overflow.log 2>&1 || status=$$?; \
	grep -E '^(overflow|use)[ :]' $(CHECKS)/overflow.log || { echo "overflow: FAIL (see $(CHECKS)/overflow.log)"; status=1; }; \
	exit $$status

# hold buffers of each level's final database by what they pad: scan inputs,
# SRAM inputs, lane inputs, the clk_reg and clk crossing, other logic
checks-hold-buffers:
	@mkdir -p $(CHECKS)
	@status=0; \
	for level in lane:$(LANE_FINAL_DB) top:$(or $(TOP_FINAL_DB),no-final-database-of-the-top); do \
	    $(CHECK_ENV) HOLD_DB=$${level#*:} HOLD_LANE_VIEWS=$(LANE_VIEWS) $(PNR) checks/hold_buffers.tcl \
	        > $(CHECKS)/hold_buffers.$${level%%:*}.log 2>&1 || status=1; \
	    sed -n '/^hold buffers/,$$p' $(CHECKS)/hold_buffers.$${level%%:*}.log; \
	done; \
	exit $$status

# fetch grant assertions of the park buffer, each failed by a fault of
# checks/grant_mutants/ on a copy of rtl/. The script fills in the file list,
# folders and plusargs of the two commands.
GRANT_ASSERTIONS_BUILD ?= build/grant_assertions

grant-assertions:
	@GRANT_ASSERTIONS_BUILD=$(GRANT_ASSERTIONS_BUILD) GRANT_RUN_LIMIT=$(SIM_LIMIT) \
	GRANT_SIM_BUILD='$(call sim_compiled_build,bikaner_idx_tb,$$files,$$objects) $(sim_assert_build_flags)' \
	GRANT_SIM_RUN='$(call sim_compiled_run,$$program,$$args) $(sim_assert_run_flags)' \
	    bash checks/grant_assertions.sh

# placed top against its floorplan's keep-outs
.PHONY: top-check
top-check: top-place
	$(TOP_ENV) $(PNR) checks/top_floorplan_check.tcl

# The layout tool's port slacks of both revisions against those of sign-off's
# last whole run of each (build/signoff/NAME/timing), at SS and FF
.PHONY: port-gap
port-gap:
	@mkdir -p $(CHECKS)/port_gap
	@status=0; \
	for revision in base:$(TOP):bikaner_idx:constraints/bikaner_idx.func.sdc \
	        eco:$(ECO):bikaner_idx-eco:constraints/bikaner_idx_eco.func.sdc; do \
	    IFS=: read -r name build signoff_name sdc <<< "$$revision"; \
	    override=$$([ $$name = eco ] && echo FLOW_SETTINGS_OVERRIDE=eco/settings.tcl || true); \
	    for corner in SS FF; do \
	        out=$(CHECKS)/port_gap/$$name.func.$$corner.txt; \
	        env $(TOP_ENV) $(TOP_ROUTE_ENV) FLOW_BUILD=$$build $$override PORT_DB=$$build/18_final.odb \
	            PORT_CORNER=$$corner PORT_MODE=func PORT_SDC=$$sdc PORT_OUT=$$out \
	            $(PNR) checks/port_slacks.tcl > $$out.log 2>&1 || { tail -5 $$out.log; status=1; }; \
	    done; \
	    python3 checks/port_gap.py $(CHECKS)/port_gap/$$name.func.SS.txt $(CHECKS)/port_gap/$$name.func.FF.txt \
	        --signoff build/signoff/$$signoff_name/timing --ports $(CHECKS)/port_gap/$$name.func.SS.txt.inputs \
	        --revision $$name | tee $(CHECKS)/port_gap/$$name.txt || status=1; \
	done; \
	exit $$status
