# Revision B: the patched copy of the RTL and testbench, and its layout

ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.v))
ECO_SRC := build/eco/src

# The copy is made again whenever a source or a patch changes, and its file list holds the
# checksums of what it made
build/eco/stamps/src.sum: $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk FORCE
	$(write_stamp)

build/eco/src/patched: build/eco/stamps/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    if [ -s $$patch ]; then patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; fi; \
	done
	cd $(ECO_SRC) && find rtl tb -type f | sort | xargs sha256sum > patched

.PHONY: eco-sources
eco-sources: build/eco/src/patched

# The patched copy's files come with it
$(ECO_SRC)/rtl/%: build/eco/src/patched
	@test -f $@ || { echo "FAIL: $@ is not in the patched copy"; exit 1; }

# Synthesis of the patched RTL, the reference for the equivalence of each revision B layout
ECO_QUAD_RTL = $(patsubst %,$(ECO_SRC)/%,$(QUAD_RTL))
ECO_TOP_RTL = $(patsubst %,$(ECO_SRC)/%,$(TOP_RTL))

define eco_synthesis_rules
build/eco/$(1)/1_synth.f: build/eco/src/patched
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $$(ECO_$(2)_RTL) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/eco/$(1)/stamps/1_synth.sum: build/eco/$(1)/1_synth.f $$(ECO_$(2)_RTL) constraints/$(1).func.sdc \
        constraints/pdc_common.sdc $$(SYNTHESIS_FILES) FORCE
	$$(write_stamp)

build/eco/$(1)/1_synth.v: build/eco/$(1)/stamps/1_synth.sum
	$$(call run_synthesis,$(1),build/eco/$(1)/1_synth.f,constraints/$(1).func.sdc,$$@,build/eco/$(1)/synth_stages,$$($(1)_BOXES),$$($(1)_RESETS),build/eco/$(1)/1_synth.log)
endef

$(eval $(call eco_synthesis_rules,pdc_quad,QUAD))
$(eval $(call eco_synthesis_rules,pdc_top,TOP))

.PHONY: eco-synth
eco-synth: build/eco/pdc_quad/1_synth.v build/eco/pdc_top/1_synth.v

# Revision B laid out again on all layers from its RTL, with revision A's stage scripts and
# settings, in build/eco. The scripts run from a folder of their own (build/eco/flow): a copy of
# flow/ in which the top's settings read revision B's partition views, refreshed by content
# before every stage. The metal-only ECO scripts in eco/ and flow/metal_eco* are not built here:
# they run on the layouts of the commit that the README names.
ECO := build/eco
ECO_RUN := $(ECO)/flow
ECO_QUAD_VIEWS := $(subst build/pdc_quad/,$(ECO)/pdc_quad/,$(QUAD_VIEWS))
pdc_quad_ECO_VIEWS :=
pdc_top_ECO_VIEWS := $(ECO_QUAD_VIEWS)
pdc_quad_ECO_GDS :=
pdc_top_ECO_GDS := $(ECO)/pdc_quad/final.gds

