# Simulation checks: the scan shift of the layout netlists and the four-state reset check of the
# RTL, each with a target that passes only when its check fails on a deliberately broken input
# (tests/cases/). The simulator's commands are in tools/simulation.mk. Results go to build/scan/
# and build/xcheck/; each check prints one line per chain or output and its count of passes and
# fails, and exits non-zero on any fail.

.PHONY: scan-shift-pdc_quad scan-shift-pdc_top scan-shift-broken xcheck-pdc_top xcheck-pdc_quad xcheck-broken \
        reset-tree reset-tree-broken

# Netlists of the scan shift: SCAN_STAGE picks the stage of both levels (final for the routed
# ones); the top's run reads the partition's netlist of the same stage as module pdc_quad.
SCAN_STAGE ?= 7_detail_place
SCAN_NETLIST_pdc_quad ?= build/pdc_quad/$(SCAN_STAGE).v
SCAN_NETLIST_pdc_top ?= build/pdc_top/$(SCAN_STAGE).v

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# The RTL's clock gate and clock multiplexer cells: the project's own models
RTL_MODELS := tb/models/sg13g2_mux2_2.v tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS)

# Scan shift of level $(1) on netlist $(2), with the partition's netlist $(3) (top only), in
# folder $(4); $(5) are options of the verdict. The netlists are copied first, so that the trace
# and the simulation read the same text while the flow rewrites build/.
define scan_shift
	@rm -rf $(4) && mkdir -p $(4)
	@for netlist in $(2) $(3); do test -f $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; done
	cp $(2) $(4)/netlist.v
	$(if $(3),cp $(3) $(4)/partition.v)
	python3 tests/scan/scan_chains.py trace $(1) $(4)/netlist.v $(4) $(if $(3),--partition pdc_quad=$(4)/partition.v) \
	    --lib $(CELL_MODELS) $(SRAM_MODELS)
	printf '%s\n' tests/scan/scan_shift_check.sv tests/scan/scan_shift_$(1)_tb.sv $(4)/netlist.v \
	    $(if $(3),$(4)/partition.v) $(CELL_MODELS) $(SRAM_MODELS) | cat - $(4)/chains.f > $(4)/sim.f
	$(call run_gate_simulation,scan_shift_$(1)_tb,$(4)/sim.f,$(4)/sim.log)
	@python3 tests/scan/scan_chains.py judge $(4) $(5) > $(4)/result.txt; status=$$?; \
	    cat $(4)/result.txt; echo "simulation: $$(tail -1 $(4)/sim.time)"; exit $$status
endef

scan-shift-pdc_quad: build/pdc_quad/$(SCAN_STAGE).odb
	$(call scan_shift,pdc_quad,$(SCAN_NETLIST_pdc_quad),,build/scan/pdc_quad)

scan-shift-pdc_top: build/pdc_top/$(SCAN_STAGE).odb build/pdc_quad/$(SCAN_STAGE).odb
	$(call scan_shift,pdc_top,$(SCAN_NETLIST_pdc_top),$(SCAN_NETLIST_pdc_quad),build/scan/pdc_top)

# The partition's netlist with one scan flop's SCD tied to 0: the simulation must find the chain
# through it broken
scan-shift-broken: build/pdc_quad/$(SCAN_STAGE).odb
	@mkdir -p build/scan/cases
	python3 tests/cases/cut_scan_chain.py $(SCAN_NETLIST_pdc_quad) build/scan/cases/pdc_quad_cut.v
	$(call scan_shift,pdc_quad,build/scan/cases/pdc_quad_cut.v,,build/scan/broken,--expect-failure)

# Reset check of level $(1) from the RTL of designs/$(1).json in folder $(2); $(3) swaps RTL files
# for copies (RTL=COPY), $(4) are options of the verdict
define xcheck
	@rm -rf $(2) && mkdir -p $(2)
	python3 tests/xcheck/xcheck.py files designs/$(1).json $(2)/sim.f --before $(RTL_MODELS) \
	    --after tests/xcheck/xcheck_$(1)_tb.sv $(if $(3),--replace $(3))
	$(call run_simulation,xcheck_$(1)_tb,$(2)/sim.f,$(2)/sim.log)
	@python3 tests/xcheck/xcheck.py judge $(1) designs/$(1).json $(2) $(4) > $(2)/result.txt; status=$$?; \
	    cat $(2)/result.txt; echo "simulation: $$(tail -1 $(2)/sim.time)"; exit $$status
