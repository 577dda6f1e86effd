# ------------------------------------------------------------------
# Makefile    Build of samtsel_ccr from RTL to layout
# ------------------------------------------------------------------

SHELL        := /bin/bash
DESIGN       := samtsel_ccr
NUM_THREADS  ?= 4
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

BUILD_DIR    := build
LIB_DIR      := $(BUILD_DIR)/lib
DESIGN_DIR   := $(BUILD_DIR)/$(DESIGN)
STAMP_DIR    := $(DESIGN_DIR)/stamps
LOG_DIR      := $(DESIGN_DIR)/logs
REPORT_DIR   := $(DESIGN_DIR)/reports

YOSYS        ?= yosys
OPENROAD     ?= openroad
TCLSH        ?= tclsh

# Functional core period. Only a trial of a faster grade changes it, in a
# build folder of its own.
CORE_PERIOD_PS ?= 1176

export FLOW_HOME NUM_THREADS LIB_DIR CORE_PERIOD_PS

.DELETE_ON_ERROR:
.PHONY: all lib synth synth-timing audit test-restricted-lib test-audit FORCE

all: synth

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# Each stage NAME lists its input files in NAME_INPUTS and its settings in
# NAME_SETTINGS. Its stamp is rewritten only when their content changes, so a
# stage reruns after a real change and never after a mere touch or checkout.
# Outputs of a stage depend on $(STAMP_DIR)/NAME.stamp alone.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && printf '%s\n' "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define stage
$(STAMP_DIR)/$(1).stamp: $$($(1)_INPUTS) FORCE
	$$(call content_stamp,$$($(1)_INPUTS),$$($(1)_SETTINGS))
endef

FORCE:

# ------------------------------------------------------------------
# Restricted libraries
# ------------------------------------------------------------------

KIT_LIBS := $(foreach family,INVBUF SIMPLE AO OA SEQ,$(foreach vt,RVT LVT SLVT, \
                $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_*_nldm_*.lib*)))

MACROS   := fakeram_256x128 fakeram_256x64 fakeregfile_64x64

lib_INPUTS   := scripts/restricted_lib.tcl $(KIT_LIBS) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib $(PLATFORM_DIR)/lef/$(macro).lef) \
                $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef) \
                $(foreach vt,R L SL,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_*.lef $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_*.gds))
lib_SETTINGS := $(PLATFORM_DIR)

# The libraries serve every design directory, so their stamp stays with them
$(LIB_DIR)/inputs.stamp: $(lib_INPUTS) FORCE
	$(call content_stamp,$(lib_INPUTS),$(lib_SETTINGS))

lib: $(LIB_DIR)/contents.sha256

$(LIB_DIR)/contents.sha256: $(LIB_DIR)/inputs.stamp
	@mkdir -p $(LOG_DIR)
	$(TCLSH) scripts/restricted_lib.tcl build $(PLATFORM_DIR) $(LIB_DIR) 2>&1 | tee $(LOG_DIR)/lib.log; exit $${PIPESTATUS[0]}
	cd $(LIB_DIR) && sha256sum */*.lib *.txt > contents.sha256

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The flow tools' abc_area script maps for delay (map -B 0.9, then buffering
# and sizing). At the slow corner, with fanout buffered and no wires, it left
# the design 15 ps positive where abc_speed left it 331 ps negative, for 10%
# more cells. RVT comes first, so flops, clock gates and ties are RVT and timing
# repair can still move a critical flop to LVT. SLVT is left to repair, because
# mapping with it gained nothing for 18% SLVT cells.
SYNTH_RTL_LIST   := flow/rtl_files.txt
SYNTH_VT_ORDER   ?= RVT LVT
SYNTH_ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_area.script
SYNTH_OPTIONS    ?= -booth
SYNTH_DELAY_PS   ?= $(CORE_PERIOD_PS)
SYNTH_DONT_USE   ?= *xp*_ASAP7* *x1p*_ASAP7*

RTL_FILES := $(shell sed -e 's/\#.*//' $(SYNTH_RTL_LIST) 2>/dev/null)

synth_INPUTS   := flow/synth.tcl $(SYNTH_RTL_LIST) $(RTL_FILES) $(LIB_DIR)/contents.sha256 $(SYNTH_ABC_SCRIPT)
synth_SETTINGS := $(SYNTH_ABC_SCRIPT) | $(SYNTH_VT_ORDER) | $(SYNTH_OPTIONS) | $(SYNTH_DELAY_PS) | $(SYNTH_DONT_USE)
$(eval $(call stage,synth))

synth: $(DESIGN_DIR)/1_synth.v

$(DESIGN_DIR)/1_synth.v: $(STAMP_DIR)/synth.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	SYNTH_RTL_LIST=$(SYNTH_RTL_LIST) SYNTH_OUT_DIR=$(DESIGN_DIR) SYNTH_REPORT_DIR=$(REPORT_DIR) \
	SYNTH_VT_ORDER="$(SYNTH_VT_ORDER)" SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT) SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
	SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(YOSYS) -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl
	@cat $(REPORT_DIR)/synth_cells.txt | sed -n '1,16p'

# Wire-free timing of the netlist at the slow corner, both modes
synth-timing: $(DESIGN_DIR)/1_synth.v
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@rm -f $(REPORT_DIR)/synth_timing.txt $(REPORT_DIR)/synth_paths_*.txt
	@for mode in func shift; do \
	    SIGNOFF_MODE=$$mode SYNTH_NETLIST=$< SYNTH_REPORT_DIR=$(REPORT_DIR) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    $(OPENROAD) -no_splash -threads $(NUM_THREADS) -exit flow/synth_timing.tcl > $(LOG_DIR)/synth_timing_$$mode.log 2>&1 || \
	        { tail -20 $(LOG_DIR)/synth_timing_$$mode.log; exit 1; }; done
	@cat $(REPORT_DIR)/synth_timing.txt

