# Simulator commands and options: four-state runs of the project's own benches

SIMULATOR := poppy
SIMULATION_THREADS := 4
# Wall-clock bound of one run, in seconds; a run that reaches it ends with exit code 124
SIMULATION_TIMEOUT := 600
# The kit's SRAM model is functional only with FUNCTIONAL defined: otherwise its inputs pass
# through delayed copies that only its timing checks drive. Files without a time unit get 1ns/1ps.
SIMULATION_OPTIONS := --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) --seed 1 \
    --timescale 1ns/1ps +define+FUNCTIONAL
# Netlists run with the kit's cell models, without their timing paths and checks
GATE_SIMULATION_OPTIONS := -nospecify

# Four-state simulation of top $(1) from the argument file $(2) (sources and plusargs), log in
# $(3), its exit code in $(3:.log=.rc) and its wall time and peak memory in $(3:.log=.time). The
# call itself always succeeds: the check that reads the log gives the verdict.
run_simulation = $(RUN_TIME) -o $(3:.log=.time) timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim \
    $(SIMULATION_OPTIONS) --top $(1) -f $(2) > $(3) 2>&1; echo $$? > $(3:.log=.rc)

# The same for a layout netlist
run_gate_simulation = $(RUN_TIME) -o $(3:.log=.time) timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim \
    $(SIMULATION_OPTIONS) $(GATE_SIMULATION_OPTIONS) --top $(1) -f $(2) > $(3) 2>&1; echo $$? > $(3:.log=.rc)
