# ------------------------------------------------------------------
# eco.mk    Metal-only ECO revision on the base layout
# ------------------------------------------------------------------

ECO_NAME    := $(DESIGN)_eco
ECO_DIR     := $(BUILD_DIR)/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/ccr_membership.patch eco/ccr_model.patch eco/ccr_tb.patch
ECO_CONFIG  := signoff/$(ECO_NAME).toml

# The ECO's views and own checks run the base's targets in a second make on
# the ECO folder (ECO_MAKE below). That make must not see these rules.
ifeq ($(ECO_REVISION),)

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

# ------------------------------------------------------------------
# ECO on the routed base
# ------------------------------------------------------------------

# The ECO reads the base's final database and writes its own under the ECO
# folder, so the base checkpoints stay as built.
ECO_SCRIPT := eco/leave_record.tcl
ECO_RUN    := RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports ECO_BASE=$(DESIGN_DIR)/6_final.odb \
              SDC_FILE=$(BACKEND_SDC) VIEWS_DIR=$(ECO_DIR)/views

eco_revision_INPUTS   := $(BACKEND_SETUP) $(ECO_SCRIPT) flow/stream_gds.py $(DESIGN_DIR)/6_final.odb
eco_revision_SETTINGS := $(BACKEND_THREADS) | $(PYTHON_EXE)
$(eval $(call stage,eco_revision))

# Runs one step of the ECO script. Arguments: step, extra environment
define eco_step
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@start=$$(date +%s); \
	$(ECO_RUN) ECO_STEP=$(1) $(2) $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -no_splash -exit $(ECO_SCRIPT) \
	    > $(ECO_DIR)/logs/eco_$(1)$(3).log 2>&1 || \
	    { grep -v 'STA-1212\|STA-1111\|STA-1140' $(ECO_DIR)/logs/eco_$(1)$(3).log | tail -30; exit 1; }; \
	grep '^leave_record:' $(ECO_DIR)/logs/eco_$(1)$(3).log; \
	echo "eco_$(1)$(3): $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/reports/eco_times.txt
endef

# The final step exits with 3 when the checker finds the new wires too
# close to a held net. It has then written keep-outs, and the touched nets
# are routed again, for at most ECO_ROUNDS rounds.
ECO_ROUNDS := 4

$(ECO_DIR)/6_final.gds: $(STAMP_DIR)/eco_revision.stamp
	@rm -f $(ECO_DIR)/6_final.* $(ECO_DIR)/eco_*
	$(call eco_step,edit)
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    for step in route final; do \
	        log=$(ECO_DIR)/logs/eco_$${step}_$$round.log; start=$$(date +%s); \
	        $(ECO_RUN) ECO_STEP=$$step $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -no_splash -exit $(ECO_SCRIPT) \
	            > $$log 2>&1; status=$$?; \
	        grep '^leave_record:' $$log; \
	        echo "eco_$${step}_$$round: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/reports/eco_times.txt; \
	        if [ $$step = final ] && [ $$status -eq 3 ]; then continue 2; fi; \
	        if [ $$status -ne 0 ]; then grep -v 'STA-1212\|STA-1111\|STA-1140' $$log | tail -30; exit 1; fi; \
	    done; \
	    exit 0; \
	done; \
	echo "eco: checker markers on touched nets after $(ECO_ROUNDS) rounds"; exit 1

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def: $(ECO_DIR)/6_final.gds

# The ECO's views, built by the base's targets on the ECO folder
ECO_MAKE := $(MAKE) --no-print-directory DESIGN_DIR=$(ECO_DIR) ECO_REVISION=1

eco: $(ECO_DIR)/6_final.gds $(ECO_DIR)/1_synth.v
	$(call eco_step,timing,SIGNOFF_MODE=func,_func)
	$(call eco_step,timing,SIGNOFF_MODE=shift,_shift)
	@$(ECO_MAKE) views

# The picture of the spares and nets that the change used, for doc/img
.PHONY: eco-image
eco-image: $(ECO_DIR)/6_final.gds
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@rm -f $(ECO_DIR)/reports/eco_leave_record*.png
	@$(ECO_RUN) ECO_STEP=picture QT_QPA_PLATFORM=offscreen timeout 300 \
	    $(OPENROAD) -gui -no_init -no_splash -no_settings $(ECO_SCRIPT) > $(ECO_DIR)/logs/eco_picture.log 2>&1 || \
	    { tail -5 $(ECO_DIR)/logs/eco_picture.log; exit 1; }
	@cp $(ECO_DIR)/reports/eco_leave_record.png $(ECO_DIR)/reports/eco_leave_record_zoom.png doc/img/ || \
	    { tail -5 $(ECO_DIR)/logs/eco_picture.log; exit 1; }
	@ls doc/img/eco_leave_record*.png

# ------------------------------------------------------------------
# Sign-off of the ECO revision
# ------------------------------------------------------------------

.PHONY: eco-signoff eco-signoff-run eco-own-signoff

eco-signoff-run: $(ECO_SRC)/contents.sha256 $(ECO_DIR)/1_synth.v $(ECO_DIR)/6_final.gds
	$(SIGNOFF) run $(ECO_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(ECO_NAME)

# The own checks of the base, on the ECO layout. Hold buffers are still
# given to the base stage that first held them.
ECO_OWN_CHECKS := fourstate-final scanshift check-views clock-report hold-report corridor-report spare-report

eco-own-signoff: eco
	@$(ECO_MAKE) -k $(ECO_OWN_CHECKS) \
	    HOLD_STAGES="cts_repair:$(DESIGN_DIR)/4_2_cts.odb cts_shift:$(DESIGN_DIR)/4_cts.odb global_route:$(DESIGN_DIR)/5_grt.odb" \
	    CORRIDOR_SPEF=$(ECO_DIR)/views/$(DESIGN)_SS.spef

eco-signoff: eco eco-signoff-run eco-own-signoff

# make signoff signs off the base, then the ECO revision
signoff: eco-signoff

# CI: a patch that no longer applies, or a bench that fails on the
# patched sources, fails the landing
ci: eco-bench

endif
