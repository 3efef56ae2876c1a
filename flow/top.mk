# Top flow: abstracts of the placed partitions, then synthesis, scan, floorplan
# with the pin plan, power grid and placement of prach_top, one checkpoint a
# stage under build/prach_top/.

TOP_LEVEL := prach_top
TOP_BUILD := build/$(TOP_LEVEL)
TOP_PARTITIONS := prach_slice prach_correlator
ABSTRACT_STAGE ?= 5_place
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP_LEVEL).json"))["files"]))' 2>/dev/null)
TOP_COMMON := $(OPENROAD_COMMON) flow/top_setup.tcl flow/levels/$(TOP_LEVEL).tcl
TOP_ABSTRACTS := $(foreach partition,$(TOP_PARTITIONS),$(TOP_BUILD)/abstracts/$(partition).lef)
GUI_OFFSCREEN := QT_QPA_PLATFORM=offscreen

.PHONY: top abstracts-$(TOP_LEVEL) $(addsuffix -$(TOP_LEVEL),$(FLOW_STAGES)) check-floorplan-$(TOP_LEVEL)
top: place-$(TOP_LEVEL)

# PARTITION ABSTRACTS
# ABSTRACT_STAGE=4_pdn gives abstracts of the partitions' floorplans, with
# their sizes, pins and supply straps, before they are placed.
.PRECIOUS: $(TOP_BUILD)/stamps/abstract_%.sum
$(TOP_BUILD)/stamps/abstract_%.sum: build/%/$(ABSTRACT_STAGE).odb FORCE
	$(call write_stamp,$< flow/top_abstract.tcl $(TOP_COMMON))
$(TOP_BUILD)/abstracts/%.lef: $(TOP_BUILD)/stamps/abstract_%.sum
	$(call run_stage,$(TOP_LEVEL),abstract_$*,PARTITION_DB=build/$*/$(ABSTRACT_STAGE).odb $(OPENROAD) flow/top_abstract.tcl)
abstracts-$(TOP_LEVEL): $(TOP_ABSTRACTS)

# SYNTHESIS
$(TOP_BUILD)/stamps/synth.sum: FORCE
	$(call write_stamp,designs/$(TOP_LEVEL).json $(TOP_RTL) flow/top_synth.tcl $(FLOW_COMMON) flow/levels/$(TOP_LEVEL).tcl)
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth.sum
	@mkdir -p /tmp/prach-synth-$(TOP_LEVEL)
	$(call run_stage,$(TOP_LEVEL),1_synth,RTL_FILES="$(TOP_RTL)" TMPDIR=/tmp/prach-synth-$(TOP_LEVEL) $(YOSYS) -c flow/top_synth.tcl)
synth-$(TOP_LEVEL): $(TOP_BUILD)/1_synth.v

# SCAN
$(TOP_BUILD)/stamps/scan.sum: $(TOP_BUILD)/1_synth.v $(TOP_ABSTRACTS) FORCE
	$(call write_stamp,$(TOP_BUILD)/1_synth.v $(TOP_ABSTRACTS) flow/top_scan.tcl $(TOP_COMMON))
$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/stamps/scan.sum
	$(call run_stage,$(TOP_LEVEL),2_scan,$(OPENROAD) flow/top_scan.tcl)
scan-$(TOP_LEVEL): $(TOP_BUILD)/2_scan.odb

# FLOORPLAN AND PINS
$(TOP_BUILD)/stamps/floorplan.sum: $(TOP_BUILD)/2_scan.odb FORCE
	$(call write_stamp,$< flow/top_floorplan.tcl flow/top_pins.tcl $(TOP_COMMON))
$(TOP_BUILD)/3_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sum
	$(call run_stage,$(TOP_LEVEL),3_floorplan,$(OPENROAD) flow/top_floorplan.tcl)
floorplan-$(TOP_LEVEL): $(TOP_BUILD)/3_floorplan.odb

# POWER GRID
$(TOP_BUILD)/stamps/pdn.sum: $(TOP_BUILD)/3_floorplan.odb FORCE
	$(call write_stamp,$< flow/top_pdn.tcl flow/top_bumps.tcl $(TOP_COMMON))
$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/stamps/pdn.sum
	$(call run_stage,$(TOP_LEVEL),4_pdn,$(OPENROAD) flow/top_pdn.tcl)
pdn-$(TOP_LEVEL): $(TOP_BUILD)/4_pdn.odb

# PLACEMENT
$(TOP_BUILD)/stamps/place.sum: $(TOP_BUILD)/4_pdn.odb FORCE
	$(call write_stamp,$< flow/top_place.tcl $(TOP_COMMON) constraints/$(TOP_LEVEL).func.sdc /opt/signoff/sdc.tcl)
$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/stamps/place.sum
	$(call run_stage,$(TOP_LEVEL),5_place,$(GUI_OFFSCREEN) $(OPENROAD) flow/top_place.tcl)
place-$(TOP_LEVEL): $(TOP_BUILD)/5_place.odb

check-floorplan-$(TOP_LEVEL): $(TOP_BUILD)/5_place.odb
	$(call run_stage,$(TOP_LEVEL),check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)
	@cat $(TOP_BUILD)/reports/check_floorplan.txt
