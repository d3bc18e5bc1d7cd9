# Hand-off views of both levels for chip integration, and the accuracy of the partition's views

.PHONY: handoff model-accuracy

ifndef HANDOFF_RULES

# Both targets run in a make of their own, which knows no rule for the layout. A missing database
# then stops them, where a rule of the flow would start the layout again.
handoff model-accuracy:
	@$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_RULES=1 $@

else

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE handoff-current
FORCE:

# Revision B, the release's, by default; REVISION=A writes the views of the layout flow's own, and
# GRADE=g140 those of the 140 MHz grade of revision B (flow/g140), GRADE=lp those of revision B's
# low-power implementation (flow/lp), and GRADE=compact those of lp's compact derivative
# (flow/compact).
REVISION ?= B
GRADE ?=
ifeq ($(GRADE),g140)
override REVISION := g140
HANDOFF_LAYOUT := build/g140
HANDOFF := build/handoff_g140
# The grade's scripts and settings run from its run folder, and its SDC files carry the grade's name.
SCRIPTS := build/g140/flow
level_sdc = constraints/$(1)_g140.$(2).sdc
level_settings = flow/g140/$(1).settings.tcl
SOURCED_SDC := pdc_common.sdc g140_budgets.sdc
SCRIPT_SOURCES := flow/*.tcl flow/g140/*.tcl
CONSTRAINT_SCRIPT := flow/g140/handoff_constraints.tcl
else ifeq ($(GRADE),lp)
override REVISION := lp
HANDOFF_LAYOUT := build/lp
HANDOFF := build/handoff_lp
# lp's scripts and settings run from its run folder; it reads revision A's SDC files.
SCRIPTS := build/lp/flow
level_sdc = constraints/$(1).$(2).sdc
level_settings = flow/lp/$(1).settings.tcl
SOURCED_SDC := pdc_common.sdc
SCRIPT_SOURCES := flow/*.tcl flow/g140/reset_tree.tcl flow/g140/reset_report.tcl \
    flow/g140/pdc_quad.floorplan.tcl flow/g140/write_sdc.tcl flow/lp/*.tcl
CONSTRAINT_SCRIPT := flow/handoff_constraints.tcl
else ifeq ($(GRADE),compact)
override REVISION := compact
HANDOFF_LAYOUT := build/compact
HANDOFF := build/handoff_compact
# The compact derivative's scripts and settings run from its run folder; it reads revision A's SDC
# files.
SCRIPTS := build/compact/flow
level_sdc = constraints/$(1).$(2).sdc
level_settings = flow/compact/$(1).settings.tcl
SOURCED_SDC := pdc_common.sdc
SCRIPT_SOURCES := flow/*.tcl flow/g140/reset_tree.tcl flow/g140/reset_report.tcl \
    flow/g140/pdc_quad.floorplan.tcl flow/g140/write_sdc.tcl flow/lp/*.tcl flow/compact/*.tcl
CONSTRAINT_SCRIPT := flow/handoff_constraints.tcl
else ifeq ($(GRADE),)
HANDOFF_LAYOUT := $(if $(filter A,$(REVISION)),build,build/eco)
HANDOFF := $(if $(filter A,$(REVISION)),build/handoff_a,build/handoff)
SCRIPTS := flow
level_sdc = constraints/$(1).$(2).sdc
level_settings = flow/$(1).settings.tcl
SOURCED_SDC := pdc_common.sdc
CONSTRAINT_SCRIPT := flow/handoff_constraints.tcl
else
$(error GRADE=$(GRADE) is not known here: g140 names the 140 MHz grade, lp the low-power implementation, compact its compact derivative)
endif
HANDOFF_LEVELS := pdc_quad pdc_top
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func scan_shift
# The finish stage writes final_CORNER.spef beside each database. SPEF_ROOT can name another
# folder for a trial run, and the manifest then says where they came from.
SPEF_ROOT ?= $(HANDOFF_LAYOUT)
# The run record that the layout belongs to, named in the manifests (for example HANDOFF_RUN="run 17")
HANDOFF_RUN ?=
PARTITION_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LAYOUT)/pdc_quad/views/pdc_quad_$(corner).lib \
    $(HANDOFF_LAYOUT)/pdc_quad/views/pdc_quad_shift_$(corner).lib)

# Inputs
# Every input is made by the layout flow; here a missing one fails with its name.
LAYOUT_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LAYOUT)/$(level)/final.odb $(HANDOFF_LAYOUT)/$(level)/final.def \
    $(HANDOFF_LAYOUT)/$(level)/final.gds $(HANDOFF_LAYOUT)/$(level)/final.spef $(HANDOFF_LAYOUT)/$(level)/final.v) \
    $(HANDOFF_LAYOUT)/pdc_quad/views/pdc_quad.lef $(PARTITION_LIBS)
CORNER_SPEFS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CORNERS:%=$(SPEF_ROOT)/$(level)/final_%.spef))
$(LAYOUT_INPUTS):
	@echo "FAIL: $@ is missing; the layout flow writes it" >&2; exit 1
$(CORNER_SPEFS):
	@echo "FAIL: $@ is missing; the finish stage writes it" >&2; exit 1

# The stage stamps of both levels must match this checkout, or the views would describe a layout
# of other sources.
handoff-current:
	@python3 flow/handoff.py --revision $(REVISION) current $(HANDOFF_LEVELS)
	@if [ "$(SCRIPTS)" != flow ]; then \
	    for file in $(SCRIPT_SOURCES); do \
	        cmp -s $$file $(SCRIPTS)/$$(basename $$file) || cp $$file $(SCRIPTS)/; \
	    done; \
	fi

# One level's files
define handoff_level
$(1)_HANDOFF := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).lvs.v \
    $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_shift_%.lib) \
    $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef) $(SOURCED_SDC:%=$(HANDOFF)/$(1)/constraints/%) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/constraints/$(1).$(mode).%.sdc))
$(1)_SDC_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(SDC_CHECK)/$(1).$(mode).%.delivered.tsv))

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_LAYOUT)/$(1)/final.gds | handoff-current
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).lvs.v &: $(HANDOFF_LAYOUT)/$(1)/final.odb \
        flow/handoff_abstract.tcl flow/common.tcl $(call level_settings,$(1)) $(if $(filter pdc_top,$(1)),$(HANDOFF_LAYOUT)/pdc_quad/views/pdc_quad.lef) \
        | handoff-current
	@mkdir -p $(HANDOFF)/logs
	LEVEL=$(1) RESULTS=$(HANDOFF_LAYOUT)/$(1) SDC=$(call level_sdc,$(1),func) HANDOFF=$(HANDOFF)/$(1) \
	    REVISION=$(REVISION) $$(call run_layout,$(SCRIPTS)/handoff_abstract.tcl,$(HANDOFF)/logs/$(1).abstract.log) \
	    || { tail -20 $(HANDOFF)/logs/$(1).abstract.log; exit 1; }

$(HANDOFF)/$(1)/$(1)_%.spef: $(SPEF_ROOT)/$(1)/final_%.spef | handoff-current
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(foreach sourced,$(SOURCED_SDC),$(HANDOFF)/$(1)/constraints/$(sourced)): $(HANDOFF)/$(1)/constraints/%.sdc: constraints/%.sdc | handoff-current
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/MANIFEST.txt: $$($(1)_HANDOFF) $$($(1)_SDC_CHECKS) $(HANDOFF_LAYOUT)/$(1)/final.def $(HANDOFF_LAYOUT)/$(1)/final.spef \
        flow/handoff.py FORCE
	python3 flow/handoff.py --revision $(REVISION) manifest $(1) $(HANDOFF)/$(1) --spef-root $(SPEF_ROOT) --sdc-check $(SDC_CHECK) \
	    $(if $(HANDOFF_RUN),--run "$(HANDOFF_RUN)")
endef

# Delivered constraints
# One SDC a level, mode and corner, with the port budgets resolved to the routed layout. The same
# session writes the port slacks under the project's own SDC. A second session reads only the
# delivered netlist, Liberty, SPEF and SDC, and the manifest compares the two.
SDC_CHECK := $(HANDOFF)/sdc_check
define handoff_sdc
$(HANDOFF)/$(1)/constraints/$(1).$(2).$(3).sdc $(SDC_CHECK)/$(1).$(2).$(3).project.tsv &: $(HANDOFF_LAYOUT)/$(1)/final.odb \
        $(SPEF_ROOT)/$(1)/final_$(3).spef $(call level_sdc,$(1),$(2)) $(SOURCED_SDC:%=constraints/%) \
        $(CONSTRAINT_SCRIPT) flow/common.tcl $(call level_settings,$(1)) \
        $(if $(filter pdc_top,$(1)),$(HANDOFF_LAYOUT)/pdc_quad/views/pdc_quad.lef $(PARTITION_LIBS)) | handoff-current
	@mkdir -p $(HANDOFF)/logs $(SDC_CHECK)
	LEVEL=$(1) RESULTS=$(HANDOFF_LAYOUT)/$(1) SDC=$(call level_sdc,$(1),$(2)) HANDOFF=$(HANDOFF)/$(1) VIEW_MODE=$(2) CORNER=$(3) \
	    SLACKS=$(SDC_CHECK)/$(1).$(2).$(3).project.tsv \
	    REVISION=$(REVISION) $$(call run_layout,$(SCRIPTS)/handoff_constraints.tcl,$(HANDOFF)/logs/$(1).$(2).$(3).constraints.log) \
	    || { tail -20 $(HANDOFF)/logs/$(1).$(2).$(3).constraints.log; exit 1; }

$(SDC_CHECK)/$(1).$(2).$(3).delivered.tsv: $(HANDOFF)/$(1)/constraints/$(1).$(2).$(3).sdc \
        $(SOURCED_SDC:%=$(HANDOFF)/$(1)/constraints/%) $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef \
        $(if $(filter pdc_top,$(1)),$(HANDOFF)/pdc_quad/pdc_quad_$(if $(filter scan_shift,$(2)),shift_)$(3).lib) \
        flow/handoff_sdc_check.tcl | handoff-current
	@mkdir -p $(HANDOFF)/logs $(SDC_CHECK)
	LEVEL=$(1) HANDOFF=$(HANDOFF)/$(1) VIEW_MODE=$(2) CORNER=$(3) DELIVERED_SDC=$$< SLACKS=$$@ \
	    BLOCK_VIEWS="$(if $(filter pdc_top,$(1)),$(HANDOFF)/pdc_quad/pdc_quad_$(if $(filter scan_shift,$(2)),shift_)$(3).lib)" \
	    REVISION=$(REVISION) $$(call run_layout,$(SCRIPTS)/handoff_sdc_check.tcl,$(HANDOFF)/logs/$(1).$(2).$(3).sdc_check.log) \
	    || { tail -20 $(HANDOFF)/logs/$(1).$(2).$(3).sdc_check.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The partition's timing views are the flow's, which the top was built and signed off with.
$(HANDOFF)/pdc_quad/pdc_quad_%.lib: $(HANDOFF_LAYOUT)/pdc_quad/views/pdc_quad_%.lib | handoff-current
	@mkdir -p $(dir $@)
	cp $< $@

# The top's are written one mode and corner a session, each from the delivered constraints of
# that mode and corner, so that those are seen to read where they lie.
define top_view
$(HANDOFF)/pdc_top/pdc_top_$(3)$(2).lib: $(HANDOFF_LAYOUT)/pdc_top/final.odb $(SPEF_ROOT)/pdc_top/final_$(2).spef \
        $(HANDOFF_LAYOUT)/pdc_quad/views/pdc_quad_$(3)$(2).lib flow/handoff_timing_view.tcl flow/common.tcl \
        $(call level_settings,pdc_top) $(HANDOFF)/pdc_top/constraints/pdc_top.$(1).$(2).sdc \
        $(SOURCED_SDC:%=$(HANDOFF)/pdc_top/constraints/%) | handoff-current
	@mkdir -p $(HANDOFF)/logs
	LEVEL=pdc_top RESULTS=$(HANDOFF_LAYOUT)/pdc_top SDC=$(HANDOFF)/pdc_top/constraints/pdc_top.$(1).$(2).sdc \
	    HANDOFF=$(HANDOFF)/pdc_top VIEW_MODE=$(1) CORNER=$(2) \
	    REVISION=$(REVISION) $$(call run_layout,$(SCRIPTS)/handoff_timing_view.tcl,$(HANDOFF)/logs/pdc_top_$(3)$(2).log) \
	    || { tail -20 $(HANDOFF)/logs/pdc_top_$(3)$(2).log; exit 1; }
	@test -s $$@ || { echo "FAIL: no $$@"; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call top_view,func,$(corner),))\
    $(eval $(call top_view,scan_shift,$(corner),shift_)))

handoff: $(HANDOFF_LEVELS:%=$(HANDOFF)/%/MANIFEST.txt) handoff-broken

# The constraint check on two bent copies of the partition's functional SDC at the slow corner:
# one sources a file outside its folder, the other has an input budget 0.5 ns short. Both must fail.
CASE_SDC := pdc_quad.func.slow_1p08V_125C
CASE_DIR := $(HANDOFF)/cases
.PHONY: handoff-broken
handoff-broken: $(HANDOFF)/pdc_quad/constraints/$(CASE_SDC).sdc $(SDC_CHECK)/$(CASE_SDC).project.tsv \
        $(HANDOFF)/pdc_quad/pdc_quad.v $(HANDOFF)/pdc_quad/pdc_quad_slow_1p08V_125C.spef tests/cases/bend_sdc.py \
        flow/handoff_sdc_check.tcl flow/handoff.py
	@for kind in outside budget; do \
	    mkdir -p $(CASE_DIR)/$$kind; \
	    python3 tests/cases/bend_sdc.py $$kind $(HANDOFF)/pdc_quad/constraints/$(CASE_SDC).sdc $(CASE_DIR)/$$kind/$(CASE_SDC).sdc || exit 1; \
	    for sourced in $(SOURCED_SDC); do cp $(HANDOFF)/pdc_quad/constraints/$$sourced $(CASE_DIR)/$$kind/; done; \
	    LEVEL=pdc_quad HANDOFF=$(HANDOFF)/pdc_quad VIEW_MODE=func CORNER=slow_1p08V_125C BLOCK_VIEWS= \
	        DELIVERED_SDC=$(CASE_DIR)/$$kind/$(CASE_SDC).sdc SLACKS=$(CASE_DIR)/$$kind/delivered.tsv \
	        $(LAYOUT) -exit $(SCRIPTS)/handoff_sdc_check.tcl > $(CASE_DIR)/$$kind/sdc_check.log 2>&1 \
	        || { tail -5 $(CASE_DIR)/$$kind/sdc_check.log; exit 1; }; \
	    python3 flow/handoff.py sdc $(CASE_DIR)/$$kind/$(CASE_SDC).sdc $(SDC_CHECK)/$(CASE_SDC).project.tsv \
	        $(CASE_DIR)/$$kind/delivered.tsv && { echo "FAIL: the constraint check passed the $$kind case"; exit 1; }; \
	    echo "PASS: the constraint check fails the $$kind case"; \
	done

# Accuracy of the partition's views
# The top is timed twice at each corner and mode: once with the partition's views, as sign-off
# reads it, and once flat with the partition's netlist. Both read each level's extraction at the
# corner's RC scale, from which the views were written, so that what differs is the model alone.
# It measures revision A's views, which revision B's metal change leaves at their ports.
ACCURACY := build/model_accuracy
PARTITION_LIBS_A := $(foreach corner,$(HANDOFF_CORNERS),build/pdc_quad/views/pdc_quad_$(corner).lib \
    build/pdc_quad/views/pdc_quad_shift_$(corner).lib)
ACCURACY_CORNERS := slow_1p08V_125C fast_1p32V_m40C
ACCURACY_INPUTS := build/pdc_top/final.odb build/pdc_top/final.v build/pdc_quad/final.v $(PARTITION_LIBS_A) flow/model_accuracy.tcl flow/flat_timing.tcl flow/common.tcl \
    flow/pdc_top.settings.tcl constraints/pdc_common.sdc $(HANDOFF_MODES:%=constraints/pdc_top.%.sdc)

define accuracy_run
$(ACCURACY)/$(1)_$(2)_$(3).tsv: $(ACCURACY_INPUTS) build/pdc_top/final_$(3).spef build/pdc_quad/final_$(3).spef \
        | handoff-current
	@mkdir -p $(ACCURACY)
	LEVEL=pdc_top RESULTS=build/pdc_top VIEW=$(1) MODE=$(2) CORNER=$(3) TOP_SPEF=build/pdc_top/final_$(3).spef \
	    PARTITION_SPEF=build/pdc_quad/final_$(3).spef PATHS=$$@ \
	    $$(call run_layout,flow/model_accuracy.tcl,$(ACCURACY)/$(1)_$(2)_$(3).log) \
	    || { tail -20 $(ACCURACY)/$(1)_$(2)_$(3).log; exit 1; }
	@test -s $$@ || { echo "FAIL: no $$@"; exit 1; }
endef
ACCURACY_TABLES :=
$(foreach view,model flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(ACCURACY_CORNERS),\
    $(eval $(call accuracy_run,$(view),$(mode),$(corner)))\
    $(eval ACCURACY_TABLES += $(ACCURACY)/$(view)_$(mode)_$(corner).tsv))))

$(ACCURACY)/accuracy.rst: $(ACCURACY_TABLES) flow/model_accuracy.py
	python3 flow/model_accuracy.py $(ACCURACY) --corners $(ACCURACY_CORNERS) --modes $(HANDOFF_MODES)

model-accuracy: $(ACCURACY)/accuracy.rst

endif
