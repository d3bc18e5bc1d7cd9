# Layout flow: one stage a script, each stage rerun only when the content of its inputs changes

QUAD_RTL ?= rtl/common/pdc_pkg.sv $(filter-out rtl/common/pdc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
            $(sort $(wildcard rtl/quad/*.sv))
TOP_RTL ?= $(QUAD_RTL) $(sort $(wildcard rtl/top/*.sv))

CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
QUAD_VIEWS := build/pdc_quad/views/pdc_quad.lef $(CORNERS:%=build/pdc_quad/views/pdc_quad_%.lib) \
              $(CORNERS:%=build/pdc_quad/views/pdc_quad_shift_%.lib) \
              build/pdc_quad/views/pdc_quad_shift_slow_1p08V_125C.latency

pdc_quad_RTL = $(QUAD_RTL)
pdc_quad_BOXES :=
pdc_quad_CLOCKS := core_clk adc_clk scan_clk
pdc_quad_RESETS := rst_n
pdc_quad_VIEWS :=
pdc_top_RTL = $(TOP_RTL)
pdc_top_BOXES := pdc_quad
pdc_top_CLOCKS := core_clk pclk adc_clk0 adc_clk1 adc_clk2 adc_clk3 scan_clk
pdc_top_RESETS := rst_n presetn
pdc_top_VIEWS := $(QUAD_VIEWS)

FLOW_COMMON := flow/common.tcl flow/scan_balance.tcl tools/tools.mk constraints/pdc_common.sdc /opt/signoff/sdc.tcl \
    flow/released_pins.tcl flow/lp/pdc_quad.pins.tcl flow/lp/pdc_top.pins.tcl

# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so
# that make follows content rather than dates.
define write_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

define level_rules
$(1)_ENV := LEVEL=$(1) RESULTS=build/$(1) SDC=constraints/$(1).func.sdc
$(1)_FLOW := $$(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc \
    constraints/$(1).scan_shift.sdc

build/$(1)/1_synth.f: FORCE
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $$($(1)_RTL) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/stamps/1_synth.sum: build/$(1)/1_synth.f $$($(1)_RTL) constraints/$(1).func.sdc \
        constraints/pdc_common.sdc $$(SYNTHESIS_FILES) FORCE
	$$(write_stamp)

build/$(1)/1_synth.v: build/$(1)/stamps/1_synth.sum
	$$(call run_synthesis,$(1),build/$(1)/1_synth.f,constraints/$(1).func.sdc,$$@,build/$(1)/synth_stages,$$($(1)_BOXES),$$($(1)_RESETS),build/$(1)/1_synth.log)

build/$(1)/stamps/2_floorplan.sum: build/$(1)/1_synth.v flow/$(1).floorplan.tcl $$($(1)_FLOW) $$($(1)_VIEWS) FORCE
	$$(write_stamp)

build/$(1)/2_floorplan.odb: build/$(1)/stamps/2_floorplan.sum
	$$($(1)_ENV) NETLIST=build/$(1)/1_synth.v $$(call run_layout,flow/$(1).floorplan.tcl,build/$(1)/2_floorplan.log)

build/flow/$(1).%.png: build/$(1)/%.odb flow/picture.tcl
	@mkdir -p $$(dir $$@)
	DEF=build/$(1)/$$*.def PNG=$$@ BLOCK_LEFS="$$(filter %.lef,$$($(1)_VIEWS))" QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > build/$(1)/$$*.picture.log 2>&1

build/$(1)/equivalence/report.json: build/$(1)/1_synth.v $$(EQUIVALENCE_FILES)
	$$(call run_equivalence,build/$(1)/1_synth.ref.v,build/$(1)/1_synth.v,$(1),build/$(1)/equivalence,build/$(1)/synth_stages,$$($(1)_CLOCKS),$$($(1)_RESETS))

build/$(1)/equivalence_placed/report.json: build/$(1)/7_detail_place.odb build/$(1)/1_synth.f $$(EQUIVALENCE_FILES)
	$$(call run_equivalence,build/$(1)/1_synth.ref.v,build/$(1)/7_detail_place.v,$(1),build/$(1)/equivalence_placed,build/$(1)/synth_stages,$$($(1)_CLOCKS),$$($(1)_RESETS),build/$(1)/1_synth.f,$$($(1)_BOXES))

$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/4_power_grid.odb
$(1)-place: build/$(1)/7_detail_place.odb
$(1)-pictures: build/flow/$(1).5_global_place.png build/flow/$(1).7_detail_place.png
$(1)-check: build/$(1)/7_detail_place.odb flow/check_floorplan.py
	python3 flow/check_floorplan.py $(1) build/$(1)/7_detail_place.def build/$(1)/4_power_grid.def
$(1)-equivalence: build/$(1)/equivalence/report.json build/$(1)/equivalence_placed/report.json
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-pictures $(1)-check $(1)-equivalence
endef

# One layout stage $(2) of level $(1), run by script $(3) on the database of stage $(4)
define stage_rules
build/$(1)/stamps/$(2).sum: build/$(1)/$(4).odb $(3) $$($(1)_FLOW) $$($(1)_VIEWS) FORCE
	$$(write_stamp)

build/$(1)/$(2).odb: build/$(1)/stamps/$(2).sum
	$$($(1)_ENV) $$(call run_layout,$(3),build/$(1)/$(2).log)
endef

# Extraction and the final database, netlist and GDS of level $(1)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
pdc_quad_GDS :=
pdc_top_GDS := build/pdc_quad/final.gds

# Routed ECO of level $(1): stage $(2) repairs under mode $(3) the database of stage $(4)
define eco_rules
build/$(1)/stamps/$(2).sum: build/$(1)/$(4).odb flow/eco.tcl $$($(1)_FLOW) $$($(1)_VIEWS) FORCE
	$$(write_stamp)

build/$(1)/$(2).odb: build/$(1)/stamps/$(2).sum
	$$($(1)_ENV) ECO_MODE=$(3) ECO_INPUT=$(4) ECO_STAGE=$(2) $$(call run_layout,flow/eco.tcl,build/$(1)/$(2).log)
endef

define finish_rules
build/$(1)/stamps/final.sum: build/$(1)/11_eco_scan_clock.odb flow/finish.tcl $$($(1)_FLOW) $$($(1)_VIEWS) FORCE
	$$(write_stamp)

build/$(1)/final.odb: build/$(1)/stamps/final.sum
	$$($(1)_ENV) $$(call run_layout,flow/finish.tcl,build/$(1)/11_finish.log)

build/$(1)/final.gds: build/$(1)/final.odb flow/stream_gds.py $$($(1)_GDS)
	$$(PYTHON_EXE) flow/stream_gds.py --def build/$(1)/final.def --out $$@ --map $$(PLATFORM_DIR)/sg13g2.map \
	    --lef $$(KIT_LEFS) $$(filter %.lef,$$($(1)_VIEWS)) --gds $$(KIT_GDS) $$($(1)_GDS) > build/$(1)/12_gds.log 2>&1 \
	    || { cat build/$(1)/12_gds.log; exit 1; }
	cat build/$(1)/12_gds.log

$(1)-route: build/$(1)/final.odb
$(1)-gds: build/$(1)/final.gds
.PHONY: $(1)-route $(1)-gds
endef

$(foreach level,pdc_quad pdc_top,\
    $(eval $(call level_rules,$(level)))\
    $(eval $(call stage_rules,$(level),3_scan_swap,flow/scan_swap.tcl,2_floorplan))\
    $(eval $(call stage_rules,$(level),4_power_grid,flow/$(level).power_grid.tcl,3_scan_swap))\
    $(eval $(call stage_rules,$(level),5_global_place,flow/global_place.tcl,4_power_grid))\
    $(eval $(call stage_rules,$(level),6_scan_stitch,flow/scan_stitch.tcl,5_global_place))\
    $(eval $(call stage_rules,$(level),6_spare_cells,flow/spare_cells.tcl,6_scan_stitch))\
    $(eval $(call stage_rules,$(level),7_detail_place,flow/detail_place.tcl,6_spare_cells))\
    $(eval $(call stage_rules,$(level),8_cts,flow/cts.tcl,7_detail_place))\
    $(eval $(call stage_rules,$(level),8_scan_clock,flow/scan_clock.tcl,8_cts))\
    $(eval $(call stage_rules,$(level),8_shift_hold,flow/shift_hold.tcl,8_scan_clock))\
    $(eval $(call stage_rules,$(level),9_global_route,flow/global_route.tcl,8_shift_hold))\
    $(eval $(call stage_rules,$(level),10_detail_route,flow/detail_route.tcl,9_global_route))\
    $(eval $(call eco_rules,$(level),11_eco_func,func,10_detail_route))\
    $(eval $(call eco_rules,$(level),11_eco_shift,scan_shift,11_eco_func))\
    $(eval $(call eco_rules,$(level),11_eco_scan_clock,scan_shift,11_eco_shift))\
    $(eval $(call finish_rules,$(level))))

# Partition views for the top: LEF abstract, and one timing view per mode and corner, each in a
# session of its own. They come from the routed partition; CI takes them from the placed one
# (VIEW_STAGE=7_detail_place) for the top's early run.
VIEW_STAGE ?= final
build/pdc_quad/stamps/8_abstract.sum: build/pdc_quad/$(VIEW_STAGE).odb flow/pdc_quad.abstract.tcl $(pdc_quad_FLOW) FORCE
	$(write_stamp)

build/pdc_quad/views/pdc_quad.lef: build/pdc_quad/stamps/8_abstract.sum
	$(pdc_quad_ENV) VIEW_STAGE=$(VIEW_STAGE) $(call run_layout,flow/pdc_quad.abstract.tcl,build/pdc_quad/8_abstract.log)

build/pdc_quad/stamps/8_timing_view.sum: build/pdc_quad/$(VIEW_STAGE).odb flow/pdc_quad.timing_view.tcl $(pdc_quad_FLOW) FORCE
	$(write_stamp)

build/pdc_quad/views/pdc_quad_%.lib: build/pdc_quad/stamps/8_timing_view.sum
	$(pdc_quad_ENV) VIEW_STAGE=$(VIEW_STAGE) VIEW_MODE=func VIEW=pdc_quad_$* CORNER=$* \
	    $(call run_layout,flow/pdc_quad.timing_view.tcl,build/pdc_quad/8_timing_view_$*.log)

# The shift-mode views time the partition's ports against scan_clk, for the top's shift mode.
build/pdc_quad/views/pdc_quad_shift_%.lib: build/pdc_quad/stamps/8_timing_view.sum
	$(pdc_quad_ENV) VIEW_STAGE=$(VIEW_STAGE) VIEW_MODE=scan_shift VIEW=pdc_quad_shift_$* CORNER=$* \
	    $(call run_layout,flow/pdc_quad.timing_view.tcl,build/pdc_quad/8_timing_view_shift_$*.log)

# The same session measures the partition's mean scan_clk latency, which the top's scan clock
# balance adds to each partition pin.
build/pdc_quad/views/pdc_quad_shift_%.latency: build/pdc_quad/views/pdc_quad_shift_%.lib
	@test -s $@ || { echo "FAIL: $< was written without $@"; exit 1; }

pdc_quad-views: $(QUAD_VIEWS)
.PHONY: pdc_quad-views

# Small pictures of the routed levels for the documents
doc/layout_top.png: build/pdc_top/final.odb flow/picture.tcl
	DEF=build/pdc_top/final.def PNG=$@ WIDTH=800 BLOCK_LEFS="build/pdc_quad/views/pdc_quad.lef" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > build/pdc_top/doc_picture.log 2>&1

doc/layout_quad.png: build/pdc_quad/final.odb flow/picture.tcl
	DEF=build/pdc_quad/final.def PNG=$@ WIDTH=480 BLOCK_LEFS="" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > build/pdc_quad/doc_picture.log 2>&1

doc-pictures: doc/layout_top.png doc/layout_quad.png
.PHONY: doc-pictures
