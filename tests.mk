# Continuous-integration checks: the bench, coverage and mutants through sign-off, the partition's flow
# through global placement and scan stitching, its equivalence with the RTL, the floorplan and
# scan targets, and the early sign-off of both levels

SIGNOFF_JOBS ?= 8
CI_OUT := build/ci

.PHONY: test-function-eco test-function-g140 test-gate-g140 test-early-g140-quad test-early-g140-top
.PHONY: test-function-lp test-gate-lp test-early-lp-quad test-early-lp-top
.PHONY: test-gate-compact test-floorplan-compact test-early-compact-quad test-early-compact-top
.PHONY: test test-function-quad test-function-top test-gate test-equivalence test-floorplan test-floorplan-broken \
        test-spares-broken \
        test-early-quad test-early-top
CI_CHECKS := test-function-top test-function-quad test-gate test-equivalence test-floorplan test-floorplan-broken \
             test-spares-broken \
             test-early-quad test-early-top xcheck-pdc_quad xcheck-pdc_top xcheck-broken \
             scan-shift-pdc_quad scan-shift-pdc_top scan-shift-broken reset-tree reset-tree-broken \
             partition-ports partition-ports-broken restart-edge-broken apb-reset-broken \
             partition-ports-eco partition-ports-eco-broken xcheck-eco-pdc_quad \
             xcheck-eco-pdc_top reset-tree-eco \
             test-gate-g140 test-early-g140-quad test-early-g140-top \
             test-function-lp xcheck-lp-broken \
             test-gate-compact test-floorplan-compact test-early-compact-quad test-early-compact-top

# Every check runs, and the closing line counts them
test:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(CI_OUT)/$$check.log 2>&1; then \
	        passed=$$((passed + 1)); echo "PASS $$check"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$check (log: $(CI_OUT)/$$check.log)"; tail -25 $(CI_OUT)/$$check.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-function-top:
	signoff run signoff/pdc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/signoff_top

test-function-quad:
	signoff run signoff/pdc_quad.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/signoff_quad

# Revision B's bench on the patched RTL and testbench. CI leaves it to make signoff (pdc_quad_eco's
# full run), with revision B's layout checks, coverage and mutants, to stay near 20 minutes: CI's
# lp bench runs the same twelve runs of the same testbench on lp's RTL, which the enable proof
# holds equal to revision B's. The target stays for a run by hand. For the same reason CI leaves
# the grade's bench (test-function-g140: revision B's RTL and testbench at 7.143 ns, run in full
# by pdc_quad_g140's sign-off; the grade's
# constraints stay in CI through its early sign-off) and lp's equivalence proofs (equivalence-lp,
# which make signoff runs among lp's own checks) to make signoff.
test-function-eco: build/eco/src/patched
	signoff run signoff/pdc_quad_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/signoff_quad_eco

test-gate: build/pdc_quad/6_spare_cells.odb flow/placement_gate.tcl
	$(pdc_quad_ENV) $(call run_layout,flow/placement_gate.tcl,build/pdc_quad/gate.log) || { tail -20 build/pdc_quad/gate.log; exit 1; }
	grep '^GATE' build/pdc_quad/gate.log

test-equivalence: build/pdc_quad/7_detail_place.odb build/pdc_quad/1_synth.f $(EQUIVALENCE_FILES)
	$(call run_equivalence,build/pdc_quad/1_synth.ref.v,build/pdc_quad/7_detail_place.v,pdc_quad,build/pdc_quad/equivalence_placed,build/pdc_quad/synth_stages,$(pdc_quad_CLOCKS),$(pdc_quad_RESETS),build/pdc_quad/1_synth.f,)

test-floorplan: build/pdc_quad/7_detail_place.odb flow/check_floorplan.py
	python3 flow/check_floorplan.py pdc_quad build/pdc_quad/7_detail_place.def build/pdc_quad/4_power_grid.def

# The starting netlist on an outline 5% wider and taller: the check must fail on its utilization
test-floorplan-broken: build/pdc_quad/7_detail_place.odb flow/check_floorplan.py tests/cases/grow_outline.py
	@mkdir -p build/ci/cases
	python3 tests/cases/grow_outline.py build/pdc_quad/4_power_grid.def build/ci/cases/grown.def 1.05
	python3 flow/check_floorplan.py pdc_quad build/pdc_quad/7_detail_place.def build/ci/cases/grown.def \
	    > build/ci/cases/grown.log 2>&1; status=$$?; cat build/ci/cases/grown.log; \
	    grep -q 'FAIL: starting utilization' build/ci/cases/grown.log && test $$status -eq 1 \
	        || { echo "FAIL: the floorplan check passed a starting utilization outside its window"; exit 1; }
	@echo "PASS: the floorplan check fails the grown outline"

