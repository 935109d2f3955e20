# Simulator commands for the scan and reset checks

# Simulate with the kit's cell and SRAM models, whose timing blocks are left out so that a netlist runs from X
SIMULATE_UNTIMED := poppy sim --threads 4 -nospecify
