# ------------------------------------------------------------------
# reports.mk    Reports on the built databases
# ------------------------------------------------------------------

.PHONY: hold-report path-classes test-path-classes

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

# ------------------------------------------------------------------
# Setup slack by path class
# ------------------------------------------------------------------

# Worst placed setup slack and negative endpoints of each path class, one
# session a mode. A trial of a faster grade sets CORE_PERIOD_PS as its
# build did, and may point PATH_CLASS_ODB at that build.
PATH_CLASS_ODB        ?= $(DESIGN_DIR)/3_place.odb
PATH_CLASS_MODES      ?= func shift
PATH_CLASS_REPORT     ?= $(REPORT_DIR)/path_classes
PATH_CLASS_LOOP_UNITS ?= u_engine u_stats
PATH_CLASS_SPLITTER   ?= u_splitter
PATH_CLASS_RUN         = PATH_CLASS_ODB=$(PATH_CLASS_ODB) PATH_CLASS_LOOP_UNITS="$(PATH_CLASS_LOOP_UNITS)" \
                         $(OPENROAD) -threads $(NUM_THREADS) -no_init -no_splash -exit scripts/path_classes.tcl

path-classes: $(PATH_CLASS_ODB)
	@mkdir -p $(LOG_DIR) $(dir $(PATH_CLASS_REPORT))
	@for mode in $(PATH_CLASS_MODES); do \
	    SIGNOFF_MODE=$$mode SDC_FILE=constraints/$(DESIGN).sdc PATH_CLASS_REPORT=$(PATH_CLASS_REPORT) \
	    PATH_CLASS_SPLITTER=$(PATH_CLASS_SPLITTER) $(PATH_CLASS_RUN) > $(LOG_DIR)/path_classes_$$mode.log 2>&1 || \
	        { grep -v 'STA-1212\|STA-1111\|STA-1140' $(LOG_DIR)/path_classes_$$mode.log | tail -20; exit 1; }; \
	    grep '^path_classes:\|^class ' $(LOG_DIR)/path_classes_$$mode.log; done

# The report must stop on a splitter name that matches nothing and on an
# SDC that names a port that does not exist
PATH_CLASS_PLANTED := $(DESIGN_DIR)/tests/path_classes

test-path-classes: $(PATH_CLASS_ODB)
	@mkdir -p $(PATH_CLASS_PLANTED) $(LOG_DIR)
	@cat constraints/$(DESIGN).sdc tests/cases/path_classes/unmatched_port.sdc > $(PATH_CLASS_PLANTED)/unmatched_port.sdc
	@if SIGNOFF_MODE=func SDC_FILE=constraints/$(DESIGN).sdc PATH_CLASS_REPORT=$(PATH_CLASS_PLANTED)/no_splitter \
	        PATH_CLASS_SPLITTER=u_no_splitter $(PATH_CLASS_RUN) > $(LOG_DIR)/test_path_classes_splitter.log 2>&1; then \
	    echo "test-path-classes: FAIL, a splitter that matches nothing passed"; exit 1; fi
	@grep -q "no endpoint in class splitter" $(LOG_DIR)/test_path_classes_splitter.log || \
	    { tail -5 $(LOG_DIR)/test_path_classes_splitter.log; echo "test-path-classes: FAIL, the empty splitter class was not named"; exit 1; }
	@if SIGNOFF_MODE=func SDC_FILE=$(PATH_CLASS_PLANTED)/unmatched_port.sdc PATH_CLASS_REPORT=$(PATH_CLASS_PLANTED)/unmatched_port \
	        PATH_CLASS_SPLITTER=$(PATH_CLASS_SPLITTER) $(PATH_CLASS_RUN) > $(LOG_DIR)/test_path_classes_sdc.log 2>&1; then \
	    echo "test-path-classes: FAIL, an SDC with a warning passed"; exit 1; fi
	@grep -q "the SDC raised warnings" $(LOG_DIR)/test_path_classes_sdc.log || \
	    { tail -5 $(LOG_DIR)/test_path_classes_sdc.log; echo "test-path-classes: FAIL, the SDC warning was not named"; exit 1; }
	@echo "test-path-classes: PASS, the empty splitter class and the SDC warning stopped the report"
