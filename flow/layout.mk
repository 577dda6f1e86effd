# ------------------------------------------------------------------
# layout.mk    Floorplan, power grid and placement stages
# ------------------------------------------------------------------

LAYOUT_THREADS := 8
SDC_FILE       := constraints/$(DESIGN).sdc
CHECK_ODB      ?= $(DESIGN_DIR)/3_place.odb

LAYOUT_SETUP   := flow/openroad_setup.tcl $(LIB_DIR)/contents.sha256

.PHONY: floorplan pdn place-global spares place ci-place check-floorplan test-check-floorplan layout-images final-image \
        spare-report test-spare-report check-pins test-check-pins

# Runs one OpenROAD stage script, keeps its log and its time.
# Arguments: script, log name, environment
define openroad_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@start=$$(date +%s); \
	RESULTS_DIR=$(DESIGN_DIR) REPORTS_DIR=$(REPORT_DIR) $(3) \
	$(OPENROAD) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit $(1) > $(LOG_DIR)/$(2).log 2>&1 || \
	    { grep -v 'STA-1212\|STA-1111' $(LOG_DIR)/$(2).log | tail -30; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(REPORT_DIR)/layout_times.txt
endef

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

floorplan_INPUTS   := $(LAYOUT_SETUP) flow/floorplan.tcl flow/scan_swap.tcl flow/spare_plan.tcl $(DESIGN_DIR)/1_synth.v
floorplan_SETTINGS := $(LAYOUT_THREADS) | $(CORE_PERIOD_PS)
$(eval $(call stage,floorplan))

floorplan: $(DESIGN_DIR)/2_floorplan.odb

$(DESIGN_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.stamp
	$(call openroad_stage,flow/floorplan.tcl,2_floorplan,SYNTH_NETLIST=$(DESIGN_DIR)/1_synth.v)

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

pdn_INPUTS   := $(LAYOUT_SETUP) flow/pdn.tcl $(DESIGN_DIR)/2_floorplan.odb
pdn_SETTINGS := $(LAYOUT_THREADS) | $(CORE_PERIOD_PS)
$(eval $(call stage,pdn))

pdn: $(DESIGN_DIR)/2_pdn.odb

$(DESIGN_DIR)/2_pdn.odb: $(STAMP_DIR)/pdn.stamp
	$(call openroad_stage,flow/pdn.tcl,2_pdn,)

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

place_global_INPUTS   := $(LAYOUT_SETUP) flow/place.tcl $(SDC_FILE) $(DESIGN_DIR)/2_pdn.odb
place_global_SETTINGS := $(LAYOUT_THREADS) | $(CORE_PERIOD_PS)
$(eval $(call stage,place_global))

place-global: $(DESIGN_DIR)/3_1_place_gp.odb

$(DESIGN_DIR)/3_1_place_gp.odb: $(STAMP_DIR)/place_global.stamp
	$(call openroad_stage,flow/place.tcl,3_1_place_gp,PLACE_STEP=global SDC_FILE=$(SDC_FILE))

spares_INPUTS   := $(LAYOUT_SETUP) flow/spares.tcl flow/spare_plan.tcl $(DESIGN_DIR)/3_1_place_gp.odb
spares_SETTINGS := $(LAYOUT_THREADS) | $(CORE_PERIOD_PS)
$(eval $(call stage,spares))

spares: $(DESIGN_DIR)/3_2_spares.odb

$(DESIGN_DIR)/3_2_spares.odb: $(STAMP_DIR)/spares.stamp
	$(call openroad_stage,flow/spares.tcl,3_2_spares,)
	@grep '^spares:' $(LOG_DIR)/3_2_spares.log

place_INPUTS   := $(LAYOUT_SETUP) flow/place.tcl $(SDC_FILE) $(DESIGN_DIR)/3_2_spares.odb
place_SETTINGS := $(LAYOUT_THREADS) | $(CORE_PERIOD_PS)
$(eval $(call stage,place))

place: $(DESIGN_DIR)/3_place.odb

$(DESIGN_DIR)/3_place.odb: $(STAMP_DIR)/place.stamp
	$(call openroad_stage,flow/place.tcl,3_2_shift,PLACE_STEP=shift SDC_FILE=$(SDC_FILE))
	@grep '^place: shift' $(LOG_DIR)/3_2_shift.log
	$(call openroad_stage,flow/place.tcl,3_place,PLACE_STEP=detail SDC_FILE=$(SDC_FILE))
	@cat $(REPORT_DIR)/3_place_summary.txt

$(DESIGN_DIR)/3_place.def: $(DESIGN_DIR)/3_place.odb

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Holds a placed database to the floorplan and scan targets
define check_floorplan
	@mkdir -p $(LOG_DIR)
	CHECK_ODB=$(1) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    2>&1 | tee $(LOG_DIR)/check_floorplan.log; exit $${PIPESTATUS[0]}
endef

# CI: synthesis through global placement, then the floorplan targets
ci-place: $(DESIGN_DIR)/3_1_place_gp.odb
	$(call check_floorplan,$<)

check-floorplan: $(CHECK_ODB)
	$(call check_floorplan,$<)

# A copy of the global placement with one macro moved over placed cells,
# off its tracks and turned, which the check must reject
PLANTED_DIR := $(DESIGN_DIR)/tests/check_floorplan

test-check-floorplan: $(DESIGN_DIR)/3_1_place_gp.odb
	@mkdir -p $(PLANTED_DIR) $(LOG_DIR)
	@PLANT_FROM=$< PLANT_TO=$(PLANTED_DIR)/planted.odb \
	    $(OPENROAD) -no_init -no_splash -exit tests/cases/check_floorplan/plant_bad_macro.tcl \
	    > $(LOG_DIR)/test_check_floorplan_plant.log 2>&1 || { tail -20 $(LOG_DIR)/test_check_floorplan_plant.log; exit 1; }
	@if CHECK_ODB=$(PLANTED_DIR)/planted.odb FLOORPLAN_ODB=$(DESIGN_DIR)/2_floorplan.odb \
	        $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	        > $(LOG_DIR)/test_check_floorplan.log 2>&1; then \
	    cat $(LOG_DIR)/test_check_floorplan.log; \
	    echo "test-check-floorplan: FAIL, the planted placement passed"; exit 1; fi
	@grep "FAIL" $(LOG_DIR)/test_check_floorplan.log || \
	    { tail -5 $(LOG_DIR)/test_check_floorplan.log; echo "test-check-floorplan: FAIL, the check stopped without a verdict"; exit 1; }
	@echo "test-check-floorplan: PASS, the planted placement was rejected"

# ------------------------------------------------------------------
# Pins and outline
# ------------------------------------------------------------------

# Every pin at its release 1.2 place and layer, and the same die area
PIN_LIST  := tests/cases/pins/release_1_2_pins.txt
CHECK_DEF ?= $(DESIGN_DIR)/6_final.def

check-pins: $(CHECK_DEF)
	@mkdir -p $(LOG_DIR)
	$(TCLSH) scripts/pin_list.tcl check $< $(PIN_LIST) 2>&1 | tee $(LOG_DIR)/check_pins.log; exit $${PIPESTATUS[0]}

# The test reads the DEF of the global placement, which CI builds. Pins
# and die area are set at the floorplan and never change after it.
PINS_TEST_DEF    ?= $(DESIGN_DIR)/3_1_place_gp.def
PINS_PLANTED_DIR := $(DESIGN_DIR)/tests/check_pins

$(DESIGN_DIR)/3_1_place_gp.def: $(DESIGN_DIR)/3_1_place_gp.odb
	@mkdir -p $(LOG_DIR)
	@DEF_ODB=$< DEF_OUT=$@ $(OPENROAD) -no_init -no_splash -exit tests/cases/check_pins/write_def.tcl \
	    > $(LOG_DIR)/3_1_place_gp_def.log 2>&1 || { tail -20 $(LOG_DIR)/3_1_place_gp_def.log; exit 1; }

# The layout's own DEF must pass, and copies with ahb_hsel moved, bus bit 5
# on M4 instead of M6 and the die one row taller must each fail on it
test-check-pins: $(PINS_TEST_DEF)
	@mkdir -p $(PINS_PLANTED_DIR) $(LOG_DIR)
	@$(TCLSH) scripts/pin_list.tcl check $< $(PIN_LIST) > $(LOG_DIR)/test_check_pins_own.log 2>&1 || \
	    { cat $(LOG_DIR)/test_check_pins_own.log; echo "test-check-pins: FAIL, the layout's own DEF was rejected"; exit 1; }
	@$(TCLSH) tests/cases/check_pins/plant_pins.tcl $< $(PINS_PLANTED_DIR)/moved.def $(PINS_PLANTED_DIR)/layer.def \
	    $(PINS_PLANTED_DIR)/outline.def > $(LOG_DIR)/test_check_pins_plant.log 2>&1 || \
	    { tail -20 $(LOG_DIR)/test_check_pins_plant.log; exit 1; }
	@for case in moved:'DIFF  ahb_hsel at' layer:'DIFF  bus_in_data\[5\] layer M4, list M6' outline:'FAIL  outline'; do \
	    name=$${case%%:*}; verdict=$${case#*:}; log=$(LOG_DIR)/test_check_pins_$$name.log; \
	    if $(TCLSH) scripts/pin_list.tcl check $(PINS_PLANTED_DIR)/$$name.def $(PIN_LIST) > $$log 2>&1; then \
	        cat $$log; echo "test-check-pins: FAIL, the $$name copy passed"; exit 1; fi; \
	    grep -q "$$verdict" $$log || \
	        { tail -5 $$log; echo "test-check-pins: FAIL, the $$name copy was not rejected as such"; exit 1; }; \
	done
	@echo "test-check-pins: PASS, the own DEF passed, the moved pin, the changed layer and the taller die were rejected"

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Islands, their contents and the largest distance to one
SPARE_ODB ?= $(DESIGN_DIR)/6_final.odb

define spare_report
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	SPARE_ODB=$(1) $(OPENROAD) -no_init -no_splash -exit scripts/spare_report.tcl \
	    2>&1 | tee $(LOG_DIR)/spare_report.log; status=$${PIPESTATUS[0]}; \
	grep '^spare_report:' $(LOG_DIR)/spare_report.log > $(REPORT_DIR)/spare_report.txt; exit $$status
endef

spare-report: $(SPARE_ODB)
	$(call spare_report,$<)

# Copies of the placed database that the report must reject: one without
# island i07, one with a used spare's input open and another's output on
# a driven net, and one with a revision tie moved off its island and
# another removed
SPARE_PLANTED_DIR := $(DESIGN_DIR)/tests/spare_report

test-spare-report: $(DESIGN_DIR)/3_place.odb
	@mkdir -p $(SPARE_PLANTED_DIR) $(LOG_DIR)
	@PLANT_FROM=$< PLANT_TO=$(SPARE_PLANTED_DIR)/planted.odb \
	    $(OPENROAD) -no_init -no_splash -exit tests/cases/spare_report/plant_missing_island.tcl \
	    > $(LOG_DIR)/test_spare_report_plant.log 2>&1 || { tail -20 $(LOG_DIR)/test_spare_report_plant.log; exit 1; }
	@if SPARE_ODB=$(SPARE_PLANTED_DIR)/planted.odb $(OPENROAD) -no_init -no_splash -exit scripts/spare_report.tcl \
	        > $(LOG_DIR)/test_spare_report.log 2>&1; then \
	    cat $(LOG_DIR)/test_spare_report.log; \
	    echo "test-spare-report: FAIL, the planted placement passed"; exit 1; fi
	@grep "FAIL  islands" $(LOG_DIR)/test_spare_report.log || \
	    { tail -5 $(LOG_DIR)/test_spare_report.log; echo "test-spare-report: FAIL, the check stopped without a verdict"; exit 1; }
	@echo "test-spare-report: PASS, the placement without island i07 was rejected"
	@PLANT_FROM=$< PLANT_TO=$(SPARE_PLANTED_DIR)/faulty_use.odb \
	    $(OPENROAD) -no_init -no_splash -exit tests/cases/spare_report/plant_faulty_use.tcl \
	    > $(LOG_DIR)/test_spare_report_use_plant.log 2>&1 || { tail -20 $(LOG_DIR)/test_spare_report_use_plant.log; exit 1; }
	@if SPARE_ODB=$(SPARE_PLANTED_DIR)/faulty_use.odb $(OPENROAD) -no_init -no_splash -exit scripts/spare_report.tcl \
	        > $(LOG_DIR)/test_spare_report_use.log 2>&1; then \
	    cat $(LOG_DIR)/test_spare_report_use.log; \
	    echo "test-spare-report: FAIL, the faulty use passed"; exit 1; fi
	@grep "FAIL  used" $(LOG_DIR)/test_spare_report_use.log | grep "spare_i07_xnor2_1 A open" | grep -q "spare_i07_nand2_1 Y on a net of 2 drivers" && \
	    grep -q "PASS  islands" $(LOG_DIR)/test_spare_report_use.log || \
	    { grep "^spare_report: [PF]" $(LOG_DIR)/test_spare_report_use.log; echo "test-spare-report: FAIL, the faulty use was not rejected as such"; exit 1; }
	@echo "test-spare-report: PASS, the open input and the second driver were rejected, the used spares counted as present"
	@PLANT_FROM=$< PLANT_TO=$(SPARE_PLANTED_DIR)/revision.odb \
	    $(OPENROAD) -no_init -no_splash -exit tests/cases/spare_report/plant_revision.tcl \
	    > $(LOG_DIR)/test_spare_report_revision_plant.log 2>&1 || { tail -20 $(LOG_DIR)/test_spare_report_revision_plant.log; exit 1; }
	@if SPARE_ODB=$(SPARE_PLANTED_DIR)/revision.odb $(OPENROAD) -no_init -no_splash -exit scripts/spare_report.tcl \
	        > $(LOG_DIR)/test_spare_report_revision.log 2>&1; then \
	    cat $(LOG_DIR)/test_spare_report_revision.log; \
	    echo "test-spare-report: FAIL, the displaced revision ties passed"; exit 1; fi
	@grep "FAIL  revision" $(LOG_DIR)/test_spare_report_revision.log | grep "um from" | grep -q "7 of 8 found" && \
	    grep -q "PASS  islands" $(LOG_DIR)/test_spare_report_revision.log && grep -q "PASS  used" $(LOG_DIR)/test_spare_report_revision.log || \
	    { grep "^spare_report: [PF]" $(LOG_DIR)/test_spare_report_revision.log; echo "test-spare-report: FAIL, the displaced revision ties were not rejected as such"; exit 1; }
	@echo "test-spare-report: PASS, the revision tie 12 um off its island and the missing one were rejected, no spare counted as used"

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

layout-images: $(DESIGN_DIR)/2_pdn.odb $(DESIGN_DIR)/3_place.odb
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@for stage in 2_pdn 3_place; do \
	    QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(DESIGN_DIR)/$$stage.odb IMAGE_DIR=$(REPORT_DIR) IMAGE_NAME=$$stage \
	    timeout 300 $(OPENROAD) -gui -no_init -no_splash flow/layout_images.tcl > $(LOG_DIR)/layout_images_$$stage.log 2>&1 || \
	        { tail -5 $(LOG_DIR)/layout_images_$$stage.log; exit 1; }; done
	@ls $(REPORT_DIR)/*.png

# The routed layout and its small copy for the README. The viewer exits with 0
# even after an error, so the pictures are drawn afresh under reports and
# copied to doc/img only when both exist.
final-image: $(DESIGN_DIR)/6_final.gds
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@rm -f $(REPORT_DIR)/layout_final.png $(REPORT_DIR)/layout_final_small.png
	@QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(DESIGN_DIR)/6_final.odb IMAGE_DIR=$(REPORT_DIR) IMAGE_NAME=layout_final \
	    IMAGE_KIND=routed timeout 300 $(OPENROAD) -gui -no_init -no_splash -no_settings flow/layout_images.tcl \
	    > $(LOG_DIR)/layout_images_6_final.log 2>&1 || { tail -5 $(LOG_DIR)/layout_images_6_final.log; exit 1; }
	@cp $(REPORT_DIR)/layout_final.png $(REPORT_DIR)/layout_final_small.png doc/img/ || \
	    { tail -5 $(LOG_DIR)/layout_images_6_final.log; exit 1; }
	@ls doc/img/layout_final.png doc/img/layout_final_small.png
