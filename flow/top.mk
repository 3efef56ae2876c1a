# Top flow: partition views, then synthesis, scan, floorplan with the pin plan, power grid,
# placement, clock tree, routing, fill and GDS of prach_top, one checkpoint a stage under
# build/prach_top/.

TOP_LEVEL := prach_top
TOP_BUILD := build/$(TOP_LEVEL)
TOP_PARTITIONS := prach_slice prach_correlator
ABSTRACT_STAGE ?= views
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP_LEVEL).json"))["files"]))' 2>/dev/null)
TOP_COMMON := $(OPENROAD_COMMON) flow/top_setup.tcl flow/levels/$(TOP_LEVEL).tcl
TOP_ABSTRACTS := $(foreach partition,$(TOP_PARTITIONS),$(TOP_BUILD)/abstracts/$(partition).lef)
GUI_OFFSCREEN := QT_QPA_PLATFORM=offscreen

.PHONY: top abstracts-$(TOP_LEVEL) $(addsuffix -$(TOP_LEVEL),$(FLOW_STAGES) cts route eco ports finish gds ir) check-floorplan-$(TOP_LEVEL)
top: gds-$(TOP_LEVEL)

# PARTITION VIEWS
# By default the top reads the partitions' hand-off views: the LEF and one Liberty file a corner.
# ABSTRACT_STAGE=5_place (or 4_pdn) gives abstracts of a partition database instead, with sizes,
# pins and supply straps but no timing, so the top can start before the partitions are routed.
.PRECIOUS: $(TOP_BUILD)/stamps/abstract_%.sum
# A pattern rule fills only the first % of a prerequisite, so the rules are written out for each
# partition.
ifeq ($(ABSTRACT_STAGE),views)
define abstract_rules
$(TOP_BUILD)/stamps/abstract_$(1).sum: build/$(1)/views/$(1).lef FORCE
	$$(call write_stamp,build/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib))
$(TOP_BUILD)/abstracts/$(1).lef: $(TOP_BUILD)/stamps/abstract_$(1).sum
	@mkdir -p $$(@D)
	rm -f $$(@D)/$(1)_*.lib
	cp build/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib) $$(@D)/
endef
else
define abstract_rules
$(TOP_BUILD)/stamps/abstract_$(1).sum: build/$(1)/$(ABSTRACT_STAGE).odb FORCE
	$$(call write_stamp,$$< flow/top_abstract.tcl $(TOP_COMMON))
$(TOP_BUILD)/abstracts/$(1).lef: $(TOP_BUILD)/stamps/abstract_$(1).sum
	rm -f $$(@D)/$(1)_*.lib
	$$(call run_stage,$(TOP_LEVEL),abstract_$(1),PARTITION_DB=build/$(1)/$(ABSTRACT_STAGE).odb $(call openroad,$(TOP_LEVEL)) flow/top_abstract.tcl)
endef
endif
$(foreach partition,$(TOP_PARTITIONS),$(eval $(call abstract_rules,$(partition))))
abstracts-$(TOP_LEVEL): $(TOP_ABSTRACTS)

# SYNTHESIS
$(TOP_BUILD)/stamps/synth.sum: FORCE
	$(call design_sources,$(TOP_LEVEL))
	$(call write_stamp,$(TOP_BUILD)/stamps/design_sources.json $(TOP_RTL) flow/top_synth.tcl $(FLOW_COMMON) flow/levels/$(TOP_LEVEL).tcl)
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth.sum
	@mkdir -p /tmp/prach-synth-$(TOP_LEVEL)
	$(call run_stage,$(TOP_LEVEL),1_synth,RTL_FILES="$(TOP_RTL)" TMPDIR=/tmp/prach-synth-$(TOP_LEVEL) $(YOSYS) -c flow/top_synth.tcl)
synth-$(TOP_LEVEL): $(TOP_BUILD)/1_synth.v

# SCAN
$(TOP_BUILD)/stamps/scan.sum: $(TOP_BUILD)/1_synth.v $(TOP_ABSTRACTS) FORCE
	$(call write_stamp,$(TOP_BUILD)/1_synth.v $(TOP_ABSTRACTS) flow/top_scan.tcl $(TOP_COMMON))
