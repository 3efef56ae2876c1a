# ECO of release 1.3: a cyclic-shift packet whose Ncs is above 139 is refused.
# The released design stays as it is. The patch below is applied to a copy of
# the project in build/eco, which gives the changed RTL, model, cases and
# specification; the ECO stage edits the released correlator's final database
# into build/prach_correlator_eco, and the top keeps its released database.

ECO_PATCH := eco/ncs_refused.patch
ECO_COPY := build/eco
ECO_VIEW := build/eco_build
ECO_BUILD := build/prach_correlator_eco
ECO_TOP_BUILD := build/prach_top_eco
ECO_RELEASED := build/prach_correlator
ECO_SOURCES = $(shell find Makefile rtl tb tests model doc designs signoff constraints flow scripts eco runs/signoff.csv -type f 2>/dev/null | LC_ALL=C sort)

.PHONY: eco eco-copy eco-synth eco-layout eco-top eco-signoff eco-bench

eco: eco-layout eco-top

# PATCHED COPY
# The copy's build folder is build/eco_build, where the levels are links: the
# slice and the top's database as released, the correlator as changed here.
# Each level is signed off again in the copy, the slice too, since the top's
# levels check holds each level's run to the RTL that the top's run reads.
build/eco_stamps/copy.sum: FORCE
	$(call write_stamp,$(ECO_SOURCES))
$(ECO_COPY)/.patched: build/eco_stamps/copy.sum
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY) $(ECO_VIEW)/signoff
	cp --parents $(ECO_SOURCES) $(ECO_COPY)/
	patch -s -p1 -d $(ECO_COPY) < $(ECO_PATCH)
	cp eco/prach_correlator_eco.toml eco/prach_top_eco.toml $(ECO_COPY)/signoff/
	cat eco/pending >> $(ECO_COPY)/signoff/pending
	ln -sfn ../eco_build $(ECO_COPY)/build
	ln -sfn ../prach_slice $(ECO_VIEW)/prach_slice
	ln -sfn ../prach_correlator_eco $(ECO_VIEW)/prach_correlator
	ln -sfn ../prach_top_eco $(ECO_VIEW)/prach_top
	ln -sfn ../prach_correlator_eco $(ECO_VIEW)/prach_correlator_eco
	ln -sfn ../prach_correlator $(ECO_VIEW)/released_prach_correlator
	ln -sfn ../prach_top $(ECO_VIEW)/released_prach_top
	if [ -L $(ECO_VIEW)/signoff/prach_slice ]; then rm $(ECO_VIEW)/signoff/prach_slice; fi
	ln -sfn prach_correlator_eco $(ECO_VIEW)/signoff/prach_correlator
	ln -sfn prach_top_eco $(ECO_VIEW)/signoff/prach_top
	touch $@
eco-copy: $(ECO_COPY)/.patched

# SYNTHESIS OF THE PATCHED RTL
# Only equivalence reads it: the layout takes the change by hand.
ECO_RTL = $(shell cd $(ECO_COPY) 2>/dev/null && python3 -c 'import json; print(" ".join(json.load(open("designs/$(ECO_LEVEL_NAME).json"))["files"]))')
ECO_LEVEL_NAME := prach_correlator
build/eco_stamps/synth.sum: $(ECO_COPY)/.patched FORCE
	$(call write_stamp,$(addprefix $(ECO_COPY)/,designs/$(ECO_LEVEL_NAME).json $(ECO_RTL) flow/synth.tcl $(FLOW_COMMON) flow/levels/$(ECO_LEVEL_NAME).tcl))
$(ECO_BUILD)/1_synth.v: build/eco_stamps/synth.sum
	@mkdir -p $(ECO_BUILD)/logs /tmp/prach-synth-eco
	@echo "$(ECO_LEVEL_NAME) eco: 1_synth"
	@if ! (cd $(ECO_COPY) && env LEVEL=$(ECO_LEVEL_NAME) BUILD_DIR=build/prach_correlator RTL_FILES="$(ECO_RTL)" \
	  TMPDIR=/tmp/prach-synth-eco $(YOSYS) -c flow/synth.tcl) > $(ECO_BUILD)/logs/1_synth.log 2>&1; then \
	  tail -30 $(ECO_BUILD)/logs/1_synth.log; echo "eco: synthesis failed, see $(ECO_BUILD)/logs/1_synth.log"; exit 1; fi
