# NETLIST SIMULATION
# Run a testbench on a netlist with the kit's cell and SRAM models, from a file list and a top. The
# cell models have zero delays and the netlists no time unit, so their specify blocks are dropped and
# a time unit is given. The simulator exits 0 after a printed failure, so its log must be read.
SIMULATION_TOOL := poppy
SIMULATE_NETLIST = $(SIMULATION_TOOL) sim -DFUNCTIONAL -nospecify --timescale 1ns/10ps --threads $(THREADS)

# Run testbench $(2) from the file list $(1). The RTL instantiates the kit's cells and SRAMs, so it
# runs with the same models and options as a netlist.
simulate = $(SIMULATE_NETLIST) -f $(1) --top $(2)
