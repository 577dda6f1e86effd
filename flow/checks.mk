# ------------------------------------------------------------------
# checks.mk    Verification, sign-off and CI targets
# ------------------------------------------------------------------

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT    := $(BUILD_DIR)/signoff
FINAL_NETLIST  ?= $(DESIGN_DIR)/views/$(DESIGN).v
EARLY_ODB      ?= $(DESIGN_DIR)/3_1_place_gp.odb

.PHONY: bench function early fourstate fourstate-netlist fourstate-final test-fourstate scanshift test-scanshift \
        own-faults ci signoff signoff-run own-signoff power-sources

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

# Testbench on the RTL, with the locked limits compared
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Testbench, coverage and mutants
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# No control output unknown after reset, on the RTL
fourstate:
	bash tests/fourstate/run.sh rtl

# The same on the synthesized netlist
fourstate-netlist: $(DESIGN_DIR)/1_synth.v
	bash tests/fourstate/run.sh netlist $<

# The same on the netlist of the final layout
fourstate-final: $(FINAL_NETLIST)
	bash tests/fourstate/run.sh netlist $<

# Scan shift through every chain of the final netlist
scanshift: $(FINAL_NETLIST)
	bash tests/scanshift/run.sh $<

# ------------------------------------------------------------------
# Own checks on planted faults
# ------------------------------------------------------------------

test-fourstate:
	bash tests/fourstate/run.sh cases

test-scanshift:
	bash tests/scanshift/run.sh selftest

own-faults: test-restricted-lib test-audit test-check-floorplan test-check-pins test-fourstate test-scanshift

# ------------------------------------------------------------------
# Constraints and taps on the placed design
# ------------------------------------------------------------------

early: $(EARLY_ODB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# ------------------------------------------------------------------
# CI
# ------------------------------------------------------------------

# Function, then the flow through global placement with the floorplan
# check, the early sign-off on that database, and the own checks' faults
ci: function fourstate ci-place early own-faults

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The bump feed points of the drop analysis follow the power grid. The
# committed file must equal the one that the grid of this build gives.
POWER_SOURCES := signoff/$(DESIGN).sources.toml

power-sources: $(DESIGN_DIR)/2_pdn.odb
	@mkdir -p $(REPORT_DIR)
	SOURCES_ODB=$< SOURCES_TOML=$(REPORT_DIR)/power_sources.toml \
	    $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl
	@cmp -s $(REPORT_DIR)/power_sources.toml $(POWER_SOURCES) || \
	    { echo "power-sources: $(POWER_SOURCES) differs from the grid of this build"; exit 1; }

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(DESIGN)

own-signoff: fourstate fourstate-netlist fourstate-final scanshift audit check-floorplan check-pins clock-report hold-report corridor-report \
             hold-loss spare-report test-spare-report

signoff: finish views power-sources signoff-run own-signoff
