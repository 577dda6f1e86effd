# ------------------------------------------------------------------
# backend.mk    Scan, clock tree, routing, GDS and hand-off views
# ------------------------------------------------------------------

BACKEND_THREADS := 8
BACKEND_SDC     := constraints/$(DESIGN).sdc
BACKEND_SETUP   := flow/openroad_setup.tcl flow/stage_procs.tcl $(LIB_DIR)/contents.sha256
VIEWS_DIR       := $(DESIGN_DIR)/views
PYTHON_EXE      ?= python3

export PYTHON_EXE

.PHONY: scan cts global-route decap route repair finish views clock-report test-clock-report

# Runs one OpenROAD stage script, keeps its log and its time.
# Arguments: script, log name, environment, extra openroad options
define backend_run
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@start=$$(date +%s); \
	RESULTS_DIR=$(DESIGN_DIR) REPORTS_DIR=$(REPORT_DIR) SDC_FILE=$(BACKEND_SDC) $(3) \
	$(OPENROAD) $(4) -threads $(BACKEND_THREADS) -no_init -no_splash -exit $(1) > $(LOG_DIR)/$(2).log 2>&1 || \
	    { grep -v 'STA-1212\|STA-1111\|STA-1140' $(LOG_DIR)/$(2).log | tail -30; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(REPORT_DIR)/backend_times.txt
endef

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

scan_INPUTS   := $(BACKEND_SETUP) flow/scan_stitch.tcl $(BACKEND_SDC) $(DESIGN_DIR)/3_place.odb
scan_SETTINGS := $(BACKEND_THREADS) | $(CORE_PERIOD_PS)
$(eval $(call stage,scan))

scan: $(DESIGN_DIR)/3_scan.odb

$(DESIGN_DIR)/3_scan.odb: $(STAMP_DIR)/scan.stamp
	$(call backend_run,flow/scan_stitch.tcl,3_scan,)
	@grep '^scan_stitch:' $(LOG_DIR)/3_scan.log

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

cts_tree_INPUTS   := $(BACKEND_SETUP) flow/cts.tcl flow/scan_order.tcl $(BACKEND_SDC) $(DESIGN_DIR)/3_scan.odb
cts_tree_SETTINGS := $(BACKEND_THREADS) | $(CORE_PERIOD_PS)
$(eval $(call stage,cts_tree))

$(DESIGN_DIR)/4_1_cts.odb: $(STAMP_DIR)/cts_tree.stamp
	$(call backend_run,flow/cts.tcl,4_1_cts,CTS_STEP=tree)
	@grep '^cts:' $(LOG_DIR)/4_1_cts.log

cts_INPUTS   := $(BACKEND_SETUP) flow/cts.tcl $(BACKEND_SDC) $(DESIGN_DIR)/4_1_cts.odb
cts_SETTINGS := $(BACKEND_THREADS) | $(CORE_PERIOD_PS)
$(eval $(call stage,cts))

$(DESIGN_DIR)/4_2_cts.odb: $(STAMP_DIR)/cts.stamp
	$(call backend_run,flow/cts.tcl,4_2_cts,CTS_STEP=repair)
	@grep '^cts:' $(LOG_DIR)/4_2_cts.log

cts_shift_INPUTS   := $(BACKEND_SETUP) flow/cts.tcl $(BACKEND_SDC) $(DESIGN_DIR)/4_2_cts.odb
cts_shift_SETTINGS := $(BACKEND_THREADS) | $(CORE_PERIOD_PS)
$(eval $(call stage,cts_shift))

cts: $(DESIGN_DIR)/4_cts.odb

$(DESIGN_DIR)/4_cts.odb: $(STAMP_DIR)/cts_shift.stamp
	$(call backend_run,flow/cts.tcl,4_cts,CTS_STEP=shift)
	@grep '^cts:' $(LOG_DIR)/4_cts.log

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

grt_INPUTS   := $(BACKEND_SETUP) flow/route.tcl $(BACKEND_SDC) $(DESIGN_DIR)/4_cts.odb
grt_SETTINGS := $(BACKEND_THREADS) | $(CORE_PERIOD_PS)
$(eval $(call stage,grt))

global-route: $(DESIGN_DIR)/5_grt.odb

# The congestion picture is drawn by the viewer from the routing guides in
# the database, in an offscreen session of its own.
$(DESIGN_DIR)/5_grt.odb: $(STAMP_DIR)/grt.stamp
	$(call backend_run,flow/route.tcl,5_grt,ROUTE_STEP=global)
	@grep '^route:' $(LOG_DIR)/5_grt.log
	@sed -n '/Final congestion report/,/Total wirelength/p' $(LOG_DIR)/5_grt.log | tail -14
	$(call crossing_report_run,$@)
	@RESULTS_DIR=$(DESIGN_DIR) REPORTS_DIR=$(REPORT_DIR) ROUTE_STEP=picture QT_QPA_PLATFORM=offscreen \
	    timeout 600 $(OPENROAD) -gui -no_init -no_splash flow/route.tcl > $(LOG_DIR)/5_grt_picture.log 2>&1 || \
	    { tail -5 $(LOG_DIR)/5_grt_picture.log; exit 1; }
	@ls $(REPORT_DIR)/5_grt_congestion.png

# Decap carries M1 shapes, so it goes in before detailed routing. The
# guides of global routing stay in the database.
decap_INPUTS   := $(BACKEND_SETUP) flow/decap.tcl $(DESIGN_DIR)/5_grt.odb
decap_SETTINGS := $(BACKEND_THREADS) | $(CORE_PERIOD_PS)
$(eval $(call stage,decap))

decap: $(DESIGN_DIR)/5_decap.odb

$(DESIGN_DIR)/5_decap.odb: $(STAMP_DIR)/decap.stamp
	$(call backend_run,flow/decap.tcl,5_decap,)
	@grep '^decap:' $(LOG_DIR)/5_decap.log

route_INPUTS   := $(BACKEND_SETUP) flow/route.tcl $(BACKEND_SDC) $(DESIGN_DIR)/5_decap.odb
route_SETTINGS := $(BACKEND_THREADS) | $(CORE_PERIOD_PS)
$(eval $(call stage,route))

route: $(DESIGN_DIR)/5_route.odb

$(DESIGN_DIR)/5_route.odb: $(STAMP_DIR)/route.stamp
	$(call backend_run,flow/route.tcl,5_route,ROUTE_STEP=detail)

# ------------------------------------------------------------------
# Repair on the routed layout
# ------------------------------------------------------------------

eco_INPUTS   := $(BACKEND_SETUP) flow/eco.tcl $(BACKEND_SDC) $(DESIGN_DIR)/5_route.odb
eco_SETTINGS := $(BACKEND_THREADS) | $(CORE_PERIOD_PS)
$(eval $(call stage,eco))

repair: $(DESIGN_DIR)/5_eco.odb

$(DESIGN_DIR)/5_eco.odb: $(STAMP_DIR)/eco.stamp
	$(call backend_run,flow/eco.tcl,5_eco_extract,ECO_STEP=extract SIGNOFF_MODE=func)
	$(call backend_run,flow/eco.tcl,5_eco_func,ECO_STEP=func SIGNOFF_MODE=func)
	$(call backend_run,flow/eco.tcl,5_eco_shift,ECO_STEP=shift SIGNOFF_MODE=shift)
	$(call backend_run,flow/eco.tcl,5_eco,ECO_STEP=check SIGNOFF_MODE=func)
	@grep -h '^eco:' $(LOG_DIR)/5_eco_func.log $(LOG_DIR)/5_eco_shift.log $(LOG_DIR)/5_eco.log

# Extracted RC of the corridor wires, from the routed parasitics
.PHONY: corridor-rc
corridor-rc: $(DESIGN_DIR)/6_final.def
	python3 scripts/corridor_rc.py $(DESIGN_DIR)/5_route.spef $<

# ------------------------------------------------------------------
# Fill, checks and GDS
# ------------------------------------------------------------------

finish_INPUTS   := $(BACKEND_SETUP) flow/finish.tcl flow/stream_gds.py $(DESIGN_DIR)/5_eco.odb
finish_SETTINGS := $(BACKEND_THREADS) | $(CORE_PERIOD_PS) | $(PYTHON_EXE)
$(eval $(call stage,finish))

finish: $(DESIGN_DIR)/6_final.gds

$(DESIGN_DIR)/6_final.gds: $(STAMP_DIR)/finish.stamp
	$(call backend_run,flow/finish.tcl,6_final,)
	@grep '^finish:\|^stream_gds:' $(LOG_DIR)/6_final.log

$(DESIGN_DIR)/6_final.odb $(DESIGN_DIR)/6_final.def: $(DESIGN_DIR)/6_final.gds

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The model session of a corner writes its SPEF, its late and early Liberty
# models and, at TT, the netlist and abstract. A mode session of that corner
# reads the SPEF back, reports timing and, at SS, writes the SDC of its mode.
VIEWS_THREADS := $(NUM_THREADS)
VIEW_SESSIONS := SS:model TT:model FF:model SS:func TT:func FF:func SS:shift TT:shift FF:shift

views_INPUTS   := flow/views.tcl $(LIB_DIR)/contents.sha256 $(BACKEND_SDC) $(DESIGN_DIR)/6_final.gds
views_SETTINGS := $(VIEWS_THREADS) | $(VIEW_SESSIONS)
$(eval $(call stage,views))

views: $(VIEWS_DIR)/contents.txt

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_DIR)/contents.txt

