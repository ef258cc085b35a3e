DESIGN := celle_ec
BUILD := build/$(DESIGN)
THREADS ?= 8
export THREADS
export FLOW_HOME ?= /opt/orfs/flow

RTL ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
SETTINGS := flow/settings.tcl

include tools/tools.mk

.PHONY: synth floorplan place cts route final check-floorplan vtmix util clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/5_pdn.odb
place: $(BUILD)/6_place.odb $(BUILD)/6_place.png
cts: $(BUILD)/7_cts.odb
route: $(BUILD)/8_route.odb
final: $(BUILD)/9_final.odb

# A stage depends on the content of its inputs, not on their dates. Each stamp
# holds a checksum of its inputs and is rewritten only when that changes.
define stamp
$(BUILD)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D) $(BUILD)/logs $(BUILD)/reports
	@sum=$$$$( (echo $(2); cat $(2)) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $$@ ] || [ "$$$$(cat $$@)" != "$$$$sum" ]; then echo $$$$sum > $$@; fi
endef

$(eval $(call stamp,synth,tools/synth.tcl $(SDC_FUNC) $(RTL)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(SETTINGS) $(BUILD)/1_synth.v))
$(eval $(call stamp,scan_swap,flow/scan_swap.tcl $(SETTINGS) $(BUILD)/2_floorplan.odb))
$(eval $(call stamp,tap,flow/tap.tcl $(SETTINGS) $(BUILD)/3_scan_swap.odb))
$(eval $(call stamp,pdn,flow/pdn.tcl $(SETTINGS) $(BUILD)/4_tap.odb))
$(eval $(call stamp,place,flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC_FUNC) $(BUILD)/5_pdn.odb))
$(eval $(call stamp,cts,flow/cts.tcl $(SETTINGS) $(SDC_FUNC) $(BUILD)/6_place.odb))
$(eval $(call stamp,route,flow/route.tcl $(SETTINGS) $(SDC_FUNC) $(BUILD)/7_cts.odb))
$(eval $(call stamp,final,flow/final.tcl $(SETTINGS) $(SDC_FUNC) $(BUILD)/8_route.odb))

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

# pictures come from OpenROAD itself, which reads the DEF
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/logs/$*_picture.log 2>&1

# project checks, on the placed layout unless told otherwise
CHECK_DEF ?= $(BUILD)/6_place.def
check-floorplan: $(BUILD)/6_place.odb
	python3 scripts/check_floorplan $(CHECK_DEF) $(SETTINGS)

vtmix: $(BUILD)/6_place.odb
	python3 scripts/vtmix $(CHECK_DEF)

util: $(BUILD)/6_place.odb
	python3 scripts/utilization $(CHECK_DEF)

clean:
	rm -rf $(BUILD)
