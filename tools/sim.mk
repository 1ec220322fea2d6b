# Command lines of the simulator for the netlist and reset runs, and the start of its error lines. mk/sims.mk
# names only these variables.

PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SIM_CELL_MODELS = $(PLATFORM)/verilog/stdcell
SIM_VERSION = poppy --version

# The cell models carry zero-delay specify blocks, which are turned off. A run exits 1 on an error.
# $(1): top, $(2): files, $(3): plusargs
SIM_RTL = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -nospecify \
	--top $(1) $(2) $(3)
SIM_NETLIST = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -nospecify \
	--top $(1) $(2) $(3)

# a failed assertion or $error is logged as "ERROR: file:line: message", time and scope on the next line
SIM_ERROR = ^ERROR:
