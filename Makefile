# Rosebud-PDC build
# The flow's tool commands are in tools/, the layout scripts and their targets in flow/.

include tools/tools.mk
include flow/flow.mk
include tests.mk

.DEFAULT_GOAL := place

.PHONY: synth place pictures check equivalence summary
synth: pdc_quad-synth pdc_top-synth
place: pdc_quad-place pdc_quad-views pdc_top-place
pictures: pdc_quad-pictures pdc_top-pictures
check: pdc_quad-check pdc_top-check
equivalence: pdc_quad-equivalence pdc_top-equivalence
summary: place
	@mkdir -p build/flow
	python3 flow/summarize.py > build/flow/summary.txt
