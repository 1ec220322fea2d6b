# Command lines of the simulator for the netlist and reset runs, and the start of its error lines. mk/sims.mk
# names only these variables.

PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SIM_CELL_MODELS = $(PLATFORM)/verilog/stdcell
SIM_VERSION = poppy --version

# The cell models carry zero-delay specify blocks, which are turned off. A run exits 1 on an error.
# $(1): top, $(2): files, $(3): plusargs
SIM_RTL = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -nospecify \
	$(call SIM_EPOCH,$(1),$(2)) --top $(1) $(2) $(3)
SIM_NETLIST = $(SIM_RTL)

# The epoch register has no reset, so it starts two-state from a drawn value, as in silicon, and the rest of
# the design stays four-state. In the RTL it is the module cme_epoch; in a netlist its flops are found by name
# (every kit cell whose name begins u_scatter.u_epoch.epoch), and a run with neither fails.
SIM_EPOCH_SEED ?= 1
SIM_EPOCH_CELLS = $(shell cat $(filter %.v,$(1)) /dev/null | \
	sed -nE 's/^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ +\\(u_scatter\.u_epoch\.epoch\[[0-9]+\][^ ]*) .*/\1/p' | sort -u)
SIM_EPOCH = --two-state=random:$(SIM_EPOCH_SEED) $(if $(filter %/cme_epoch.sv,$(2)),--two-state-module cme_epoch,\
	$(if $(call SIM_EPOCH_CELLS,$(2)),$(foreach cell,$(call SIM_EPOCH_CELLS,$(2)),--two-state-scope '$(1).dut.$(cell)'),\
	--two-state-scope no-epoch-register-found))

# a failed assertion or $error is logged as "ERROR: file:line: message", time and scope on the next line
SIM_ERROR = ^ERROR:
