# Rosebud-PDC build
# The flow's tool commands are in tools/, the layout scripts and their targets in flow/.

include tools/tools.mk
include flow/flow.mk
include tests.mk
include tests/checks.mk
include flow/signoff_checks.mk
include flow/handoff.mk
include eco/eco.mk

.DEFAULT_GOAL := gds

.PHONY: synth place route gds pictures check equivalence summary signoff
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

# Sign-off of both levels from the routed layouts, then the project's own checks; every check
# runs, and the closing line counts them
SIGNOFF_CHECKS := signoff-pdc_quad signoff-pdc_top scan-shift-pdc_quad scan-shift-pdc_top \
                  xcheck-pdc_quad xcheck-pdc_top reset-tree partition-ports flat-timing-slow flat-timing-fast \
                  clock-report-pdc_quad clock-report-pdc_top signoff-checks-extracted
signoff: gds
	@mkdir -p build/signoff
	@passed=0; failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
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
	signoff run signoff/pdc_quad.toml -j $(SIGNOFF_JOBS)

signoff-pdc_top:
	signoff run signoff/pdc_top.toml -j $(SIGNOFF_JOBS)