endef

xcheck-pdc_top:
	$(call xcheck,pdc_top,build/xcheck/pdc_top)

xcheck-pdc_quad:
	$(call xcheck,pdc_quad,build/xcheck/pdc_quad)

# The packer with pkt_valid left out of its reset: the check must see pkt_valid unknown
xcheck-broken:
	@mkdir -p build/xcheck/cases
	python3 tests/cases/drop_reset.py rtl/quad/quad_packer.sv build/xcheck/cases/quad_packer.sv pkt_valid
	$(call xcheck,pdc_quad,build/xcheck/broken,rtl/quad/quad_packer.sv=build/xcheck/cases/quad_packer.sv,--expect-x pkt_valid)

# Reset tree check: the testbench's runs reset_chip and reset_quad on the RTL with the check of
# every partition's reset tree roots, which reads them by name and so cannot run on the flat
# netlists that sign-off simulates. Run $(2) in folder $(1), $(3) swaps RTL files for copies;
# the verdict wants BENCH PASS, or with $(4) a failure of the check.
define reset_tree
	@rm -rf $(1) && mkdir -p $(1)
	python3 tests/xcheck/xcheck.py files designs/pdc_top.json $(1)/sim.f --before $(RTL_MODELS) \
	    --after tb/pdc_model.sv tb/pdc_tb.sv $(if $(3),--replace $(3))
	printf '%s\n' +define+PDC_RESET_TREE_CHECK $(2) >> $(1)/sim.f
	$(call run_simulation,pdc_tb,$(1)/sim.f,$(1)/sim.log)
	@grep -E 'CHECK FAIL .*reset tree|BENCH (PASS|FAIL)' $(1)/sim.log | head -3; \
	if [ -n "$(4)" ]; then \
	    grep -q 'CHECK FAIL .*reset tree reads' $(1)/sim.log && grep -q 'BENCH FAIL' $(1)/sim.log \
	        || { echo "FAIL: the reset tree check passed on a design that leaves reset early"; exit 1; }; \
	else \
	    grep -q 'BENCH PASS' $(1)/sim.log || { echo "FAIL: $(2) (log $(1)/sim.log)"; exit 1; }; \
	fi
endef

reset-tree:
	$(call reset_tree,build/reset_tree/reset_chip,+test=reset_chip +seed=4)
	$(call reset_tree,build/reset_tree/reset_quad,+test=reset_quad +seed=6)

# The core release two edges early in every partition, as a stuck second synchronizer stage
reset-tree-broken:
	@mkdir -p build/reset_tree/cases
	python3 tests/cases/early_release.py rtl/quad/quad_reset.sv build/reset_tree/cases/quad_reset.sv
	$(call reset_tree,build/reset_tree/broken,+test=reset_quad +seed=6,rtl/quad/quad_reset.sv=build/reset_tree/cases/quad_reset.sv,expect)

# Partition port check: the testbench's runs with PDC_PARTITION_PORTS defined, which read each
# partition's packet, event and reset pins at the instance. It checks the packet port against the
# partition's rules (sop, eop and events on the right words, no word without pkt_ready, evt_gap
# against the block numbers) and measures the wait of every block and the restart time from the
# partition's reset pin. Like the reset tree check it runs on the RTL only. Run $(2) in folder
# $(1), $(3) swaps RTL files for copies; the verdict wants BENCH PASS, or with $(4) a failure of
# the port check.
define partition_ports
	@rm -rf $(1) && mkdir -p $(1)
	python3 tests/xcheck/xcheck.py files designs/pdc_top.json $(1)/sim.f --before $(RTL_MODELS) \
	    --after tb/pdc_model.sv tb/pdc_tb.sv $(if $(3),--replace $(3))
	printf '%s\n' +define+PDC_PARTITION_PORTS $(2) >> $(1)/sim.f
	$(call run_simulation,pdc_tb,$(1)/sim.f,$(1)/sim.log)
	@grep -E '^MEASURE|CHECK FAIL .*partition [0-9]|BENCH (PASS|FAIL)' $(1)/sim.log | head -40; \
	if [ -n "$(4)" ]; then \
	    grep -q 'CHECK FAIL .*partition [0-9]: header .* without pkt_sop' $(1)/sim.log && grep -q 'BENCH FAIL' $(1)/sim.log \
	        || { echo "FAIL: the partition port check passed a partition that never raises pkt_sop"; exit 1; }; \
	else \
	    grep -q 'BENCH PASS' $(1)/sim.log || { echo "FAIL: $(2) (log $(1)/sim.log)"; exit 1; }; \
	fi
