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
# Pass-through corridor
# ------------------------------------------------------------------

# Slew at every load of the rank-to-rank wires and their drivers, at SS
.PHONY: corridor-report
corridor-report: $(DESIGN_DIR)/6_final.odb
	@mkdir -p $(LOG_DIR)
	@CORRIDOR_ODB=$< CORRIDOR_SPEF=$(DESIGN_DIR)/5_route.spef CORRIDOR_SDC=constraints/$(DESIGN).sdc \
	    $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/corridor_report.tcl > $(LOG_DIR)/corridor_report.log 2>&1 || \
	    { grep -v 'STA-1212\|STA-1111\|STA-1140' $(LOG_DIR)/corridor_report.log | tail -20; exit 1; }
	@grep '^corridor_report:' $(LOG_DIR)/corridor_report.log | tee $(REPORT_DIR)/corridor_report.txt