# ------------------------------------------------------------------
# Cell audit
# ------------------------------------------------------------------

AUDIT_ODB ?= $(DESIGN_DIR)/6_final.odb

# The datasheet is written only from the final database, so an audit of an
# earlier stage leaves the committed one alone. AUDIT_RUN and AUDIT_COMMIT
# name the run and commit that it comes from.
AUDIT_DOC ?= $(if $(filter $(DESIGN_DIR)/6_final.odb,$(AUDIT_ODB)),doc/vt_mix.rst)

audit: $(LIB_DIR)/contents.sha256
	@mkdir -p $(REPORT_DIR)
	AUDIT_ODB=$(AUDIT_ODB) AUDIT_REPORT=$(REPORT_DIR)/audit_$(basename $(notdir $(AUDIT_ODB))).txt AUDIT_DOC=$(AUDIT_DOC) \
	$(OPENROAD) -no_splash -exit scripts/audit_cells.tcl

# ------------------------------------------------------------------
# Checks of the own scripts on planted faults
# ------------------------------------------------------------------

LIB_CASE   := tests/cases/restricted_lib
LIB_FAULTS := NAND3xp33_ASAP7_75t_R AO333x2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL DFFHQx4_ASAP7_75t_R BUFx2_ASAP7_75t_R

test-restricted-lib:
	@mkdir -p $(LOG_DIR)
	@if $(TCLSH) scripts/restricted_lib.tcl check $(PLATFORM_DIR) $(LIB_CASE)/kit.lib $(LIB_CASE)/restricted_bad.lib \
	        > $(LOG_DIR)/test_restricted_lib.log 2>&1; then \
	    echo "test-restricted-lib: FAIL, the planted library passed the check"; exit 1; fi
	@for cell in $(LIB_FAULTS); do \
	    grep -q "FAIL $$cell " $(LOG_DIR)/test_restricted_lib.log || \
	        { echo "test-restricted-lib: FAIL, $$cell was not reported"; exit 1; }; done
	@echo "test-restricted-lib: PASS, the check rejected all $(words $(LIB_FAULTS)) planted cells"

AUDIT_CASE     := tests/cases/audit
AUDIT_CASE_DIR := $(DESIGN_DIR)/tests
AUDIT_FAULTS   := list:planted_low_drive drive:planted_low_drive inputs:planted_wide_gate \
                  list:planted_slvt_flop barred_slvt:planted_slvt_flop clock_net:planted_slvt_flop \
                  list:planted_no_scan_twin barred_slvt:planted_clock_buffer clock_net:planted_clock_buffer

test-audit: $(DESIGN_DIR)/1_synth.v $(LIB_DIR)/contents.sha256
	@mkdir -p $(LOG_DIR) $(AUDIT_CASE_DIR)
	@AUDIT_NETLIST=$< AUDIT_CASE_DIR=$(AUDIT_CASE_DIR) $(OPENROAD) -no_splash -exit $(AUDIT_CASE)/plant_cells.tcl \
	    > $(LOG_DIR)/test_audit_plant.log 2>&1 || { tail -20 $(LOG_DIR)/test_audit_plant.log; exit 1; }
	@AUDIT_ODB=$(AUDIT_CASE_DIR)/audit_clean.odb AUDIT_REPORT=$(AUDIT_CASE_DIR)/audit_clean.txt \
	    AUDIT_DOC=$(AUDIT_CASE_DIR)/vt_mix_clean.rst AUDIT_RUN=test-audit \
	    $(OPENROAD) -no_splash -exit scripts/audit_cells.tcl > $(LOG_DIR)/test_audit_clean.log 2>&1 || \
	    { cat $(LOG_DIR)/test_audit_clean.log; echo "test-audit: FAIL, the clean netlist failed the audit"; exit 1; }
	@if AUDIT_ODB=$(AUDIT_CASE_DIR)/audit_planted.odb AUDIT_REPORT=$(AUDIT_CASE_DIR)/audit_planted.txt \
	        AUDIT_DOC=$(AUDIT_CASE_DIR)/vt_mix_planted.rst AUDIT_RUN=test-audit \
	        $(OPENROAD) -no_splash -exit scripts/audit_cells.tcl > $(LOG_DIR)/test_audit_planted.log 2>&1; then \
	    echo "test-audit: FAIL, the planted cells passed the audit"; exit 1; fi
	@for fault in $(AUDIT_FAULTS); do \
	    grep -qF "Off the list ($${fault%%:*}): $${fault#*:} " $(AUDIT_CASE_DIR)/audit_planted.txt || \
	        { echo "test-audit: FAIL, $${fault#*:} was not reported under $${fault%%:*}"; exit 1; }; done
	@for cell in planted_corridor_input planted_corridor_middle planted_corridor_output; do \
	    grep -q "SLVT on a corridor net: $$cell " $(AUDIT_CASE_DIR)/audit_planted.txt || \
	        { echo "test-audit: FAIL, $$cell was not found on the corridor"; exit 1; }; done
	@grep -q "The audit fails" $(AUDIT_CASE_DIR)/vt_mix_planted.rst || \
	    { echo "test-audit: FAIL, the datasheet of the planted cells does not say that the audit fails"; exit 1; }
	@grep "AUDIT FAIL" $(AUDIT_CASE_DIR)/audit_planted.txt
	@echo "test-audit: PASS, the clean netlist passed and all $(words $(AUDIT_FAULTS)) planted faults were reported"

# ------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------

-include flow/layout.mk
-include flow/backend.mk
-include flow/reports.mk
include flow/checks.mk