.PHONY: eco-run-folder
eco-run-folder:
	@mkdir -p $(ECO_RUN) $(ECO)/tools/hooks
	@for file in $(filter-out flow/pdc_top.settings.tcl,$(wildcard flow/*.tcl)); do \
	    cmp -s $$file $(ECO_RUN)/$$(basename $$file) || cp $$file $(ECO_RUN)/; \
	done
	@sed 's#build/pdc_quad/views/#$(ECO)/pdc_quad/views/#g' flow/pdc_top.settings.tcl > $(ECO_RUN)/pdc_top.settings.tcl.new
	@if cmp -s $(ECO_RUN)/pdc_top.settings.tcl.new $(ECO_RUN)/pdc_top.settings.tcl; then \
	    rm $(ECO_RUN)/pdc_top.settings.tcl.new; else mv $(ECO_RUN)/pdc_top.settings.tcl.new $(ECO_RUN)/pdc_top.settings.tcl; fi
	@for file in tools/hooks/*; do \
	    cmp -s $$file $(ECO)/tools/hooks/$$(basename $$file) || cp $$file $(ECO)/tools/hooks/; \
	done

define eco_level_rules
$(1)_ECO_ENV := LEVEL=$(1) RESULTS=$(ECO)/$(1) SDC=constraints/$(1).func.sdc

$(ECO)/$(1)/stamps/2_floorplan.sum: $(ECO)/$(1)/1_synth.v flow/$(1).floorplan.tcl $$($(1)_FLOW) $$($(1)_ECO_VIEWS) FORCE
	$$(write_stamp)

$(ECO)/$(1)/2_floorplan.odb: $(ECO)/$(1)/stamps/2_floorplan.sum | eco-run-folder
	$$($(1)_ECO_ENV) NETLIST=$(ECO)/$(1)/1_synth.v $$(call run_layout,$(ECO_RUN)/$(1).floorplan.tcl,$(ECO)/$(1)/2_floorplan.log) \
	    || { tail -5 $(ECO)/$(1)/2_floorplan.log; exit 1; }

$(ECO)/$(1)/final.gds: $(ECO)/$(1)/final.odb flow/stream_gds.py $$($(1)_ECO_GDS)
	$$(PYTHON_EXE) flow/stream_gds.py --def $(ECO)/$(1)/final.def --out $$@ --map $$(PLATFORM_DIR)/sg13g2.map \
	    --lef $$(KIT_LEFS) $$(filter %.lef,$$($(1)_ECO_VIEWS)) --gds $$(KIT_GDS) $$($(1)_ECO_GDS) \
	    > $(ECO)/$(1)/12_gds.log 2>&1 || { cat $(ECO)/$(1)/12_gds.log; exit 1; }

$(1)-eco-place: $(ECO)/$(1)/7_detail_place.odb
$(1)-eco: $(ECO)/$(1)/final.gds
.PHONY: $(1)-eco-place $(1)-eco
endef

# One stage $(2) of level $(1), by revision A's script $(3) on the database of stage $(4)
define eco_stage_rules
$(ECO)/$(1)/stamps/$(2).sum: $(ECO)/$(1)/$(4).odb flow/$(3) $$($(1)_FLOW) $$($(1)_ECO_VIEWS) FORCE
	$$(write_stamp)

$(ECO)/$(1)/$(2).odb: $(ECO)/$(1)/stamps/$(2).sum | eco-run-folder
	$$($(1)_ECO_ENV) $(5) $$(call run_layout,$(ECO_RUN)/$(3),$(ECO)/$(1)/$(2).log) \
	    || { tail -5 $(ECO)/$(1)/$(2).log; exit 1; }
endef

$(foreach level,pdc_quad pdc_top,\
    $(eval $(call eco_level_rules,$(level)))\
    $(eval $(call eco_stage_rules,$(level),3_scan_swap,scan_swap.tcl,2_floorplan))\
    $(eval $(call eco_stage_rules,$(level),4_power_grid,$(level).power_grid.tcl,3_scan_swap))\
    $(eval $(call eco_stage_rules,$(level),5_global_place,global_place.tcl,4_power_grid))\
    $(eval $(call eco_stage_rules,$(level),6_scan_stitch,scan_stitch.tcl,5_global_place))\
    $(eval $(call eco_stage_rules,$(level),6_spare_cells,spare_cells.tcl,6_scan_stitch))\
    $(eval $(call eco_stage_rules,$(level),7_detail_place,detail_place.tcl,6_spare_cells))\
    $(eval $(call eco_stage_rules,$(level),8_cts,cts.tcl,7_detail_place))\
    $(eval $(call eco_stage_rules,$(level),8_scan_clock,scan_clock.tcl,8_cts))\
    $(eval $(call eco_stage_rules,$(level),8_shift_hold,shift_hold.tcl,8_scan_clock))\
    $(eval $(call eco_stage_rules,$(level),9_global_route,global_route.tcl,8_shift_hold))\
    $(eval $(call eco_stage_rules,$(level),10_detail_route,detail_route.tcl,9_global_route))\
    $(eval $(call eco_stage_rules,$(level),11_eco_func,eco.tcl,10_detail_route,ECO_MODE=func ECO_INPUT=10_detail_route ECO_STAGE=11_eco_func))\
    $(eval $(call eco_stage_rules,$(level),11_eco_shift,eco.tcl,11_eco_func,ECO_MODE=scan_shift ECO_INPUT=11_eco_func ECO_STAGE=11_eco_shift))\
    $(eval $(call eco_stage_rules,$(level),11_eco_scan_clock,eco.tcl,11_eco_shift,ECO_MODE=scan_shift ECO_INPUT=11_eco_shift ECO_STAGE=11_eco_scan_clock))\
    $(eval $(call eco_stage_rules,$(level),final,finish.tcl,11_eco_scan_clock)))

# The partition's revision B views for the top, each in a session of its own as for revision A
build/eco/pdc_quad/stamps/views.sum: build/eco/pdc_quad/final.odb flow/pdc_quad.abstract.tcl \
        flow/pdc_quad.timing_view.tcl $(pdc_quad_FLOW) FORCE
	$(write_stamp)

build/eco/pdc_quad/views/pdc_quad.lef: build/eco/pdc_quad/stamps/views.sum
	$(pdc_quad_ECO_ENV) VIEW_STAGE=final $(call run_layout,flow/pdc_quad.abstract.tcl,build/eco/pdc_quad/5_abstract.log)

build/eco/pdc_quad/views/pdc_quad_%.lib: build/eco/pdc_quad/stamps/views.sum
	$(pdc_quad_ECO_ENV) VIEW_STAGE=final VIEW_MODE=func VIEW=pdc_quad_$* CORNER=$* \
	    $(call run_layout,flow/pdc_quad.timing_view.tcl,build/eco/pdc_quad/5_timing_view_$*.log)

build/eco/pdc_quad/views/pdc_quad_shift_%.lib: build/eco/pdc_quad/stamps/views.sum
	$(pdc_quad_ECO_ENV) VIEW_STAGE=final VIEW_MODE=scan_shift VIEW=pdc_quad_shift_$* CORNER=$* \
	    $(call run_layout,flow/pdc_quad.timing_view.tcl,build/eco/pdc_quad/5_timing_view_shift_$*.log)

build/eco/pdc_quad/views/pdc_quad_shift_%.latency: build/eco/pdc_quad/views/pdc_quad_shift_%.lib
	@test -s $@ || { echo "FAIL: $< was written without $@"; exit 1; }

.PHONY: eco pdc_quad-eco-views
pdc_quad-eco-views: $(ECO_QUAD_VIEWS)
eco: eco-synth build/eco/pdc_quad/final.gds $(ECO_QUAD_VIEWS) build/eco/pdc_top/final.gds

# Partition port check of revision B: the testbench's runs with the partition ports read, which
# also hold every block to the ageing bound. Run $(2) in folder $(1), with RTL files swapped for
# copies ($(4)); with $(3) the run must fail on that bound instead of passing.
define partition_ports_eco
	@rm -rf $(1) && mkdir -p $(1)
	python3 tests/xcheck/xcheck.py files designs/pdc_top_eco.json $(1)/sim.f --before $(RTL_MODELS) \
	    --after $(ECO_SRC)/tb/pdc_model.sv $(ECO_SRC)/tb/pdc_tb.sv $(if $(4),--replace $(4))
	printf '%s\n' +define+PDC_PARTITION_PORTS $(2) >> $(1)/sim.f
	$(call run_simulation,pdc_tb,$(1)/sim.f,$(1)/sim.log)
	@grep -E '^MEASURE (slow|age)|CHECK FAIL|BENCH (PASS|FAIL)' $(1)/sim.log | head -12; \
	if [ -n "$(3)" ]; then \
	    grep -q 'CHECK FAIL .*headers of other channels' $(1)/sim.log && grep -q 'BENCH FAIL' $(1)/sim.log \
	        || { echo "FAIL: the ageing bound held without ageing"; exit 1; }; \
	else \
	    grep -q 'BENCH PASS' $(1)/sim.log || { echo "FAIL: $(2) (log $(1)/sim.log)"; exit 1; }; \
	fi
endef

eco_port_run = $(call partition_ports_eco,build/eco/partition_ports/$(word 1,$(subst :, ,$(1))),+test=$(word 1,$(subst :, ,$(1))) +seed=$(word 2,$(subst :, ,$(1))))

partition-ports-eco: build/eco/src/patched
	$(call eco_port_run,workload:1)
	$(call eco_port_run,restart:2)
	$(call eco_port_run,disable:3)
	$(call eco_port_run,reset_quad:6)
	$(call eco_port_run,overflow:7)
	$(call eco_port_run,stalls:9)
	$(call eco_port_run,slow_channel:12)
	$(call eco_port_run,slow_channel_link:13)
	$(call partition_ports_eco,build/eco/partition_ports/watermark_0,+test=slow_channel +seed=14 +watermark=0)
	$(call partition_ports_eco,build/eco/partition_ports/watermark_20,+test=slow_channel +seed=15 +watermark=20)
	$(call partition_ports_eco,build/eco/partition_ports/two_slow,+test=slow_channel +seed=16 +slow_second=6)

# The slow channel run alone
partition-ports-eco-slow: build/eco/src/patched
	$(call eco_port_run,slow_channel:12)

# Revision B with the forced round never due: the bound must fail on the slow channel
ECO_ARBITER := $(ECO_SRC)/rtl/quad/quad_channel_arbiter.sv
partition-ports-eco-broken: build/eco/src/patched tests/cases/disable_ageing.py
	@mkdir -p build/eco/partition_ports/cases
	cp $(ECO_ARBITER) build/eco/partition_ports/cases/quad_channel_arbiter.sv
	python3 tests/cases/disable_ageing.py build/eco/partition_ports/cases/quad_channel_arbiter.sv
	$(call partition_ports_eco,build/eco/partition_ports/broken,+test=slow_channel +seed=12,expect,$(ECO_ARBITER)=build/eco/partition_ports/cases/quad_channel_arbiter.sv)

.PHONY: partition-ports-eco partition-ports-eco-slow partition-ports-eco-broken

# The project's own checks on revision B, as on revision A
scan-shift-eco-pdc_quad: build/eco/pdc_quad/final.odb
	$(call scan_shift,pdc_quad,build/eco/pdc_quad/final.v,,build/eco/scan/pdc_quad)

scan-shift-eco-pdc_top: build/eco/pdc_top/final.odb build/eco/pdc_quad/final.odb
	$(call scan_shift,pdc_top,build/eco/pdc_top/final.v,build/eco/pdc_quad/final.v,build/eco/scan/pdc_top)

define xcheck_eco
	@rm -rf $(2) && mkdir -p $(2)
	python3 tests/xcheck/xcheck.py files designs/$(1)_eco.json $(2)/sim.f --before $(RTL_MODELS) \
	    --after tests/xcheck/xcheck_$(1)_tb.sv
	$(call run_simulation,xcheck_$(1)_tb,$(2)/sim.f,$(2)/sim.log)
	@python3 tests/xcheck/xcheck.py judge $(1) designs/$(1)_eco.json $(2) > $(2)/result.txt; status=$$?; \
	    cat $(2)/result.txt; echo "simulation: $$(tail -1 $(2)/sim.time)"; exit $$status
endef

xcheck-eco-pdc_quad: build/eco/src/patched
	$(call xcheck_eco,pdc_quad,build/eco/xcheck/pdc_quad)

xcheck-eco-pdc_top: build/eco/src/patched
	$(call xcheck_eco,pdc_top,build/eco/xcheck/pdc_top)

define reset_tree_eco
	@rm -rf $(1) && mkdir -p $(1)
	python3 tests/xcheck/xcheck.py files designs/pdc_top_eco.json $(1)/sim.f --before $(RTL_MODELS) \
	    --after $(ECO_SRC)/tb/pdc_model.sv $(ECO_SRC)/tb/pdc_tb.sv
	printf '%s\n' +define+PDC_RESET_TREE_CHECK $(2) >> $(1)/sim.f
	$(call run_simulation,pdc_tb,$(1)/sim.f,$(1)/sim.log)
	@grep -E 'CHECK FAIL|BENCH (PASS|FAIL)' $(1)/sim.log | head -3; \
	grep -q 'BENCH PASS' $(1)/sim.log || { echo "FAIL: $(2) (log $(1)/sim.log)"; exit 1; }
endef

reset-tree-eco: build/eco/src/patched
	$(call reset_tree_eco,build/eco/reset_tree/reset_chip,+test=reset_chip +seed=4)
	$(call reset_tree_eco,build/eco/reset_tree/reset_quad,+test=reset_quad +seed=6)

# Flat timing and clock reports of revision B, on the ECO's own extraction
ECO_CHECK_ENV := BUILD=build/eco STAGE=final
define eco_flat_rules
flat-timing-eco-$(1): build/eco/pdc_top/final.odb build/eco/pdc_quad/final.odb
	@failed=0; \
	$$(call run_check,$$(ECO_CHECK_ENV) CORNER=$(2) MODE=func,flow/flat_timing.tcl,build/eco/pdc_top/flat/flat_$(2).log,^FLAT .* PASS$$$$) || failed=1; \
	$$(call run_check,$$(ECO_CHECK_ENV) CORNER=$(2) MODE=scan_shift,flow/flat_timing.tcl,build/eco/pdc_top/flat/flat_$(2)_scan_shift.log,^FLAT .* PASS$$$$) || failed=1; \
	exit $$$$failed
.PHONY: flat-timing-eco-$(1)
endef
$(eval $(call eco_flat_rules,slow,slow_1p08V_125C))
$(eval $(call eco_flat_rules,fast,fast_1p32V_m40C))

define eco_clock_rules
clock-report-eco-$(1): build/eco/pdc_top/final.odb build/eco/pdc_quad/final.odb
	@failed=0; \
	$$(call run_check,$$(ECO_CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=func,flow/clock_report.tcl,build/eco/$(1)/flat/clocks_slow_1p08V_125C.log,^CLOCK ) || failed=1; \
	$$(call run_check,$$(ECO_CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=scan_shift,flow/clock_report.tcl,build/eco/$(1)/flat/clocks_slow_1p08V_125C_scan_shift.log,^CLOCK ) || failed=1; \
	exit $$$$failed
.PHONY: clock-report-eco-$(1)
endef
$(eval $(call eco_clock_rules,pdc_quad))
$(eval $(call eco_clock_rules,pdc_top))

# Floorplan and scan targets of revision B: the partition placed, as revision A's check takes it,
# since the chain trace stops at the routed level's hold buffers
floorplan-eco-pdc_quad: build/eco/pdc_quad/7_detail_place.odb
	python3 flow/check_floorplan.py pdc_quad build/eco/pdc_quad/7_detail_place.def build/eco/pdc_quad/4_power_grid.def

# The top's chains are checked by the scan shift simulation alone, since the trace of this check
# stops at the hold and balance buffers of a routed top (revision A's routed top fails it too).
floorplan-eco-pdc_top: build/eco/pdc_top/final.odb
	SPARES_ONLY=1 python3 flow/check_floorplan.py pdc_top build/eco/pdc_top/final.def build/eco/pdc_top/4_power_grid.def

.PHONY: scan-shift-eco-pdc_quad scan-shift-eco-pdc_top xcheck-eco-pdc_quad xcheck-eco-pdc_top reset-tree-eco \
        floorplan-eco-pdc_quad floorplan-eco-pdc_top

# The same on the parasitics that sign-off extracted in its runs of revision B
ECO_EXTRACTED = TOP_SPEF=$(SIGNOFF_OUT)/$(1)_eco/parasitics/$(2).spef \
    PARTITION_SPEF=$(SIGNOFF_OUT)/pdc_quad_eco/parasitics/$(2).spef
define eco_extracted_rules
flat-timing-eco-$(1)-extracted:
	@failed=0; \
	$$(call run_check,$$(ECO_CHECK_ENV) CORNER=$(2) MODE=func $$(call ECO_EXTRACTED,pdc_top,$(2)) REPORT=build/eco/pdc_top/flat/extracted_$(2).rpt,flow/flat_timing.tcl,build/eco/pdc_top/flat/extracted_$(2).log,^FLAT .* PASS$$$$) || failed=1; \
	$$(call run_check,$$(ECO_CHECK_ENV) CORNER=$(2) MODE=scan_shift $$(call ECO_EXTRACTED,pdc_top,$(2)) REPORT=build/eco/pdc_top/flat/extracted_$(2)_scan_shift.rpt,flow/flat_timing.tcl,build/eco/pdc_top/flat/extracted_$(2)_scan_shift.log,^FLAT .* PASS$$$$) || failed=1; \
	exit $$$$failed
.PHONY: flat-timing-eco-$(1)-extracted
endef
$(eval $(call eco_extracted_rules,slow,slow_1p08V_125C))
$(eval $(call eco_extracted_rules,fast,fast_1p32V_m40C))

define eco_clock_extracted_rules
clock-report-eco-$(1)-extracted:
	@failed=0; \
	$$(call run_check,$$(ECO_CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=func $$(call ECO_EXTRACTED,$(1),slow_1p08V_125C) REPORT=build/eco/$(1)/flat/extracted_clocks.rpt,flow/clock_report.tcl,build/eco/$(1)/flat/extracted_clocks.log,^CLOCK ) || failed=1; \
	$$(call run_check,$$(ECO_CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=scan_shift $$(call ECO_EXTRACTED,$(1),slow_1p08V_125C) REPORT=build/eco/$(1)/flat/extracted_clocks_scan_shift.rpt,flow/clock_report.tcl,build/eco/$(1)/flat/extracted_clocks_scan_shift.log,^CLOCK ) || failed=1; \
	exit $$$$failed
.PHONY: clock-report-eco-$(1)-extracted
endef
$(eval $(call eco_clock_extracted_rules,pdc_quad))
$(eval $(call eco_clock_extracted_rules,pdc_top))

eco-checks-extracted: flat-timing-eco-slow-extracted flat-timing-eco-fast-extracted \
    clock-report-eco-pdc_quad-extracted clock-report-eco-pdc_top-extracted
.PHONY: eco-checks-extracted