$(VIEWS_DIR)/contents.txt: $(STAMP_DIR)/views.stamp
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR) $(REPORT_DIR)
	@for session in $(VIEW_SESSIONS); do \
	    corner=$${session%%:*}; kind=$${session##*:}; log=$(LOG_DIR)/views_$${corner}_$$kind.log; \
	    start=$$(date +%s); \
	    RESULTS_DIR=$(DESIGN_DIR) REPORTS_DIR=$(REPORT_DIR) SDC_FILE=$(BACKEND_SDC) VIEWS_DIR=$(VIEWS_DIR) \
	    VIEW_CORNER=$$corner VIEW_SESSION=$$kind \
	    $(OPENROAD) -threads $(VIEWS_THREADS) -no_init -no_splash -exit flow/views.tcl > $$log 2>&1 || \
	        { grep -v 'STA-1212\|STA-1111\|STA-1140' $$log | tail -30; exit 1; }; \
	    grep '^views:' $$log; \
	    echo "views_$${corner}_$$kind: $$(( $$(date +%s) - start )) s" | tee -a $(REPORT_DIR)/backend_times.txt; \
	done
	cp $(DESIGN_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cd $(VIEWS_DIR) && ls -l $(DESIGN)* | awk '{print $$5, $$NF}' > contents.txt
	@cat $@

# Every view is read back once and held to the final database: the LEF to
# the final DEF, the late and early Liberty models of each corner to flat
# timing of a sample of ports at that corner, and the written SDC to the
# flow's SDC at SS. The timer sessions run on one thread each, as many at a
# time as there are threads.
CHECK_VIEWS_DIR   := $(DESIGN_DIR)/check_views
CHECK_VIEWS_STEPS := $(foreach corner,SS TT FF,flat_$(corner) model_$(corner)) \
                     $(foreach mode,func shift,$(foreach source,flow written handoff,sdc_$(mode)_$(source)))
VIEWS_CHECKED     ?= $(VIEWS_DIR)
VIEWS_FIGURES     ?= $(CHECK_VIEWS_DIR)

.PHONY: check-views check-views-figures test-check-views

check-views: $(VIEWS_DIR)/contents.txt
	@rm -rf $(CHECK_VIEWS_DIR)
	@mkdir -p $(CHECK_VIEWS_DIR) $(REPORT_DIR)
	@$(MAKE) --no-print-directory -j $(VIEWS_THREADS) check-views-figures
	@$(PYTHON_EXE) scripts/check_views.py --views $(VIEWS_DIR) --figures $(CHECK_VIEWS_DIR) \
	    --def $(DESIGN_DIR)/6_final.def --report $(REPORT_DIR)/check_views.txt

check-views-figures: $(addprefix $(VIEWS_FIGURES)/,$(addsuffix .tsv,$(CHECK_VIEWS_STEPS)))

# The flat session of a corner writes the wrapper that its model session reads
$(foreach corner,SS TT FF,$(eval $(VIEWS_FIGURES)/model_$(corner).tsv: $(VIEWS_FIGURES)/flat_$(corner).tsv))

$(VIEWS_FIGURES)/%.tsv:
	@CHECK_VIEWS_STEP=$* CHECK_VIEWS_FIGURES=$(VIEWS_FIGURES) VIEWS_DIR=$(VIEWS_CHECKED) RESULTS_DIR=$(DESIGN_DIR) \
	    SDC_FILE=$(BACKEND_SDC) $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/check_views.tcl \
	    > $(VIEWS_FIGURES)/$*.log 2>&1 || { grep -v 'STA-1212\|STA-1111\|STA-1140' $(VIEWS_FIGURES)/$*.log | tail -20; exit 1; }
	@grep '^check_views:' $(VIEWS_FIGURES)/$*.log

# Each comparison must fail on a view with one planted fault, and on that
# view alone. The planted views are links to the built ones with one file
# replaced, and only the figures that read the replaced file are taken again.
VIEWS_CASE     := tests/cases/views
VIEWS_CASE_DIR := $(DESIGN_DIR)/tests/views
VIEWS_CASES    := lef liberty early arcs sdc cells

test-check-views: check-views
	@rm -rf $(VIEWS_CASE_DIR)
	@for case in $(VIEWS_CASES); do \
	    views=$(VIEWS_CASE_DIR)/$$case/views; figures=$(VIEWS_CASE_DIR)/$$case/figures; \
	    report=$(VIEWS_CASE_DIR)/$$case/report.txt; \
	    mkdir -p $$views $$figures; \
	    ln -s $(abspath $(VIEWS_DIR))/$(DESIGN)* $$views/; \
	    cp $(CHECK_VIEWS_DIR)/*.tsv $(CHECK_VIEWS_DIR)/*.v $$figures/; \
	    $(TCLSH) $(VIEWS_CASE)/plant_$$case.tcl $(VIEWS_DIR) $$views || exit 1; \
	    case $$case in liberty|early|arcs) redo="model_SS";; sdc) redo="sdc_func_written sdc_func_handoff";; *) redo="";; esac; \
	    if [ -n "$$redo" ]; then \
	        for step in $$redo; do rm $$figures/$$step.tsv; done; \
	        $(MAKE) --no-print-directory -j $(VIEWS_THREADS) check-views-figures VIEWS_FIGURES=$$figures VIEWS_CHECKED=$$views || exit 1; \
	    fi; \
	    if $(PYTHON_EXE) scripts/check_views.py --views $$views --figures $$figures \
	            --def $(DESIGN_DIR)/6_final.def --report $$report > /dev/null; then \
	        echo "test-check-views: FAIL, the planted $$case view passed"; exit 1; fi; \
	    grep '^FAIL' $$report; \
	    if grep '^FAIL' $$report | grep -qv "^FAIL $$case:"; then \
	        echo "test-check-views: FAIL, the planted $$case view failed another comparison too"; exit 1; fi; \
	done
	@echo "test-check-views: PASS, each planted view failed its own comparison and no other"

# The planted views need the final database, so they run with sign-off
own-signoff: test-check-views

# ------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------

# Skew, insertion delay and tree slew at every corner in both modes. It
# fails where a clock-tree pin is over the SDC's clock-path slew limit.
CLOCK_ODB     ?= $(DESIGN_DIR)/6_final.odb
CLOCK_CORNERS := SS TT FF
CLOCK_MODES   := func shift

# One report a mode and corner. Arguments: database, SDC files, name
define clock_report_run
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@status=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    name=clock_$(3)_$${mode}_$$corner; \
	    CLOCK_ODB=$(1) CLOCK_SDC="$(2)" CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_REPORT=$(REPORT_DIR)/$$name.txt \
	    $(OPENROAD) -threads $(BACKEND_THREADS) -no_init -no_splash -exit scripts/clock_report.tcl \
	        > $(LOG_DIR)/$$name.log 2>&1 || status=1; \
	    grep -q '^clock_report:' $(REPORT_DIR)/$$name.txt 2>/dev/null || \
	        { grep -v 'STA-1212\|STA-1111\|STA-1140' $(LOG_DIR)/$$name.log | tail -10; status=1; }; \
	    cat $(REPORT_DIR)/$$name.txt 2>/dev/null; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "clock-report: FAIL"; exit 1; fi; echo "clock-report: PASS"
endef

clock-report: $(CLOCK_ODB)
	$(call clock_report_run,$(CLOCK_ODB),$(BACKEND_SDC),$(basename $(notdir $(CLOCK_ODB))))

# The tree of 4_cts.odb with the buffer of its widest clock net swapped
# for BUFx2, and an SDC that adds a clock-path slew limit of 150 ps. The
# report must fail on it and pass on the tree as built.
CLOCK_CASE     := tests/cases/clock_report
CLOCK_CASE_DIR := $(DESIGN_DIR)/tests/clock_report
CLOCK_CASE_SDC := $(BACKEND_SDC) $(CLOCK_CASE)/clock_slew_limit.sdc

test-clock-report: CLOCK_MODES   := func
test-clock-report: CLOCK_CORNERS := SS
test-clock-report: $(DESIGN_DIR)/4_cts.odb
	@mkdir -p $(CLOCK_CASE_DIR) $(LOG_DIR)
	@PLANT_FROM=$< PLANT_TO=$(CLOCK_CASE_DIR)/planted.odb \
	    $(OPENROAD) -no_init -no_splash -exit $(CLOCK_CASE)/plant_weak_trunk.tcl \
	    > $(LOG_DIR)/test_clock_report_plant.log 2>&1 || { tail -20 $(LOG_DIR)/test_clock_report_plant.log; exit 1; }
	@grep '^plant_weak_trunk:' $(LOG_DIR)/test_clock_report_plant.log
	@$(MAKE) --no-print-directory test-clock-report-clean > $(LOG_DIR)/test_clock_report_clean.log 2>&1 || \
	    { cat $(LOG_DIR)/test_clock_report_clean.log; echo "test-clock-report: FAIL, the tree as built failed"; exit 1; }
	@if $(MAKE) --no-print-directory test-clock-report-planted > $(LOG_DIR)/test_clock_report_planted.log 2>&1; then \
	    cat $(LOG_DIR)/test_clock_report_planted.log; \
	    echo "test-clock-report: FAIL, the planted weak buffer passed"; exit 1; fi
	@grep -A3 "FAIL clock-path slew" $(LOG_DIR)/test_clock_report_planted.log
	@echo "test-clock-report: PASS, the planted weak buffer was reported and the tree as built passed"

.PHONY: test-clock-report-clean test-clock-report-planted
test-clock-report-clean test-clock-report-planted: CLOCK_MODES   := func
test-clock-report-clean test-clock-report-planted: CLOCK_CORNERS := SS

test-clock-report-clean:
	$(call clock_report_run,$(DESIGN_DIR)/4_cts.odb,$(CLOCK_CASE_SDC),test_clean)

test-clock-report-planted:
	$(call clock_report_run,$(CLOCK_CASE_DIR)/planted.odb,$(CLOCK_CASE_SDC),test_planted)
