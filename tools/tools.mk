# Tool commands

# threads for every tool, pinned
THREADS ?= 4

# synthesis: a Tcl script, then its words
SYNTH = SYNTH_THREADS=$(THREADS) gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# place and route: run one Tcl script and exit
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

# simulator: a file list, a top and a seed follow
SIM = poppy sim

# two-state builds of the bench, with Verilator's options
SIM_VERILATE = poppy verilate

# simulator for netlists with the kit's cell models: no specify blocks, threads pinned
SIM_NETLIST = $(SIM) -nospecify --threads $(THREADS) --build-threads $(THREADS)

# equivalence: a job file follows
EQUIV = eqcheck --config

# equivalence of a netlist against the RTL: top, file list, netlist, synthesis stages, output folder
EQUIV_RUN = THREADS=$(THREADS) tools/equiv.sh

# versions of the tools, and a failure if one is missing
.PHONY: tools-versions
tools-versions:
	gatesyn --version
	laypnr -version
	poppy --version
	eqcheck --version
