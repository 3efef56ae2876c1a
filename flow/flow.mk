# Partition flow: synthesis, scan, floorplan, power grid, placement, clock
# tree, routing, ECO, fill, GDS and hand-off views, one checkpoint a stage
# under build/LEVEL/.

FLOW_LEVELS := prach_slice prach_correlator
FLOW_STAGES := synth scan floorplan pdn place
LAYOUT_STAGES := cts route eco eco2 eco3 hold setup finish gds views
# Levels whose routed database takes the hold ECO (flow/eco_hold.tcl) after the clock ECO, and then
# the setup ECO (flow/eco_setup.tcl).
HOLD_ECO_LEVELS ?= prach_correlator
# Levels whose power grid takes the rail mend (flow/pdn_mend.tcl) before placement.
GRID_MEND_LEVELS ?= prach_correlator
VIEW_CORNERS := SS TT FF
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# Routing results depend on the thread count, so each level keeps its own.
THREADS_prach_slice := 8
THREADS_prach_correlator := 14
THREADS_prach_top := 12
openroad = FLOW_THREADS=$(THREADS_$(1)) openroad -threads $(THREADS_$(1)) -no_init -exit
YOSYS := yosys
KLAYOUT := klayout -zz

.PHONY: synth place layout ci-flow FORCE
.DELETE_ON_ERROR:
synth: $(addprefix synth-,$(FLOW_LEVELS))
place: $(addprefix place-,$(FLOW_LEVELS))
layout: $(addprefix views-,$(FLOW_LEVELS))

# CONTENT STAMPS
# A stage's stamp holds the checksums of its inputs and is rewritten only when
# one of them changes, so a stage reruns on new content and not on a new date.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage with its log, and shows the end of the log if it fails.
define run_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if ! env LEVEL=$(1) BUILD_DIR=build/$(1) QT_QPA_PLATFORM=offscreen $(3) > build/$(1)/logs/$(2).log 2>&1; then \
	  tail -30 build/$(1)/logs/$(2).log; echo "$(1): $(2) failed, see build/$(1)/logs/$(2).log"; exit 1; \
	fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/logs/times.txt
endef

# The part of a design file that synthesis reads, so that a change to the bench's runs rebuilds
# nothing.
define design_sources
	@mkdir -p build/$(1)/stamps
	@python3 -c 'import json, sys; d = json.load(open("designs/$(1).json")); json.dump({k: d.get(k) for k in ("top", "files", "inc", "defines", "language", "verilog")}, sys.stdout, sort_keys=True)' > build/$(1)/stamps/design_sources.json
endef

FLOW_COMMON := flow/kit.tcl flow/strip.tcl
OPENROAD_COMMON := $(FLOW_COMMON) flow/setup.tcl
LAYOUT_COMMON := $(OPENROAD_COMMON) flow/corners.tcl /opt/signoff/sdc.tcl

define level_rules
$(1)_RTL := $$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))' 2>/dev/null)
$(1)_LEVEL := flow/levels/$(1).tcl

.PHONY: $(addsuffix -$(1),$(FLOW_STAGES) check-floorplan)

build/$(1)/stamps/synth.sum: FORCE
	$$(call design_sources,$(1))
	$$(call write_stamp,build/$(1)/stamps/design_sources.json $$($(1)_RTL) flow/synth.tcl $(FLOW_COMMON) $$($(1)_LEVEL))
build/$(1)/1_synth.v: build/$(1)/stamps/synth.sum
	@mkdir -p /tmp/prach-synth-$(1)
	$$(call run_stage,$(1),1_synth,RTL_FILES="$$($(1)_RTL)" TMPDIR=/tmp/prach-synth-$(1) $(YOSYS) -c flow/synth.tcl)
synth-$(1): build/$(1)/1_synth.v

build/$(1)/stamps/scan.sum: build/$(1)/1_synth.v FORCE
	$$(call write_stamp,$$< flow/scan.tcl $(OPENROAD_COMMON) $$($(1)_LEVEL))
build/$(1)/2_scan.odb: build/$(1)/stamps/scan.sum
	$$(call run_stage,$(1),2_scan,$(call openroad,$(1)) flow/scan.tcl)
scan-$(1): build/$(1)/2_scan.odb

build/$(1)/stamps/floorplan.sum: build/$(1)/2_scan.odb FORCE
	$$(call write_stamp,$$< flow/floorplan.tcl $(OPENROAD_COMMON) $$($(1)_LEVEL))
