# ------------------------------------------------------------------
# reports.mk    Reports on the built databases
# ------------------------------------------------------------------

.PHONY: hold-report

# ------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------

# Each buffer is given to the stage whose checkpoint first holds it
HOLD_ODB    ?= $(DESIGN_DIR)/6_final.odb
HOLD_STAGES ?= cts_repair:$(DESIGN_DIR)/4_2_cts.odb cts_shift:$(DESIGN_DIR)/4_cts.odb \
               global_route:$(DESIGN_DIR)/5_grt.odb
HOLD_REPORT := $(REPORT_DIR)/hold_$(basename $(notdir $(HOLD_ODB))).txt

hold-report: $(HOLD_ODB) $(foreach entry,$(HOLD_STAGES),$(lastword $(subst :, ,$(entry))))
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@HOLD_ODB=$(HOLD_ODB) HOLD_STAGES="$(HOLD_STAGES)" HOLD_REPORT=$(HOLD_REPORT) \
	    $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/hold_buffers.tcl > $(LOG_DIR)/hold_report.log 2>&1 || \
	    { tail -20 $(LOG_DIR)/hold_report.log; exit 1; }
	@grep '^hold_buffers:' $(LOG_DIR)/hold_report.log
	@cat $(HOLD_REPORT)

# ------------------------------------------------------------------
# Crossings of column C
# ------------------------------------------------------------------

# Nets with pins on both sides of column C, by the gap, macro or end
# where their guides cross it, and the reset nets among them
CROSSING_ODB ?= $(DESIGN_DIR)/5_grt.odb

# Argument: database
define crossing_report_run
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@CROSSING_ODB=$(1) CROSSING_REPORT=$(REPORT_DIR)/crossing_$(basename $(notdir $(1))).txt \
	    $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/crossing_report.tcl > $(LOG_DIR)/crossing_report.log 2>&1 || \
	    { grep -v 'STA-1212\|STA-1111\|STA-1140' $(LOG_DIR)/crossing_report.log | tail -20; exit 1; }
	@cat $(REPORT_DIR)/crossing_$(basename $(notdir $(1))).txt
endef

.PHONY: crossing-report
crossing-report: $(CROSSING_ODB)
	$(call crossing_report_run,$<)

# ------------------------------------------------------------------
# Pass-through corridor
# ------------------------------------------------------------------

# Slew at every load of the rank-to-rank wires and their drivers, at SS
CORRIDOR_SPEF ?= $(DESIGN_DIR)/5_route.spef

.PHONY: corridor-report
corridor-report: $(DESIGN_DIR)/6_final.odb
	@mkdir -p $(LOG_DIR)
	@CORRIDOR_ODB=$< CORRIDOR_SPEF=$(CORRIDOR_SPEF) CORRIDOR_SDC=constraints/$(DESIGN).sdc \
	    $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/corridor_report.tcl > $(LOG_DIR)/corridor_report.log 2>&1 || \
	    { grep -v 'STA-1212\|STA-1111\|STA-1140' $(LOG_DIR)/corridor_report.log | tail -20; exit 1; }
	@grep '^corridor_report:' $(LOG_DIR)/corridor_report.log | tee $(REPORT_DIR)/corridor_report.txt

# ------------------------------------------------------------------
# Hold loss after global route
# ------------------------------------------------------------------

# Hold slack of every endpoint at global route, in the ECO's own view and
# in sign-off, one session for each view, corner and mode. The target reads
# a finished build and the parasitics of its sign-off run and builds
# neither, so that it can read a reference build in place.
HOLD_LOSS_DIR      ?= $(REPORT_DIR)/hold_loss
HOLD_LOSS_SIGNOFF  ?= $(BUILD_DIR)/signoff/$(DESIGN)/parasitics
HOLD_LOSS_JOBS     ?= 4
HOLD_LOSS_INPUTS   := $(DESIGN_DIR)/5_grt.odb $(DESIGN_DIR)/4_cts_SS.spef $(DESIGN_DIR)/4_cts_FF.spef \
                      $(DESIGN_DIR)/6_final.odb $(DESIGN_DIR)/5_route.spef \
                      $(foreach corner,SS TT FF,$(HOLD_LOSS_SIGNOFF)/$(corner).spef)
HOLD_LOSS_SESSIONS := $(foreach view,final grt cells eco,$(foreach corner,FF SS TT,$(foreach mode,func shift,$(view):$(corner):$(mode)))) \
                      $(foreach view,grt_stage eco_stage,$(foreach mode,func shift,$(view):SS-FF:$(mode)))
HOLD_LOSS_RUN      := RESULTS_DIR=$(DESIGN_DIR) HOLD_LOSS_DIR=$(HOLD_LOSS_DIR) HOLD_LOSS_SIGNOFF=$(HOLD_LOSS_SIGNOFF) \
                      SDC_FILE=constraints/$(DESIGN).sdc

.PHONY: hold-loss
hold-loss:
	@for path in $(HOLD_LOSS_INPUTS); do \
	    test -f $$path || { echo "hold-loss: FAIL, $$path is missing"; exit 1; }; done
	@mkdir -p $(HOLD_LOSS_DIR)
	@printf '%s\n' $(HOLD_LOSS_SESSIONS) | tr : ' ' | xargs -P $(HOLD_LOSS_JOBS) -L 1 sh -c \
	    '$(HOLD_LOSS_RUN) HOLD_LOSS_STEP=time HOLD_LOSS_VIEW=$$0 HOLD_LOSS_CORNER=$$1 SIGNOFF_MODE=$$2 \
	     $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/hold_loss.tcl > $(HOLD_LOSS_DIR)/$$0_$$1_$$2.log 2>&1 && \
	     grep "^hold_loss:" $(HOLD_LOSS_DIR)/$$0_$$1_$$2.log || \
	     { grep -v "STA-1212\|STA-1111\|STA-1140" $(HOLD_LOSS_DIR)/$$0_$$1_$$2.log | tail -10; exit 255; }'
	@$(HOLD_LOSS_RUN) HOLD_LOSS_STEP=report \
	    $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/hold_loss.tcl > $(HOLD_LOSS_DIR)/report.log 2>&1 || \
	    { tail -20 $(HOLD_LOSS_DIR)/report.log; exit 1; }
	@cat $(HOLD_LOSS_DIR)/hold_loss.txt