eco-synth: $(ECO_BUILD)/1_synth.v

# ECO ON THE RELEASED DATABASE
ECO_RUN = @mkdir -p $(ECO_BUILD)/logs; echo "$(ECO_LEVEL_NAME) eco: $(1)"; \
  start=$$(date +%s); \
  if ! env LEVEL=$(ECO_LEVEL_NAME) BUILD_DIR=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1; then \
    tail -30 $(ECO_BUILD)/logs/$(1).log; echo "eco: $(1) failed, see $(ECO_BUILD)/logs/$(1).log"; exit 1; \
  fi; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt

# The new cells are placed and their nets lose their wires, those nets alone
# are routed with every other net held, and the result is written and
# extracted, one database a step.
ECO_LEVEL_FILES := $(LAYOUT_COMMON) flow/levels/$(ECO_LEVEL_NAME).tcl $(prach_correlator_SDC)
build/eco_stamps/placed.sum: $(ECO_RELEASED)/8_final.odb FORCE
	$(call write_stamp,$(ECO_RELEASED)/8_final.odb $(ECO_RELEASED)/8_final.spef eco/correlator_eco.tcl $(ECO_LEVEL_FILES))
$(ECO_BUILD)/8_eco_placed.odb: build/eco_stamps/placed.sum
	$(call ECO_RUN,8_eco_placed,ECO_START=$(ECO_RELEASED) $(call openroad,prach_correlator) eco/correlator_eco.tcl)

ECO_HELD := eco/held.py
ECO_ROUTE = FLOW_THREADS=$(THREADS_prach_correlator) openroad -python -threads $(THREADS_prach_correlator) -no_init -exit eco/route_held.py
build/eco_stamps/routed.sum: $(ECO_BUILD)/8_eco_placed.odb FORCE
	$(call write_stamp,$(ECO_BUILD)/8_eco_placed.odb $(ECO_BUILD)/eco_touched.txt eco/route_held.py $(ECO_HELD) $(OPENROAD_COMMON) flow/levels/$(ECO_LEVEL_NAME).tcl)
$(ECO_BUILD)/8_eco_routed.odb: build/eco_stamps/routed.sum
	$(call ECO_RUN,8_eco_routed,ECO_INPUT=8_eco_placed.odb ECO_NETS=eco_touched.txt ECO_OUTPUT=8_eco_routed.odb $(ECO_ROUTE))

# The router checks no corner spacing against the held wires, so the
# checker reads the routed nets as plain ones, and the changed nets of each
# marker are mended in rounds (eco/repair_held.sh).
build/eco_stamps/repaired.sum: $(ECO_BUILD)/8_eco_routed.odb FORCE
	$(call write_stamp,$(ECO_BUILD)/8_eco_routed.odb $(ECO_BUILD)/eco_touched.txt eco/repair_held.sh eco/route_held.py eco/check_held.py $(ECO_HELD) $(OPENROAD_COMMON) flow/levels/$(ECO_LEVEL_NAME).tcl)
$(ECO_BUILD)/8_eco_repaired.odb: build/eco_stamps/repaired.sum
	$(call ECO_RUN,8_eco_repaired,FLOW_THREADS=$(THREADS_prach_correlator) eco/repair_held.sh)

# With no round allowed, the repair must fail on the held route's markers.
.PHONY: eco-repair-test
eco-repair-test: $(ECO_BUILD)/8_eco_routed.odb
	rm -rf build/eco_repair_test && mkdir -p build/eco_repair_test/logs build/eco_repair_test/reports
	ln -s ../prach_correlator_eco/8_eco_routed.odb ../prach_correlator_eco/eco_touched.txt build/eco_repair_test/
	if env LEVEL=$(ECO_LEVEL_NAME) BUILD_DIR=build/eco_repair_test QT_QPA_PLATFORM=offscreen FLOW_THREADS=$(THREADS_prach_correlator) \
	  ECO_ROUNDS=0 eco/repair_held.sh; then echo "eco-repair-test: the repair passed with no round"; exit 1; fi
	echo "eco-repair-test: the repair failed with no round, as it must"

build/eco_stamps/final.sum: $(ECO_BUILD)/8_eco_repaired.odb FORCE
	$(call write_stamp,$(ECO_BUILD)/8_eco_repaired.odb eco/correlator_finish.tcl $(ECO_LEVEL_FILES))
$(ECO_BUILD)/8_final.odb: build/eco_stamps/final.sum
	$(call ECO_RUN,8_final,$(call openroad,prach_correlator) eco/correlator_finish.tcl)

# The GDS stamp stands where scripts/handoff.sh looks for it, in the level's own folder.
$(ECO_BUILD)/stamps/gds.sum: $(ECO_BUILD)/8_final.odb FORCE
	$(call write_stamp,$(ECO_BUILD)/8_final.def flow/gds.py)
$(ECO_BUILD)/8_final.gds: $(ECO_BUILD)/stamps/gds.sum
	$(call ECO_RUN,8_gds,$(KLAYOUT) -r flow/gds.py)

build/eco_stamps/views.sum: $(ECO_BUILD)/8_final.odb FORCE
	$(call write_stamp,$(ECO_BUILD)/8_final.odb $(ECO_BUILD)/8_final.spef flow/views.tcl $(ECO_LEVEL_FILES))
$(ECO_BUILD)/views/$(ECO_LEVEL_NAME).lef: build/eco_stamps/views.sum
	$(call ECO_RUN,views_lef,VIEW=lef $(call openroad,prach_correlator) flow/views.tcl)
$(ECO_BUILD)/views/$(ECO_LEVEL_NAME)_%.lib: build/eco_stamps/views.sum
	$(call ECO_RUN,views_$*,VIEW=$* $(call openroad,prach_correlator) flow/views.tcl)

eco-layout: $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/8_final.gds $(ECO_BUILD)/views/$(ECO_LEVEL_NAME).lef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/views/$(ECO_LEVEL_NAME)_$(corner).lib)

# TOP
# The top's database, DEF and netlist are the released ones. Only the
# assembled GDS is made again, with the changed correlator's layout.
ECO_TOP_LINKS := 8_final.odb 8_final.def 8_final.v 8_final.spef 1_synth.v abstracts reports
ECO_TOP_PARTITION_GDS := build/prach_slice/8_final.gds $(ECO_BUILD)/8_final.gds
build/eco_stamps/top_gds.sum: $(ECO_BUILD)/8_final.gds FORCE
	$(call write_stamp,$(TOP_BUILD)/8_final.def flow/top_gds.py $(TOP_ABSTRACTS) $(ECO_TOP_PARTITION_GDS))
$(ECO_TOP_BUILD)/$(TOP_LEVEL)_assembled.gds: build/eco_stamps/top_gds.sum
	@mkdir -p $(ECO_TOP_BUILD)/logs
	@for file in $(ECO_TOP_LINKS); do ln -sfn ../prach_top/$$file $(ECO_TOP_BUILD)/$$file; done
	@echo "$(TOP_LEVEL) eco: 8_gds"
	@if ! env LEVEL=$(TOP_LEVEL) BUILD_DIR=$(ECO_TOP_BUILD) PARTITION_GDS="$(ECO_TOP_PARTITION_GDS)" \
	  klayout -zz -r flow/top_gds.py > $(ECO_TOP_BUILD)/logs/8_gds.log 2>&1; then \
	  tail -30 $(ECO_TOP_BUILD)/logs/8_gds.log; echo "eco: top GDS failed"; exit 1; fi
eco-top: $(ECO_COPY)/.patched $(ECO_TOP_BUILD)/$(TOP_LEVEL)_assembled.gds

# BENCH OF THE CHANGED DESIGN
# Needs only the patched copy, so CI runs it.
eco-bench: $(ECO_COPY)/.patched
	cd $(ECO_COPY) && signoff run signoff/prach_correlator_eco.toml --only design,bench,faults -j 4 --out build/signoff_try/eco_bench

# SIGN-OFF AND CHECKS OF THE CHANGED DESIGN
# Both run in the patched copy, whose build folder shows the changed correlator.
eco-signoff: eco
	cd $(ECO_COPY) && SIGNOFF_LEVELS="prach_slice prach_correlator_eco prach_top_eco" scripts/signoff.sh

# HAND-OFF
# Release 1.3's views: the released slice and top with the changed correlator, and the flat
# timing of the patched copy. They go to build/handoff.
.PHONY: handoff
handoff: eco
	cd $(ECO_COPY) && FLAT_DIR=build/flat_timing scripts/handoff.sh ../handoff $(TOP_LEVEL) $(TOP_PARTITIONS)
