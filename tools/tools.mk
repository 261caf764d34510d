# Programs behind the Makefile's steps, and their options

THREADS := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# synthesis: tools/synth.tcl TOP OUT [BLACKBOX..]
SYNTH := gatesyn tools/synth.tcl

# layout: one Tcl script per stage, OpenROAD commands
PNR := laypnr -threads $(THREADS) -no_splash -exit

# equivalence: a job file, run in the folder that holds its inputs
EQUIV := eqcheck --config

# simulation
SIM := poppy

# Proof inputs. The checker refuses paths through links and inputs in its own
# folder, so the kit's libraries are copied one folder below the run.
EQUIV_LIBS := fakeram_256x128.lib \
    $(foreach vt,R L SL,asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
equiv_libs = mkdir -p $(1)/lib && cp -u $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(EQUIV_LIBS)) $(1)/lib/

# A reference without the scan outputs, which stitching rewires, and a netlist
# copy without them.
reference_without_scan = gatesyn ref --top $(1) --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib -y rtl --remove-port scan_out -o $(2) rtl/idx_pkg.sv rtl/$(1).sv > $(2).log 2>&1
netlist_without_scan = python3 tools/netlist_without_port.py $(1) scan_out $(2)

# Netlist simulation with the kit's cell models and timing checks off. Runs
# from file lists; its exit code is non-zero on $error or $fatal.
#   $(call sim_netlist,TOP,FILE LISTS,PLUSARGS)
sim_netlist = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify --top $(1) $(addprefix -f ,$(2)) $(3)

# Cell models without delays, read from Liberty. Clock gates get none.
#   $(call cell_models,LIBERTY FILES,OUT)
cell_models = gatesyn models $(addprefix --lib ,$(1)) -o $(2) > $(2).log 2>&1

# Compiled two-state netlist simulation for long runs, from a random start.
#   $(call sim_compiled_build,TOP,FILES,BUILD DIR) writes BUILD DIR/TOP
#   $(call sim_compiled_run,PROGRAM,PLUSARGS)
sim_compiled_build = $(SIM) verilate --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module $(1) --Mdir $(3) -o $(1) $(2)
sim_compiled_run = $(1) $(2) +verilator+rand+reset+2

# Assertions on and a quick compile, and every failure of a cycle printed,
# for the checks that look for one named assertion. A failure line reads
# "[TIME] ... bikaner_idx_tb.SCOPE: MESSAGE"; the pattern gives "TIME SCOPE".
sim_assert_build_flags := --assert -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
sim_assert_run_flags := +verilator+error+limit+10
sim_failure_pattern := s/^\[([0-9]+)\].*[ .]bikaner_idx_tb\.([A-Za-z0-9_.]+): .*/\1 \2/p
export sim_failure_pattern