build/$(1)/3_floorplan.odb: build/$(1)/stamps/floorplan.sum
	$$(call run_stage,$(1),3_floorplan,$(call openroad,$(1)) flow/floorplan.tcl)
floorplan-$(1): build/$(1)/3_floorplan.odb

$(1)_PDN_MEND := $(if $(filter $(1),$(GRID_MEND_LEVELS)),flow/pdn_mend.tcl)
build/$(1)/stamps/pdn.sum: build/$(1)/3_floorplan.odb FORCE
	$$(call write_stamp,$$< flow/pdn.tcl $$($(1)_PDN_MEND) $(OPENROAD_COMMON) $$($(1)_LEVEL))
build/$(1)/4_pdn.odb: build/$(1)/stamps/pdn.sum
	$$(call run_stage,$(1),4_pdn,$(call openroad,$(1)) flow/pdn.tcl)
	$$(if $$($(1)_PDN_MEND),$$(call run_stage,$(1),4_pdn_mend,$(call openroad,$(1)) flow/pdn_mend.tcl))
pdn-$(1): build/$(1)/4_pdn.odb

build/$(1)/stamps/place.sum: build/$(1)/4_pdn.odb FORCE
	$$(call write_stamp,$$< flow/place.tcl flow/scan_stitch.tcl $(OPENROAD_COMMON) $$($(1)_LEVEL) constraints/$(1).func.sdc constraints/budgets/$(1).tcl /opt/signoff/sdc.tcl)
build/$(1)/5_place.odb: build/$(1)/stamps/place.sum
	$$(call run_stage,$(1),5_place,$(call openroad,$(1)) flow/place.tcl)
place-$(1): build/$(1)/5_place.odb

# Every stage after placement reads the functional SDC again on the built tree.
$(1)_SDC := constraints/$(1).func.sdc constraints/budgets/$(1).tcl
.PHONY: $(addsuffix -$(1),$(LAYOUT_STAGES))

build/$(1)/stamps/cts.sum: build/$(1)/5_place.odb FORCE
	$$(call write_stamp,$$< flow/cts.tcl $(LAYOUT_COMMON) $$($(1)_LEVEL) $$($(1)_SDC))
build/$(1)/6_cts.odb: build/$(1)/stamps/cts.sum
	$$(call run_stage,$(1),6_cts,$(call openroad,$(1)) flow/cts.tcl)
cts-$(1): build/$(1)/6_cts.odb

build/$(1)/stamps/route.sum: build/$(1)/6_cts.odb FORCE
	$$(call write_stamp,$$< flow/route.tcl $(LAYOUT_COMMON) $$($(1)_LEVEL) $$($(1)_SDC))
build/$(1)/7_route.odb: build/$(1)/stamps/route.sum
	$$(call run_stage,$(1),7_route,$(call openroad,$(1)) flow/route.tcl)
route-$(1): build/$(1)/7_route.odb

build/$(1)/stamps/eco.sum: build/$(1)/7_route.odb FORCE
	$$(call write_stamp,$$< flow/eco.tcl $(LAYOUT_COMMON) $$($(1)_LEVEL) $$($(1)_SDC))
build/$(1)/7_eco.odb: build/$(1)/stamps/eco.sum
	$$(call run_stage,$(1),7_eco,$(call openroad,$(1)) flow/eco.tcl)
eco-$(1): build/$(1)/7_eco.odb

build/$(1)/stamps/eco2.sum: build/$(1)/7_eco.odb FORCE
	$$(call write_stamp,$$< flow/eco_slew.tcl flow/extract.tcl $(LAYOUT_COMMON) $$($(1)_LEVEL) $$($(1)_SDC))
build/$(1)/7_eco2.odb: build/$(1)/stamps/eco2.sum
	$$(call run_stage,$(1),7_eco2,$(call openroad,$(1)) flow/eco_slew.tcl)
	@# As in the clock ECO, a copy of the input keeps the input's date.
	@touch $$@
eco2-$(1): build/$(1)/7_eco2.odb

build/$(1)/stamps/eco3.sum: build/$(1)/7_eco2.odb FORCE
	$$(call write_stamp,$$< flow/eco_clock.tcl flow/extract.tcl $(LAYOUT_COMMON) $$($(1)_LEVEL) $$($(1)_SDC))
build/$(1)/7_eco3.odb: build/$(1)/stamps/eco3.sum
	$$(call run_stage,$(1),7_eco3,$(call openroad,$(1)) flow/eco_clock.tcl)
	@# With nothing to mend the stage copies its input, and the copy keeps the input's date.
	@touch $$@
eco3-$(1): build/$(1)/7_eco3.odb

