# Command lines of the project's own checks

# Four-state reset simulation of the RTL and of a netlist
# The netlist runs with the kit's cell models and without their specify
# blocks, so that it starts from X with zero delays.
RESET_X_SIM = poppy sim --top reset_x_tb --seed 1 --threads 1 --build-threads $(THREADS)
RESET_X_SIM_RTL = $(RESET_X_SIM) $(RTL_DEFINES:%=+define+%)
RESET_X_SIM_GATES = $(RESET_X_SIM) -nospecify

# Conversion of the router's database to DEF, which OpenROAD reads
DB_TO_DEF = $(PNR_RUN)

# Testbench build at a lane count of its own
# The kit's SRAM models are read with FUNCTIONAL defined, and its cell model
# gives the clock gate cell.
BENCH_SIM = poppy verilate --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) +define+FUNCTIONAL

# Router session on a stored database, such as the pin access query of the clock violation table
ROUTER_SESSION = $(PNR_RUN)

# Timing of the router's database, against which the hand-off timing models are compared
DB_TIMER = $(PNR_RUN)
