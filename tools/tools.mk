# Tool commands and options of the flow

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck

# Each run leaves its wall time and peak memory beside its log.
RUN_TIME := /usr/bin/time -f 'elapsed %e s, peak %M kB'

# Synthesis of level $(1) from file list $(2) under constraints $(3) into netlist $(4), with the
# stage folder $(5), the black-box modules $(6) and the reset ports $(7); log in $(8)
SYNTHESIS_FILES := tools/synth.tcl tools/tools.mk
run_synthesis = $(RUN_TIME) -o $(8:.log=.time) $(SYNTHESIS) tools/synth.tcl top=$(1) files=$(2) sdc=$(3) \
    netlist=$(4) stages=$(5) "boxes=$(6)" "resets=$(7)" > $(8) 2>&1

# One layout stage script $(1), log in $(2); the stage reads LEVEL, RESULTS and SDC from the
# environment
run_layout = $(RUN_TIME) -o $(2:.log=.time) $(LAYOUT) -exit $(1) > $(2) 2>&1

# Equivalence of netlist $(2) with the reference $(1) of top $(3) in folder $(4), guided by the
# synthesis stages in $(5), with clocks $(6) and the active-low resets $(7). For a scanned
# netlist, $(8) is the RTL file list and $(9) the black-box modules.
EQUIVALENCE_FILES := tools/eqcheck.sh tools/eqcheck.yaml.in
run_equivalence = SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5) "$(6)" "$(7)" "$(8)" "$(9)"
include tools/simulation.mk

# Register-by-register equivalence of netlist $(3) with clock enables against netlist $(1) of the
# RTL without them (boxes file $(2)), top $(4), in folder $(5), guided by the stages in $(6), with
# clocks $(7)
ENABLE_EQUIVALENCE_FILES := tools/eqcheck_enables.sh tools/eqcheck_enables.yaml.in
run_enable_equivalence = EQUIVALENCE=$(EQUIVALENCE) tools/eqcheck_enables.sh $(1) $(2) $(3) $(4) $(5) $(6) "$(7)"