build/$(1)/stamps/hold.sum: build/$(1)/7_eco3.odb FORCE
	$$(call write_stamp,$$< flow/eco_hold.tcl flow/extract.tcl $(LAYOUT_COMMON) $$($(1)_LEVEL) $$($(1)_SDC))
build/$(1)/7_hold.odb: build/$(1)/stamps/hold.sum
	$$(call run_stage,$(1),7_hold,$(call openroad,$(1)) flow/eco_hold.tcl)
	@touch $$@
hold-$(1): build/$(1)/7_hold.odb

build/$(1)/stamps/setup.sum: build/$(1)/7_hold.odb FORCE
	$$(call write_stamp,$$< flow/eco_setup.tcl flow/eco_skew.tcl flow/extract.tcl $(LAYOUT_COMMON) $$($(1)_LEVEL) $$($(1)_SDC))
build/$(1)/7_setup.odb: build/$(1)/stamps/setup.sum
	$$(call run_stage,$(1),7_setup,$(call openroad,$(1)) flow/eco_setup.tcl)
	@touch $$@
setup-$(1): build/$(1)/7_setup.odb

$(1)_FINISH_INPUT := build/$(1)/$(if $(filter $(1),$(HOLD_ECO_LEVELS)),7_setup,7_eco3).odb

# The final database, DEF, netlist and SPEF come from one session.
build/$(1)/stamps/finish.sum: $$($(1)_FINISH_INPUT) FORCE
	$$(call write_stamp,$$< flow/finish.tcl $(LAYOUT_COMMON) $$($(1)_LEVEL) $$($(1)_SDC))
build/$(1)/8_final.odb: build/$(1)/stamps/finish.sum
	$$(call run_stage,$(1),8_final,FINISH_INPUT=$$($(1)_FINISH_INPUT) $(call openroad,$(1)) flow/finish.tcl)
finish-$(1): build/$(1)/8_final.odb

build/$(1)/stamps/gds.sum: build/$(1)/8_final.odb FORCE
	$$(call write_stamp,build/$(1)/8_final.def flow/gds.py)
build/$(1)/8_final.gds: build/$(1)/stamps/gds.sum
	$$(call run_stage,$(1),8_gds,$(KLAYOUT) -r flow/gds.py)
gds-$(1): build/$(1)/8_final.gds

build/$(1)/stamps/views.sum: build/$(1)/8_final.odb FORCE
	$$(call write_stamp,$$< build/$(1)/8_final.spef flow/views.tcl $(OPENROAD_COMMON) $$($(1)_LEVEL) $$($(1)_SDC))
build/$(1)/views/$(1).lef: build/$(1)/stamps/views.sum
	$$(call run_stage,$(1),views_lef,VIEW=lef $(call openroad,$(1)) flow/views.tcl)
build/$(1)/views/$(1)_%.lib: build/$(1)/stamps/views.sum
	$$(call run_stage,$(1),views_$$*,VIEW=$$* $(call openroad,$(1)) flow/views.tcl)
views-$(1): build/$(1)/8_final.gds build/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib)

check-floorplan-$(1): build/$(1)/5_place.odb
	$$(call run_stage,$(1),check_floorplan,$(call openroad,$(1)) scripts/check_floorplan.tcl)
	@cat build/$(1)/reports/check_floorplan.txt

check-flow-$(1): build/$(1)/5_place.odb
	$$(call run_stage,$(1),check_flow,$(call openroad,$(1)) flow/check.tcl)
	@cat build/$(1)/reports/check_flow.txt
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# CI
# The slice is the main partition: it is taken through placement and held to
# its constraints, its macros, its grid and its floorplan.
ci-flow: check-flow-prach_slice check-floorplan-prach_slice

# The route mend of the top's ECO (flow/route_mend.tcl), on the slice's placed database.
.PHONY: route-mend-test
route-mend-test: build/prach_slice/5_place.odb
	@mkdir -p build/prach_slice/logs
	@if ! env LEVEL=prach_slice BUILD_DIR=build/prach_slice ROUTE_MEND_LOG=build/prach_slice/logs/route_mend_test.log \
	  openroad -threads 1 -no_init -exit tests/cases/route_mend_test.tcl > build/prach_slice/logs/route_mend_test.log 2>&1; then \
	  grep "route mend test" build/prach_slice/logs/route_mend_test.log; tail -5 build/prach_slice/logs/route_mend_test.log; exit 1; fi
	@grep "route mend test" build/prach_slice/logs/route_mend_test.log

-include flow/top.mk
