# Flat timing and clock tree checks of the routed levels, and the bad inputs they must fail on

CHECK_STAGE ?= final
CHECK_TIMEOUT ?= 1800
CHECK_OUT := build/tests/signoff_checks
CHECK_ENV = STAGE=$(CHECK_STAGE) $(if $(TOP_SPEF),TOP_SPEF=$(TOP_SPEF)) $(if $(PARTITION_SPEF),PARTITION_SPEF=$(PARTITION_SPEF))

# Stages before extraction are timed on the placement estimate of each level
CHECK_ESTIMATES := $(if $(filter final,$(CHECK_STAGE)),,build/pdc_quad/flat/$(CHECK_STAGE).spef build/pdc_top/flat/$(CHECK_STAGE).spef)

build/%/flat/$(CHECK_STAGE).spef: build/%/$(CHECK_STAGE).def flow/flat_timing.tcl
	@mkdir -p $(dir $@)
	LEVEL=$* RESULTS=build/$* SDC=constraints/$*.func.sdc STAGE=$(CHECK_STAGE) ESTIMATE=1 \
	    openroad -no_init -no_splash -exit flow/flat_timing.tcl > build/$*/flat/estimate.log 2>&1 \
	    || { tail -20 build/$*/flat/estimate.log; exit 1; }
	@test -s $@ || { echo "FAIL: no estimate in $@"; exit 1; }

# Shell command: script $(2) under environment $(1), log $(3). It passes on exit 0 with a line that
# matches $(4) and no IDEAL verdict, so that an ideal clock is never taken for a met target.
run_check = mkdir -p $(dir $(3)) && { $(strip $(1)) timeout $(CHECK_TIMEOUT) $(call run_layout,$(2),$(3)); status=$$?; \
    grep -E '^(FLAT|CLOCK|NOTE|FAIL)' $(3); \
    if grep -q ' IDEAL$$' $(3); then \
        echo "FAIL: $(2) with $(strip $(1)) found ideal clocks, so no tree to judge (log $(3))"; false; \
    elif [ $$status -ne 0 ] || ! grep -qE '$(4)' $(3); then \
        echo "FAIL: $(2) with $(strip $(1)) (exit $$status, log $(3))"; false; fi; }

# Script $(2) under environment $(1) on a bad input, log $(3). It passes only where the check
# fails with a line that matches $(4).
define expect_failure
	@mkdir -p $(dir $(3))
	@if $(1) REPORT=$(3:.log=.rpt) timeout $(CHECK_TIMEOUT) $(call run_layout,$(2),$(3)); then \
	    echo "FAIL: $(2) passed on a bad input (log $(3))"; exit 1; \
	fi
	@if ! grep -qE '$(4)' $(3); then \
	    echo "FAIL: $(2) failed, but not with '$(4)' (log $(3))"; grep -E '^(FAIL|Error)' $(3) | head -5; exit 1; \
	fi
	@echo "$@: $$(grep -E '$(4)' $(3) | head -1)"
endef

# Flat timing at each corner, functional mode first and shift mode in a second pass. Both passes
# run, and either one fails the target.
define flat_rules
flat-timing-$(1): $$(CHECK_ESTIMATES)
	@failed=0; \
	$$(call run_check,$$(CHECK_ENV) CORNER=$(2) MODE=func,flow/flat_timing.tcl,build/pdc_top/flat/flat_$(2).log,^FLAT .* PASS$$$$) || failed=1; \
	$$(call run_check,$$(CHECK_ENV) CORNER=$(2) MODE=scan_shift,flow/flat_timing.tcl,build/pdc_top/flat/flat_$(2)_scan_shift.log,^FLAT .* PASS$$$$) || failed=1; \
	exit $$$$failed
.PHONY: flat-timing-$(1)
endef
$(eval $(call flat_rules,slow,slow_1p08V_125C))
$(eval $(call flat_rules,typ,typ_1p20V_25C))
$(eval $(call flat_rules,fast,fast_1p32V_m40C))

