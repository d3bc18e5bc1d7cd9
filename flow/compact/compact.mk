# The compact derivative of the low-power implementation: lp's RTL laid out again on all layers at
# 115 MHz in an outline at least 20% smaller at each level, in build/compact. Its RTL and testbench
# are lp's copy (build/lp/src), synthesized with lp's settings. The stages run from a folder of
# their own (build/compact/flow), which holds revision A's scripts, the grade's and lp's stages as
# lp's folder has them, and the compact derivative's own scripts and settings (flow/compact/) over
# them. Revisions A and B, the grade and lp stay as they are.

COMPACT := build/compact
COMPACT_RUN := $(COMPACT)/flow
COMPACT_OWN := $(sort $(wildcard flow/compact/*.tcl))
comma := ,

# The script that a compact stage runs: its own, else lp's, else the grade's that lp runs, else
# revision A's
compact_script = $(firstword $(wildcard flow/compact/$(1)) $(wildcard flow/lp/$(1)) $(filter %/$(1),$(LP_GRADE_STAGES)) flow/$(1))

.PHONY: compact-run-folder
compact-run-folder:
	@mkdir -p $(COMPACT_RUN) $(COMPACT)/tools/hooks
	@for file in flow/*.tcl $(LP_GRADE_STAGES) $(LP_OWN) $(COMPACT_OWN); do \
	    cmp -s $$file $(COMPACT_RUN)/$$(basename $$file) || cp $$file $(COMPACT_RUN)/; \
	done
	@for file in tools/hooks/*; do \
	    cmp -s $$file $(COMPACT)/tools/hooks/$$(basename $$file) || cp $$file $(COMPACT)/tools/hooks/; \
	done

COMPACT_QUAD_VIEWS := $(subst build/pdc_quad/,$(COMPACT)/pdc_quad/,$(QUAD_VIEWS))
pdc_quad_COMPACT_VIEWS :=
pdc_top_COMPACT_VIEWS := $(COMPACT_QUAD_VIEWS)
pdc_quad_COMPACT_GDS :=
pdc_top_COMPACT_GDS := $(COMPACT)/pdc_quad/final.gds

# Synthesis of lp's RTL with lp's settings, and the proof that the netlist equals lp's RTL
define compact_level_rules
$(1)_COMPACT_ENV := LEVEL=$(1) RESULTS=$(COMPACT)/$(1) SDC=constraints/$(1).func.sdc
$(1)_COMPACT_FLOW := $$(LP_COMMON) flow/compact/$(1).settings.tcl flow/lp/$(1).pins.tcl constraints/$(1).func.sdc \
    constraints/$(1).scan_shift.sdc

$(COMPACT)/$(1)/1_synth.f: $(LP_SRC)/patched
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $$(LP_$(2)_RTL) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(COMPACT)/$(1)/stamps/1_synth.sum: $(COMPACT)/$(1)/1_synth.f $$(LP_$(2)_RTL) constraints/$(1).func.sdc \
        constraints/pdc_common.sdc $$(SYNTHESIS_FILES) FORCE
	$$(write_stamp)

$(COMPACT)/$(1)/1_synth.v: $(COMPACT)/$(1)/stamps/1_synth.sum
	$$(call run_synthesis,$(1),$(COMPACT)/$(1)/1_synth.f,constraints/$(1).func.sdc,$$@,$(COMPACT)/$(1)/synth_stages,$$($(1)_BOXES),$$($(1)_RESETS),$(COMPACT)/$(1)/1_synth.log)

$(COMPACT)/$(1)/stamps/2_floorplan.sum: $(COMPACT)/$(1)/1_synth.v $$(call compact_script,floorplan.tcl) \
        $$(call compact_script,$(1).floorplan.tcl) $$($(1)_COMPACT_FLOW) $$($(1)_COMPACT_VIEWS) FORCE
	$$(write_stamp)

$(COMPACT)/$(1)/2_floorplan.odb: $(COMPACT)/$(1)/stamps/2_floorplan.sum | compact-run-folder
	$$($(1)_COMPACT_ENV) NETLIST=$(COMPACT)/$(1)/1_synth.v $$(call run_layout,$(COMPACT_RUN)/floorplan.tcl,$(COMPACT)/$(1)/2_floorplan.log) \
	    || { tail -5 $(COMPACT)/$(1)/2_floorplan.log; exit 1; }

# The compact netlist against lp's RTL, as for every layout
$(COMPACT)/$(1)/equivalence/report.json: $(COMPACT)/$(1)/1_synth.v $$(EQUIVALENCE_FILES)
	$$(call run_equivalence,$(COMPACT)/$(1)/1_synth.ref.v,$(COMPACT)/$(1)/1_synth.v,$(1),$(COMPACT)/$(1)/equivalence,$(COMPACT)/$(1)/synth_stages,$$($(1)_CLOCKS),$$($(1)_RESETS))

equivalence-compact-$(1): $(COMPACT)/$(1)/equivalence/report.json
	@python3 -c "import json,sys; r=json.load(open(sys.argv[1])); print(sys.argv[2], r['verdict'], '(exit %d)' % r['exit_code']); sys.exit(0 if r['exit_code'] == 0 else 1)" \
	    $$< $(1).equivalence
.PHONY: equivalence-compact-$(1)
endef

$(eval $(call compact_level_rules,pdc_quad,QUAD))
$(eval $(call compact_level_rules,pdc_top,TOP))

.PHONY: compact-synth equivalence-compact
compact-synth: $(COMPACT)/pdc_quad/1_synth.v $(COMPACT)/pdc_top/1_synth.v
equivalence-compact: equivalence-compact-pdc_quad equivalence-compact-pdc_top

# One stage $(2) of level $(1), by script $(3) on the database of stage $(4)
define compact_stage_rules
$(COMPACT)/$(1)/stamps/$(2).sum: $(COMPACT)/$(1)/$(4).odb $$(call compact_script,$(3)) $$($(1)_COMPACT_FLOW) $$($(1)_COMPACT_VIEWS) FORCE
	$$(write_stamp)

$(COMPACT)/$(1)/$(2).odb: $(COMPACT)/$(1)/stamps/$(2).sum | compact-run-folder
	@rm -f $(COMPACT)/$(1)/reports/$(firstword $(subst _, ,$(2)))_congestion*.rpt
	$$($(1)_COMPACT_ENV) $(5) $$(call run_layout,$(COMPACT_RUN)/$(3),$(COMPACT)/$(1)/$(2).log) \
	    || { tail -5 $(COMPACT)/$(1)/$(2).log; exit 1; }
endef

define compact_finish_rules
$(COMPACT)/$(1)/final.gds: $(COMPACT)/$(1)/final.odb flow/stream_gds.py $$($(1)_COMPACT_GDS)
	$$(PYTHON_EXE) flow/stream_gds.py --def $(COMPACT)/$(1)/final.def --out $$@ --map $$(PLATFORM_DIR)/sg13g2.map \
	    --lef $$(KIT_LEFS) $$(filter %.lef,$$($(1)_COMPACT_VIEWS)) --gds $$(KIT_GDS) $$($(1)_COMPACT_GDS) \
	    > $(COMPACT)/$(1)/12_gds.log 2>&1 || { cat $(COMPACT)/$(1)/12_gds.log; exit 1; }

$(1)-compact-place: $(COMPACT)/$(1)/7_detail_place.odb
$(1)-compact-groute: $(COMPACT)/$(1)/9_global_route.odb
$(1)-compact-route: $(COMPACT)/$(1)/final.odb
$(1)-compact: $(COMPACT)/$(1)/final.gds
.PHONY: $(1)-compact-place $(1)-compact-groute $(1)-compact-route $(1)-compact
endef

$(foreach level,pdc_quad pdc_top,\
    $(eval $(call compact_stage_rules,$(level),3_scan_swap,scan_swap.tcl,2_floorplan))\
    $(eval $(call compact_stage_rules,$(level),4_power_grid,$(level).power_grid.tcl,3_scan_swap))\
    $(eval $(call compact_stage_rules,$(level),5_global_place,global_place.tcl,4_power_grid))\
    $(eval $(call compact_stage_rules,$(level),6_scan_stitch,scan_stitch.tcl,5_global_place))\
    $(eval $(call compact_stage_rules,$(level),6_spare_cells,spare_cells.tcl,6_scan_stitch))\
    $(eval $(call compact_stage_rules,$(level),6_reset_tree,reset_tree.tcl,6_spare_cells))\
    $(eval $(call compact_stage_rules,$(level),7_detail_place,detail_place.tcl,6_reset_tree))\
    $(eval $(call compact_stage_rules,$(level),8_cts,cts.tcl,7_detail_place))\
    $(eval $(call compact_stage_rules,$(level),8_scan_clock,scan_clock.tcl,8_cts))\
    $(eval $(call compact_stage_rules,$(level),8_shift_hold,shift_hold.tcl,8_scan_clock))\
    $(eval $(call compact_stage_rules,$(level),9_global_route,global_route.tcl,8_shift_hold))\
    $(eval $(call compact_stage_rules,$(level),10_detail_route,detail_route.tcl,9_global_route))\
    $(eval $(call compact_stage_rules,$(level),11_eco_func,eco.tcl,10_detail_route,ECO_MODE=func ECO_INPUT=10_detail_route ECO_STAGE=11_eco_func))\
    $(eval $(call compact_stage_rules,$(level),11_eco_shift,eco.tcl,11_eco_func,ECO_MODE=scan_shift ECO_INPUT=11_eco_func ECO_STAGE=11_eco_shift))\
    $(eval $(call compact_stage_rules,$(level),11_eco_scan_clock,eco.tcl,11_eco_shift,ECO_MODE=scan_shift ECO_INPUT=11_eco_shift ECO_STAGE=11_eco_scan_clock))\
    $(eval $(call compact_stage_rules,$(level),final,finish.tcl,11_eco_scan_clock))\
    $(eval $(call compact_finish_rules,$(level))))

# The compact partition's views for the compact top, each in a session of its own. CI takes them
# from the placed partition (COMPACT_VIEW_STAGE=7_detail_place) for the top's early run.
COMPACT_VIEW_STAGE ?= final
$(COMPACT)/pdc_quad/stamps/8_views.sum: $(COMPACT)/pdc_quad/$(COMPACT_VIEW_STAGE).odb flow/pdc_quad.abstract.tcl \
        flow/pdc_quad.timing_view.tcl $(pdc_quad_COMPACT_FLOW) FORCE
	$(write_stamp)

$(COMPACT)/pdc_quad/views/pdc_quad.lef: $(COMPACT)/pdc_quad/stamps/8_views.sum | compact-run-folder
	$(pdc_quad_COMPACT_ENV) VIEW_STAGE=$(COMPACT_VIEW_STAGE) $(call run_layout,$(COMPACT_RUN)/pdc_quad.abstract.tcl,$(COMPACT)/pdc_quad/8_abstract.log)

$(COMPACT)/pdc_quad/views/pdc_quad_%.lib: $(COMPACT)/pdc_quad/stamps/8_views.sum | compact-run-folder
	$(pdc_quad_COMPACT_ENV) VIEW_STAGE=$(COMPACT_VIEW_STAGE) VIEW_MODE=func VIEW=pdc_quad_$* CORNER=$* \
	    $(call run_layout,$(COMPACT_RUN)/pdc_quad.timing_view.tcl,$(COMPACT)/pdc_quad/8_timing_view_$*.log)

$(COMPACT)/pdc_quad/views/pdc_quad_shift_%.lib: $(COMPACT)/pdc_quad/stamps/8_views.sum | compact-run-folder
	$(pdc_quad_COMPACT_ENV) VIEW_STAGE=$(COMPACT_VIEW_STAGE) VIEW_MODE=scan_shift VIEW=pdc_quad_shift_$* CORNER=$* \
	    $(call run_layout,$(COMPACT_RUN)/pdc_quad.timing_view.tcl,$(COMPACT)/pdc_quad/8_timing_view_shift_$*.log)

$(COMPACT)/pdc_quad/views/pdc_quad_shift_%.latency: $(COMPACT)/pdc_quad/views/pdc_quad_shift_%.lib
	@test -s $@ || { echo "FAIL: $< was written without $@"; exit 1; }

.PHONY: compact pdc_quad-compact-views
pdc_quad-compact-views: $(COMPACT_QUAD_VIEWS)
compact: $(COMPACT)/pdc_quad/final.gds $(COMPACT_QUAD_VIEWS) $(COMPACT)/pdc_top/final.gds


# The project's own checks on the compact derivative
COMPACT_CHECK_ENV := BUILD=$(COMPACT) STAGE=final
define compact_flat_rules
flat-timing-compact-$(1): $(COMPACT)/pdc_top/final.odb $(COMPACT)/pdc_quad/final.odb
	@failed=0; \
	$$(call run_check,$$(COMPACT_CHECK_ENV) CORNER=$(2) MODE=func,flow/flat_timing.tcl,$(COMPACT)/pdc_top/flat/flat_$(2).log,^FLAT .* PASS$$$$) || failed=1; \
	$$(call run_check,$$(COMPACT_CHECK_ENV) CORNER=$(2) MODE=scan_shift,flow/flat_timing.tcl,$(COMPACT)/pdc_top/flat/flat_$(2)_scan_shift.log,^FLAT .* PASS$$$$) || failed=1; \
	exit $$$$failed
.PHONY: flat-timing-compact-$(1)
endef
$(eval $(call compact_flat_rules,slow,slow_1p08V_125C))
$(eval $(call compact_flat_rules,fast,fast_1p32V_m40C))

define compact_clock_rules
clock-report-compact-$(1): $(COMPACT)/pdc_top/final.odb $(COMPACT)/pdc_quad/final.odb
	@failed=0; \
	$$(call run_check,$$(COMPACT_CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=func,flow/clock_report.tcl,$(COMPACT)/$(1)/flat/clocks_slow_1p08V_125C.log,^CLOCK ) || failed=1; \
	$$(call run_check,$$(COMPACT_CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=scan_shift,flow/clock_report.tcl,$(COMPACT)/$(1)/flat/clocks_slow_1p08V_125C_scan_shift.log,^CLOCK ) || failed=1; \
	exit $$$$failed
.PHONY: clock-report-compact-$(1)
endef
$(eval $(call compact_clock_rules,pdc_quad))
$(eval $(call compact_clock_rules,pdc_top))

# Floorplan and scan check at the compact outline: the outline in whole rows, the utilization
# windows of the compact plan (in the settings), the square partition, channels, pin sides, macro
# orientation, spares by clock and none behind a gate, chains and routing layers; at the top, a
# row of spare cells in the band
floorplan-compact-pdc_quad: $(COMPACT)/pdc_quad/7_detail_place.odb flow/check_floorplan.py
	SETTINGS=flow/compact/pdc_quad.settings.tcl SPARE_CLOCKS=core_clk,adc_clk SPARE_UNGATED=1 \
	    python3 flow/check_floorplan.py pdc_quad $(COMPACT)/pdc_quad/7_detail_place.def $(COMPACT)/pdc_quad/4_power_grid.def

floorplan-compact-pdc_top: $(COMPACT)/pdc_top/7_detail_place.odb $(COMPACT)/pdc_top/final.odb flow/check_floorplan.py
	SETTINGS=flow/compact/pdc_top.settings.tcl SPARE_CLOCKS=core_clk,pclk SPARE_UNGATED=1 \
	    PARTITION_LEF=$(COMPACT)/pdc_quad/views/pdc_quad.lef \
	    python3 flow/check_floorplan.py pdc_top $(COMPACT)/pdc_top/7_detail_place.def
	SETTINGS=flow/compact/pdc_top.settings.tcl SPARE_CLOCKS=core_clk,pclk SPARE_UNGATED=1 \
	    PARTITION_LEF=$(COMPACT)/pdc_quad/views/pdc_quad.lef \
	    SPARES_ONLY=1 python3 flow/check_floorplan.py pdc_top $(COMPACT)/pdc_top/final.def

# Bad inputs: lp's placed partition under the compact windows (its starting utilization of 52%
# lies outside them), the compact partition under lp's windows, and a compact top whose spare
# cells in the band are gone (the grid of lp, with no row there)
define expect_floorplan_fail
	@$(1) python3 flow/check_floorplan.py $(2) > $(3) 2>&1; status=$$?; grep -E '^FAIL' $(3) | head -3; \
	    grep -q '$(4)' $(3) && test $$status -eq 1 \
	        || { echo "FAIL: the floorplan check did not fail $(5)"; exit 1; }
	@echo "PASS: the floorplan check fails $(5)"
endef

floorplan-compact-broken: $(COMPACT)/pdc_quad/7_detail_place.odb $(COMPACT)/pdc_top/7_detail_place.odb \
        $(LP)/pdc_quad/7_detail_place.odb flow/check_floorplan.py tests/cases/drop_band_spares.py
	@mkdir -p $(COMPACT)/cases
	$(call expect_floorplan_fail,SETTINGS=flow/compact/pdc_quad.settings.tcl,pdc_quad $(LP)/pdc_quad/7_detail_place.def $(LP)/pdc_quad/4_power_grid.def,$(COMPACT)/cases/lp_outline.log,starting utilization .* outside 66.0-71.0%,lp's partition under the compact windows)
	$(call expect_floorplan_fail,SETTINGS=flow/lp/pdc_quad.settings.tcl,pdc_quad $(COMPACT)/pdc_quad/7_detail_place.def $(COMPACT)/pdc_quad/4_power_grid.def,$(COMPACT)/cases/lp_windows.log,starting utilization .* outside 51.0-53.5%,the compact partition under lp's windows)
	python3 tests/cases/drop_band_spares.py $(COMPACT)/pdc_top/7_detail_place.def $(COMPACT)/pdc_quad/views/pdc_quad.lef $(COMPACT)/cases/no_band_row.def
	$(call expect_floorplan_fail,SETTINGS=flow/compact/pdc_top.settings.tcl SPARE_CLOCKS=core_clk$(comma)pclk PARTITION_LEF=$(COMPACT)/pdc_quad/views/pdc_quad.lef,pdc_top $(COMPACT)/cases/no_band_row.def,$(COMPACT)/cases/no_band_row.log,no spare cells in the band,a compact top without spare cells in the band)
.PHONY: floorplan-compact-pdc_quad floorplan-compact-pdc_top floorplan-compact-broken

scan-shift-compact-pdc_quad: $(COMPACT)/pdc_quad/final.odb
	$(call scan_shift,pdc_quad,$(COMPACT)/pdc_quad/final.v,,$(COMPACT)/scan/pdc_quad)

scan-shift-compact-pdc_top: $(COMPACT)/pdc_top/final.odb $(COMPACT)/pdc_quad/final.odb
	$(call scan_shift,pdc_top,$(COMPACT)/pdc_top/final.v,$(COMPACT)/pdc_quad/final.v,$(COMPACT)/scan/pdc_top)
.PHONY: scan-shift-compact-pdc_quad scan-shift-compact-pdc_top

# Flat timing and clock reports on the parasitics that sign-off extracted in its runs
COMPACT_EXTRACTED = TOP_SPEF=$(SIGNOFF_OUT)/$(1)_compact/parasitics/$(2).spef \
    PARTITION_SPEF=$(SIGNOFF_OUT)/pdc_quad_compact/parasitics/$(2).spef
define compact_extracted_rules
flat-timing-compact-$(1)-extracted:
	@failed=0; \
	$$(call run_check,$$(COMPACT_CHECK_ENV) CORNER=$(2) MODE=func $$(call COMPACT_EXTRACTED,pdc_top,$(2)) REPORT=$(COMPACT)/pdc_top/flat/extracted_$(2).rpt,flow/flat_timing.tcl,$(COMPACT)/pdc_top/flat/extracted_$(2).log,^FLAT .* PASS$$$$) || failed=1; \
	$$(call run_check,$$(COMPACT_CHECK_ENV) CORNER=$(2) MODE=scan_shift $$(call COMPACT_EXTRACTED,pdc_top,$(2)) REPORT=$(COMPACT)/pdc_top/flat/extracted_$(2)_scan_shift.rpt,flow/flat_timing.tcl,$(COMPACT)/pdc_top/flat/extracted_$(2)_scan_shift.log,^FLAT .* PASS$$$$) || failed=1; \
	exit $$$$failed
.PHONY: flat-timing-compact-$(1)-extracted
endef
$(eval $(call compact_extracted_rules,slow,slow_1p08V_125C))
$(eval $(call compact_extracted_rules,fast,fast_1p32V_m40C))

define compact_clock_extracted_rules
clock-report-compact-$(1)-extracted:
	@failed=0; \
	$$(call run_check,$$(COMPACT_CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=func $$(call COMPACT_EXTRACTED,$(1),slow_1p08V_125C) REPORT=$(COMPACT)/$(1)/flat/extracted_clocks.rpt,flow/clock_report.tcl,$(COMPACT)/$(1)/flat/extracted_clocks.log,^CLOCK ) || failed=1; \
	$$(call run_check,$$(COMPACT_CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=scan_shift $$(call COMPACT_EXTRACTED,$(1),slow_1p08V_125C) REPORT=$(COMPACT)/$(1)/flat/extracted_clocks_scan_shift.rpt,flow/clock_report.tcl,$(COMPACT)/$(1)/flat/extracted_clocks_scan_shift.log,^CLOCK ) || failed=1; \
	exit $$$$failed
.PHONY: clock-report-compact-$(1)-extracted
endef
$(eval $(call compact_clock_extracted_rules,pdc_quad))
$(eval $(call compact_clock_extracted_rules,pdc_top))

compact-checks-extracted: flat-timing-compact-slow-extracted flat-timing-compact-fast-extracted \
    clock-report-compact-pdc_quad-extracted clock-report-compact-pdc_top-extracted
.PHONY: compact-checks-extracted

# Reset release trees of both compact levels at the slow and fast corners
reset-report-compact: $(COMPACT)/pdc_quad/final.odb $(COMPACT)/pdc_top/final.odb | compact-run-folder
	@failed=0; \
	for level in pdc_quad pdc_top; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    LEVEL=$$level RESULTS=$(COMPACT)/$$level SDC=constraints/$$level.func.sdc CORNER=$$corner \
	        $(call run_layout,$(COMPACT_RUN)/reset_report.tcl,$(COMPACT)/$$level/reset_report_$$corner.log) || failed=1; \
	    grep -E '^(RESET|FAIL)' $(COMPACT)/$$level/reset_report_$$corner.log || { echo "FAIL: no report in $(COMPACT)/$$level/reset_report_$$corner.log"; failed=1; }; \
	done; done; exit $$failed
.PHONY: reset-report-compact

# Pins against lp's: each level's abstract LEF against lp's by name, direction, layer, edge and
# order along the edge. Copies of the compact top's LEF with one pin moved to another edge and with
# two pins of one edge swapped must fail.
COMPACT_PINS := $(COMPACT)/pins
$(COMPACT_PINS)/%.compact.lef: $(COMPACT)/%/final.odb flow/lp/pin_lef.tcl
	@mkdir -p $(COMPACT_PINS)
	RESULTS=$(COMPACT)/$* PIN_LEF=$@ $(call run_layout,flow/lp/pin_lef.tcl,$(COMPACT_PINS)/$*.compact.log)

$(COMPACT_PINS)/%.lp.lef: $(LP)/%/final.odb flow/lp/pin_lef.tcl
	@mkdir -p $(COMPACT_PINS)
	RESULTS=$(LP)/$* PIN_LEF=$@ $(call run_layout,flow/lp/pin_lef.tcl,$(COMPACT_PINS)/$*.lp.log)

pins-compact: $(COMPACT_PINS)/pdc_top.compact.lef $(COMPACT_PINS)/pdc_top.lp.lef $(COMPACT_PINS)/pdc_quad.compact.lef \
        $(COMPACT_PINS)/pdc_quad.lp.lef flow/compact/check_pin_order.py
	@failed=0; \
	for level in pdc_quad pdc_top; do echo "$$level:"; \
	    python3 flow/compact/check_pin_order.py $(COMPACT_PINS)/$$level.lp.lef $(COMPACT_PINS)/$$level.compact.lef || failed=1; \
	done; \
	for case in other_edge swapped; do \
	    python3 flow/compact/check_pin_order.py --bend $$case $(COMPACT_PINS)/pdc_top.compact.lef $(COMPACT_PINS)/pdc_top.$$case.lef || failed=1; \
	    if python3 flow/compact/check_pin_order.py $(COMPACT_PINS)/pdc_top.lp.lef $(COMPACT_PINS)/pdc_top.$$case.lef > $(COMPACT_PINS)/$$case.txt; then \
	        echo "FAIL: the pin check passed the bent top LEF $$case"; failed=1; \
	    else echo "PASS: the pin check fails the bent top LEF $$case: $$(grep -m1 FAIL $(COMPACT_PINS)/$$case.txt | cut -c1-100)"; fi; \
	done; exit $$failed
.PHONY: pins-compact

# The bench's FIGURE and MEASURE lines of every run of the compact sign-off beside revision B's,
# which must be equal; power by component, unit and clock tree beside lp's; area by level and kind
figures-compact: flow/lp/compare_figures.py
	@failed=0; for level in pdc_quad pdc_top; do \
	    mkdir -p $(COMPACT)/figures; \
	    python3 flow/lp/compare_figures.py $(SIGNOFF_OUT)/$${level}_eco/bench $(SIGNOFF_OUT)/$${level}_compact/bench \
	        > $(COMPACT)/figures/$$level.txt || failed=1; \
	    echo "$$level: $$(tail -1 $(COMPACT)/figures/$$level.txt) ($(COMPACT)/figures/$$level.txt)"; \
	done; exit $$failed

power-report-compact: flow/lp/power_report.py
	@failed=0; for level in pdc_quad pdc_top; do \
	    python3 flow/lp/power_report.py $$level $(SIGNOFF_OUT)/$${level}_lp $(SIGNOFF_OUT)/$${level}_compact \
	        $(LP)/$$level/final.v $(COMPACT)/$$level/final.v || failed=1; \
	done; exit $$failed

area-report-compact: $(COMPACT)/pdc_quad/final.odb $(COMPACT)/pdc_top/final.odb flow/compact/area_report.py
	@failed=0; for level in pdc_quad pdc_top; do \
	    python3 flow/compact/area_report.py $$level $(LP) $(COMPACT) \
	        $(LP)/pdc_quad/views/pdc_quad.lef $(COMPACT)/pdc_quad/views/pdc_quad.lef || failed=1; \
	done; exit $$failed
.PHONY: figures-compact power-report-compact area-report-compact

# Congestion picture of each level's last global route (generated by flow/compact/congestion_picture.py,
# committed): the stage's DEF with the router's congestion report, if it wrote one
doc/congestion_%_compact.png: $(COMPACT)/%/9_global_route.odb flow/compact/congestion_picture.py
	report=$(COMPACT)/$*/reports/9_congestion_final.rpt; test -f $$report || report=none; \
	python3 flow/compact/congestion_picture.py $(COMPACT)/$*/9_global_route.def $$report $@ 1000 \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	    $(if $(filter pdc_top,$*),$(COMPACT)/pdc_quad/views/pdc_quad.lef)

doc/layout_top_compact.png: $(COMPACT)/pdc_top/final.odb flow/picture.tcl
	DEF=$(COMPACT)/pdc_top/final.def PNG=$@ WIDTH=800 BLOCK_LEFS="$(COMPACT)/pdc_quad/views/pdc_quad.lef" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(COMPACT)/pdc_top/doc_picture.log 2>&1

doc/layout_quad_compact.png: $(COMPACT)/pdc_quad/final.odb flow/picture.tcl
	DEF=$(COMPACT)/pdc_quad/final.def PNG=$@ WIDTH=480 BLOCK_LEFS="" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(COMPACT)/pdc_quad/doc_picture.log 2>&1

compact-pictures: doc/layout_top_compact.png doc/layout_quad_compact.png doc/congestion_pdc_quad_compact.png \
    doc/congestion_pdc_top_compact.png
.PHONY: compact-pictures

# The pin tables of both compact levels for the integration notes (generated, committed)
doc/compact_pins.rst: $(COMPACT_PINS)/pdc_quad.compact.lef $(COMPACT_PINS)/pdc_top.compact.lef flow/compact/pin_table.py
	python3 flow/compact/pin_table.py $(COMPACT_PINS)/pdc_quad.compact.lef $(COMPACT_PINS)/pdc_top.compact.lef > $@.new && mv $@.new $@

compact-pin-table: doc/compact_pins.rst
.PHONY: compact-pin-table
