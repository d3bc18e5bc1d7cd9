# The low-power implementation (lp): revision B's function at 115 MHz with clock enables added
# where registers hold, laid out again on all layers in build/lp. Its RTL is revision B's patched
# copy (eco/) with one more patch, eco/lp.patch, that adds clock gates and nothing else. The
# stages run from a folder of their own (build/lp/flow), which holds revision A's scripts, the
# grade's spare flop and reset tree stages (flow/g140/) and lp's own scripts and settings
# (flow/lp/) over them, so that each script reads lp's settings. Revision A's, revision B's and
# the grade's files stay as they are.

LP := build/lp
LP_RUN := $(LP)/flow
LP_GRADE_STAGES := flow/g140/reset_tree.tcl flow/g140/reset_report.tcl \
    flow/g140/pdc_quad.floorplan.tcl flow/g140/write_sdc.tcl
LP_OWN := $(sort $(wildcard flow/lp/*.tcl))

# The script that an lp stage runs: lp's own, else the grade's named above, else revision A's
lp_script = $(firstword $(wildcard flow/lp/$(1)) $(filter %/$(1),$(LP_GRADE_STAGES)) flow/$(1))

.PHONY: lp-run-folder
lp-run-folder:
	@mkdir -p $(LP_RUN) $(LP)/tools/hooks
	@for file in flow/*.tcl $(LP_GRADE_STAGES) $(LP_OWN); do \
	    cmp -s $$file $(LP_RUN)/$$(basename $$file) || cp $$file $(LP_RUN)/; \
	done
	@for file in tools/hooks/*; do \
	    cmp -s $$file $(LP)/tools/hooks/$$(basename $$file) || cp $$file $(LP)/tools/hooks/; \
	done

# The lp copy of the RTL and testbench: revision B's patched copy with eco/lp.patch on it
LP_SRC := $(LP)/src
$(LP)/stamps/src.sum: build/eco/src/patched eco/lp.patch flow/lp/lp.mk FORCE
	$(write_stamp)

$(LP_SRC)/patched: $(LP)/stamps/src.sum
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r build/eco/src/rtl build/eco/src/tb $(LP_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < eco/lp.patch
	cd $(LP_SRC) && find rtl tb -type f | sort | xargs sha256sum > patched

.PHONY: lp-sources
lp-sources: $(LP_SRC)/patched

$(LP_SRC)/rtl/%: $(LP_SRC)/patched
	@test -f $@ || { echo "FAIL: $@ is not in the lp copy"; exit 1; }

LP_QUAD_RTL = $(patsubst %,$(LP_SRC)/%,$(QUAD_RTL))
LP_TOP_RTL = $(patsubst %,$(LP_SRC)/%,$(TOP_RTL))

LP_QUAD_VIEWS := $(subst build/pdc_quad/,$(LP)/pdc_quad/,$(QUAD_VIEWS))
pdc_quad_LP_VIEWS :=
pdc_top_LP_VIEWS := $(LP_QUAD_VIEWS)
pdc_quad_LP_GDS :=
pdc_top_LP_GDS := $(LP)/pdc_quad/final.gds
LP_COMMON := flow/common.tcl flow/scan_balance.tcl tools/tools.mk $(wildcard tools/hooks/*) \
    constraints/pdc_common.sdc /opt/signoff/sdc.tcl flow/released_pins.tcl

# Synthesis of the lp RTL under revision A's constraints, and the proof that it equals revision
# B's RTL register by register with the new gates read as enables
define lp_level_rules
$(1)_LP_ENV := LEVEL=$(1) RESULTS=$(LP)/$(1) SDC=constraints/$(1).func.sdc
$(1)_LP_FLOW := $$(LP_COMMON) flow/lp/$(1).settings.tcl flow/lp/$(1).pins.tcl constraints/$(1).func.sdc \
    constraints/$(1).scan_shift.sdc

$(LP)/$(1)/1_synth.f: $(LP_SRC)/patched
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $$(LP_$(2)_RTL) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LP)/$(1)/stamps/1_synth.sum: $(LP)/$(1)/1_synth.f $$(LP_$(2)_RTL) constraints/$(1).func.sdc \
        constraints/pdc_common.sdc $$(SYNTHESIS_FILES) FORCE
	$$(write_stamp)

$(LP)/$(1)/1_synth.v: $(LP)/$(1)/stamps/1_synth.sum
	$$(call run_synthesis,$(1),$(LP)/$(1)/1_synth.f,constraints/$(1).func.sdc,$$@,$(LP)/$(1)/synth_stages,$$($(1)_BOXES),$$($(1)_RESETS),$(LP)/$(1)/1_synth.log)

$(LP)/$(1)/stamps/2_floorplan.sum: $(LP)/$(1)/1_synth.v $$(call lp_script,floorplan.tcl) \
        $$(call lp_script,$(1).floorplan.tcl) $$($(1)_LP_FLOW) $$($(1)_LP_VIEWS) FORCE
	$$(write_stamp)

$(LP)/$(1)/2_floorplan.odb: $(LP)/$(1)/stamps/2_floorplan.sum | lp-run-folder
	$$($(1)_LP_ENV) NETLIST=$(LP)/$(1)/1_synth.v $$(call run_layout,$(LP_RUN)/floorplan.tcl,$(LP)/$(1)/2_floorplan.log) \
	    || { tail -5 $(LP)/$(1)/2_floorplan.log; exit 1; }

# The lp netlist against lp's RTL, as for every layout
$(LP)/$(1)/equivalence/report.json: $(LP)/$(1)/1_synth.v $$(EQUIVALENCE_FILES)
	$$(call run_equivalence,$(LP)/$(1)/1_synth.ref.v,$(LP)/$(1)/1_synth.v,$(1),$(LP)/$(1)/equivalence,$(LP)/$(1)/synth_stages,$$($(1)_CLOCKS),$$($(1)_RESETS))

# Revision B's synthesis netlist against revision B's RTL
$(LP)/$(1)/revision_b/report.json: build/eco/$(1)/1_synth.v $$(EQUIVALENCE_FILES)
	$$(call run_equivalence,build/eco/$(1)/1_synth.ref.v,build/eco/$(1)/1_synth.v,$(1),$(LP)/$(1)/revision_b,build/eco/$(1)/synth_stages,$$($(1)_CLOCKS),$$($(1)_RESETS))

# The lp RTL as synthesized against revision B's RTL as synthesized: registers paired one to one
# from any state, the gates read as enables
$(LP)/$(1)/enables/report.json: $(LP)/$(1)/1_synth.v build/eco/$(1)/1_synth.v $$(ENABLE_EQUIVALENCE_FILES)
	$$(call run_enable_equivalence,build/eco/$(1)/1_synth.v,build/eco/$(1)/1_synth.ref.v.boxes,$(LP)/$(1)/1_synth.v,$(1),$(LP)/$(1)/enables,$(LP)/$(1)/synth_stages,$$($(1)_CLOCKS))

equivalence-lp-$(1): $(LP)/$(1)/revision_b/report.json $(LP)/$(1)/equivalence/report.json $(LP)/$(1)/enables/report.json
	@for proof in revision_b equivalence enables; do \
	    python3 -c "import json,sys; r=json.load(open(sys.argv[1])); print(sys.argv[2], r['verdict'], '(exit %d)' % r['exit_code']); sys.exit(0 if r['exit_code'] == 0 else 1)" \
	        $(LP)/$(1)/$$$$proof/report.json $(1).$$$$proof || exit 1; \
	done
.PHONY: equivalence-lp-$(1)
endef

$(eval $(call lp_level_rules,pdc_quad,QUAD))
$(eval $(call lp_level_rules,pdc_top,TOP))

.PHONY: lp-synth equivalence-lp equivalence-lp-broken
lp-synth: $(LP)/pdc_quad/1_synth.v $(LP)/pdc_top/1_synth.v

# The proof must fail on copies of the lp RTL whose coder lane gates lack one enable term each:
# the ready flag's (it rises at the first edge after reset with no traffic) and the placement
# tail's (sign-off's mutant 111 of pdc_quad_lp drops it in one lane; no port shows it, since the
# tail is loaded again whenever it is read). It must also not pass on a copy whose ready flag has
# no reset (sign-off's mutant 101 of pdc_top_lp, which no port shows): that register then pairs
# with none of revision B's, and the proof ends undecided (exit 2), which is never a pass.
LP_BROKEN := $(LP)/cases
define lp_dropped_term
	@rm -rf $(LP_BROKEN)/$(1) && mkdir -p $(LP_BROKEN)/$(1)/src
	cp -r $(LP_SRC)/rtl $(LP_BROKEN)/$(1)/src/
	sed -i 's/$(2)//' $(LP_BROKEN)/$(1)/src/rtl/quad/quad_coder_lane.sv
	@! cmp -s $(LP_BROKEN)/$(1)/src/rtl/quad/quad_coder_lane.sv $(LP_SRC)/rtl/quad/quad_coder_lane.sv \
	    || { echo "FAIL: the enable term to drop was not found"; exit 1; }
	printf '%s\n' $(patsubst %,$(LP_BROKEN)/$(1)/src/%,$(QUAD_RTL)) > $(LP_BROKEN)/$(1)/1_synth.f
	$(call run_synthesis,pdc_quad,$(LP_BROKEN)/$(1)/1_synth.f,constraints/pdc_quad.func.sdc,$(LP_BROKEN)/$(1)/1_synth.v,$(LP_BROKEN)/$(1)/synth_stages,,rst_n,$(LP_BROKEN)/$(1)/1_synth.log)
	$(call run_enable_equivalence,build/eco/pdc_quad/1_synth.v,build/eco/pdc_quad/1_synth.ref.v.boxes,$(LP_BROKEN)/$(1)/1_synth.v,pdc_quad,$(LP_BROKEN)/$(1)/enables,$(LP_BROKEN)/$(1)/synth_stages,$(pdc_quad_CLOCKS)) \
	    > $(LP_BROKEN)/$(1)/enables.log 2>&1; status=$$?; grep -m1 -i 'verdict' $(LP_BROKEN)/$(1)/enables.log | sed 's/.*Verdict/Verdict/'; \
	    if [ $$status -eq $(or $(4),1) ]; then echo "PASS: the enable proof fails (exit $$status) a coder lane without $(3)"; \
	    else echo "FAIL: the enable proof ended with $$status, not $(or $(4),1), on a coder lane without $(3)"; exit 1; fi
endef

equivalence-lp-broken: $(LP_SRC)/patched build/eco/pdc_quad/1_synth.v
	$(call lp_dropped_term,dropped_ready, || (ready_next != blk_ready),the ready flag's term)
	$(call lp_dropped_term,dropped_tail, || (place_tail != item_tail),the placement tail's term)
	$(call lp_dropped_term,unreset_ready,blk_ready <= 1.b0;,the ready flag's reset,2)

# The four-state reset check must fail on copies of the lp RTL without the reset of two gated
# registers (sign-off's mutants 93 and 96 of pdc_quad_lp, which the bench does not see): behind
# their gates, whose enables read them, they stay unknown after the reset
define lp_unreset
	@rm -rf $(LP_BROKEN)/$(1) && mkdir -p $(LP_BROKEN)/$(1)
	cp $(LP_SRC)/rtl/quad/$(2) $(LP_BROKEN)/$(1)/$(2)
	sed -i "s/ $(3) <= 1'b0;/ $(3) <= $(3);/" $(LP_BROKEN)/$(1)/$(2)
	@! cmp -s $(LP_BROKEN)/$(1)/$(2) $(LP_SRC)/rtl/quad/$(2) || { echo "FAIL: the reset of $(3) was not found"; exit 1; }
	python3 tests/xcheck/xcheck.py files designs/pdc_quad_lp.json $(LP_BROKEN)/$(1)/sim.f --before $(RTL_MODELS) \
	    --after tests/xcheck/xcheck_pdc_quad_tb.sv --replace $(LP_SRC)/rtl/quad/$(2)=$(LP_BROKEN)/$(1)/$(2)
	$(call run_simulation,xcheck_pdc_quad_tb,$(LP_BROKEN)/$(1)/sim.f,$(LP_BROKEN)/$(1)/sim.log)
	@python3 tests/xcheck/xcheck.py judge pdc_quad designs/pdc_quad_lp.json $(LP_BROKEN)/$(1) > $(LP_BROKEN)/$(1)/result.txt; \
	    status=$$?; grep FAIL $(LP_BROKEN)/$(1)/result.txt | head -3; \
	    if [ $$status -ne 0 ] && grep -q '$(4) *FAIL' $(LP_BROKEN)/$(1)/result.txt; then \
	        echo "PASS: the four-state check fails lp without the reset of $(3)"; \
	    else echo "FAIL: the four-state check passed lp without the reset of $(3)"; exit 1; fi
endef

xcheck-lp-broken: $(LP_SRC)/patched
	$(call lp_unreset,unreset_eop,quad_packer.sv,pkt_eop,pkt_eop)
	$(call lp_unreset,unreset_assign,quad_channel_arbiter.sv,assign_valid,pkt_valid)
.PHONY: xcheck-lp-broken

equivalence-lp: equivalence-lp-pdc_quad equivalence-lp-pdc_top equivalence-lp-broken

# One stage $(2) of level $(1), by script $(3) on the database of stage $(4)
define lp_stage_rules
$(LP)/$(1)/stamps/$(2).sum: $(LP)/$(1)/$(4).odb $$(call lp_script,$(3)) $$($(1)_LP_FLOW) $$($(1)_LP_VIEWS) FORCE
	$$(write_stamp)

$(LP)/$(1)/$(2).odb: $(LP)/$(1)/stamps/$(2).sum | lp-run-folder
	$$($(1)_LP_ENV) $(5) $$(call run_layout,$(LP_RUN)/$(3),$(LP)/$(1)/$(2).log) \
	    || { tail -5 $(LP)/$(1)/$(2).log; exit 1; }
endef

define lp_finish_rules
$(LP)/$(1)/final.gds: $(LP)/$(1)/final.odb flow/stream_gds.py $$($(1)_LP_GDS)
	$$(PYTHON_EXE) flow/stream_gds.py --def $(LP)/$(1)/final.def --out $$@ --map $$(PLATFORM_DIR)/sg13g2.map \
	    --lef $$(KIT_LEFS) $$(filter %.lef,$$($(1)_LP_VIEWS)) --gds $$(KIT_GDS) $$($(1)_LP_GDS) \
	    > $(LP)/$(1)/12_gds.log 2>&1 || { cat $(LP)/$(1)/12_gds.log; exit 1; }

$(1)-lp-place: $(LP)/$(1)/7_detail_place.odb
$(1)-lp-route: $(LP)/$(1)/final.odb
$(1)-lp: $(LP)/$(1)/final.gds
.PHONY: $(1)-lp-place $(1)-lp-route $(1)-lp
endef

$(foreach level,pdc_quad pdc_top,\
    $(eval $(call lp_stage_rules,$(level),3_scan_swap,scan_swap.tcl,2_floorplan))\
    $(eval $(call lp_stage_rules,$(level),4_power_grid,$(level).power_grid.tcl,3_scan_swap))\
    $(eval $(call lp_stage_rules,$(level),5_global_place,global_place.tcl,4_power_grid))\
    $(eval $(call lp_stage_rules,$(level),6_scan_stitch,scan_stitch.tcl,5_global_place))\
    $(eval $(call lp_stage_rules,$(level),6_spare_cells,spare_cells.tcl,6_scan_stitch))\
    $(eval $(call lp_stage_rules,$(level),6_reset_tree,reset_tree.tcl,6_spare_cells))\
    $(eval $(call lp_stage_rules,$(level),7_detail_place,detail_place.tcl,6_reset_tree))\
    $(eval $(call lp_stage_rules,$(level),8_cts,cts.tcl,7_detail_place))\
    $(eval $(call lp_stage_rules,$(level),8_scan_clock,scan_clock.tcl,8_cts))\
    $(eval $(call lp_stage_rules,$(level),8_shift_hold,shift_hold.tcl,8_scan_clock))\
    $(eval $(call lp_stage_rules,$(level),9_global_route,global_route.tcl,8_shift_hold))\
    $(eval $(call lp_stage_rules,$(level),10_detail_route,detail_route.tcl,9_global_route))\
    $(eval $(call lp_stage_rules,$(level),11_eco_func,eco.tcl,10_detail_route,ECO_MODE=func ECO_INPUT=10_detail_route ECO_STAGE=11_eco_func))\
    $(eval $(call lp_stage_rules,$(level),11_eco_shift,eco.tcl,11_eco_func,ECO_MODE=scan_shift ECO_INPUT=11_eco_func ECO_STAGE=11_eco_shift))\
    $(eval $(call lp_stage_rules,$(level),11_eco_scan_clock,eco.tcl,11_eco_shift,ECO_MODE=scan_shift ECO_INPUT=11_eco_shift ECO_STAGE=11_eco_scan_clock))\
    $(eval $(call lp_stage_rules,$(level),final,finish.tcl,11_eco_scan_clock))\
    $(eval $(call lp_finish_rules,$(level))))

# lp's partition views for lp's top, each in a session of its own. CI takes them from the placed
# partition (LP_VIEW_STAGE=7_detail_place) for the top's early run.
LP_VIEW_STAGE ?= final
$(LP)/pdc_quad/stamps/8_views.sum: $(LP)/pdc_quad/$(LP_VIEW_STAGE).odb flow/pdc_quad.abstract.tcl \
        flow/pdc_quad.timing_view.tcl $(pdc_quad_LP_FLOW) FORCE
	$(write_stamp)

$(LP)/pdc_quad/views/pdc_quad.lef: $(LP)/pdc_quad/stamps/8_views.sum | lp-run-folder
	$(pdc_quad_LP_ENV) VIEW_STAGE=$(LP_VIEW_STAGE) $(call run_layout,$(LP_RUN)/pdc_quad.abstract.tcl,$(LP)/pdc_quad/8_abstract.log)

$(LP)/pdc_quad/views/pdc_quad_%.lib: $(LP)/pdc_quad/stamps/8_views.sum | lp-run-folder
	$(pdc_quad_LP_ENV) VIEW_STAGE=$(LP_VIEW_STAGE) VIEW_MODE=func VIEW=pdc_quad_$* CORNER=$* \
	    $(call run_layout,$(LP_RUN)/pdc_quad.timing_view.tcl,$(LP)/pdc_quad/8_timing_view_$*.log)

$(LP)/pdc_quad/views/pdc_quad_shift_%.lib: $(LP)/pdc_quad/stamps/8_views.sum | lp-run-folder
	$(pdc_quad_LP_ENV) VIEW_STAGE=$(LP_VIEW_STAGE) VIEW_MODE=scan_shift VIEW=pdc_quad_shift_$* CORNER=$* \
	    $(call run_layout,$(LP_RUN)/pdc_quad.timing_view.tcl,$(LP)/pdc_quad/8_timing_view_shift_$*.log)

$(LP)/pdc_quad/views/pdc_quad_shift_%.latency: $(LP)/pdc_quad/views/pdc_quad_shift_%.lib
	@test -s $@ || { echo "FAIL: $< was written without $@"; exit 1; }

.PHONY: lp pdc_quad-lp-views
pdc_quad-lp-views: $(LP_QUAD_VIEWS)
lp: $(LP)/pdc_quad/final.gds $(LP_QUAD_VIEWS) $(LP)/pdc_top/final.gds


# The project's own checks on lp, as on revision B and the grade
LP_CHECK_ENV := BUILD=$(LP) STAGE=final
define lp_flat_rules
flat-timing-lp-$(1): $(LP)/pdc_top/final.odb $(LP)/pdc_quad/final.odb
	@failed=0; \
	$$(call run_check,$$(LP_CHECK_ENV) CORNER=$(2) MODE=func,flow/flat_timing.tcl,$(LP)/pdc_top/flat/flat_$(2).log,^FLAT .* PASS$$$$) || failed=1; \
	$$(call run_check,$$(LP_CHECK_ENV) CORNER=$(2) MODE=scan_shift,flow/flat_timing.tcl,$(LP)/pdc_top/flat/flat_$(2)_scan_shift.log,^FLAT .* PASS$$$$) || failed=1; \
	exit $$$$failed
.PHONY: flat-timing-lp-$(1)
endef
$(eval $(call lp_flat_rules,slow,slow_1p08V_125C))
$(eval $(call lp_flat_rules,fast,fast_1p32V_m40C))

define lp_clock_rules
clock-report-lp-$(1): $(LP)/pdc_top/final.odb $(LP)/pdc_quad/final.odb
	@failed=0; \
	$$(call run_check,$$(LP_CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=func,flow/clock_report.tcl,$(LP)/$(1)/flat/clocks_slow_1p08V_125C.log,^CLOCK ) || failed=1; \
	$$(call run_check,$$(LP_CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=scan_shift,flow/clock_report.tcl,$(LP)/$(1)/flat/clocks_slow_1p08V_125C_scan_shift.log,^CLOCK ) || failed=1; \
	exit $$$$failed
.PHONY: clock-report-lp-$(1)
endef
$(eval $(call lp_clock_rules,pdc_quad))
$(eval $(call lp_clock_rules,pdc_top))

# Floorplan and scan check of lp with its settings and its spare flops counted by clock, none of
# them behind a clock gate (the placed partition, and the top's spare cells, as for the grade); a
# partition without spare flops on adc_clk, and one with a spare flop behind a gate, must fail it
floorplan-lp-pdc_quad: $(LP)/pdc_quad/7_detail_place.odb flow/check_floorplan.py
	SETTINGS=flow/lp/pdc_quad.settings.tcl SPARE_CLOCKS=core_clk,adc_clk SPARE_UNGATED=1 \
	    python3 flow/check_floorplan.py pdc_quad $(LP)/pdc_quad/7_detail_place.def $(LP)/pdc_quad/4_power_grid.def

floorplan-lp-pdc_top: $(LP)/pdc_top/final.odb flow/check_floorplan.py
	SETTINGS=flow/lp/pdc_top.settings.tcl SPARE_CLOCKS=core_clk,pclk SPARE_UNGATED=1 PARTITION_LEF=$(LP)/pdc_quad/views/pdc_quad.lef \
	    SPARES_ONLY=1 python3 flow/check_floorplan.py pdc_top $(LP)/pdc_top/final.def $(LP)/pdc_top/4_power_grid.def

floorplan-lp-broken: $(LP)/pdc_quad/7_detail_place.odb flow/check_floorplan.py tests/cases/drop_spares.py \
        tests/cases/gate_spare.py
	@mkdir -p $(LP)/cases
	python3 tests/cases/drop_spares.py $(LP)/pdc_quad/7_detail_place.def $(LP)/cases/no_spares.def
	SETTINGS=flow/lp/pdc_quad.settings.tcl SPARE_CLOCKS=core_clk,adc_clk \
	    python3 flow/check_floorplan.py pdc_quad $(LP)/cases/no_spares.def $(LP)/pdc_quad/4_power_grid.def \
	    > $(LP)/cases/no_spares.log 2>&1; status=$$?; cat $(LP)/cases/no_spares.log; \
	    grep -q 'FAIL: no spare flop on adc_clk' $(LP)/cases/no_spares.log && test $$status -eq 1 \
	        || { echo "FAIL: the floorplan check passed lp's partition without spare flops on adc_clk"; exit 1; }
	@echo "PASS: the floorplan check fails lp's partition without spare flops on adc_clk"
	python3 tests/cases/gate_spare.py $(LP)/pdc_quad/7_detail_place.def $(LP)/cases/gated_spare.def
	SETTINGS=flow/lp/pdc_quad.settings.tcl SPARE_CLOCKS=core_clk,adc_clk SPARE_UNGATED=1 \
	    python3 flow/check_floorplan.py pdc_quad $(LP)/cases/gated_spare.def $(LP)/pdc_quad/4_power_grid.def \
	    > $(LP)/cases/gated_spare.log 2>&1; status=$$?; grep -E 'FAIL|behind' $(LP)/cases/gated_spare.log; \
	    grep -q 'FAIL: spare flops behind a clock gate' $(LP)/cases/gated_spare.log && test $$status -eq 1 \
	        || { echo "FAIL: the floorplan check passed lp's partition with a spare flop behind a clock gate"; exit 1; }
	@echo "PASS: the floorplan check fails lp's partition with a spare flop behind a clock gate"

scan-shift-lp-pdc_quad: $(LP)/pdc_quad/final.odb
	$(call scan_shift,pdc_quad,$(LP)/pdc_quad/final.v,,$(LP)/scan/pdc_quad)

scan-shift-lp-pdc_top: $(LP)/pdc_top/final.odb $(LP)/pdc_quad/final.odb
	$(call scan_shift,pdc_top,$(LP)/pdc_top/final.v,$(LP)/pdc_quad/final.v,$(LP)/scan/pdc_top)

# Four-state check, reset tree check and partition port check of lp's RTL
define xcheck_lp
	@rm -rf $(2) && mkdir -p $(2)
	python3 tests/xcheck/xcheck.py files designs/$(1)_lp.json $(2)/sim.f --before $(RTL_MODELS) \
	    --after tests/xcheck/xcheck_$(1)_tb.sv
	$(call run_simulation,xcheck_$(1)_tb,$(2)/sim.f,$(2)/sim.log)
	@python3 tests/xcheck/xcheck.py judge $(1) designs/$(1)_lp.json $(2) > $(2)/result.txt; status=$$?; \
	    cat $(2)/result.txt; echo "simulation: $$(tail -1 $(2)/sim.time)"; exit $$status
endef

xcheck-lp-pdc_quad: $(LP_SRC)/patched
	$(call xcheck_lp,pdc_quad,$(LP)/xcheck/pdc_quad)

xcheck-lp-pdc_top: $(LP_SRC)/patched
	$(call xcheck_lp,pdc_top,$(LP)/xcheck/pdc_top)

define reset_tree_lp
	@rm -rf $(1) && mkdir -p $(1)
	python3 tests/xcheck/xcheck.py files designs/pdc_top_lp.json $(1)/sim.f --before $(RTL_MODELS) \
	    --after $(LP_SRC)/tb/pdc_model.sv $(LP_SRC)/tb/pdc_tb.sv
	printf '%s\n' +define+PDC_RESET_TREE_CHECK $(2) >> $(1)/sim.f
	$(call run_simulation,pdc_tb,$(1)/sim.f,$(1)/sim.log)
	@grep -E 'CHECK FAIL|BENCH (PASS|FAIL)' $(1)/sim.log | head -3; \
	grep -q 'BENCH PASS' $(1)/sim.log || { echo "FAIL: $(2) (log $(1)/sim.log)"; exit 1; }
endef

reset-tree-lp: $(LP_SRC)/patched
	$(call reset_tree_lp,$(LP)/reset_tree/reset_chip,+test=reset_chip +seed=4)
	$(call reset_tree_lp,$(LP)/reset_tree/reset_quad,+test=reset_quad +seed=6)

# Partition port check of lp: run $(2) in folder $(1), with RTL files swapped for copies ($(4));
# with $(3) the run must fail on the ageing bound instead of passing
define partition_ports_lp
	@rm -rf $(1) && mkdir -p $(1)
	python3 tests/xcheck/xcheck.py files designs/pdc_top_lp.json $(1)/sim.f --before $(RTL_MODELS) \
	    --after $(LP_SRC)/tb/pdc_model.sv $(LP_SRC)/tb/pdc_tb.sv $(if $(4),--replace $(4))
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

lp_port_run = $(call partition_ports_lp,$(LP)/partition_ports/$(word 1,$(subst :, ,$(1))),+test=$(word 1,$(subst :, ,$(1))) +seed=$(word 2,$(subst :, ,$(1))))

partition-ports-lp: $(LP_SRC)/patched
	$(call lp_port_run,workload:1)
	$(call lp_port_run,restart:2)
	$(call lp_port_run,disable:3)
	$(call lp_port_run,reset_quad:6)
	$(call lp_port_run,overflow:7)
	$(call lp_port_run,stalls:9)
	$(call lp_port_run,slow_channel:12)
	$(call lp_port_run,slow_channel_link:13)
	$(call partition_ports_lp,$(LP)/partition_ports/watermark_0,+test=slow_channel +seed=14 +watermark=0)
	$(call partition_ports_lp,$(LP)/partition_ports/watermark_20,+test=slow_channel +seed=15 +watermark=20)
	$(call partition_ports_lp,$(LP)/partition_ports/two_slow,+test=slow_channel +seed=16 +slow_second=6)

# The slow channel run alone, for the sign-off fault ageing_disabled
partition-ports-lp-slow: $(LP_SRC)/patched
	$(call lp_port_run,slow_channel:12)

# lp with the forced round never due: the bound must fail on the slow channel
LP_ARBITER := $(LP_SRC)/rtl/quad/quad_channel_arbiter.sv
partition-ports-lp-broken: $(LP_SRC)/patched tests/cases/disable_ageing.py
	@mkdir -p $(LP)/partition_ports/cases
	cp $(LP_ARBITER) $(LP)/partition_ports/cases/quad_channel_arbiter.sv
	python3 tests/cases/disable_ageing.py $(LP)/partition_ports/cases/quad_channel_arbiter.sv
	$(call partition_ports_lp,$(LP)/partition_ports/broken,+test=slow_channel +seed=12,expect,$(LP_ARBITER)=$(LP)/partition_ports/cases/quad_channel_arbiter.sv)

.PHONY: floorplan-lp-pdc_quad floorplan-lp-pdc_top floorplan-lp-broken scan-shift-lp-pdc_quad scan-shift-lp-pdc_top \
        xcheck-lp-pdc_quad xcheck-lp-pdc_top reset-tree-lp partition-ports-lp partition-ports-lp-slow \
        partition-ports-lp-broken

# Flat timing and clock reports of lp on the parasitics that sign-off extracted in its runs
LP_EXTRACTED = TOP_SPEF=$(SIGNOFF_OUT)/$(1)_lp/parasitics/$(2).spef \
    PARTITION_SPEF=$(SIGNOFF_OUT)/pdc_quad_lp/parasitics/$(2).spef
define lp_extracted_rules
flat-timing-lp-$(1)-extracted:
	@failed=0; \
	$$(call run_check,$$(LP_CHECK_ENV) CORNER=$(2) MODE=func $$(call LP_EXTRACTED,pdc_top,$(2)) REPORT=$(LP)/pdc_top/flat/extracted_$(2).rpt,flow/flat_timing.tcl,$(LP)/pdc_top/flat/extracted_$(2).log,^FLAT .* PASS$$$$) || failed=1; \
	$$(call run_check,$$(LP_CHECK_ENV) CORNER=$(2) MODE=scan_shift $$(call LP_EXTRACTED,pdc_top,$(2)) REPORT=$(LP)/pdc_top/flat/extracted_$(2)_scan_shift.rpt,flow/flat_timing.tcl,$(LP)/pdc_top/flat/extracted_$(2)_scan_shift.log,^FLAT .* PASS$$$$) || failed=1; \
	exit $$$$failed
.PHONY: flat-timing-lp-$(1)-extracted
endef
$(eval $(call lp_extracted_rules,slow,slow_1p08V_125C))
$(eval $(call lp_extracted_rules,fast,fast_1p32V_m40C))

define lp_clock_extracted_rules
clock-report-lp-$(1)-extracted:
	@failed=0; \
	$$(call run_check,$$(LP_CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=func $$(call LP_EXTRACTED,$(1),slow_1p08V_125C) REPORT=$(LP)/$(1)/flat/extracted_clocks.rpt,flow/clock_report.tcl,$(LP)/$(1)/flat/extracted_clocks.log,^CLOCK ) || failed=1; \
	$$(call run_check,$$(LP_CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=scan_shift $$(call LP_EXTRACTED,$(1),slow_1p08V_125C) REPORT=$(LP)/$(1)/flat/extracted_clocks_scan_shift.rpt,flow/clock_report.tcl,$(LP)/$(1)/flat/extracted_clocks_scan_shift.log,^CLOCK ) || failed=1; \
	exit $$$$failed
.PHONY: clock-report-lp-$(1)-extracted
endef
$(eval $(call lp_clock_extracted_rules,pdc_quad))
$(eval $(call lp_clock_extracted_rules,pdc_top))

lp-checks-extracted: flat-timing-lp-slow-extracted flat-timing-lp-fast-extracted \
    clock-report-lp-pdc_quad-extracted clock-report-lp-pdc_top-extracted
.PHONY: lp-checks-extracted

# Reset release trees of both lp levels at the slow and fast corners: depth, arrival spread and
# recovery and removal slack of each tree
reset-report-lp: $(LP)/pdc_quad/final.odb $(LP)/pdc_top/final.odb | lp-run-folder
	@failed=0; \
	for level in pdc_quad pdc_top; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    LEVEL=$$level RESULTS=$(LP)/$$level SDC=constraints/$$level.func.sdc CORNER=$$corner \
	        $(call run_layout,$(LP_RUN)/reset_report.tcl,$(LP)/$$level/reset_report_$$corner.log) || failed=1; \
	    grep -E '^(RESET|FAIL)' $(LP)/$$level/reset_report_$$corner.log || { echo "FAIL: no report in $(LP)/$$level/reset_report_$$corner.log"; failed=1; }; \
	done; done; exit $$failed
.PHONY: reset-report-lp

# Small pictures of lp's routed levels for the documents (generated, committed)
doc/layout_top_lp.png: $(LP)/pdc_top/final.odb flow/picture.tcl
	DEF=$(LP)/pdc_top/final.def PNG=$@ WIDTH=800 BLOCK_LEFS="$(LP)/pdc_quad/views/pdc_quad.lef" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(LP)/pdc_top/doc_picture.log 2>&1

doc/layout_quad_lp.png: $(LP)/pdc_quad/final.odb flow/picture.tcl
	DEF=$(LP)/pdc_quad/final.def PNG=$@ WIDTH=480 BLOCK_LEFS="" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(LP)/pdc_quad/doc_picture.log 2>&1

lp-pictures: doc/layout_top_lp.png doc/layout_quad_lp.png
.PHONY: lp-pictures

# lp's pins against revision B's, by the abstract LEF of each routed level: the top's must be
# equal (name, direction, layer, shape and place), and the partition's are compared for the
# record. A copy of lp's top LEF with one pin moved by one track must fail.
LP_PINS := $(LP)/pins
$(LP_PINS)/%.lp.lef: $(LP)/%/final.odb flow/lp/pin_lef.tcl
	@mkdir -p $(LP_PINS)
	RESULTS=$(LP)/$* PIN_LEF=$@ $(call run_layout,flow/lp/pin_lef.tcl,$(LP_PINS)/$*.lp.log)

$(LP_PINS)/%.revision_b.lef: build/eco/%/final.odb flow/lp/pin_lef.tcl
	@mkdir -p $(LP_PINS)
	RESULTS=build/eco/$* PIN_LEF=$@ $(call run_layout,flow/lp/pin_lef.tcl,$(LP_PINS)/$*.revision_b.log)

pins-lp: $(LP_PINS)/pdc_top.lp.lef $(LP_PINS)/pdc_top.revision_b.lef $(LP_PINS)/pdc_quad.lp.lef \
        $(LP_PINS)/pdc_quad.revision_b.lef flow/lp/check_pins.py
	@failed=0; \
	echo "pdc_top:"; python3 flow/lp/check_pins.py $(LP_PINS)/pdc_top.revision_b.lef $(LP_PINS)/pdc_top.lp.lef || failed=1; \
	echo "pdc_quad:"; python3 flow/lp/check_pins.py $(LP_PINS)/pdc_quad.revision_b.lef $(LP_PINS)/pdc_quad.lp.lef || failed=1; \
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); m=re.search(r'(PIN link_valid\b.*?RECT\s+)(\S+)', t, re.S); \
	    sys.exit('no link_valid pin') if not m else None; \
	    open(sys.argv[2],'w').write(t[:m.start(2)] + '%.3f' % (float(m.group(2)) + 0.48) + t[m.end(2):])" \
	    $(LP_PINS)/pdc_top.lp.lef $(LP_PINS)/pdc_top.moved.lef || failed=1; \
	if python3 flow/lp/check_pins.py $(LP_PINS)/pdc_top.revision_b.lef $(LP_PINS)/pdc_top.moved.lef > $(LP_PINS)/moved.txt; then \
	    echo "FAIL: the pin check passed a top LEF with link_valid moved by one track"; failed=1; \
	else echo "PASS: the pin check fails a top LEF with link_valid moved by one track: $$(grep -m1 FAIL $(LP_PINS)/moved.txt | cut -c1-100)"; fi; \
	exit $$failed
.PHONY: pins-lp

# The record's comparisons with revision B, from the sign-off runs of make signoff: the bench's
# FIGURE and MEASURE lines of every run at both levels, which must be equal, and the power by
# component, by unit and by clock tree with the flops behind a gate, before and after
figures-lp: flow/lp/compare_figures.py
	@failed=0; for level in pdc_quad pdc_top; do \
	    mkdir -p $(LP)/figures; \
	    python3 flow/lp/compare_figures.py $(SIGNOFF_OUT)/$${level}_eco/bench $(SIGNOFF_OUT)/$${level}_lp/bench \
	        > $(LP)/figures/$$level.txt || failed=1; \
	    echo "$$level: $$(tail -1 $(LP)/figures/$$level.txt) ($(LP)/figures/$$level.txt)"; \
	done; exit $$failed

power-report-lp: flow/lp/power_report.py
	@failed=0; for level in pdc_quad pdc_top; do \
	    python3 flow/lp/power_report.py $$level $(SIGNOFF_OUT)/$${level}_eco $(SIGNOFF_OUT)/$${level}_lp \
	        build/eco/$$level/final.v $(LP)/$$level/final.v || failed=1; \
	done; exit $$failed
.PHONY: figures-lp power-report-lp