endef

partition-ports:
	$(call partition_ports,build/partition_ports/workload,+test=workload +seed=1)
	$(call partition_ports,build/partition_ports/restart,+test=restart +seed=2)
	$(call partition_ports,build/partition_ports/disable,+test=disable +seed=3)
	$(call partition_ports,build/partition_ports/reset_quad,+test=reset_quad +seed=6)
	$(call partition_ports,build/partition_ports/slow_channel,+test=slow_channel +seed=12)

# The packer with pkt_sop held at 0 in every partition
partition-ports-broken:
	@mkdir -p build/partition_ports/cases
	python3 tests/cases/drop_sop.py rtl/quad/quad_packer.sv build/partition_ports/cases/quad_packer.sv
	$(call partition_ports,build/partition_ports/broken,+test=workload +seed=1,rtl/quad/quad_packer.sv=build/partition_ports/cases/quad_packer.sv,expect)

.PHONY: partition-ports partition-ports-broken

# Bench checks without the partition ports, as sign-off runs the bench: run $(2) in folder $(1)
# with RTL files swapped for copies ($(3)); the run must fail with a line that matches $(4).
define bench_case
	@rm -rf $(1) && mkdir -p $(1)
	python3 tests/xcheck/xcheck.py files designs/pdc_top.json $(1)/sim.f --before $(RTL_MODELS) \
	    --after tb/pdc_model.sv tb/pdc_tb.sv --replace $(3)
	printf '%s\n' $(2) >> $(1)/sim.f
	$(call run_simulation,pdc_tb,$(1)/sim.f,$(1)/sim.log)
	@grep -E 'CHECK FAIL|BENCH (PASS|FAIL)' $(1)/sim.log | head -4; \
	grep -qE '$(4)' $(1)/sim.log && grep -q 'BENCH FAIL' $(1)/sim.log \
	    || { echo "FAIL: $(2) passed a design with $(3)"; exit 1; }
endef

# The ADC release one edge late in every partition: the first word after a quadrant restart
# must be seen to come one ADC edge late
restart-edge-broken:
	@mkdir -p build/bench_cases
	python3 tests/cases/late_release.py rtl/quad/quad_reset.sv build/bench_cases/quad_reset.sv
	$(call bench_case,build/bench_cases/late_release,+test=disable +seed=3,rtl/quad/quad_reset.sv=build/bench_cases/quad_reset.sv,expected the one from adc_clk edge 4 after quad_rst_n rose)

# The APB read data, and then the error, left out of presetn: both must be seen to survive it
apb-reset-broken:
	@mkdir -p build/bench_cases
	python3 tests/cases/drop_reset.py rtl/top/top_apb_handshake.sv build/bench_cases/top_apb_handshake_prdata.sv apb_prdata
	$(call bench_case,build/bench_cases/prdata,+test=reset_apb +seed=5,rtl/top/top_apb_handshake.sv=build/bench_cases/top_apb_handshake_prdata.sv,apb_prdata [0-9a-f]*[1-9a-f][0-9a-f]* and apb_pslverr . with presetn low)
	python3 tests/cases/drop_reset.py rtl/top/top_apb_handshake.sv build/bench_cases/top_apb_handshake_pslverr.sv apb_pslverr
	$(call bench_case,build/bench_cases/pslverr,+test=reset_apb +seed=5,rtl/top/top_apb_handshake.sv=build/bench_cases/top_apb_handshake_pslverr.sv,apb_pslverr 1 with presetn low)

.PHONY: restart-edge-broken apb-reset-broken
