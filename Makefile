# -----------------------------------------------------------------------------
# Makefile: goldfinch_lba implementation flow through global placement
# -----------------------------------------------------------------------------

DESIGN     := goldfinch_lba
THREADS    ?= 8
BUILD_DIR  ?= build/$(DESIGN)
RTL_DIR    ?= rtl

PLATFORM   := $(FLOW_HOME)/platforms/asap7
KIT_LIB    := $(PLATFORM)/lib/NLDM
LIB_DIR    := $(BUILD_DIR)/lib
STAMPS     := $(BUILD_DIR)/stamps
LOGS       := $(BUILD_DIR)/logs
REPORTS    := $(BUILD_DIR)/reports

# Yosys's abc hangs on a long TMPDIR with TERM unset or dumb
export TMPDIR := /tmp
ifeq ($(filter-out dumb,$(TERM)),)
export TERM := xterm
endif
export FLOW_BUILD := $(BUILD_DIR)
export FLOW_LIB_DIR := $(LIB_DIR)
export FLOW_THREADS := $(THREADS)

OPENROAD   := openroad -no_init -no_splash -exit -threads $(THREADS)
STAMP      := sh flow/stamp.sh

# =============================================================================
# Sources
# =============================================================================

RTL_FILES   := $(sort $(wildcard $(RTL_DIR)/*.v))
RTL_HEADERS := $(sort $(wildcard $(RTL_DIR)/*.vh))
SDC_FILES   := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
SETTINGS    := flow/settings.tcl flow/libs.tcl
OR_LIBRARY  := $(SETTINGS) flow/common.tcl flow/checks.tcl

export FLOW_RTL_FILES := $(RTL_FILES)
export FLOW_RTL_INCLUDE := $(RTL_DIR)

# =============================================================================
# Run-time Liberty copies
# =============================================================================

VTS        := $(shell sed -n 's/^set libs(vt) *{\(.*\)}/\1/p' flow/settings.tcl)
CORNERS    := $(shell sed -n 's/^set libs(corners) *{\(.*\)}/\1/p' flow/settings.tcl)
KIT_CELL_LIBS := $(foreach vt,$(VTS),$(foreach corner,$(CORNERS),\
                   $(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)VT_$(corner)_nldm_2*.lib*)))
CELL_LIBS  := $(patsubst %.gz,%,$(addprefix $(LIB_DIR)/,$(notdir $(KIT_CELL_LIBS))))

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

.PHONY: libs
libs: $(CELL_LIBS)

# =============================================================================
# Stages
# =============================================================================

.PHONY: synth constraints outline macros pins taps pdn floorplan place FORCE
synth:       $(BUILD_DIR)/synth.v
constraints: $(REPORTS)/constraints.txt
outline:     $(BUILD_DIR)/2_1_floorplan.odb
macros:      $(BUILD_DIR)/2_2_macros.odb
pins:        $(BUILD_DIR)/2_3_pins.odb
taps:        $(BUILD_DIR)/2_4_taps.odb
pdn:         $(BUILD_DIR)/2_5_pdn.odb
floorplan:   pdn
place:       $(BUILD_DIR)/3_place.odb

# Each stage hangs on a stamp that changes only with its inputs' content.
$(STAMPS)/synth.sha: FORCE | $(CELL_LIBS)
	@$(STAMP) $@ $(RTL_FILES) $(RTL_HEADERS) $(SETTINGS) flow/synth.tcl $(CELL_LIBS)

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	yosys -q -c flow/synth.tcl -l $(LOGS)/1_synth.log
	@cat $(REPORTS)/synth_summary.txt

$(STAMPS)/constraints.sha: FORCE $(BUILD_DIR)/synth.v
	@$(STAMP) $@ $(BUILD_DIR)/synth.v $(OR_LIBRARY) $(SDC_FILES) flow/constraints.tcl

$(STAMPS)/floorplan.sha: FORCE $(BUILD_DIR)/synth.v $(REPORTS)/constraints.txt
	@$(STAMP) $@ $(BUILD_DIR)/synth.v $(OR_LIBRARY) flow/floorplan.tcl

$(STAMPS)/macros.sha: FORCE $(BUILD_DIR)/2_1_floorplan.odb
	@$(STAMP) $@ $(BUILD_DIR)/2_1_floorplan.odb $(OR_LIBRARY) flow/macros.tcl

$(STAMPS)/pins.sha: FORCE $(BUILD_DIR)/2_2_macros.odb
	@$(STAMP) $@ $(BUILD_DIR)/2_2_macros.odb $(OR_LIBRARY) flow/pins.tcl

$(STAMPS)/taps.sha: FORCE $(BUILD_DIR)/2_3_pins.odb
	@$(STAMP) $@ $(BUILD_DIR)/2_3_pins.odb $(OR_LIBRARY) flow/taps.tcl

$(STAMPS)/pdn.sha: FORCE $(BUILD_DIR)/2_4_taps.odb
	@$(STAMP) $@ $(BUILD_DIR)/2_4_taps.odb $(OR_LIBRARY) flow/pdn.tcl

$(STAMPS)/place.sha: FORCE $(BUILD_DIR)/2_5_pdn.odb
	@$(STAMP) $@ $(BUILD_DIR)/2_5_pdn.odb $(OR_LIBRARY) $(SDC_FILES) flow/place.tcl flow/parasitics.tcl

# Both modes are read against the netlist before any layout work, each in a
# session of its own, so that make -j reads them side by side.
$(REPORTS)/constraints_%.txt: $(STAMPS)/constraints.sha
	FLOW_MODE=$* $(OPENROAD) -log $(LOGS)/1_constraints_$*.log flow/constraints.tcl
	grep '^check:' $(LOGS)/1_constraints_$*.log > $@

$(REPORTS)/constraints.txt: $(REPORTS)/constraints_func.txt $(REPORTS)/constraints_shift.txt
	cat $^ > $@

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/2_2_macros.odb: $(STAMPS)/macros.sha
	$(OPENROAD) -log $(LOGS)/2_2_macros.log flow/macros.tcl

$(BUILD_DIR)/2_3_pins.odb: $(STAMPS)/pins.sha
	$(OPENROAD) -log $(LOGS)/2_3_pins.log flow/pins.tcl

$(BUILD_DIR)/2_4_taps.odb: $(STAMPS)/taps.sha
	$(OPENROAD) -log $(LOGS)/2_4_taps.log flow/taps.tcl

$(BUILD_DIR)/2_5_pdn.odb: $(STAMPS)/pdn.sha
	$(OPENROAD) -log $(LOGS)/2_5_pdn.log flow/pdn.tcl

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sha
	$(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl
	@cat $(REPORTS)/3_place_timing_summary.txt

# =============================================================================
# Checks
# =============================================================================

.PHONY: check-floorplan check-floorplan-cases ci-flow

export CHECK_ODB      := $(BUILD_DIR)/3_place.odb
export CHECK_SETTINGS := flow/settings.tcl
export CHECK_NETLIST  := $(BUILD_DIR)/synth.v
CASE_JOBS             ?= 4

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -log $(REPORTS)/check_floorplan.txt scripts/check_floorplan.tcl

check-floorplan-cases: $(BUILD_DIR)/3_place.odb
	bash tests/cases/floorplan/run_cases.sh "$(OPENROAD)" $(BUILD_DIR)/cases $(CASE_JOBS)

ci-flow: place check-floorplan check-floorplan-cases

FORCE:

include verify.mk
include flow/backend.mk
