DESIGN := celle_ec

# Speed grades of the one design. A grade has its own build folder, views and sign-off configuration,
# and everything else is shared.
GRADES := celle_ec celle_ec_1500
GRADE ?= celle_ec
ifneq ($(words $(GRADE))$(filter $(GRADE),$(GRADES)),1$(GRADE))
$(error GRADE is '$(GRADE)', and the grades are $(GRADES))
endif
export GRADE

# The grade's core period and port budgets in ps stand only in the vars of its sign-off modes, and
# are exported from there for the constraints. The func mode must give every one, and each other
# mode CORE_PERIOD, with no figure that differs from the func mode's.
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_VARS := CORE_PERIOD TX_BUDGET UPSTREAM_BUDGET RESIDUAL_BUDGET PASS_THROUGH_BUDGET SCAN_BUDGET
define grade_reader
import re, sys, tomllib
path, names = sys.argv[1], sys.argv[2:]
with open(path, "rb") as source:
    modes = {mode["name"]: mode.get("vars", {}) for mode in tomllib.load(source).get("mode", [])}
func = modes.get("func", {})
errors = [f"the func mode gives no {name}" for name in names if name not in func]
errors += [f"the func mode gives {name} as {func[name]!r}, where a number in ps is written as a string" for name in names
           if name in func and not (isinstance(func[name], str) and re.fullmatch(r"[0-9]+(\.[0-9]+)?", func[name]))]
for mode, values in modes.items():
    if "CORE_PERIOD" not in values:
        errors.append(f"the {mode} mode gives no CORE_PERIOD")
    errors += [f"the {mode} mode gives {name} as {value!r}, and the func mode as {func[name]!r}"
               for name, value in values.items() if name in func and value != func[name]]
for error in errors:
    print(f"{path}: {error}", file=sys.stderr)
