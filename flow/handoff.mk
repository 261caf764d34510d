# Hand-off folder: both revisions of the top and the lane, with every view and
# a stand-alone SDC for each mode and corner. Included by the Makefile.

HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_COMMIT := $(shell git rev-parse --short=12 HEAD)$(if $(shell git status --porcelain -- rtl constraints flow eco tools),-modified)
HANDOFF_CORNERS := SS TT FF
HANDOFF_CHECKED_CORNERS := SS FF
HANDOFF_MODES := func scan_shift

# levels: cell, session environment, final database, netlist, GDS, SDC of each
# mode, port groups, and the files that the hand-off reads with the target that
# writes them
HANDOFF_LEVELS := base eco idx_lane
HANDOFF_base_CELL := bikaner_idx
HANDOFF_base_TITLE := bikaner_idx base revision
HANDOFF_base_ENV = $(TOP_ENV) $(TOP_ROUTE_ENV)
HANDOFF_base_DB = $(TOP)/18_final.odb
HANDOFF_base_NETLIST = $(TOP)/18_final.v
HANDOFF_base_GDS = $(TOP)/final.gds
HANDOFF_base_func := constraints/bikaner_idx.func.sdc
HANDOFF_base_scan_shift := constraints/bikaner_idx.scan_shift.sdc
HANDOFF_base_GROUPS := query_* result_* fetch_* cfg_*
HANDOFF_base_INPUTS = $(HANDOFF_base_DB) $(HANDOFF_base_NETLIST) $(HANDOFF_base_GDS) $(TOP)/lef/fakeregfile_128x64.lef
HANDOFF_base_BUILT_BY := top-gds

HANDOFF_eco_CELL := bikaner_idx
HANDOFF_eco_TITLE := bikaner_idx ECO revision
HANDOFF_eco_ENV = $(ECO_ENV)
HANDOFF_eco_DB = $(ECO)/18_final.odb
HANDOFF_eco_NETLIST = $(ECO)/18_final.v
HANDOFF_eco_GDS = $(ECO)/final.gds
HANDOFF_eco_func := constraints/bikaner_idx_eco.func.sdc
HANDOFF_eco_scan_shift := constraints/bikaner_idx.scan_shift.sdc
HANDOFF_eco_GROUPS := $(HANDOFF_base_GROUPS)
HANDOFF_eco_INPUTS = $(HANDOFF_eco_DB) $(HANDOFF_eco_NETLIST) $(HANDOFF_eco_GDS)
HANDOFF_eco_BUILT_BY := eco-gds

HANDOFF_idx_lane_CELL := idx_lane
HANDOFF_idx_lane_TITLE := idx_lane, both revisions
HANDOFF_idx_lane_ENV = $(LANE_ENV)
HANDOFF_idx_lane_DB = $(LANE)/15_final.odb
HANDOFF_idx_lane_NETLIST = $(LANE)/15_final.v
HANDOFF_idx_lane_GDS = $(LANE_SHARE)/final.gds
HANDOFF_idx_lane_func := constraints/idx_lane.func.sdc
HANDOFF_idx_lane_scan_shift := constraints/idx_lane.scan_shift.sdc
HANDOFF_idx_lane_GROUPS := entry_* reinj_* leaf_* park_*
HANDOFF_idx_lane_INPUTS = $(HANDOFF_idx_lane_DB) $(HANDOFF_idx_lane_NETLIST) $(HANDOFF_idx_lane_GDS) \
    $(LANE_VIEWS)/idx_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/idx_lane_$(corner).lib)
HANDOFF_idx_lane_BUILT_BY := lane-gds and lane-abstract

# The hand-off runs no layout step. It reads the finished build and writes
# below $(HANDOFF) only, so it can run while sign-off reads the same build.
#   $(call handoff_check_inputs,LEVELS)
handoff_check_inputs = missing=0; \
    $(foreach level,$(1),for file in $(HANDOFF_$(level)_INPUTS); do \
        test -s $$file || { echo "handoff: $$file is missing (built by make $(HANDOFF_$(level)_BUILT_BY))"; missing=1; }; \
    done;) \
    if [ $$missing -ne 0 ]; then echo "handoff: FAIL (inputs missing, build the layouts first)"; exit 1; fi

# A copy with a first comment line that names the revision and the commit.
#   $(call handoff_copy,SOURCE,TARGET,COMMENT START,COMMENT END,TEXT)
handoff_copy = test -s $(1) || { echo "handoff: $(1) is missing"; exit 1; }; \
    { echo "$(3) $(5), from commit $(HANDOFF_COMMIT)$(if $(4), $(4))"; cat $(1); } > $(2)