# The placed partition without its spare cells: the check must fail on them
test-spares-broken: build/pdc_quad/7_detail_place.odb flow/check_floorplan.py tests/cases/drop_spares.py
	@mkdir -p build/ci/cases
	python3 tests/cases/drop_spares.py build/pdc_quad/7_detail_place.def build/ci/cases/no_spares.def
	python3 flow/check_floorplan.py pdc_quad build/ci/cases/no_spares.def build/pdc_quad/4_power_grid.def \
	    > build/ci/cases/no_spares.log 2>&1; status=$$?; cat build/ci/cases/no_spares.log; \
	    grep -q 'FAIL: no spare cells' build/ci/cases/no_spares.log && test $$status -eq 1 \
	        || { echo "FAIL: the floorplan check passed a partition without spare cells"; exit 1; }
	@echo "PASS: the floorplan check fails the partition without spare cells"

test-early-quad: build/pdc_quad/6_spare_cells.odb
	signoff run signoff/pdc_quad.toml --early build/pdc_quad/6_spare_cells.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_quad

# The top's early run reads the partition's views, written here from its placed database
test-early-top: build/pdc_top/1_synth.v
	$(MAKE) --no-print-directory VIEW_STAGE=7_detail_place pdc_quad-views
	signoff run signoff/pdc_top.toml --early build/pdc_top/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_top

# The 140 MHz grade: its bench (revision B's runs at 7.143 ns), then its partition flow through
# placement with the gate, and the early sign-off of both grade levels; the top's reads the grade
# partition's views written from its placed database. Its routed sign-off is left to make signoff.
test-function-g140: build/eco/src/patched
	signoff run signoff/pdc_quad_g140.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/signoff_quad_g140

test-gate-g140: build/g140/pdc_quad/7_detail_place.odb flow/placement_gate.tcl | g140-run-folder
	$(pdc_quad_G140_ENV) $(call run_layout,$(G140_RUN)/placement_gate.tcl,build/g140/pdc_quad/gate.log) \
	    || { tail -20 build/g140/pdc_quad/gate.log; exit 1; }
	grep '^GATE' build/g140/pdc_quad/gate.log

test-early-g140-quad: build/g140/pdc_quad/6_spare_cells.odb
	signoff run signoff/pdc_quad_g140.toml --early build/g140/pdc_quad/6_spare_cells.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_quad_g140

test-early-g140-top: build/g140/pdc_top/1_synth.v
	$(MAKE) --no-print-directory G140_VIEW_STAGE=7_detail_place pdc_quad-g140-views
	signoff run signoff/pdc_top_g140.toml --early build/g140/pdc_top/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_top_g140

# The low-power implementation lp: its bench (revision B's twelve runs on lp's RTL), its partition
# flow through placement with the gate, the proof of its RTL against revision B's (equivalence-lp,
# flow/lp/lp.mk), and the early sign-off of both lp levels; the top's reads lp's partition views
# written from its placed database. Its routed sign-off is left to make signoff.
test-function-lp: build/lp/src/patched
	signoff run signoff/pdc_quad_lp.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/signoff_quad_lp

test-gate-lp: build/lp/pdc_quad/7_detail_place.odb flow/placement_gate.tcl | lp-run-folder
	$(pdc_quad_LP_ENV) $(call run_layout,$(LP_RUN)/placement_gate.tcl,build/lp/pdc_quad/gate.log) \
	    || { tail -20 build/lp/pdc_quad/gate.log; exit 1; }
	grep '^GATE' build/lp/pdc_quad/gate.log

test-early-lp-quad: build/lp/pdc_quad/6_spare_cells.odb
	signoff run signoff/pdc_quad_lp.toml --early build/lp/pdc_quad/6_spare_cells.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_quad_lp

# The compact derivative: its partition flow through placement with the gate and the floorplan
# check at the compact outline, and the early sign-off of both compact levels; the top's reads the
# compact partition's views written from its placed database. Since release 1.5 CI leaves lp's gate
# and early sign-off (test-gate-lp, test-early-lp-quad, test-early-lp-top) to make signoff, to stay
# near 20 minutes: lp's layout is frozen and signed off in full there, and the compact
# derivative's early runs read the same RTL and constraints. Its routed sign-off is left to make
# signoff.
test-gate-compact: build/compact/pdc_quad/7_detail_place.odb flow/placement_gate.tcl | compact-run-folder
	$(pdc_quad_COMPACT_ENV) $(call run_layout,$(COMPACT_RUN)/placement_gate.tcl,build/compact/pdc_quad/gate.log) \
	    || { tail -20 build/compact/pdc_quad/gate.log; exit 1; }
	grep '^GATE' build/compact/pdc_quad/gate.log

test-floorplan-compact: floorplan-compact-pdc_quad

test-early-compact-quad: build/compact/pdc_quad/6_spare_cells.odb
	signoff run signoff/pdc_quad_compact.toml --early build/compact/pdc_quad/6_spare_cells.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_quad_compact

test-early-compact-top: build/compact/pdc_top/1_synth.v
	$(MAKE) --no-print-directory COMPACT_VIEW_STAGE=7_detail_place pdc_quad-compact-views
	signoff run signoff/pdc_top_compact.toml --early build/compact/pdc_top/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_top_compact

test-early-lp-top: build/lp/pdc_top/1_synth.v
	$(MAKE) --no-print-directory LP_VIEW_STAGE=7_detail_place pdc_quad-lp-views
	signoff run signoff/pdc_top_lp.toml --early build/lp/pdc_top/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_top_lp