$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/stamps/scan.sum
	$(call run_stage,$(TOP_LEVEL),2_scan,$(call openroad,$(TOP_LEVEL)) flow/top_scan.tcl)
scan-$(TOP_LEVEL): $(TOP_BUILD)/2_scan.odb

# FLOORPLAN AND PINS
$(TOP_BUILD)/stamps/floorplan.sum: $(TOP_BUILD)/2_scan.odb FORCE
	$(call write_stamp,$< flow/top_floorplan.tcl flow/top_pins.tcl $(TOP_COMMON))
$(TOP_BUILD)/3_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sum
	$(call run_stage,$(TOP_LEVEL),3_floorplan,$(call openroad,$(TOP_LEVEL)) flow/top_floorplan.tcl)
floorplan-$(TOP_LEVEL): $(TOP_BUILD)/3_floorplan.odb

# POWER GRID
$(TOP_BUILD)/stamps/pdn.sum: $(TOP_BUILD)/3_floorplan.odb FORCE
	$(call write_stamp,$< flow/top_pdn.tcl flow/top_bumps.tcl $(TOP_COMMON))
$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/stamps/pdn.sum
	$(call run_stage,$(TOP_LEVEL),4_pdn,$(call openroad,$(TOP_LEVEL)) flow/top_pdn.tcl)
pdn-$(TOP_LEVEL): $(TOP_BUILD)/4_pdn.odb

# PLACEMENT
$(TOP_BUILD)/stamps/place.sum: $(TOP_BUILD)/4_pdn.odb FORCE
	$(call write_stamp,$< flow/top_place.tcl $(TOP_COMMON) constraints/$(TOP_LEVEL).func.sdc /opt/signoff/sdc.tcl)
$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/stamps/place.sum
	$(call run_stage,$(TOP_LEVEL),5_place,$(GUI_OFFSCREEN) $(call openroad,$(TOP_LEVEL)) flow/top_place.tcl)
place-$(TOP_LEVEL): $(TOP_BUILD)/5_place.odb

check-floorplan-$(TOP_LEVEL): $(TOP_BUILD)/5_place.odb
	$(call run_stage,$(TOP_LEVEL),check_floorplan,$(call openroad,$(TOP_LEVEL)) scripts/check_floorplan.tcl)
	@cat $(TOP_BUILD)/reports/check_floorplan.txt

# CLOCK TREE
$(TOP_BUILD)/stamps/cts.sum: $(TOP_BUILD)/5_place.odb FORCE
	$(call write_stamp,$< flow/top_cts.tcl $(TOP_COMMON) constraints/$(TOP_LEVEL).func.sdc constraints/budgets/prach_slice.tcl constraints/budgets/prach_correlator.tcl /opt/signoff/sdc.tcl)
$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/stamps/cts.sum
	$(call run_stage,$(TOP_LEVEL),6_cts,$(call openroad,$(TOP_LEVEL)) flow/top_cts.tcl)
cts-$(TOP_LEVEL): $(TOP_BUILD)/6_cts.odb

# ROUTING
$(TOP_BUILD)/stamps/route.sum: $(TOP_BUILD)/6_cts.odb FORCE
	$(call write_stamp,$< flow/top_route.tcl $(TOP_COMMON) constraints/$(TOP_LEVEL).func.sdc /opt/signoff/sdc.tcl)
$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/stamps/route.sum
	$(call run_stage,$(TOP_LEVEL),7_route,$(call openroad,$(TOP_LEVEL)) flow/top_route.tcl)
route-$(TOP_LEVEL): $(TOP_BUILD)/7_route.odb

# ECO ON EXTRACTED PARASITICS
$(TOP_BUILD)/stamps/eco.sum: $(TOP_BUILD)/7_route.odb FORCE
	$(call write_stamp,$< flow/top_eco.tcl flow/route_mend.tcl flow/extract.tcl $(TOP_COMMON) constraints/$(TOP_LEVEL).func.sdc /opt/signoff/sdc.tcl)