.PHONY: handoff handoff-inputs top-views eco-views handoff-views handoff-sdc handoff-sdc-check handoff-readme
handoff:
	@for step in handoff-inputs top-views eco-views handoff-views handoff-sdc handoff-sdc-check handoff-readme; do \
	    $(MAKE) --no-print-directory $$step HANDOFF=$(HANDOFF) || exit 1; \
	done

handoff-inputs:
	@$(call handoff_check_inputs,$(HANDOFF_LEVELS))
	@echo "handoff: inputs of $(HANDOFF_LEVELS) found"

# LEF, Liberty of each corner and pin order of a revision of the top, one corner
# a session, into the work folder. The session reads 18_final.odb of the
# environment's build folder.
#   $(call handoff_top_views,REVISION,SESSION INPUTS)
define handoff_top_views
	@$(call handoff_check_inputs,$(1) idx_lane)
	@mkdir -p $(HANDOFF_LOGS)
	$(call stage,$(HANDOFF_WORK)/$(1).views,$(HANDOFF_$(1)_DB) $(2) flow/top/views.tcl,\
	    for corner in $(HANDOFF_CORNERS); do \
	        log=$(HANDOFF_LOGS)/$(1).views.$$corner.log; \
	        $(HANDOFF_$(1)_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_WORK)/$(1)/views \
	            $(PNR) flow/top/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        tail -1 $$log; \
	    done)
endef

top-views:
	$(call handoff_top_views,base,$(TOP_COMMON) $(TOP_CORNERS))

eco-views:
	$(call handoff_top_views,eco,$(ECO_COMMON))

