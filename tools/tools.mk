GATESYN ?= gatesyn
LAYPNR ?= laypnr

# synthesis: netlist, threads, constraints, then the sources, and the log if not the build's own
synth_cmd = $(GATESYN) tools/synth.tcl $(1) $(THREADS) $(2) $(3) > $(if $(4),$(4),$(BUILD)/logs/synth.log) 2>&1

# a layout script and the name of its log, and a layout stage by name
pnr_run = $(call pnr_run_log,$(1),$(BUILD)/logs/$(2).log)
pnr_run_log = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1) > /dev/null
pnr_cmd = $(call pnr_run,flow/$(1).tcl,$(1))

# the layout tool's own timer commands, which scripts/joint_hold sources
export TIMER_PROCS := tools/timer.tcl

# the layout tool's warning on an SDC name that matches nothing, as flow/check.tcl looks for it
export SDC_UNMATCHED := ^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)

# the first line that the layout tool writes into a file, naming itself and its build; flow/views.tcl
# replaces it in the hand-off views with the target and script that made them
export WRITER_STAMP := ^(/\*|\#) generated-by: laypnr