print(" ".join(f"{name}={func[name]}" for name in names) if not errors else "")
sys.exit(1 if errors else 0)
endef
GRADE_SETTINGS := $(shell python3 -c '$(value grade_reader)' $(GRADE_CONFIG) $(GRADE_VARS))
ifneq ($(.SHELLSTATUS),0)
$(error $(GRADE_CONFIG) does not give the grade's $(GRADE_VARS) as the constraints need them)
endif
$(foreach setting,$(GRADE_SETTINGS),$(eval export $(setting)))
$(foreach name,$(GRADE_VARS),$(if $($(name)),,$(error $(name) is empty, and the grade's figure is in $(GRADE_CONFIG))))

BUILD ?= build/$(GRADE)
export BUILD
THREADS ?= 8
export THREADS
export FLOW_HOME ?= /opt/orfs/flow

RTL ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
SETTINGS := flow/settings.tcl

include tools/tools.mk

.PHONY: synth floorplan place cts route final views port-skew pictures flow-check check-floorplan vtmix util clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/5_pdn.odb
place: $(BUILD)/6_place.odb $(BUILD)/6_place.png
cts: $(BUILD)/7_cts.odb
route: $(BUILD)/8_route.odb
final: $(BUILD)/9_final.odb $(BUILD)/9_final.gds $(BUILD)/ir_sources.toml
pictures: $(BUILD)/6_place.png $(BUILD)/9_final.png $(BUILD)/6_place_units.png $(BUILD)/9_final_units.png

# A stage depends on the content of its inputs, not on their dates. Each stamp
# holds a checksum of its inputs and is rewritten only when that changes. The
# names go into the sum without the build folder, so that a moved build keeps it.
# The grade's period and budgets are among those inputs, through a file that is rewritten only when
# they change, so that a folder built for one grade is never taken as built for another.
GRADE_FILE := $(BUILD)/grade
$(GRADE_FILE): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(GRADE_VARS),$(name)=$($(name))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define stamp
$(BUILD)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D) $(BUILD)/logs $(BUILD)/reports
	@sum=$$$$( (echo $(subst $(BUILD)/,,$(2)); cat $(2)) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $$@ ] || [ "$$$$(cat $$@)" != "$$$$sum" ]; then echo $$$$sum > $$@; fi
endef

# A build whose layout comes from another stage (the ECO's) gives LAYOUT_GIVEN=1, and its database
# is then a plain input of the views and checks below.
ifndef LAYOUT_GIVEN
$(eval $(call stamp,synth,tools/synth.tcl $(GRADE_FILE) $(SDC_FUNC) $(RTL)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(GRADE_FILE) flow/pin_places.tcl $(SETTINGS) $(BUILD)/1_synth.v))
$(eval $(call stamp,scan_swap,flow/scan_swap.tcl $(GRADE_FILE) $(SETTINGS) $(BUILD)/2_floorplan.odb))
$(eval $(call stamp,tap,flow/tap.tcl $(GRADE_FILE) $(SETTINGS) $(BUILD)/3_scan_swap.odb))
$(eval $(call stamp,pdn,flow/pdn.tcl $(GRADE_FILE) $(SETTINGS) $(BUILD)/4_tap.odb))
$(eval $(call stamp,place,flow/place.tcl $(GRADE_FILE) flow/spares.tcl flow/scan_stitch.tcl flow/port_registers.tcl flow/pass_through.tcl flow/read_registers.tcl $(SETTINGS) $(SDC_FUNC) $(BUILD)/5_pdn.odb))
$(eval $(call stamp,cts,flow/cts.tcl $(GRADE_FILE) flow/spares.tcl flow/port_registers.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC_FUNC) $(BUILD)/6_place.odb))
$(eval $(call stamp,route,flow/route.tcl $(GRADE_FILE) flow/spares.tcl flow/pass_through.tcl $(SETTINGS) $(SDC_FUNC) $(BUILD)/7_cts.odb))
$(eval $(call stamp,final,flow/final.tcl $(GRADE_FILE) flow/spares.tcl $(SETTINGS) $(SDC_FUNC) $(BUILD)/8_route.odb))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	$(call synth_cmd,$@.tmp,$(SDC_FUNC),$(RTL))
	mv $@.tmp $@

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call pnr_cmd,floorplan)

$(BUILD)/3_scan_swap.odb: $(BUILD)/stamps/scan_swap
	$(call pnr_cmd,scan_swap)

$(BUILD)/4_tap.odb: $(BUILD)/stamps/tap
	$(call pnr_cmd,tap)

$(BUILD)/5_pdn.odb: $(BUILD)/stamps/pdn
	$(call pnr_cmd,pdn)

$(BUILD)/6_place.odb: $(BUILD)/stamps/place
	$(call pnr_cmd,place)

$(BUILD)/7_cts.odb: $(BUILD)/stamps/cts
	$(call pnr_cmd,cts)

$(BUILD)/8_route.odb: $(BUILD)/stamps/route
	$(call pnr_cmd,route)

$(BUILD)/9_final.odb: $(BUILD)/stamps/final
	$(call pnr_cmd,final)
endif

# the final DEF is streamed through the kit's layer map and merged with the cells' own GDS, and the
# fakeram macros stay empty boxes because they have no drawn view
PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_2048x39.lef
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/9_final.gds: $(BUILD)/9_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(BUILD) > $(BUILD)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/9_final.def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/logs/gds.log 2>&1

# hand-off views: Liberty of each mode from a session for each corner, with an SDC without the driving
# cells of the slow library, and the constraints from a session for each mode, all on the SPEF view. The
# text views are committed in views/GRADE/.
VIEWS := $(BUILD)/views
VIEW_TEXT := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib \
	$(VIEWS)/$(DESIGN)_shift_ss.lib $(VIEWS)/$(DESIGN)_shift_ff.lib \
	$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_vtmix.rpt
views: $(VIEW_TEXT) $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds
	@cat $(VIEWS)/$(DESIGN)_vtmix.rpt
	@tail -n 1 $(VIEWS)/$(DESIGN)_vtmix.rpt | grep -q '^PASS'

$(BUILD)/$(DESIGN)_model.sdc: $(SDC_FUNC) $(GRADE_FILE)
	@mkdir -p $(@D)
	{ echo "# generated by make views from $<, without set_driving_cell"; grep -v '^set_driving_cell' $<; } > $@.tmp
	mv $@.tmp $@

$(BUILD)/$(DESIGN)_shift_model.sdc: $(SDC_SHIFT) $(GRADE_FILE)
	@mkdir -p $(@D)
	{ echo "# generated by make views from $<, without set_driving_cell"; grep -v '^set_driving_cell' $<; } > $@.tmp
	mv $@.tmp $@

# The SPEF view is extracted by OpenROAD from the DEF with the kit's via resistances, as sign-off
# extracts, because the layout tool's own extraction gives some port nets several percent more or less.
$(VIEWS)/$(DESIGN).spef: $(BUILD)/9_final.odb flow/views_extract.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	VIEW_SPEF=$@ openroad -no_init -no_splash -threads $(THREADS) -exit flow/views_extract.tcl \
	    > $(BUILD)/logs/views_extract.log 2>&1

$(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN).lef &: $(BUILD)/9_final.odb $(VIEWS)/$(DESIGN).spef flow/views.tcl \
	    $(BUILD)/$(DESIGN)_model.sdc
	VIEW_MODEL=func VIEW_CORNER=slow VIEW_SDC=$(BUILD)/$(DESIGN)_model.sdc $(call pnr_run,flow/views.tcl,views_slow)

$(VIEWS)/$(DESIGN)_ff.lib: $(BUILD)/9_final.odb $(VIEWS)/$(DESIGN).spef flow/views.tcl $(BUILD)/$(DESIGN)_model.sdc
	VIEW_MODEL=func VIEW_CORNER=fast VIEW_SDC=$(BUILD)/$(DESIGN)_model.sdc $(call pnr_run,flow/views.tcl,views_fast)

$(VIEWS)/$(DESIGN)_shift_ss.lib: $(BUILD)/9_final.odb $(VIEWS)/$(DESIGN).spef flow/views.tcl $(BUILD)/$(DESIGN)_shift_model.sdc
	VIEW_MODEL=shift VIEW_CORNER=slow VIEW_SDC=$(BUILD)/$(DESIGN)_shift_model.sdc $(call pnr_run,flow/views.tcl,views_shift_slow)

$(VIEWS)/$(DESIGN)_shift_ff.lib: $(BUILD)/9_final.odb $(VIEWS)/$(DESIGN).spef flow/views.tcl $(BUILD)/$(DESIGN)_shift_model.sdc
	VIEW_MODEL=shift VIEW_CORNER=fast VIEW_SDC=$(BUILD)/$(DESIGN)_shift_model.sdc $(call pnr_run,flow/views.tcl,views_shift_fast)

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/9_final.odb $(VIEWS)/$(DESIGN).spef flow/views.tcl constraints/$(DESIGN)_%.sdc $(GRADE_FILE)
	VIEW_MODE=$* $(call pnr_run,flow/views.tcl,views_$*)

$(VIEWS)/$(DESIGN).v: $(BUILD)/9_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/9_final.v $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/9_final.gds
	@mkdir -p $(@D)
	cp $< $@

# the report is kept whatever the mix, and views fails above unless it ends in PASS
$(VIEWS)/$(DESIGN)_vtmix.rpt: $(BUILD)/9_final.odb scripts/vtmix
	@mkdir -p $(@D)
	{ echo "# generated by make views, scripts/vtmix"; python3 scripts/vtmix $(BUILD)/9_final.v 2>&1; } > $@.tmp || true
	mv $@.tmp $@

# The views read back as the chip reads them: their pins against the routed netlist, and the port
# timing of each Liberty view against flat timing of the routed netlist at the same corner and mode, on
# the SPEF view or on READBACK_PARASITICS, a folder of sign-off's SS.spef and FF.spef. The flat timing
# runs in the layout tool, whose timer counts the inputs of a gate that carry one signal as switching
# together (tools/README.rst). A miss over the limit passes only where the view is pessimistic and
# CHECK_PENDING lists views_readback, as util and check-floorplan pass a listed utilization miss.
READBACK_LIMIT ?= 5
READBACK_MODES ?= func shift
CHECK_PENDING ?= signoff/pending
views-readback: views scripts/read_back_views
	@mkdir -p $(BUILD)/reports; rm -f $(BUILD)/reports/views_readback.rpt $(BUILD)/readback/*.txt; status=0; \
	for mode in $(READBACK_MODES); do for corner in slow fast; do \
	    READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_SIDE=netlist \
	        $(call pnr_run,scripts/read_back_views,readback_netlist_$${mode}_$$corner) || status=1; \
	    READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_SIDE=views READBACK_LIMIT=$(READBACK_LIMIT) \
	        CHECK_PENDING=$(CHECK_PENDING) $(call pnr_run,scripts/read_back_views,readback_views_$${mode}_$$corner) || status=1; \
	    grep -q "^PASS views readback $$mode $$corner" $(BUILD)/logs/readback_views_$${mode}_$$corner.log || status=1; \
	    grep -h -E '^(readback|group|[a-z_]+\* |\*_clk|core_rst_n|smp_rst_n|static|no arc|miss|PASS|FAIL)' \
	        $(BUILD)/logs/readback_netlist_$${mode}_$$corner.log $(BUILD)/logs/readback_views_$${mode}_$$corner.log \
	        >> $(BUILD)/reports/views_readback.rpt; \
	done; done; cat $(BUILD)/reports/views_readback.rpt; exit $$status

.PHONY: views-readback

# Transistor-level delays of cells whose inputs carry one signal, against the kit's single-input tables,
# for the record of the views' hold difference. It runs outside the sign-off target.
joint-switching: scripts/joint_switching
	@mkdir -p $(BUILD)/reports
	python3 scripts/joint_switching --work $(BUILD)/joint_switching --jobs 4 > $(BUILD)/reports/joint_switching.rpt; \
	status=$$?; cat $(BUILD)/reports/joint_switching.rpt; exit $$status

.PHONY: joint-switching

# port registers against their mean clock arrival, after the tree
SKEW_STAGE ?= 9_final
SKEW_LIMIT ?= 30
port-skew: $(BUILD)/$(SKEW_STAGE).odb
	SKEW_STAGE=$(SKEW_STAGE) SKEW_LIMIT=$(SKEW_LIMIT) $(call pnr_run,scripts/port_skew,port_skew); status=$$?; \
	grep -E '^(port_skew:|corner |slow |fast |PASS |FAIL )' $(BUILD)/logs/port_skew.log | tee $(BUILD)/reports/port_skew.rpt; exit $$status

# cells that hold repair put in, by what they protect
hold-buffers: $(BUILD)/9_final.odb scripts/hold_buffers
	@mkdir -p $(BUILD)/reports
	$(call pnr_run,scripts/hold_buffers,hold_buffers); status=$$?; \
	grep -E '^(hold_buffers|  )' $(BUILD)/logs/hold_buffers.log | tee $(BUILD)/reports/hold_buffers.rpt; exit $$status

.PHONY: hold-buffers

# Hold of the routed netlist in the layout tool's timer, flat at SS, TT and FF in both modes, with the inputs
# of a gate that carry one signal timed alone and as switching together, each corner and mode in a session
# of its own. Every corner reads the SPEF view, or JOINT_PARASITICS/SS.spef, TT.spef and FF.spef where a
# folder is given. The check fails where a hold endpoint has less than JOINT_HOLD_LIMIT ps with joint inputs,
# and the slack of every endpoint both ways stays in $(BUILD)/joint_hold.
JOINT_PARASITICS ?=
JOINT_HOLD_LIMIT ?= 0
JOINT_CORNERS := SS TT FF
JOINT_INPUTS := $(VIEWS)/$(DESIGN).v $(if $(JOINT_PARASITICS),,$(VIEWS)/$(DESIGN).spef) $(SDC_FUNC) $(SDC_SHIFT) \
	$(SETTINGS) $(TIMER_PROCS) scripts/joint_hold
joint_hold_run = JOINT_MODE=$(1) JOINT_CORNER=$(2) JOINT_PARASITICS=$(JOINT_PARASITICS) JOINT_HOLD_LIMIT=$(JOINT_HOLD_LIMIT) \
	$(call pnr_run,scripts/joint_hold,$(3))

joint-hold: $(JOINT_INPUTS)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs; rm -f $(BUILD)/reports/joint_hold.rpt $(BUILD)/joint_hold/*_[STF][STF].tsv; \
	status=0; logs=""; \
	for mode in func shift; do for corner in $(JOINT_CORNERS); do \
	    log=$(BUILD)/logs/joint_hold_$${mode}_$$corner.log; rm -f $$log; logs="$$logs $$log"; \
	    $(call joint_hold_run,$$mode,$$corner,joint_hold_$${mode}_$$corner) || status=1; \
	    grep -q "^PASS joint hold $$mode $$corner:" $$log 2>/dev/null || status=1; \
	done; done; \
	{ printf '%-19s %9s %9s %9s %7s %9s %9s %9s  %s\n' "joint_hold" hold "worst" "worst" lower "lower," "lower," "largest" \
	      "endpoint of the worst hold"; \
	  printf '%-19s %9s %9s %9s %7s %9s %9s %9s  %s\n' "mode corner" endpoints "off, ps" "on, ps" "" "off, ps" "on, ps" "loss, ps" \
	      "with joint inputs"; \
	  grep -h '^joint_hold ' $$logs; grep -h -E '^(joint_hold:|PASS|FAIL)' $$logs; \
	  printf '%-32s %-16s %6s %9s %6s %6s\n' "shared_inputs mode cell" "pin sets" cells switching tie case; \
	  grep -h '^shared_inputs' $$logs; \
	  if [ $$status -eq 0 ]; then \
	      echo "PASS joint hold: every hold endpoint has at least $(JOINT_HOLD_LIMIT) ps with joint inputs, in both modes at $(JOINT_CORNERS)"; \
	  else echo "FAIL joint hold: a session failed or a hold endpoint has less than $(JOINT_HOLD_LIMIT) ps with joint inputs"; fi; \
	} > $(BUILD)/reports/joint_hold.rpt 2>&1; cat $(BUILD)/reports/joint_hold.rpt; exit $$status

# the hold-repair cells on the earliest joint path of each endpoint that loses hold slack to joint inputs, at
# SS and FF in both modes, by the pins that end their chain as make hold-buffers classes them
joint-hold-buffers: $(JOINT_INPUTS)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs; rm -f $(BUILD)/reports/joint_hold_buffers.rpt $(BUILD)/joint_hold/*_cells.tsv; \
	status=0; logs=""; \
	for mode in func shift; do for corner in SS FF; do \
	    log=$(BUILD)/logs/joint_hold_cells_$${mode}_$$corner.log; rm -f $$log; logs="$$logs $$log"; \
	    JOINT_HOLD_CELLS=1 $(call joint_hold_run,$$mode,$$corner,joint_hold_cells_$${mode}_$$corner) || status=1; \
	    grep -q "^PASS joint hold cells $$mode $$corner" $$log 2>/dev/null || status=1; \
	done; done; \
	{ printf '%-68s %6s %6s\n' "joint_hold_cells mode corner, by the pins that end the chain" wholly rest; \
	  grep -h -E '^(joint_hold_cells|joint_hold:|PASS|FAIL)' $$logs; } > $(BUILD)/reports/joint_hold_buffers.rpt 2>&1; \
	cat $(BUILD)/reports/joint_hold_buffers.rpt; exit $$status

.PHONY: joint-hold joint-hold-buffers

# CI's gate on the routed layout, where misses listed in signoff/pending pass
FLOW_CHECK_STAGE ?= 8_route
flow-check: $(BUILD)/$(FLOW_CHECK_STAGE).odb
	CHECK_STAGE=$(FLOW_CHECK_STAGE) $(call pnr_run,flow/check.tcl,flow_check); status=$$?; cat $(BUILD)/reports/flow_check.rpt; exit $$status

# feed points of the IR-drop analysis, compared by sign-off with the committed copy
$(BUILD)/ir_sources.toml: $(BUILD)/9_final.odb scripts/ir_sources
	python3 scripts/ir_sources $(BUILD)/9_final.def $@

# pictures come from OpenROAD itself, which reads the DEF
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/logs/$*_picture.log 2>&1

# standard cells coloured by unit, a plain-named cell taking the unit of the registers that it feeds
$(BUILD)/%_units.png: $(BUILD)/%.odb scripts/unit_picture scripts/layout.py
	$(PYTHON_EXE) scripts/unit_picture $(if $(SPARE_USED),--used $(SPARE_USED)) $(BUILD)/$*.def $@ > $(BUILD)/logs/$*_units.log 2>&1

# project checks, on the placed layout unless told otherwise
CHECK_DEF ?= $(BUILD)/6_place.def
CHECK_LAYOUT ?= $(BUILD)/6_place.odb
check-floorplan: $(CHECK_LAYOUT)
	python3 scripts/check_floorplan --pending $(CHECK_PENDING) --grade $(GRADE) $(CHECK_DEF) $(SETTINGS)

vtmix: $(CHECK_LAYOUT)
	python3 scripts/vtmix $(CHECK_DEF)

# the spare cells where the placement stage put them, tied and open, in the final layout (after fill) and, when
# given, in the netlist view
SPARE_DEF ?= $(BUILD)/9_final.def
SPARE_NETLIST ?=
SPARE_PLAN ?= $(BUILD)/spares.txt
SPARE_USED ?=
SPARE_REPORT_REACH ?=
spare-check: $(basename $(SPARE_DEF)).odb scripts/check_spares
	python3 scripts/check_spares --plan $(SPARE_PLAN) $(if $(SPARE_NETLIST),--netlist $(SPARE_NETLIST)) \
	    $(if $(SPARE_USED),--used $(SPARE_USED)) $(addprefix --report-reach ,$(SPARE_REPORT_REACH)) $(SPARE_DEF) $(SETTINGS)

.PHONY: spare-check

# the delay that a fix through two spare gates adds at a given distance, behind the reach in the plan
spare-reach: scripts/spare_reach
	@mkdir -p $(BUILD)/logs
	$(call pnr_run,scripts/spare_reach,spare_reach); status=$$?; \
	grep -E '^(spare_reach|vt |[LR]VT )' $(BUILD)/logs/spare_reach.log; exit $$status

.PHONY: spare-reach

# Vt mix after placement repair, the tree, routing and fill, one line a stage
VTMIX_STAGES := 6_place 7_cts 8_route 9_final
vtmix-stages: $(foreach stage,$(VTMIX_STAGES),$(BUILD)/$(stage).odb) scripts/vtmix
	@mkdir -p $(BUILD)/logs $(BUILD)/reports; rm -f $(BUILD)/reports/vtmix_stages.rpt; status=0; \
	for stage in $(VTMIX_STAGES); do \
	    if [ ! -f $(BUILD)/$$stage.def ]; then echo "vtmix $$stage: no DEF $(BUILD)/$$stage.def"; status=1; continue; fi; \
	    python3 scripts/vtmix $(BUILD)/$$stage.def > $(BUILD)/logs/vtmix_$$stage.log 2>&1; \
	    awk -v stage=$$stage '$$1 ~ /^(SLVT|LVT|RVT)$$/ && NF == 5 { share[$$1] = $$3; rows++ } $$1 == "total" { cells = $$2 } \
	        /^FAIL:/ { verdict = "FAIL" } /^PASS:/ && verdict == "" { verdict = "PASS" } \
	        END { if (rows != 3 || cells == "" || verdict == "") exit 1; \
	            printf "vtmix %-8s SLVT %6s LVT %6s RVT %6s of %6d cells, %s\n", stage, share["SLVT"], share["LVT"], share["RVT"], cells, verdict }' \
	        $(BUILD)/logs/vtmix_$$stage.log || { echo "vtmix $$stage: no shares in $(BUILD)/logs/vtmix_$$stage.log"; status=1; }; \
	done >> $(BUILD)/reports/vtmix_stages.rpt; cat $(BUILD)/reports/vtmix_stages.rpt; exit $$status

# leakage of the final layout at SS and TT, by Vt
leakage: $(BUILD)/9_final.odb scripts/leakage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call pnr_run,scripts/leakage,leakage); status=$$?; \
	grep -E '^(leakage|PASS|FAIL)' $(BUILD)/logs/leakage.log | tee $(BUILD)/reports/leakage.rpt; \
	grep -q '^PASS leakage' $(BUILD)/logs/leakage.log || status=1; exit $$status

.PHONY: vtmix-stages leakage

# setup slack at SS by path class, and the census of the control units' endpoints behind the spare
# reach, both from sign-off's timing table of the grade's whole run unless SLACK_TABLE names another
SLACK_TABLE ?= $(SIGNOFF_OUT)/whole/timing/func/SS/sta.tsv
SLACK_LEVEL ?= 100
slack-classes:
	@mkdir -p $(BUILD)/reports
	python3 scripts/slack_classes --period-ps $(CORE_PERIOD) $(SLACK_TABLE) > $(BUILD)/reports/slack_classes.rpt; \
	status=$$?; cat $(BUILD)/reports/slack_classes.rpt; exit $$status

slack-census:
	@mkdir -p $(BUILD)/reports
	python3 scripts/slack_census --level-ps $(SLACK_LEVEL) $(SLACK_TABLE) > $(BUILD)/reports/slack_census.rpt; \
	status=$$?; cat $(BUILD)/reports/slack_census.rpt; exit $$status

.PHONY: slack-classes slack-census

util: $(CHECK_LAYOUT)
	python3 scripts/utilization --pending $(CHECK_PENDING) --grade $(GRADE) $(CHECK_DEF)

clean:
	rm -rf $(BUILD)

# a sounding symbol with beats after subcarrier 3839, on the RTL with its assertions. The bench reads its
# case from tests/cases under the folder that it runs in, so the case is written there.
TAIL := $(CURDIR)/$(BUILD)/checks/tail
MODEL_DIR ?= model
tail-check:
	@rm -rf $(TAIL) && mkdir -p $(TAIL)/tests/cases
	python3 $(MODEL_DIR)/make_cases.py --out $(TAIL)/tests/cases tail > $(TAIL)/cases.log 2>&1
	{ sed 's|^|$(CURDIR)/|' $(BENCH_FILES); echo $(CURDIR)/tests/tail/tb_sounding_tail.sv; } > $(TAIL)/tail.f
	@cd $(TAIL) && $(call sim_cmd,tail.f,tb_sounding_tail,+test=tail +cases=tests/cases,tail.log); \
	$(call sim_result,tail.log,sounding tail)

.PHONY: tail-check

# A first upstream beat against the capture time-out: every slot held, a header waiting, and u1's first
# beat walked over the edges around the one whose verdict meets the drop, on the RTL (RTL may name other
# sources). Each lane count runs at both grades' core periods, and every run must pass.
TIMEOUT_FIRST := $(CURDIR)/$(BUILD)/checks/timeout_first
TIMEOUT_FIRST_LANES ?= 11 6
TIMEOUT_FIRST_PERIODS ?= 0.7407 0.6667
timeout-first-check:
	@rm -rf $(TIMEOUT_FIRST) && mkdir -p $(TIMEOUT_FIRST)
	PYTHONPATH=$(abspath $(MODEL_DIR)) python3 tests/timeout_first/make_case.py --out $(TIMEOUT_FIRST)/case \
	    > $(TIMEOUT_FIRST)/case.log 2>&1
	printf '%s\n' $(abspath $(RTL_ORDERED) $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.v \
	    tests/timeout_first/tb_timeout_first.sv) > $(TIMEOUT_FIRST)/timeout_first.f
	@cd $(TIMEOUT_FIRST) || exit 1; failed=0; for lanes in $(TIMEOUT_FIRST_LANES); do \
	for period in $(TIMEOUT_FIRST_PERIODS); do echo "time-out at first beat, lanes $$lanes, period $$period ns"; \
	log=lanes_$${lanes}_$$period.log; \
	$(call sim_cmd,timeout_first.f,tb_timeout_first_$$lanes,+period_ns=$$period +case=case,$$log); \
	$(call sim_result,$$log,time-out at first beat) || failed=1; \
	grep -E '^trial .*n = W \+ 65534,' $$log; \
	done; done; [ $$failed -eq 0 ]

.PHONY: timeout-first-check

# The capture time-out and a header's slot, on the RTL at 11 and 6 lanes and at the core periods of both
# grades, from the bench's own stimulus. A run is a case with its plusargs, separated by commas. The
# header_slot runs lead the upstream data by one and by one and a half symbols.
CAPTURE := $(BUILD)/checks/capture
CAPTURE_BENCH := tests/capture/tb_capture_slots.sv
CAPTURE_LANES ?= 11 6
CAPTURE_PERIODS ?= 0.7407 0.6667
capture-timeout-check: CAPTURE_RUNS := case=time_out
header-slot-check: CAPTURE_RUNS := case=header_slot,lead=4608 case=header_slot,lead=6912 case=header_wait
capture-timeout-check header-slot-check:
	@rm -rf $(CAPTURE)/$@ && mkdir -p $(CAPTURE)/$@
	printf '%s\n' $(RTL_ORDERED) tb/models/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) $(CAPTURE_BENCH) > $(CAPTURE)/$@/capture.f
	@failed=0; for run in $(CAPTURE_RUNS); do for lanes in $(CAPTURE_LANES); do for period in $(CAPTURE_PERIODS); do \
	log=$(CAPTURE)/$@/$$(echo $$run | tr ',=' '_-')_lanes-$${lanes}_$$period.log; \
	$(call sim_cmd,$(CAPTURE)/$@/capture.f,tb_capture_slots,-G LANES=$$lanes +period_ns=$$period $$(echo +$$run | sed 's/,/ +/g'),$$log); \
	$(call sim_result,$$log,capture case) || failed=1; \
	grep -E '^(write|longest)' $$log; \
	done; done; done; [ $$failed -eq 0 ]

.PHONY: capture-timeout-check header-slot-check

# the CONTROL writes of lms_symbol under residual stalls, with H read back in every group, on the RTL. Each
# bench seed gives another stall pattern, and a run passes only with the bench's pass line and its own.
LMS_SYMBOL := $(CURDIR)/$(BUILD)/checks/lms_symbol
LMS_SYMBOL_SEEDS ?= 1 2 3
lms-symbol-check:
	@rm -rf $(LMS_SYMBOL) && mkdir -p $(LMS_SYMBOL)/tests/cases
	python3 $(MODEL_DIR)/make_cases.py --out $(LMS_SYMBOL)/tests/cases lms_symbol_stalls > $(LMS_SYMBOL)/cases.log 2>&1
	{ sed 's|^|$(CURDIR)/|' $(BENCH_FILES); echo $(CURDIR)/tests/lms_symbol/tb_lms_symbol_stalls.sv; } > $(LMS_SYMBOL)/lms_symbol.f
	@cd $(LMS_SYMBOL) || exit 1; failed=0; for seed in $(LMS_SYMBOL_SEEDS); do echo "lms symbol stalls, seed $$seed"; \
	$(call sim_cmd,lms_symbol.f,tb_lms_symbol_stalls,+test=lms_symbol_stalls +stall_res=1 +seed=$$seed +cases=tests/cases,seed_$$seed.log); \
	$(call sim_result,seed_$$seed.log,lms symbol stalls) && grep -q '^BENCH PASS' seed_$$seed.log || failed=1; \
	grep -E '^(BENCH|MISMATCH|LMS_EN change|lms symbol stalls:)' seed_$$seed.log; \
	done; [ $$failed -eq 0 ]

.PHONY: lms-symbol-check

# kernel writes that wait for the table while the lanes read, each met by a core reset, at two lane counts
# and at the core period of each grade (ns). The symbols after each reset must be cancelled with the tap
# that was written, and the RTL is taken from RTL, so that a copy of another release can be run.
KERNEL_RESET := $(BUILD)/checks/kernel_reset
KERNEL_RESET_LANES ?= 11 6
KERNEL_RESET_PERIODS ?= 0.7407 0.6667
kernel-reset-check:
	@rm -rf $(KERNEL_RESET) && mkdir -p $(KERNEL_RESET)/cases
	python3 $(MODEL_DIR)/make_cases.py --out $(KERNEL_RESET)/cases kernel_reset > $(KERNEL_RESET)/cases.log 2>&1
	{ printf '%s\n' $(RTL_ORDERED); grep -v -E '(^|/)rtl/' $(BENCH_FILES); echo tests/kernel_reset/tb_kernel_reset.sv; } \
	    > $(KERNEL_RESET)/kernel_reset.f
	@failed=0; for lanes in $(KERNEL_RESET_LANES); do for period in $(KERNEL_RESET_PERIODS); do \
	log=$(KERNEL_RESET)/lanes_$${lanes}_period_$$period.log; echo "kernel reset, LANES = $$lanes, period $$period ns"; \
	$(call sim_cmd,$(KERNEL_RESET)/kernel_reset.f,tb_kernel_reset,-G LANES=$$lanes +test=kernel_reset \
	    +period_ns=$$period +cases=$(KERNEL_RESET)/cases,$$log); \
	$(call sim_result,$$log,kernel reset) || failed=1; \
	grep -E '^(BENCH|MISMATCH|core reset [0-9]+: falls|kernel reset:)' $$log; \
	done; done; [ $$failed -eq 0 ]

.PHONY: kernel-reset-check

# the descriptor queue alone, through resets of either side, at the block's clock ratio and at the reverse
QUEUE_RTL := rtl/ec_sync.sv rtl/ec_async_fifo.sv
QUEUE_BENCH := tests/queue/tb_descriptor_queue.sv
QUEUE_CHECK := $(BUILD)/checks/queue
queue-check:
	@mkdir -p $(QUEUE_CHECK)
	printf '%s\n' $(QUEUE_RTL) $(QUEUE_BENCH) > $(QUEUE_CHECK)/queue.f
	@$(call sim_cmd,$(QUEUE_CHECK)/queue.f,tb_descriptor_queue,,$(QUEUE_CHECK)/queue.log); \
	$(call sim_result,$(QUEUE_CHECK)/queue.log,descriptor queue)

# Each patch in tests/queue breaks a copy of the queue, and the bench has to fail on every copy. A copy
# counts as caught only where the bench reached its own FAIL or ERROR verdict, so that a patch that no
# longer applies, a build error or a time-out fails the target.
QUEUE_PATCHES := $(sort $(wildcard tests/queue/*.patch))
QUEUE_VARIANTS := $(BUILD)/checks/queue_variants
queue-variants:
	@test -n "$(QUEUE_PATCHES)" || { echo "queue-variants: no patch in tests/queue"; exit 1; }
	@failed=0; for patch in $(QUEUE_PATCHES); do \
	name=$$(basename $$patch .patch); dir=$(QUEUE_VARIANTS)/$$name; echo "queue variant $$name"; \
	rm -rf $$dir && mkdir -p $$dir/rtl && cp $(QUEUE_RTL) $$dir/rtl/; \
	if ! patch -d $$dir -p1 -F0 --forward --batch --no-backup-if-mismatch < $$patch > $$dir/patch.log 2>&1; then \
	    cat $$dir/patch.log; echo "$$name: the patch does not apply"; failed=1; continue; fi; \
	printf '%s\n' $(addprefix $$dir/,$(QUEUE_RTL)) $(QUEUE_BENCH) > $$dir/queue.f; \
	$(call sim_cmd,$$dir/queue.f,tb_descriptor_queue,,$$dir/queue.log); \
	if $(call sim_result,$$dir/queue.log,descriptor queue); then echo "$$name: passes, but has to fail"; failed=1; \
	elif [ $$status -eq 124 ] || ! grep -qE '^(FAIL|ERROR) descriptor queue' $$dir/queue.log; then \
	    tail -n 5 $$dir/queue.log; echo "$$name: no verdict from the bench"; failed=1; \
	else echo "$$name: fails, as it has to"; fi; \
	done; [ $$failed -eq 0 ]

.PHONY: queue-check queue-variants

# continuous integration: model tests, the bench on the RTL with mutants and coverage, the lane-gate,
# sounding-tail, capture time-out, header-slot, LMS_EN stall, kernel-reset, time-out-at-first-beat and
# descriptor-queue checks and the queue's variants, once; then for each grade the flow through detailed
# routing and the final netlist with its checks, equivalence of the routed netlist, scan shift and the
# four-state reset check, the early sign-off on the placed layout, the floorplan check, and the spare check
# on the routed layout
SIGNOFF_OUT := $(BUILD)/signoff
ci:
	python3 -m pytest model -q
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function
	$(MAKE) gate-check
	$(MAKE) tail-check
	$(MAKE) capture-timeout-check
	$(MAKE) header-slot-check
	$(MAKE) lms-symbol-check
	$(MAKE) kernel-reset-check
	$(MAKE) queue-check
	$(MAKE) queue-variants
	$(MAKE) timeout-first-check
	for grade in $(GRADES); do $(MAKE) ci-layout GRADE=$$grade BUILD=build/$$grade THREADS=$(THREADS) || exit 1; done

ci-layout:
	signoff run signoff/$(GRADE).toml --only lock,design --out $(SIGNOFF_OUT)/configuration
	$(MAKE) final THREADS=$(THREADS)
	$(MAKE) flow-check THREADS=$(THREADS)
	$(MAKE) equivalence THREADS=$(THREADS)
	$(MAKE) scan-check reset-check THREADS=$(THREADS)
	signoff run signoff/$(GRADE).toml --early $(BUILD)/6_place.def --out $(SIGNOFF_OUT)/early
	$(MAKE) check-floorplan THREADS=$(THREADS)
	$(MAKE) spare-check THREADS=$(THREADS)

.PHONY: ci ci-layout

# The whole sign-off and the project's own checks of both grades, one after the other; every one runs,
# and any failure fails the target. The checks on the RTL alone run once, and those on a layout for each
# grade. SIGNOFF_ARGS=--record writes the grade's rows of runs/signoff.csv, for the run that the README quotes.
RTL_CHECKS := gate-check tail-check capture-timeout-check header-slot-check lms-symbol-check kernel-reset-check \
	timeout-first-check queue-check queue-variants
LAYOUT_CHECKS := scan-check reset-check port-skew vtmix vtmix-stages leakage util check-floorplan spare-check \
	equivalence views-readback hold-buffers joint-hold joint-hold-buffers slack-classes slack-census
SIGNOFF_ARGS ?=
signoff:
	@status=0; \
	for check in $(RTL_CHECKS); do $(MAKE) $$check || status=1; done; \
	for grade in $(GRADES); do $(MAKE) signoff-grade GRADE=$$grade BUILD=build/$$grade THREADS=$(THREADS) || status=1; done; \
	exit $$status

signoff-grade: final views
	@status=0; \
	signoff run signoff/$(GRADE).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/whole || status=1; \
	for check in $(LAYOUT_CHECKS); do $(MAKE) $$check THREADS=$(THREADS) CHECK_DEF=$(BUILD)/9_final.def \
	    SPARE_DEF=$(BUILD)/9_final.def SPARE_NETLIST=$(VIEWS)/$(DESIGN).v || status=1; done; \
	exit $$status

.PHONY: signoff signoff-grade


# Functional ECO on a routed database. An ECO names its patches (ECO_PATCHES, applied in order to a copy
# of the sources), its start database and netlist, and the bench runs that it adds. Its sign-off
# configuration is its own, named after ECO_NAME. ECO_MODE=metal builds the change from the spare cells
# alone and changes only metal and vias; ECO_MODE=cells places new cells as release 1.2 did.
# No ECO is defined in this release: release 1.5's change is in the sources, and its patches stay in the
# history at release 1.5. The stage and its scripts stay for the next change, and each ECO target says
# so and fails while ECO_PATCHES names no patch, rather than building nothing.
ECO_NAME ?= $(DESIGN)_eco
ECO_MODE ?= metal
ECO_PREFIX ?= eco
ECO_BUILD ?= build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES ?=
ECO_RUNS ?=
ECO_OUT := $(ECO_BUILD)/signoff
# the SHA-256 of the released layout's final DEF and netlist, which the metal-only stage starts from
ECO_START_SUMS ?= eco/start.sha256
ECO_START ?= $(BUILD)/9_final.odb
ECO_START_NETLIST ?= $(basename $(ECO_START)).v
ECO_TREES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.v tests/*/*.sv tests/cases/*.hex model/*.py))

define eco_stamp
$(ECO_BUILD)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@sum=$$$$( (echo $(subst $(BUILD)/,,$(subst $(ECO_BUILD)/,,$(2))); cat $(2)) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $$@ ] || [ "$$$$(cat $$@)" != "$$$$sum" ]; then echo $$$$sum > $$@; fi
endef

# Sign-off's parasitics of the released layout, which the ECO starts from. Without a whole sign-off run
# these come from sign-off's extraction alone. ECO_PARASITICS=$(FLOW_PARASITICS) takes the flow's own.
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics/parasitics
FLOW_PARASITICS := $(ECO_BUILD)/flow_parasitics
ECO_PARASITICS ?= $(SIGNOFF_PARASITICS)

ECO_TARGETS := eco-src eco eco-views eco-checks eco-bench-start eco-picture
ifeq ($(strip $(ECO_PATCHES)),)
.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS):
	@echo "$@: no ECO is defined, because ECO_PATCHES names no patch; name the ECO's patches, runs and start (Design plan, section Functional ECO)"; exit 1
else
$(eval $(call eco_stamp,src,$(ECO_PATCHES) scripts/eco_design design.json $(ECO_TREES)))

# The copy is patched without fuzz, and with --forward, because in batch mode GNU patch takes a patch
# that is already in the sources for a reversed one and takes it out again with exit status 0.
.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/src
	@test -n "$(strip $(ECO_PATCHES))" || { echo "eco-src: ECO_PATCHES names no patch"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -F0 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/make_cases.py > ../logs/cases.log 2>&1
	sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tb/files.f > $(ECO_SRC)/files.f
	python3 scripts/eco_design design.json $(ECO_SRC) $(ECO_RUNS) > $@.tmp
	mv $@.tmp $@

# the patched RTL, synthesized with the project's script and the same file order as the release
ECO_RTL = $$(ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')
ifndef LAYOUT_GIVEN
$(eval $(call eco_stamp,synth,tools/synth.tcl $(SDC_FUNC) $(ECO_BUILD)/stamps/src))
$(ECO_BUILD)/stamps/synth: $(ECO_SRC)/design.json

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/stamps/synth
	$(call synth_cmd,$@.tmp,$(SDC_FUNC),$(ECO_RTL),$(ECO_BUILD)/logs/synth.log)
	mv $@.tmp $@

# the patch: the changed registers' cones of the new netlist, copied into the start netlist, and the
# gates that it leaves dead
ECO_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(KIT)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram7_2048x39.lib
ifneq ($(ECO_MODE),metal)
$(eval $(call eco_stamp,patch,scripts/eco_patch $(ECO_START_NETLIST) $(ECO_BUILD)/1_synth.v))
$(ECO_BUILD)/stamps/patch: $(ECO_START) $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/eco_edits.tcl: $(ECO_BUILD)/stamps/patch
	python3 scripts/eco_patch $(addprefix --lib ,$(ECO_LIBS)) --routed $(ECO_START_NETLIST) --synth $(ECO_BUILD)/1_synth.v \
	    --prefix $(ECO_PREFIX) --inserted 'scan_out*' --edits $@.tmp --report $(ECO_BUILD)/reports/eco_patch.rpt \
	    > $(ECO_BUILD)/logs/eco_patch.log 2>&1
	mv $@.tmp $@
endif

# Sign-off's parasitics of the released layout, which the ECO starts from (ECO_PARASITICS, above).
$(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef &: $(BUILD)/9_final.gds
	signoff run signoff/$(DESIGN).toml --only parasitics --out $(SIGNOFF_OUT)/parasitics > $(BUILD)/logs/parasitics.log 2>&1 \
	    || { tail -n 5 $(BUILD)/logs/parasitics.log; exit 1; }
	test -s $(SIGNOFF_PARASITICS)/SS.spef && test -s $(SIGNOFF_PARASITICS)/FF.spef

$(FLOW_PARASITICS)/SS.spef $(FLOW_PARASITICS)/FF.spef &: $(ECO_START)
	mkdir -p $(FLOW_PARASITICS)
	cp $(basename $(ECO_START)).spef $(FLOW_PARASITICS)/SS.spef
	cp $(basename $(ECO_START)).spef $(FLOW_PARASITICS)/FF.spef

ifeq ($(ECO_MODE),metal)
# the metal-only patch: pins of the changed registers' cones moved onto trees of spare kinds, and the
# spare registers that stand for new ones
SPARE_KINDS := nand2:8,nor2:8,inv:2,aoi21:1,oai21:1,xor2:1,xnor2:1
$(eval $(call eco_stamp,spares,scripts/eco_spares scripts/eco_patch $(ECO_START_NETLIST) $(ECO_BUILD)/1_synth.v))
$(ECO_BUILD)/stamps/spares: $(ECO_START) $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/eco_edits.tcl: $(ECO_BUILD)/stamps/spares
	python3 scripts/eco_spares $(addprefix --lib ,$(ECO_LIBS)) --routed $(ECO_START_NETLIST) --synth $(ECO_BUILD)/1_synth.v \
	    --kinds $(SPARE_KINDS) --inserted 'scan_out*' --edits $@.tmp --report $(ECO_BUILD)/reports/eco_spares.rpt \
	    > $(ECO_BUILD)/logs/eco_spares.log 2>&1 || { tail -n 3 $(ECO_BUILD)/logs/eco_spares.log; exit 1; }
	mv $@.tmp $@

# the edits on free spares of the start database, the changed nets routed again, and no cell touched
$(eval $(call eco_stamp,eco,flow/eco_metal.tcl $(SETTINGS) $(SDC_FUNC) $(ECO_START) $(ECO_START_SUMS) \
	$(ECO_BUILD)/eco_edits.tcl $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef))
$(ECO_BUILD)/stamps/eco: $(ECO_BUILD)/eco_edits.tcl $(ECO_PARASITICS)/SS.spef

$(ECO_BUILD)/9_final.odb: $(ECO_BUILD)/stamps/eco
	ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_BUILD)/eco_edits.tcl ECO_PARASITICS=$(ECO_PARASITICS) \
	    ECO_PREFIX=$(ECO_PREFIX) ECO_START_SUMS=$(ECO_START_SUMS) \
	    $(call pnr_run_log,flow/eco_metal.tcl,$(ECO_BUILD)/logs/eco.log) || { grep -E '^(eco:|Error|\[ERROR)' $(ECO_BUILD)/logs/eco.log | tail -n 5; exit 1; }
	@grep '^eco:' $(ECO_BUILD)/logs/eco.log

else
# the ECO on the start database: the new cells placed with every start cell locked, the changed nets
# routed again, then fill
$(eval $(call eco_stamp,eco,flow/eco.tcl $(SETTINGS) $(SDC_FUNC) $(ECO_START) $(ECO_BUILD)/eco_edits.tcl \
	$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef))
$(ECO_BUILD)/stamps/eco: $(ECO_BUILD)/eco_edits.tcl $(ECO_PARASITICS)/SS.spef

$(ECO_BUILD)/9_final.odb: $(ECO_BUILD)/stamps/eco
	ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_BUILD)/eco_edits.tcl ECO_PARASITICS=$(ECO_PARASITICS) \
	    ECO_PREFIX=$(ECO_PREFIX) $(call pnr_run_log,flow/eco.tcl,$(ECO_BUILD)/logs/eco.log)
	@grep '^eco:' $(ECO_BUILD)/logs/eco.log
endif
endif

# the ECO's layout, hand-off views and own checks come from this Makefile run on its build folder
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) LAYOUT_GIVEN=1 RTL="$(ECO_RTL)" BENCH_FILES=$(ECO_SRC)/files.f \
	DESIGN_JSON=$(ECO_SRC)/design.json MODEL_DIR=$(ECO_SRC)/model CHECK_LAYOUT=$(ECO_BUILD)/9_final.odb CHECK_DEF=$(ECO_BUILD)/9_final.def \
	RESET_BENCH=$(ECO_SRC)/tests/reset/tb_reset_x.sv SPARE_PLAN=$(BUILD)/spares.txt SPARE_DEF=$(ECO_BUILD)/9_final.def \
	$(if $(filter metal,$(ECO_MODE)),SPARE_USED=$(ECO_BUILD)/eco_spares_used.txt EQUIVALENCE_RENAME=$(ECO_BUILD)/eco_registers.txt)
.PHONY: eco eco-views eco-checks
eco: $(ECO_BUILD)/9_final.odb
	$(ECO_MAKE) $(ECO_BUILD)/9_final.gds $(ECO_BUILD)/ir_sources.toml

# a metal-only ECO keeps every pin, so its LEF must be the start's
eco-views: eco
	$(ECO_MAKE) views
	$(if $(filter metal,$(ECO_MODE)),cmp $(ECO_BUILD)/views/$(DESIGN).lef views/$(GRADE)/$(DESIGN).lef)

# the ECO's new cells in their region, with the places of the gates that it removed
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/eco_cells.png
$(ECO_BUILD)/eco_cells.png: $(ECO_BUILD)/9_final.odb scripts/eco_picture scripts/layout.py
	$(PYTHON_EXE) scripts/eco_picture $(basename $(ECO_START)).def $(ECO_BUILD)/9_final.def '$(ECO_PREFIX)_cell_*' $@ \
	    > $(ECO_BUILD)/logs/eco_picture.log 2>&1

# The ECO's own bench runs on the release sources' RTL with the patched testbench and cases. Each must
# fail there, or it can't tell the change from the release; the target fails if one passes.
ECO_START_BENCH := $(ECO_BUILD)/checks/start_bench
eco-bench-start: eco-src
	@mkdir -p $(ECO_START_BENCH)
	{ printf '%s\n' $(RTL_ORDERED); grep -v '/rtl/' $(ECO_SRC)/files.f; } > $(ECO_START_BENCH)/files.f
	@status=0; for run in $(ECO_RUNS); do \
	log=$(ECO_START_BENCH)/$$(echo "$$run" | tr -d '+' | tr ' =' ',-').log; echo "$$run on the release RTL"; \
	$(call sim_cmd,$(ECO_START_BENCH)/files.f,tb_celle_ec,$$run,$$log); code=$$?; \
	grep -E '^(MISMATCH|PASS|FAIL)' $$log | head -n 20; \
	if [ $$code -eq 0 ]; then echo "$$run passes on the release RTL"; status=1; else echo "$$run fails on the release RTL"; fi; \
	done; exit $$status

.PHONY: eco-bench-start

eco-checks:
	@status=0; for check in $(RTL_CHECKS) $(LAYOUT_CHECKS); do $(ECO_MAKE) $$check THREADS=$(THREADS) \
	    SPARE_NETLIST=$(ECO_BUILD)/views/$(DESIGN).v || status=1; done; exit $$status
endif

# the metal-only stage alone on a given edits file (ECO_EDITS) and start, in a folder of its own, to try its
# stops; it needs no patches
ECO_TRY ?= $(ECO_BUILD)_try
eco-try:
	@mkdir -p $(ECO_TRY)/reports $(ECO_TRY)/logs
	ECO_BUILD=$(ECO_TRY) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) ECO_PARASITICS=$(ECO_PARASITICS) \
	    ECO_PREFIX=$(ECO_PREFIX) ECO_START_SUMS=$(ECO_START_SUMS) \
	    $(call pnr_run_log,flow/eco_metal.tcl,$(ECO_TRY)/logs/eco.log) || { grep -E '^(eco:|Error|\[ERROR)' $(ECO_TRY)/logs/eco.log | tail -n 5; exit 1; }

.PHONY: eco-try

include tools/checks.mk