# GDS, netlist, LEF, Liberty and pin order, copied from the build and the work
# folder. Only the delivered files are cleared, so that the views are kept.
handoff-views:
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	find $(HANDOFF) -mindepth 1 -maxdepth 1 ! -name work -exec rm -rf {} +
	find $(HANDOFF_LOGS) -type f ! -name '*.views.*.log' -delete
	mkdir -p $(HANDOFF)/base $(HANDOFF)/eco/script $(HANDOFF)/idx_lane
	@for revision in base:$(HANDOFF_base_GDS):$(HANDOFF_base_NETLIST) eco:$(HANDOFF_eco_GDS):$(HANDOFF_eco_NETLIST); do \
	    IFS=: read -r name gds netlist <<< "$$revision"; \
	    views=$(HANDOFF_WORK)/$$name/views; out=$(HANDOFF)/$$name; \
	    test -s $$gds || { echo "handoff: $$gds is missing"; exit 1; }; \
	    cp $$gds $$out/bikaner_idx.gds; \
	    $(call handoff_copy,$$netlist,$$out/bikaner_idx.v,//,,bikaner_idx $$name revision routed netlist); \
	    $(call handoff_copy,$$views/bikaner_idx.lef,$$out/bikaner_idx.lef,#,,bikaner_idx $$name revision abstract); \
	    $(call handoff_copy,$$views/bikaner_idx.pins.txt,$$out/bikaner_idx.pins.txt,#,,bikaner_idx $$name revision pin order); \
	    for corner in $(HANDOFF_CORNERS); do \
	        $(call handoff_copy,$$views/bikaner_idx_$$corner.lib,$$out/bikaner_idx_$$corner.lib,/*,*/,bikaner_idx $$name revision at $$corner); \
	    done; \
	done
	test -s $(HANDOFF_idx_lane_GDS) && cp $(HANDOFF_idx_lane_GDS) $(HANDOFF)/idx_lane/idx_lane.gds
	@$(call handoff_copy,$(HANDOFF_idx_lane_NETLIST),$(HANDOFF)/idx_lane/idx_lane.v,//,,idx_lane routed netlist of both revisions)
	@$(call handoff_copy,$(LANE_VIEWS)/idx_lane.lef,$(HANDOFF)/idx_lane/idx_lane.lef,#,,idx_lane abstract of both revisions)
	@for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_copy,$(LANE_VIEWS)/idx_lane_$$corner.lib,$(HANDOFF)/idx_lane/idx_lane_$$corner.lib,/*,*/,idx_lane of both revisions at $$corner); \
	done
	@for file in eco/settings.tcl eco/fetch_south.tcl eco/eco.mk; do \
	    $(call handoff_copy,$$file,$(HANDOFF)/eco/script/$$(basename $$file),#,,ECO revision script $$file); \
	done
	@find $(HANDOFF) -path $(HANDOFF_WORK) -prune -o -type f -print | sort

# One session a level, mode and corner. The functional session extracts the
# corner's parasitics and writes the SPEF, which the scan shift session reads.
#   $(call handoff_sdc_level,LEVEL)
define handoff_sdc_level
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	@for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        case $$mode in func) sdc=$(HANDOFF_$(1)_func); extract=1;; *) sdc=$(HANDOFF_$(1)_scan_shift); extract=0;; esac; \
	        log=$(HANDOFF_LOGS)/$(1).$$mode.$$corner.write.log; \
	        $(HANDOFF_$(1)_ENV) HANDOFF_STEP=write HANDOFF_DB=$(HANDOFF_$(1)_DB) HANDOFF_CORNER=$$corner \
	            HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc HANDOFF_EXTRACT=$$extract \
	            HANDOFF_SPEF=$(HANDOFF)/$(1)/$(HANDOFF_$(1)_CELL)_$$corner.spef \
	            HANDOFF_SLACKS=$(HANDOFF_LOGS)/$(1).$$mode.$$corner.project.txt HANDOFF_GROUPS="$(HANDOFF_$(1)_GROUPS)" \
	            HANDOFF_OUT=$(HANDOFF)/$(1)/$(HANDOFF_$(1)_CELL).$$mode.$$corner.sdc \
	            HANDOFF_TITLE="$(HANDOFF_$(1)_TITLE)" HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
	            $(PNR) flow/handoff_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        tail -1 $$log; \
	    done; \
	done
endef

# stand-alone SDC of each mode and corner, and SPEF of each corner
handoff-sdc:
	$(call handoff_sdc_level,base)
	$(call handoff_sdc_level,eco)
	$(call handoff_sdc_level,idx_lane)

# The written SDC times each level as the project's does: the worst port slack
# of each group under both, at SS and FF, within 1 ps. None may source a file.
#   $(call handoff_check_level,LEVEL)
define handoff_check_level
	@for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CHECKED_CORNERS); do \
	        stem=$(HANDOFF_LOGS)/$(1).$$mode.$$corner; \
	        $(HANDOFF_$(1)_ENV) HANDOFF_STEP=time HANDOFF_DB=$(HANDOFF_$(1)_DB) HANDOFF_CORNER=$$corner \
	            HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$(1)/$(HANDOFF_$(1)_CELL).$$mode.$$corner.sdc \
	            HANDOFF_EXTRACT=0 HANDOFF_SPEF=$(HANDOFF)/$(1)/$(HANDOFF_$(1)_CELL)_$$corner.spef \
	            HANDOFF_SLACKS=$$stem.written.txt HANDOFF_GROUPS="$(HANDOFF_$(1)_GROUPS)" \
	            $(PNR) flow/handoff_sdc.tcl > $$stem.time.log 2>&1 || { tail -20 $$stem.time.log; exit 1; }; \
	        python3 flow/handoff_compare.py $$stem.project.txt $$stem.written.txt "$(1) $$mode $$corner" \
	            | tee $$stem.compare.txt || failed=1; \
	    done; \
	done; \
	exit $${failed:-0}
endef

handoff-sdc-check:
	@status=0; \
	files=$$(find $(HANDOFF) -path $(HANDOFF_WORK) -prune -o -name '*.sdc' -print | sort); \
	test -n "$$files" || { echo "handoff sdc: FAIL (no SDC in $(HANDOFF))"; exit 1; }; \
	if grep -nE '^\s*source\b|/opt/' $$files; then echo "handoff sdc: FAIL (a file above is not stand-alone)"; status=1; fi; \
	exit $$status
	$(call handoff_check_level,base)
	$(call handoff_check_level,eco)
	$(call handoff_check_level,idx_lane)
	@echo "handoff sdc: PASS"

# README from its template, and the manifest with each file's revision, commit
# and checksum. Every file must be named in the README.
handoff-readme:
	sed -e 's/@COMMIT@/$(HANDOFF_COMMIT)/g' flow/handoff_readme.rst > $(HANDOFF)/README.rst
	@cd $(HANDOFF) && find . -path ./work -prune -o -type f ! -name MANIFEST.txt -print | sed 's|^\./||' | sort | while read -r file; do \
	    case $$file in base/*) revision=base;; eco/*) revision=eco;; idx_lane/*) revision=both;; *) revision=-;; esac; \
	    echo "$$file $$revision $(HANDOFF_COMMIT) $$(sha256sum $$file | cut -c1-64)"; \
	done > $(CURDIR)/$(HANDOFF_LOGS)/MANIFEST.txt && mv $(CURDIR)/$(HANDOFF_LOGS)/MANIFEST.txt MANIFEST.txt
	@missing=""; \
	for file in $$(cut -d' ' -f1 $(HANDOFF)/MANIFEST.txt); do \
	    grep -qF "$$(basename $$file)" $(HANDOFF)/README.rst || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff README: FAIL (not listed:$$missing)"; exit 1; fi
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.txt) files in $(HANDOFF), commit $(HANDOFF_COMMIT)"
