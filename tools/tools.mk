GATESYN ?= gatesyn
LAYPNR ?= laypnr

# synthesis: netlist, threads, constraints, then the sources
synth_cmd = $(GATESYN) tools/synth.tcl $(1) $(THREADS) $(2) $(3) > $(BUILD)/logs/synth.log 2>&1

# one layout stage, flow/STAGE.tcl
pnr_cmd = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -log $(BUILD)/logs/$(1).log -exit flow/$(1).tcl > /dev/null
