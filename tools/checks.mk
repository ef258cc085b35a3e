POPPY ?= poppy
EQCHECK ?= eqcheck
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900

CHECKS := $(BUILD)/checks
CHECK_NETLIST ?= $(BUILD)/9_final.v
GATE_SIM := $(CHECKS)/netlist
MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_2048x39.v
RTL_ORDERED = $(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL))

# simulator: file list, top, more options, log
sim_cmd = timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) $(3) --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) --seed 1 > $(4) 2>&1
scan_sim_cmd = $(call sim_cmd,$(1),tb_scan_shift,-nospecify -f $(GATE_SIM)/scan_chains.f,$(2))
reset_sim_cmd = $(call sim_cmd,$(1),tb_reset_x,-nospecify,$(2))
rtl_reset_sim_cmd = $(call sim_cmd,$(1),tb_reset_x,,$(2))

# a run passes only on exit 0 with its own PASS line, so a time-out or a crash fails
define sim_result
status=$$?; grep -E '^(PASS|FAIL|ERROR|chain |cycle |tx_ready and)' $(1); \
if [ $$status -eq 124 ]; then echo "$(1): timed out after $(CHECK_TIMEOUT) s"; fi; \
[ $$status -eq 0 ] && grep -q '^PASS $(2)' $(1)
endef

.PHONY: scan-check reset-check gate-check equivalence

$(GATE_SIM)/cells.v $(GATE_SIM)/netlist.v $(GATE_SIM)/scan_chains.f &: $(CHECK_NETLIST) scripts/netlist_sim
	@mkdir -p $(GATE_SIM)
	python3 scripts/netlist_sim $(CHECK_NETLIST) $(GATE_SIM)

scan-check: $(GATE_SIM)/netlist.v
	printf '%s\n' $(GATE_SIM)/cells.v $(MACRO_MODELS) $(GATE_SIM)/netlist.v tests/scan/tb_scan_shift.sv \
	    > $(CHECKS)/scan.f
	$(call scan_sim_cmd,$(CHECKS)/scan.f,$(CHECKS)/scan.log); $(call sim_result,$(CHECKS)/scan.log,scan shift)

# the RTL first, then the routed netlist, and both have to pass
RESET_BENCH ?= tests/reset/tb_reset_x.sv
reset-check: $(GATE_SIM)/netlist.v
	printf '%s\n' $(RTL_ORDERED) tb/models/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) $(RESET_BENCH) \
	    > $(CHECKS)/reset_rtl.f
	printf '%s\n' $(GATE_SIM)/cells.v $(MACRO_MODELS) $(GATE_SIM)/netlist.v $(RESET_BENCH) \
	    > $(CHECKS)/reset_netlist.f
	@echo "reset check, RTL"; $(call rtl_reset_sim_cmd,$(CHECKS)/reset_rtl.f,$(CHECKS)/reset_rtl.log); \
	$(call sim_result,$(CHECKS)/reset_rtl.log,reset check); rtl=$$?; \
	echo "reset check, routed netlist"; $(call reset_sim_cmd,$(CHECKS)/reset_netlist.f,$(CHECKS)/reset_netlist.log); \
	$(call sim_result,$(CHECKS)/reset_netlist.log,reset check) && [ $$rtl -eq 0 ]

# the lane clock gates on the RTL, in every run of the block's testbench
BENCH_FILES ?= tb/files.f
DESIGN_JSON ?= design.json
gate-check:
	@mkdir -p $(CHECKS)
	{ cat $(BENCH_FILES); echo tests/gating/tb_lane_gates.sv; } > $(CHECKS)/gates.f
	python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"], sep="\n")' > $(CHECKS)/gates.runs
	@failed=0; while read -r run; do \
	log=$(CHECKS)/gates_$$(echo "$$run" | tr -d '+' | tr ' =' ',-').log; echo "lane gates, $$run"; \
	$(call sim_cmd,$(CHECKS)/gates.f,tb_lane_gates,$$run,$$log); \
	$(call sim_result,$$log,lane gates) || failed=1; \
	done < $(CHECKS)/gates.runs; [ $$failed -eq 0 ]

EQUIVALENCE_RENAME ?=
equivalence: $(CHECK_NETLIST)
	EQCHECK=$(EQCHECK) THREADS=$(CHECK_THREADS) EQCHECK_RENAME=$(EQUIVALENCE_RENAME) \
	    tools/eqcheck_job.sh $(CHECK_NETLIST) $(CHECKS)/eqcheck $(SDC_FUNC) $(RTL)
