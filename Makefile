# Rosebud-PDC build
# The flow's tool commands are in tools/, the layout scripts and their targets in flow/.

include tools/tools.mk
include flow/flow.mk
include tests.mk
include tests/checks.mk
include flow/signoff_checks.mk
include flow/handoff.mk
include eco/eco.mk
include flow/g140/g140.mk
include flow/lp/lp.mk
include flow/compact/compact.mk

.DEFAULT_GOAL := gds

.PHONY: synth place route gds pictures check equivalence summary signoff signoff-pdc_quad signoff-pdc_top \
        signoff-pdc_quad_eco signoff-pdc_top_eco signoff-pdc_quad_g140 signoff-pdc_top_g140 signoff-pdc_quad_lp \
        signoff-pdc_top_lp signoff-pdc_quad_compact signoff-pdc_top_compact
synth: pdc_quad-synth pdc_top-synth
place: pdc_quad-place pdc_top-place
route: pdc_quad-route pdc_quad-views pdc_top-route
gds: pdc_quad-gds pdc_quad-views pdc_top-gds
pictures: pdc_quad-pictures pdc_top-pictures
check: pdc_quad-check pdc_top-check
equivalence: pdc_quad-equivalence pdc_top-equivalence
summary: place
	@mkdir -p build/flow
	python3 flow/summarize.py > build/flow/summary.txt

# Sign-off of both revisions, the 140 MHz grade, the low-power implementation and its compact
# derivative of both levels from the routed layouts, then the project's own checks of each; every
# check runs, and the closing line counts them. Revision B is revision A's RTL with its patch,
# laid out by revision A's flow (eco/), the grade g140 is revision B laid out again for 140 MHz
# (flow/g140), lp is revision B with exact clock enables, laid out again at 115 MHz (flow/lp),
# and compact is lp laid out again in a smaller outline (flow/compact). The sign-off runs go five
# at a time, revisions A
# and B, the grade, lp and compact of one level side by side, partitions first, since a top's run
# reads its partition's, each with a fifth of the cores.
SIGNOFF_PAIRS := signoff-pdc_quad,signoff-pdc_quad_eco,signoff-pdc_quad_g140,signoff-pdc_quad_lp,signoff-pdc_quad_compact \
                 signoff-pdc_top,signoff-pdc_top_eco,signoff-pdc_top_g140,signoff-pdc_top_lp,signoff-pdc_top_compact
SIGNOFF_RUN_JOBS ?= 3
# Options of every sign-off run, such as --record for a run whose figures are to be kept
SIGNOFF_RUN_OPTIONS ?=
SIGNOFF_CHECKS := scan-shift-pdc_quad scan-shift-pdc_top \
                  xcheck-pdc_quad xcheck-pdc_top reset-tree partition-ports flat-timing-slow flat-timing-fast \
                  clock-report-pdc_quad clock-report-pdc_top signoff-checks-extracted
ECO_SIGNOFF_CHECKS := floorplan-eco-pdc_quad floorplan-eco-pdc_top scan-shift-eco-pdc_quad scan-shift-eco-pdc_top \
                      xcheck-eco-pdc_quad xcheck-eco-pdc_top reset-tree-eco partition-ports-eco \
                      partition-ports-eco-broken flat-timing-eco-slow flat-timing-eco-fast \
                      clock-report-eco-pdc_quad clock-report-eco-pdc_top eco-checks-extracted
G140_SIGNOFF_CHECKS := floorplan-g140-pdc_quad floorplan-g140-pdc_top floorplan-g140-broken \
                       scan-shift-g140-pdc_quad scan-shift-g140-pdc_top xcheck-g140-pdc_quad xcheck-g140-pdc_top \
                       reset-tree-g140 reset-report-g140 partition-ports-g140 partition-ports-g140-broken \
                       flat-timing-g140-slow flat-timing-g140-fast clock-report-g140-pdc_quad \
                       clock-report-g140-pdc_top g140-checks-extracted sdc-g140
LP_SIGNOFF_CHECKS := floorplan-lp-pdc_quad floorplan-lp-pdc_top floorplan-lp-broken \
                     scan-shift-lp-pdc_quad scan-shift-lp-pdc_top xcheck-lp-pdc_quad xcheck-lp-pdc_top \
                     reset-tree-lp reset-report-lp partition-ports-lp partition-ports-lp-broken \
                     flat-timing-lp-slow flat-timing-lp-fast clock-report-lp-pdc_quad clock-report-lp-pdc_top \
                     xcheck-lp-broken lp-checks-extracted pins-lp equivalence-lp figures-lp power-report-lp
COMPACT_SIGNOFF_CHECKS := floorplan-compact-pdc_quad floorplan-compact-pdc_top floorplan-compact-broken \
                          scan-shift-compact-pdc_quad scan-shift-compact-pdc_top reset-report-compact \
                          flat-timing-compact-slow flat-timing-compact-fast clock-report-compact-pdc_quad \
                          clock-report-compact-pdc_top compact-checks-extracted pins-compact equivalence-compact \
                          figures-compact power-report-compact area-report-compact
signoff: gds eco g140 lp compact
	@mkdir -p build/signoff
	@passed=0; failed=0; \
	for pair in $(SIGNOFF_PAIRS); do \
	    for check in $$(echo $$pair | tr , ' '); do \
	        { $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1; echo $$? > build/signoff/$$check.rc; } & \
	    done; \
	    wait; \
	    for check in $$(echo $$pair | tr , ' '); do \
	        if [ "$$(cat build/signoff/$$check.rc)" = 0 ]; then \
	            passed=$$((passed + 1)); echo "PASS $$check"; \
	        else \
	            failed=$$((failed + 1)); echo "FAIL $$check (log: build/signoff/$$check.log)"; \
	        fi; \
	        tail -3 build/signoff/$$check.log; \
	    done; \
	done; \
	for check in $(SIGNOFF_CHECKS) $(ECO_SIGNOFF_CHECKS) $(G140_SIGNOFF_CHECKS) $(LP_SIGNOFF_CHECKS) $(COMPACT_SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check SCAN_STAGE=final > build/signoff/$$check.log 2>&1; then \
	        passed=$$((passed + 1)); echo "PASS $$check"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$check (log: build/signoff/$$check.log)"; \
	    fi; \
	    tail -3 build/signoff/$$check.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-pdc_quad:
	signoff run signoff/pdc_quad.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_OPTIONS)

signoff-pdc_top:
	signoff run signoff/pdc_top.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_OPTIONS)

signoff-pdc_quad_eco:
	signoff run signoff/pdc_quad_eco.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_OPTIONS)

signoff-pdc_top_eco:
	signoff run signoff/pdc_top_eco.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_OPTIONS)

signoff-pdc_quad_g140:
	signoff run signoff/pdc_quad_g140.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_OPTIONS)

signoff-pdc_top_g140:
	signoff run signoff/pdc_top_g140.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_OPTIONS)

signoff-pdc_quad_lp:
	signoff run signoff/pdc_quad_lp.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_OPTIONS)

signoff-pdc_top_lp:
	signoff run signoff/pdc_top_lp.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_OPTIONS)

signoff-pdc_quad_compact:
	signoff run signoff/pdc_quad_compact.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_OPTIONS)

signoff-pdc_top_compact:
	signoff run signoff/pdc_top_compact.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_OPTIONS)