$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/stamps/eco.sum
	$(call run_stage,$(TOP_LEVEL),7_eco,$(call openroad,$(TOP_LEVEL)) flow/top_eco.tcl)
eco-$(TOP_LEVEL): $(TOP_BUILD)/7_eco.odb

# PORT INPUTS INTO THE PARTITIONS
# Input buffers before partition pins that keep too little hold on the views are swapped in place
# for delay cells (flow/top_ports.tcl).
$(TOP_BUILD)/stamps/ports.sum: $(TOP_BUILD)/7_eco.odb FORCE
	$(call write_stamp,$< flow/top_ports.tcl flow/extract.tcl $(TOP_COMMON) constraints/$(TOP_LEVEL).func.sdc /opt/signoff/sdc.tcl)
$(TOP_BUILD)/7_ports.odb: $(TOP_BUILD)/stamps/ports.sum
	$(call run_stage,$(TOP_LEVEL),7_ports,$(call openroad,$(TOP_LEVEL)) flow/top_ports.tcl)
ports-$(TOP_LEVEL): $(TOP_BUILD)/7_ports.odb

# FILL, NETLIST AND PARASITICS
$(TOP_BUILD)/stamps/finish.sum: $(TOP_BUILD)/7_ports.odb FORCE
	$(call write_stamp,$< flow/top_finish.tcl $(TOP_COMMON) constraints/$(TOP_LEVEL).func.sdc /opt/signoff/sdc.tcl)
$(TOP_BUILD)/8_final.odb: $(TOP_BUILD)/stamps/finish.sum
	$(call run_stage,$(TOP_LEVEL),8_final,$(call openroad,$(TOP_LEVEL)) flow/top_finish.tcl)
finish-$(TOP_LEVEL): $(TOP_BUILD)/8_final.odb

# GDS
# The top's own GDS keeps the partitions as black boxes, and the assembled GDS holds their layouts.
TOP_PARTITION_GDS := $(foreach partition,$(TOP_PARTITIONS),build/$(partition)/8_final.gds)
$(TOP_BUILD)/stamps/gds.sum: $(TOP_BUILD)/8_final.odb FORCE
	$(call write_stamp,$(TOP_BUILD)/8_final.def flow/top_gds.py $(TOP_ABSTRACTS) $(TOP_PARTITION_GDS))
$(TOP_BUILD)/8_final.gds: $(TOP_BUILD)/stamps/gds.sum
	$(call run_stage,$(TOP_LEVEL),8_gds,PARTITION_GDS="$(TOP_PARTITION_GDS)" klayout -zz -r flow/top_gds.py)
gds-$(TOP_LEVEL): $(TOP_BUILD)/8_final.gds

# DROP ESTIMATE
ir-$(TOP_LEVEL): $(TOP_BUILD)/5_place.odb
	$(call run_stage,$(TOP_LEVEL),ir,$(call openroad,$(TOP_LEVEL)) flow/top_ir.tcl)
	@cat $(TOP_BUILD)/reports/ir.txt

# HAND-OFF
# The design's views, from the last full build and the flat timing run.
HANDOFF_DIR := build/handoff
.PHONY: handoff
handoff: gds-$(TOP_LEVEL) $(foreach partition,$(TOP_PARTITIONS),views-$(partition))
	FLAT_DIR=$(FLAT_DIR) scripts/handoff.sh $(HANDOFF_DIR) $(TOP_LEVEL) $(TOP_PARTITIONS)

# PICTURES
# The routed layout of each level for runs/, drawn from its final database.
.PHONY: pictures
pictures: $(foreach level,$(TOP_PARTITIONS) $(TOP_LEVEL),runs/$(level)_layout.png) runs/prach_top_assembled.png
runs/prach_top_assembled.png: $(TOP_BUILD)/$(TOP_LEVEL)_assembled.gds flow/gds_picture.py
	$(PYTHON_EXE) flow/gds_picture.py $< $@ 1600
runs/%_layout.png: build/%/8_final.odb flow/picture.tcl
	$(call run_stage,$*,picture,PICTURE=$@ PICTURE_WIDTH=$(if $(filter $(TOP_LEVEL),$*),1600,600) $(call openroad,$*) flow/picture.tcl)
