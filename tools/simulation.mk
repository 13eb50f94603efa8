# NETLIST SIMULATION
# Run a testbench on a netlist with the kit's cell and SRAM models, from a file list and a top. The
# cell models have zero delays and the netlists no time unit, so their specify blocks are dropped and
# a time unit is given. The simulator exits 0 after a printed failure, so its log must be read.
SIMULATION_TOOL := poppy
SIMULATE_NETLIST = $(SIMULATION_TOOL) sim -DFUNCTIONAL -nospecify --timescale 1ns/10ps --threads $(THREADS)

# Run testbench $(2) from the file list $(1). The RTL instantiates the kit's cells and SRAMs, so it
# runs with the same models and options as a netlist.
simulate = $(SIMULATE_NETLIST) -f $(1) --top $(2)

# UNIT BENCHES
# Run unit testbench $(2) from the file list $(1) with seed $(3), the defines $(4) and the plusargs
# $(5). The file list carries the kit's cell models, so the options are those of a netlist run.
UNIT_THREADS       := 1
UNIT_BUILD_THREADS := 4
simulate_unit = $(SIMULATION_TOOL) sim -DFUNCTIONAL -nospecify --timescale 1ns/10ps --threads $(UNIT_THREADS) \
    $(addprefix -D,$(4)) -f $(1) --top $(2) --seed $(3) $(5)

# Sign-off runs the main testbench in Verilator, so the unit benches are kept running there too.
# verilate_unit builds testbench $(2) from the file list $(1) in folder $(3) with the defines $(4).
# run_verilated_unit runs the build in folder $(1) of top $(2) with seed $(3) and the plusargs $(4).
# The raised error limit lets the bench count its failures up to its own closing line.
VERILATOR_TOOL := verilator
verilate_unit = $(VERILATOR_TOOL) --binary --timing -j $(UNIT_BUILD_THREADS) -DFUNCTIONAL --timescale 1ns/10ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY $(addprefix -D,$(4)) -f $(1) --top-module $(2) -Mdir $(3)
run_verilated_unit = $(1)/V$(2) +verilator+seed+$(3) +verilator+error+limit+100 $(4)