# Clock insertion and skew at the slow corner, with scan_clk in shift mode
define clock_rules
clock-report-$(1): $$(CHECK_ESTIMATES)
	@failed=0; \
	$$(call run_check,$$(CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=func,flow/clock_report.tcl,build/$(1)/flat/clocks_slow_1p08V_125C.log,^CLOCK ) || failed=1; \
	$$(call run_check,$$(CHECK_ENV) LEVEL=$(1) CORNER=slow_1p08V_125C MODE=scan_shift,flow/clock_report.tcl,build/$(1)/flat/clocks_slow_1p08V_125C_scan_shift.log,^CLOCK ) || failed=1; \
	exit $$$$failed
.PHONY: clock-report-$(1)
endef
$(eval $(call clock_rules,pdc_quad))
$(eval $(call clock_rules,pdc_top))

signoff-checks: flat-timing-slow flat-timing-fast clock-report-pdc_quad clock-report-pdc_top

# The same checks on the parasitics that sign-off extracted, with its capacitance scaled for each
# corner, from the sign-off runs of both levels in $(SIGNOFF_OUT). The flow balances the clocks on
# its own nominal extraction, so these show what that scaling moves.
SIGNOFF_OUT ?= build/signoff
EXTRACTED = TOP_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef \
    PARTITION_SPEF=$(SIGNOFF_OUT)/pdc_quad/parasitics/$(2).spef
define extracted_rules
flat-timing-$(1)-extracted:
	@failed=0; \
	$$(call run_check,STAGE=final CORNER=$(2) MODE=func $$(call EXTRACTED,pdc_top,$(2)) REPORT=build/pdc_top/flat/extracted_$(2).rpt,flow/flat_timing.tcl,build/pdc_top/flat/extracted_$(2).log,^FLAT .* PASS$$$$) || failed=1; \
	$$(call run_check,STAGE=final CORNER=$(2) MODE=scan_shift $$(call EXTRACTED,pdc_top,$(2)) REPORT=build/pdc_top/flat/extracted_$(2)_scan_shift.rpt,flow/flat_timing.tcl,build/pdc_top/flat/extracted_$(2)_scan_shift.log,^FLAT .* PASS$$$$) || failed=1; \
	exit $$$$failed
.PHONY: flat-timing-$(1)-extracted
endef
$(eval $(call extracted_rules,slow,slow_1p08V_125C))
$(eval $(call extracted_rules,fast,fast_1p32V_m40C))

define clock_extracted_rules
clock-report-$(1)-extracted:
	@failed=0; \
	$$(call run_check,STAGE=final LEVEL=$(1) CORNER=slow_1p08V_125C MODE=func $$(call EXTRACTED,$(1),slow_1p08V_125C) REPORT=build/$(1)/flat/extracted_clocks.rpt,flow/clock_report.tcl,build/$(1)/flat/extracted_clocks.log,^CLOCK ) || failed=1; \
	$$(call run_check,STAGE=final LEVEL=$(1) CORNER=slow_1p08V_125C MODE=scan_shift $$(call EXTRACTED,$(1),slow_1p08V_125C) REPORT=build/$(1)/flat/extracted_clocks_scan_shift.rpt,flow/clock_report.tcl,build/$(1)/flat/extracted_clocks_scan_shift.log,^CLOCK ) || failed=1; \
	exit $$$$failed
.PHONY: clock-report-$(1)-extracted
endef
$(eval $(call clock_extracted_rules,pdc_quad))
$(eval $(call clock_extracted_rules,pdc_top))

signoff-checks-extracted: flat-timing-slow-extracted flat-timing-fast-extracted \
    clock-report-pdc_quad-extracted clock-report-pdc_top-extracted
.PHONY: signoff-checks signoff-checks-extracted

# Bad inputs
# The clock cases need a stage with a clock tree (final, or 8_cts on)
BAD_FLAT := flat-short-clock flat-missing-spef flat-foreign-spef flat-missing-clock
BAD_CLOCK := clock-late-partition clock-late-sram clock-tight-limits clock-no-sinks

bad-flat-short-clock: $(CHECK_ESTIMATES)
	$(call expect_failure,$(CHECK_ENV) CORNER=slow_1p08V_125C SDC=tests/cases/short_core_clock.sdc,flow/flat_timing.tcl,$(CHECK_OUT)/flat_short_clock.log,^FAIL: setup: [0-9]+ endpoints fail)

bad-flat-missing-spef: $(CHECK_ESTIMATES)
	$(call expect_failure,$(CHECK_ENV) CORNER=slow_1p08V_125C PARTITION_SPEF=tests/cases/no_such_partition.spef,flow/flat_timing.tcl,$(CHECK_OUT)/flat_missing_spef.log,^FAIL: tests/cases/no_such_partition.spef is missing)

bad-flat-foreign-spef: $(CHECK_ESTIMATES)
	$(call expect_failure,$(CHECK_ENV) CORNER=slow_1p08V_125C PARTITION_SPEF=tests/cases/foreign_partition.spef,flow/flat_timing.tcl,$(CHECK_OUT)/flat_foreign_spef.log,^FAIL: annotation: [0-9]+ drivers have no)

bad-flat-missing-clock: $(CHECK_ESTIMATES)
	$(call expect_failure,$(CHECK_ENV) LEVEL=pdc_quad CORNER=slow_1p08V_125C SDC=tests/cases/blocked_adc_clock.sdc,flow/flat_timing.tcl,$(CHECK_OUT)/flat_missing_clock.log,^FAIL: path groups: no setup path is captured by adc_clk)

bad-clock-late-partition: $(CHECK_ESTIMATES)
	$(call expect_failure,$(CHECK_ENV) CORNER=slow_1p08V_125C SDC=tests/cases/late_partition_clock.sdc,flow/clock_report.tcl,$(CHECK_OUT)/clock_late_partition.log,^CLOCK domain=core_clk across=partitions .* FAIL$$)

bad-clock-late-sram: $(CHECK_ESTIMATES)
	$(call expect_failure,$(CHECK_ENV) LEVEL=pdc_quad CORNER=slow_1p08V_125C SDC=tests/cases/late_sram_clock.sdc,flow/clock_report.tcl,$(CHECK_OUT)/clock_late_sram.log,^FAIL: adc_clk skew)

bad-clock-tight-limits: $(CHECK_ESTIMATES)
	$(call expect_failure,$(CHECK_ENV) LEVEL=pdc_quad CORNER=slow_1p08V_125C CLOCK_LIMITS=tests/cases/tight_clock_limits.tcl,flow/clock_report.tcl,$(CHECK_OUT)/clock_tight_limits.log,^FAIL: core_clk insertion)

bad-clock-no-sinks: $(CHECK_ESTIMATES)
	$(call expect_failure,$(CHECK_ENV) LEVEL=pdc_quad CORNER=slow_1p08V_125C SDC=tests/cases/blocked_adc_clock.sdc,flow/clock_report.tcl,$(CHECK_OUT)/clock_no_sinks.log,^FAIL: adc_clk reaches no register)

bad-inputs: $(BAD_FLAT:%=bad-%) $(BAD_CLOCK:%=bad-%)

.PHONY: signoff-checks bad-inputs $(BAD_FLAT:%=bad-%) $(BAD_CLOCK:%=bad-%)
