# ------------------------------------------------------------------
# eco.mk    Metal-only ECO revision on the base layout
# ------------------------------------------------------------------

ECO_NAME    := $(DESIGN)_eco
ECO_DIR     := $(BUILD_DIR)/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/ccr_membership.patch eco/ccr_model.patch eco/ccr_tb.patch
ECO_CONFIG  := signoff/$(ECO_NAME).toml

.PHONY: eco eco-sources eco-synth eco-bench eco-function

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# The RTL and testbench stay as frozen. Their copies under the ECO folder
# take the patches with no fuzz, so a patch that no longer applies exactly
# stops the build.
eco_sources_INPUTS   := $(wildcard rtl/*.v) $(wildcard tb/*.sv) flow/rtl_files.txt $(ECO_PATCHES)
eco_sources_SETTINGS := $(ECO_PATCHES)
$(eval $(call stage,eco_sources))

eco-sources: $(ECO_SRC)/contents.sha256

$(ECO_SRC)/contents.sha256: $(STAMP_DIR)/eco_sources.stamp
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp rtl/*.v $(ECO_SRC)/rtl/
	@cp tb/*.sv $(ECO_SRC)/tb/
	@for file in $(ECO_PATCHES); do \
	    patch -p1 -F0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$file || \
	        { echo "eco-sources: FAIL, $$file does not apply"; exit 1; }; done
	@sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' flow/rtl_files.txt > $(ECO_SRC)/rtl_files.txt
	@cd $(ECO_SRC) && sha256sum rtl/*.v tb/*.sv > contents.sha256
	@echo "eco-sources: $(words $(ECO_PATCHES)) patches applied under $(ECO_SRC)"

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

# The netlist that sign-off proves the ECO layout against. It is not
# placed: the layout keeps the base cells.
eco_synth_INPUTS   := flow/synth.tcl $(ECO_SRC)/contents.sha256 $(LIB_DIR)/contents.sha256 $(SYNTH_ABC_SCRIPT)
eco_synth_SETTINGS := $(synth_SETTINGS)
$(eval $(call stage,eco_synth))

eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.v: $(STAMP_DIR)/eco_synth.stamp
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	SYNTH_RTL_LIST=$(ECO_SRC)/rtl_files.txt SYNTH_OUT_DIR=$(ECO_DIR) SYNTH_REPORT_DIR=$(ECO_DIR)/reports \
	SYNTH_VT_ORDER="$(SYNTH_VT_ORDER)" SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT) SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
	SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(YOSYS) -q -l $(ECO_DIR)/logs/1_synth.log -c flow/synth.tcl
	@sed -n '1,16p' $(ECO_DIR)/reports/synth_cells.txt

# ------------------------------------------------------------------
# Function of the patched RTL
# ------------------------------------------------------------------

eco-bench: $(ECO_SRC)/contents.sha256
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

eco-function: $(ECO_SRC)/contents.sha256
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco_function
