# The 140 MHz grade (g140): revision B's function, laid out again on all layers for core_clk at
# 7.143 ns, in build/g140. Revision A's stage scripts run unchanged where the grade's stage is
# the same. They run from a folder of their own (build/g140/flow), which holds revision A's
# scripts with the grade's own scripts and settings (flow/g140/) over them, so that each script
# reads the grade's settings. Revision A's files stay as they are.

G140 := build/g140
G140_RUN := $(G140)/flow
G140_OWN := $(sort $(wildcard flow/g140/*.tcl))
G140_CORNERS := $(CORNERS)

# The script that a grade stage runs: the grade's own where it has one, else revision A's
g140_script = $(if $(wildcard flow/g140/$(1)),flow/g140/$(1),flow/$(1))

# The run folder, refreshed by content before every stage
.PHONY: g140-run-folder
g140-run-folder:
	@mkdir -p $(G140_RUN) $(G140)/tools/hooks
	@for file in flow/*.tcl $(G140_OWN); do \
	    cmp -s $$file $(G140_RUN)/$$(basename $$file) || cp $$file $(G140_RUN)/; \
	done
	@for file in tools/hooks/*; do \
	    cmp -s $$file $(G140)/tools/hooks/$$(basename $$file) || cp $$file $(G140)/tools/hooks/; \
	done

G140_QUAD_VIEWS := $(subst build/pdc_quad/,$(G140)/pdc_quad/,$(QUAD_VIEWS))
pdc_quad_G140_VIEWS :=
pdc_top_G140_VIEWS := $(G140_QUAD_VIEWS)
pdc_quad_G140_GDS :=
pdc_top_G140_GDS := $(G140)/pdc_quad/final.gds
G140_COMMON := flow/common.tcl flow/scan_balance.tcl tools/tools.mk $(wildcard tools/hooks/*) \
    constraints/pdc_common.sdc constraints/g140_budgets.sdc /opt/signoff/sdc.tcl flow/released_pins.tcl \
    flow/g140/pdc_quad.pins.tcl flow/g140/pdc_top.pins.tcl

# Synthesis of revision B's RTL (the patched copy of eco/) under the grade's constraints
define g140_level_rules
$(1)_G140_ENV := LEVEL=$(1) RESULTS=$(G140)/$(1) SDC=constraints/$(1)_g140.func.sdc
$(1)_G140_FLOW := $$(G140_COMMON) flow/g140/$(1).settings.tcl constraints/$(1)_g140.func.sdc \
    constraints/$(1)_g140.scan_shift.sdc

$(G140)/$(1)/1_synth.f: build/eco/src/patched
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $$(ECO_$(2)_RTL) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(G140)/$(1)/stamps/1_synth.sum: $(G140)/$(1)/1_synth.f $$(ECO_$(2)_RTL) constraints/$(1)_g140.func.sdc \
        constraints/g140_budgets.sdc constraints/pdc_common.sdc $$(SYNTHESIS_FILES) FORCE
	$$(write_stamp)

$(G140)/$(1)/1_synth.v: $(G140)/$(1)/stamps/1_synth.sum
	$$(call run_synthesis,$(1),$(G140)/$(1)/1_synth.f,constraints/$(1)_g140.func.sdc,$$@,$(G140)/$(1)/synth_stages,$$($(1)_BOXES),$$($(1)_RESETS),$(G140)/$(1)/1_synth.log)

$(G140)/$(1)/stamps/2_floorplan.sum: $(G140)/$(1)/1_synth.v $$(call g140_script,$(1).floorplan.tcl) \
        $$($(1)_G140_FLOW) $$($(1)_G140_VIEWS) FORCE
	$$(write_stamp)

$(G140)/$(1)/2_floorplan.odb: $(G140)/$(1)/stamps/2_floorplan.sum | g140-run-folder
	$$($(1)_G140_ENV) NETLIST=$(G140)/$(1)/1_synth.v $$(call run_layout,$(G140_RUN)/$(1).floorplan.tcl,$(G140)/$(1)/2_floorplan.log) \
	    || { tail -5 $(G140)/$(1)/2_floorplan.log; exit 1; }

$(G140)/$(1)/equivalence/report.json: $(G140)/$(1)/1_synth.v $$(EQUIVALENCE_FILES)
	$$(call run_equivalence,$(G140)/$(1)/1_synth.ref.v,$(G140)/$(1)/1_synth.v,$(1),$(G140)/$(1)/equivalence,$(G140)/$(1)/synth_stages,$$($(1)_CLOCKS),$$($(1)_RESETS))
endef

# One stage $(2) of level $(1), by script $(3) on the database of stage $(4)
define g140_stage_rules
$(G140)/$(1)/stamps/$(2).sum: $(G140)/$(1)/$(4).odb $$(call g140_script,$(3)) $$($(1)_G140_FLOW) $$($(1)_G140_VIEWS) FORCE
	$$(write_stamp)

$(G140)/$(1)/$(2).odb: $(G140)/$(1)/stamps/$(2).sum | g140-run-folder
	$$($(1)_G140_ENV) $(5) $$(call run_layout,$(G140_RUN)/$(3),$(G140)/$(1)/$(2).log) \
	    || { tail -5 $(G140)/$(1)/$(2).log; exit 1; }
endef

define g140_finish_rules
$(G140)/$(1)/final.gds: $(G140)/$(1)/final.odb flow/stream_gds.py $$($(1)_G140_GDS)
	$$(PYTHON_EXE) flow/stream_gds.py --def $(G140)/$(1)/final.def --out $$@ --map $$(PLATFORM_DIR)/sg13g2.map \
	    --lef $$(KIT_LEFS) $$(filter %.lef,$$($(1)_G140_VIEWS)) --gds $$(KIT_GDS) $$($(1)_G140_GDS) \
	    > $(G140)/$(1)/12_gds.log 2>&1 || { cat $(G140)/$(1)/12_gds.log; exit 1; }

$(1)-g140-place: $(G140)/$(1)/7_detail_place.odb
$(1)-g140-route: $(G140)/$(1)/final.odb
$(1)-g140: $(G140)/$(1)/final.gds
.PHONY: $(1)-g140-place $(1)-g140-route $(1)-g140
endef

$(eval $(call g140_level_rules,pdc_quad,QUAD))
$(eval $(call g140_level_rules,pdc_top,TOP))
$(foreach level,pdc_quad pdc_top,\
    $(eval $(call g140_stage_rules,$(level),3_scan_swap,scan_swap.tcl,2_floorplan))\
    $(eval $(call g140_stage_rules,$(level),4_power_grid,$(level).power_grid.tcl,3_scan_swap))\
    $(eval $(call g140_stage_rules,$(level),5_global_place,global_place.tcl,4_power_grid))\
    $(eval $(call g140_stage_rules,$(level),6_scan_stitch,scan_stitch.tcl,5_global_place))\
    $(eval $(call g140_stage_rules,$(level),6_spare_cells,spare_cells.tcl,6_scan_stitch))\
    $(eval $(call g140_stage_rules,$(level),6_reset_tree,reset_tree.tcl,6_spare_cells))\
    $(eval $(call g140_stage_rules,$(level),7_detail_place,detail_place.tcl,6_reset_tree))\
    $(eval $(call g140_stage_rules,$(level),8_cts,cts.tcl,7_detail_place))\
    $(eval $(call g140_stage_rules,$(level),8_scan_clock,scan_clock.tcl,8_cts))\
    $(eval $(call g140_stage_rules,$(level),8_shift_hold,shift_hold.tcl,8_scan_clock))\
    $(eval $(call g140_stage_rules,$(level),9_global_route,global_route.tcl,8_shift_hold))\
    $(eval $(call g140_stage_rules,$(level),10_detail_route,detail_route.tcl,9_global_route))\
    $(eval $(call g140_stage_rules,$(level),11_eco_func,eco.tcl,10_detail_route,ECO_MODE=func ECO_INPUT=10_detail_route ECO_STAGE=11_eco_func))\
    $(eval $(call g140_stage_rules,$(level),11_eco_shift,eco.tcl,11_eco_func,ECO_MODE=scan_shift ECO_INPUT=11_eco_func ECO_STAGE=11_eco_shift))\
    $(eval $(call g140_stage_rules,$(level),11_eco_scan_clock,eco.tcl,11_eco_shift,ECO_MODE=scan_shift ECO_INPUT=11_eco_shift ECO_STAGE=11_eco_scan_clock))\
    $(eval $(call g140_stage_rules,$(level),11_eco_setup,eco_setup.tcl,11_eco_scan_clock))\
    $(eval $(call g140_finish_rules,$(level))))
$(eval $(call g140_stage_rules,pdc_quad,final,finish.tcl,11_eco_setup,FINISH_INPUT=11_eco_setup))
$(eval $(call g140_stage_rules,pdc_top,final,finish.tcl,11_eco_scan_trim,FINISH_INPUT=11_eco_scan_trim))

# The top's scan clock trim after its setup ECO: the plan on the flat netlist of the top and its
# partitions with their extracted parasitics, then the planned sizes on the routed database
G140_TRIM_PLAN := $(G140)/pdc_top/11_eco_scan_trim.plan.tcl
$(G140)/pdc_top/stamps/11_eco_scan_trim.sum: $(G140)/pdc_top/11_eco_setup.odb flow/g140/scan_trim_plan.tcl \
        flow/g140/scan_trim.tcl flow/flat_timing.tcl $(G140)/pdc_quad/final.odb \
        $(pdc_top_G140_FLOW) $(pdc_top_G140_VIEWS) FORCE
	$(write_stamp)

$(G140)/pdc_top/11_eco_scan_trim.odb: $(G140)/pdc_top/stamps/11_eco_scan_trim.sum | g140-run-folder
	BUILD=$(G140) LEVEL=pdc_top STAGE=11_eco_setup PARTITION_STAGE=final MODE=scan_shift CORNER=slow_1p08V_125C \
	    SDC=constraints/pdc_top_g140.scan_shift.sdc TOP_SPEF=$(G140)/pdc_top/11_eco_setup.after_slow_1p08V_125C.spef \
	    PARTITION_SPEF=$(G140)/pdc_quad/final_slow_1p08V_125C.spef PLAN=$(G140_TRIM_PLAN) \
	    PLAN_REPORT=$(G140)/pdc_top/reports/11_eco_scan_trim.plan.rpt \
	    $(call run_layout,$(G140_RUN)/scan_trim_plan.tcl,$(G140)/pdc_top/11_eco_scan_trim.plan.log) \
	    || { tail -5 $(G140)/pdc_top/11_eco_scan_trim.plan.log; exit 1; }
	@grep '^SCAN_TRIM_PLAN' $(G140)/pdc_top/11_eco_scan_trim.plan.log
	$(pdc_top_G140_ENV) PLAN=$(G140_TRIM_PLAN) $(call run_layout,$(G140_RUN)/scan_trim.tcl,$(G140)/pdc_top/11_eco_scan_trim.log) \
	    || { tail -5 $(G140)/pdc_top/11_eco_scan_trim.log; exit 1; }

# The grade's partition views for the grade's top, each in a session of its own. CI takes them
# from the placed partition (G140_VIEW_STAGE=7_detail_place) for the top's early run.
G140_VIEW_STAGE ?= final
$(G140)/pdc_quad/stamps/8_views.sum: $(G140)/pdc_quad/$(G140_VIEW_STAGE).odb flow/pdc_quad.abstract.tcl \
        flow/pdc_quad.timing_view.tcl $(pdc_quad_G140_FLOW) FORCE
	$(write_stamp)

$(G140)/pdc_quad/views/pdc_quad.lef: $(G140)/pdc_quad/stamps/8_views.sum | g140-run-folder
	$(pdc_quad_G140_ENV) VIEW_STAGE=$(G140_VIEW_STAGE) $(call run_layout,$(G140_RUN)/pdc_quad.abstract.tcl,$(G140)/pdc_quad/8_abstract.log)

$(G140)/pdc_quad/views/pdc_quad_%.lib: $(G140)/pdc_quad/stamps/8_views.sum | g140-run-folder
	$(pdc_quad_G140_ENV) VIEW_STAGE=$(G140_VIEW_STAGE) VIEW_MODE=func VIEW=pdc_quad_$* CORNER=$* \
	    $(call run_layout,$(G140_RUN)/pdc_quad.timing_view.tcl,$(G140)/pdc_quad/8_timing_view_$*.log)

$(G140)/pdc_quad/views/pdc_quad_shift_%.lib: $(G140)/pdc_quad/stamps/8_views.sum | g140-run-folder
	$(pdc_quad_G140_ENV) VIEW_STAGE=$(G140_VIEW_STAGE) VIEW_MODE=scan_shift VIEW=pdc_quad_shift_$* CORNER=$* \
	    $(call run_layout,$(G140_RUN)/pdc_quad.timing_view.tcl,$(G140)/pdc_quad/8_timing_view_shift_$*.log)

$(G140)/pdc_quad/views/pdc_quad_shift_%.latency: $(G140)/pdc_quad/views/pdc_quad_shift_%.lib
	@test -s $@ || { echo "FAIL: $< was written without $@"; exit 1; }

.PHONY: g140 g140-synth pdc_quad-g140-views
g140-synth: $(G140)/pdc_quad/1_synth.v $(G140)/pdc_top/1_synth.v
pdc_quad-g140-views: $(G140_QUAD_VIEWS)
g140: $(G140)/pdc_quad/final.gds $(G140_QUAD_VIEWS) $(G140)/pdc_top/final.gds

# The project's own checks on the grade, as on revisions A and B, with the grade's constraints
G140_CHECK_ENV := BUILD=$(G140) STAGE=final
g140_sdc = SDC=constraints/$(1)_g140.$(2).sdc
define g140_flat_rules
flat-timing-g140-$(1): $(G140)/pdc_top/final.odb $(G140)/pdc_quad/final.odb
	@failed=0; \
	$$(call run_check,$$(G140_CHECK_ENV) $$(call g140_sdc,pdc_top,func) CORNER=$(2) MODE=func,flow/flat_timing.tcl,$(G140)/pdc_top/flat/flat_$(2).log,^FLAT .* PASS$$$$) || failed=1; \
	$$(call run_check,$$(G140_CHECK_ENV) $$(call g140_sdc,pdc_top,scan_shift) CORNER=$(2) MODE=scan_shift,flow/flat_timing.tcl,$(G140)/pdc_top/flat/flat_$(2)_scan_shift.log,^FLAT .* PASS$$$$) || failed=1; \
	exit $$$$failed
.PHONY: flat-timing-g140-$(1)
endef
$(eval $(call g140_flat_rules,slow,slow_1p08V_125C))
$(eval $(call g140_flat_rules,fast,fast_1p32V_m40C))

define g140_clock_rules
clock-report-g140-$(1): $(G140)/pdc_top/final.odb $(G140)/pdc_quad/final.odb
	@failed=0; \
	$$(call run_check,$$(G140_CHECK_ENV) $$(call g140_sdc,$(1),func) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=func,flow/clock_report.tcl,$(G140)/$(1)/flat/clocks_slow_1p08V_125C.log,^CLOCK ) || failed=1; \
	$$(call run_check,$$(G140_CHECK_ENV) $$(call g140_sdc,$(1),scan_shift) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=scan_shift,flow/clock_report.tcl,$(G140)/$(1)/flat/clocks_slow_1p08V_125C_scan_shift.log,^CLOCK ) || failed=1; \
	exit $$$$failed
.PHONY: clock-report-g140-$(1)
endef
$(eval $(call g140_clock_rules,pdc_quad))
$(eval $(call g140_clock_rules,pdc_top))

# Floorplan and scan targets of the grade, with its settings and its spare flops counted by clock
# (the placed partition, and the top's spare cells, as for revision B's routed top)
floorplan-g140-pdc_quad: $(G140)/pdc_quad/7_detail_place.odb flow/check_floorplan.py
	SETTINGS=flow/g140/pdc_quad.settings.tcl SPARE_CLOCKS=core_clk,adc_clk \
	    python3 flow/check_floorplan.py pdc_quad $(G140)/pdc_quad/7_detail_place.def $(G140)/pdc_quad/4_power_grid.def

floorplan-g140-pdc_top: $(G140)/pdc_top/final.odb flow/check_floorplan.py
	SETTINGS=flow/g140/pdc_top.settings.tcl SPARE_CLOCKS=core_clk,pclk PARTITION_LEF=$(G140)/pdc_quad/views/pdc_quad.lef \
	    SPARES_ONLY=1 python3 flow/check_floorplan.py pdc_top $(G140)/pdc_top/final.def $(G140)/pdc_top/4_power_grid.def

# The grade's partition with its spare flops taken off adc_clk: the check must fail on them
floorplan-g140-broken: $(G140)/pdc_quad/7_detail_place.odb flow/check_floorplan.py tests/cases/drop_spares.py
	@mkdir -p $(G140)/cases
	python3 tests/cases/drop_spares.py $(G140)/pdc_quad/7_detail_place.def $(G140)/cases/no_spares.def
	SETTINGS=flow/g140/pdc_quad.settings.tcl SPARE_CLOCKS=core_clk,adc_clk \
	    python3 flow/check_floorplan.py pdc_quad $(G140)/cases/no_spares.def $(G140)/pdc_quad/4_power_grid.def \
	    > $(G140)/cases/no_spares.log 2>&1; status=$$?; cat $(G140)/cases/no_spares.log; \
	    grep -q 'FAIL: no spare flop on adc_clk' $(G140)/cases/no_spares.log && test $$status -eq 1 \
	        || { echo "FAIL: the floorplan check passed the grade's partition without spare flops on adc_clk"; exit 1; }
	@echo "PASS: the floorplan check fails the grade's partition without spare flops on adc_clk"

scan-shift-g140-pdc_quad: $(G140)/pdc_quad/final.odb
	$(call scan_shift,pdc_quad,$(G140)/pdc_quad/final.v,,$(G140)/scan/pdc_quad)

scan-shift-g140-pdc_top: $(G140)/pdc_top/final.odb $(G140)/pdc_quad/final.odb
	$(call scan_shift,pdc_top,$(G140)/pdc_top/final.v,$(G140)/pdc_quad/final.v,$(G140)/scan/pdc_top)

# Four-state check, reset tree check and partition port check of the grade's RTL (revision B's),
# the testbench runs at the grade's period
G140_PERIOD := +period_ns=7.143
define xcheck_g140
	@rm -rf $(2) && mkdir -p $(2)
	python3 tests/xcheck/xcheck.py files designs/$(1)_g140.json $(2)/sim.f --before $(RTL_MODELS) \
	    --after tests/xcheck/xcheck_$(1)_tb.sv
	$(call run_simulation,xcheck_$(1)_tb,$(2)/sim.f,$(2)/sim.log)
	@python3 tests/xcheck/xcheck.py judge $(1) designs/$(1)_g140.json $(2) > $(2)/result.txt; status=$$?; \
	    cat $(2)/result.txt; echo "simulation: $$(tail -1 $(2)/sim.time)"; exit $$status
endef

xcheck-g140-pdc_quad: build/eco/src/patched
	$(call xcheck_g140,pdc_quad,$(G140)/xcheck/pdc_quad)

xcheck-g140-pdc_top: build/eco/src/patched
	$(call xcheck_g140,pdc_top,$(G140)/xcheck/pdc_top)

reset-tree-g140: build/eco/src/patched
	$(call reset_tree_eco,$(G140)/reset_tree/reset_chip,+test=reset_chip +seed=4 $(G140_PERIOD))
	$(call reset_tree_eco,$(G140)/reset_tree/reset_quad,+test=reset_quad +seed=6 $(G140_PERIOD))

g140_port_run = $(call partition_ports_eco,$(G140)/partition_ports/$(word 1,$(subst :, ,$(1))),+test=$(word 1,$(subst :, ,$(1))) +seed=$(word 2,$(subst :, ,$(1))) $(G140_PERIOD))

partition-ports-g140: build/eco/src/patched
	$(call g140_port_run,workload:1)
	$(call g140_port_run,restart:2)
	$(call g140_port_run,disable:3)
	$(call g140_port_run,reset_quad:6)
	$(call g140_port_run,overflow:7)
	$(call g140_port_run,stalls:9)
	$(call g140_port_run,slow_channel:12)
	$(call g140_port_run,slow_channel_link:13)
	$(call partition_ports_eco,$(G140)/partition_ports/watermark_0,+test=slow_channel +seed=14 +watermark=0 $(G140_PERIOD))
	$(call partition_ports_eco,$(G140)/partition_ports/watermark_20,+test=slow_channel +seed=15 +watermark=20 $(G140_PERIOD))
	$(call partition_ports_eco,$(G140)/partition_ports/two_slow,+test=slow_channel +seed=16 +slow_second=6 $(G140_PERIOD))

# The bad input of the ageing bound. At 7.143 ns no run of the testbench congests the channel
# choice: the ADCs deliver the same samples a second, so a core cycle gets 18% fewer of them, and
# in every slow channel run without ageing the slow channel waited at most 424 cycles (run 24).
# The broken case therefore runs the slow channel at revision B's period (8.695 ns), on the same
# RTL, where the link is the bottleneck and the choice without ageing passes the slow channel
# over; the grade's sign-off fault ageing_disabled runs it too.
G140_CONGESTED := +period_ns=8.695
partition-ports-g140-slow: build/eco/src/patched
	$(call partition_ports_eco,$(G140)/partition_ports/slow_channel_congested,+test=slow_channel +seed=12 $(G140_CONGESTED))

partition-ports-g140-broken: build/eco/src/patched tests/cases/disable_ageing.py
	@mkdir -p $(G140)/partition_ports/cases
	cp $(ECO_ARBITER) $(G140)/partition_ports/cases/quad_channel_arbiter.sv
	python3 tests/cases/disable_ageing.py $(G140)/partition_ports/cases/quad_channel_arbiter.sv
	$(call partition_ports_eco,$(G140)/partition_ports/broken,+test=slow_channel +seed=12 $(G140_CONGESTED),expect,$(ECO_ARBITER)=$(G140)/partition_ports/cases/quad_channel_arbiter.sv)
	@for run in slow_channel watermark_0 two_slow slow_channel_link; do \
	    grep -h '^MEASURE slow_channel' $(G140)/partition_ports/$$run/sim.log 2>/dev/null | sed "s/^/$$run at 7.143 ns (with ageing): /"; \
	done

.PHONY: floorplan-g140-pdc_quad floorplan-g140-pdc_top floorplan-g140-broken scan-shift-g140-pdc_quad \
        scan-shift-g140-pdc_top xcheck-g140-pdc_quad xcheck-g140-pdc_top reset-tree-g140 partition-ports-g140 \
        partition-ports-g140-slow partition-ports-g140-broken

# Flat timing and clock reports of the grade on the parasitics that sign-off extracted in its runs
G140_EXTRACTED = TOP_SPEF=$(SIGNOFF_OUT)/$(1)_g140/parasitics/$(2).spef \
    PARTITION_SPEF=$(SIGNOFF_OUT)/pdc_quad_g140/parasitics/$(2).spef
define g140_extracted_rules
flat-timing-g140-$(1)-extracted:
	@failed=0; \
	$$(call run_check,$$(G140_CHECK_ENV) $$(call g140_sdc,pdc_top,func) CORNER=$(2) MODE=func $$(call G140_EXTRACTED,pdc_top,$(2)) REPORT=$(G140)/pdc_top/flat/extracted_$(2).rpt,flow/flat_timing.tcl,$(G140)/pdc_top/flat/extracted_$(2).log,^FLAT .* PASS$$$$) || failed=1; \
	$$(call run_check,$$(G140_CHECK_ENV) $$(call g140_sdc,pdc_top,scan_shift) CORNER=$(2) MODE=scan_shift $$(call G140_EXTRACTED,pdc_top,$(2)) REPORT=$(G140)/pdc_top/flat/extracted_$(2)_scan_shift.rpt,flow/flat_timing.tcl,$(G140)/pdc_top/flat/extracted_$(2)_scan_shift.log,^FLAT .* PASS$$$$) || failed=1; \
	exit $$$$failed
.PHONY: flat-timing-g140-$(1)-extracted
endef
$(eval $(call g140_extracted_rules,slow,slow_1p08V_125C))
$(eval $(call g140_extracted_rules,fast,fast_1p32V_m40C))

define g140_clock_extracted_rules
clock-report-g140-$(1)-extracted:
	@failed=0; \
	$$(call run_check,$$(G140_CHECK_ENV) $$(call g140_sdc,$(1),func) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=func $$(call G140_EXTRACTED,$(1),slow_1p08V_125C) REPORT=$(G140)/$(1)/flat/extracted_clocks.rpt,flow/clock_report.tcl,$(G140)/$(1)/flat/extracted_clocks.log,^CLOCK ) || failed=1; \
	$$(call run_check,$$(G140_CHECK_ENV) $$(call g140_sdc,$(1),scan_shift) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=scan_shift $$(call G140_EXTRACTED,$(1),slow_1p08V_125C) REPORT=$(G140)/$(1)/flat/extracted_clocks_scan_shift.rpt,flow/clock_report.tcl,$(G140)/$(1)/flat/extracted_clocks_scan_shift.log,^CLOCK ) || failed=1; \
	exit $$$$failed
.PHONY: clock-report-g140-$(1)-extracted
endef
$(eval $(call g140_clock_extracted_rules,pdc_quad))
$(eval $(call g140_clock_extracted_rules,pdc_top))

g140-checks-extracted: flat-timing-g140-slow-extracted flat-timing-g140-fast-extracted \
    clock-report-g140-pdc_quad-extracted clock-report-g140-pdc_top-extracted
.PHONY: g140-checks-extracted

# Reset release trees of both grade levels at the slow and fast corners: depth, arrival spread and
# recovery and removal slack of each tree
reset-report-g140: $(G140)/pdc_quad/final.odb $(G140)/pdc_top/final.odb | g140-run-folder
	@failed=0; \
	for level in pdc_quad pdc_top; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    LEVEL=$$level RESULTS=$(G140)/$$level SDC=constraints/$${level}_g140.func.sdc CORNER=$$corner \
	        $(call run_layout,$(G140_RUN)/reset_report.tcl,$(G140)/$$level/reset_report_$$corner.log) || failed=1; \
	    grep -E '^(RESET|FAIL)' $(G140)/$$level/reset_report_$$corner.log || { echo "FAIL: no report in $(G140)/$$level/reset_report_$$corner.log"; failed=1; }; \
	done; done; exit $$failed
.PHONY: reset-report-g140

# The grade's written constraints against its limits and configuration, revision A's constraint
# files against release 1.2's, and revision A's written constraints for the record; a bent copy of
# the grade's budgets (link budget at 70%) must fail.
G140_SDC := $(G140)/sdc
sdc-g140: $(G140)/pdc_quad/final.odb $(G140)/pdc_top/final.odb build/pdc_quad/final.odb build/pdc_top/final.odb \
        flow/g140/check_sdc.py | g140-run-folder
	@mkdir -p $(G140_SDC)
	@failed=0; for level in pdc_quad pdc_top; do \
	    LEVEL=$$level RESULTS=$(G140)/$$level SDC=constraints/$${level}_g140.func.sdc SDC_OUT=$(G140_SDC)/$$level.g140.func.sdc \
	        $(call run_layout,$(G140_RUN)/write_sdc.tcl,$(G140_SDC)/$$level.g140.log) || failed=1; \
	    LEVEL=$$level RESULTS=build/$$level SDC=constraints/$$level.func.sdc SDC_OUT=$(G140_SDC)/$$level.revision_a.func.sdc FLOW_DIR=flow \
	        $(call run_layout,flow/g140/write_sdc.tcl,$(G140_SDC)/$$level.revision_a.log) || failed=1; \
	    python3 flow/g140/check_sdc.py grade $$level $(G140_SDC)/$$level.g140.func.sdc signoff/$${level}_g140.toml || failed=1; \
	done; \
	python3 flow/g140/check_sdc.py revision-a constraints/pdc_common.sdc constraints/pdc_quad.func.sdc \
	    constraints/pdc_quad.scan_shift.sdc constraints/pdc_top.func.sdc constraints/pdc_top.scan_shift.sdc || failed=1; \
	sed 's/^set g140_link_budget .*/set g140_link_budget [g140_share 0.70]/' constraints/g140_budgets.sdc > $(G140_SDC)/bent_budgets.sdc; \
	sed 's/g140_budgets.sdc/bent_budgets.sdc/' constraints/pdc_top_g140.func.sdc > $(G140_SDC)/pdc_top_bent.func.sdc; \
	cp constraints/pdc_common.sdc $(G140_SDC)/; \
	LEVEL=pdc_top RESULTS=$(G140)/pdc_top SDC=$(G140_SDC)/pdc_top_bent.func.sdc SDC_OUT=$(G140_SDC)/pdc_top.bent.func.sdc \
	    $(call run_layout,$(G140_RUN)/write_sdc.tcl,$(G140_SDC)/pdc_top.bent.log) || failed=1; \
	if python3 flow/g140/check_sdc.py grade pdc_top $(G140_SDC)/pdc_top.bent.func.sdc signoff/pdc_top_g140.toml \
	        > $(G140_SDC)/bent.txt; then echo "FAIL: the grade's constraint check passed a link budget of 70%"; failed=1; \
	else echo "PASS: the grade's constraint check fails a link budget of 70%: $$(grep -m1 FAIL $(G140_SDC)/bent.txt)"; fi; \
	exit $$failed
.PHONY: sdc-g140

# Small pictures of the grade's routed levels for the documents (generated, committed)
doc/layout_top_g140.png: $(G140)/pdc_top/final.odb flow/picture.tcl
	DEF=$(G140)/pdc_top/final.def PNG=$@ WIDTH=800 BLOCK_LEFS="$(G140)/pdc_quad/views/pdc_quad.lef" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(G140)/pdc_top/doc_picture.log 2>&1

doc/layout_quad_g140.png: $(G140)/pdc_quad/final.odb flow/picture.tcl
	DEF=$(G140)/pdc_quad/final.def PNG=$@ WIDTH=480 BLOCK_LEFS="" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(G140)/pdc_quad/doc_picture.log 2>&1

g140-pictures: doc/layout_top_g140.png doc/layout_quad_g140.png
.PHONY: g140-pictures
