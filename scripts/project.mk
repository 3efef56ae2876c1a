# PROJECT CHECKS
# Sign-off figures that the signoff command does not measure. Flat timing runs
# one sta session per mode and corner, so make -j2 runs two at a time.

FLAT_DIR := build/flat_timing
FLAT_SESSIONS := func.SS func.FF shift.SS shift.FF
CHECK_TIMEOUT := timeout 1800

.PHONY: project-checks xcheck bench-extra bench-extra-test bench-lanes6 flat-timing clock-arrivals shares shares-test ir-sum scan-shift nested-markers nested-markers-test
.PHONY: $(addprefix flat-timing-,$(FLAT_SESSIONS))

project-checks: xcheck bench-extra bench-lanes6 flat-timing clock-arrivals shares ir-sum scan-shift nested-markers

xcheck:
	scripts/xcheck.sh

# BENCH RUNS BEYOND SIGN-OFF
# Sign-off takes twelve bench runs, so the cases beyond them run here, on the RTL
# (scripts/bench_extra.sh lists them). The test alters one expected word of lost_close, and the
# run must then fail.
bench-extra:
	scripts/bench_extra.sh
bench-extra-test:
	@rm -rf build/bench_extra_test/lost_close_altered
	@mkdir -p build/bench_extra_test/lost_close_altered
	@cp tests/cases/lost_close/stimulus.hex build/bench_extra_test/lost_close_altered/
	@sed '4s/0$$/1/' tests/cases/lost_close/expected.hex > build/bench_extra_test/lost_close_altered/expected.hex
	@! cmp -s tests/cases/lost_close/expected.hex build/bench_extra_test/lost_close_altered/expected.hex
	@if BENCH_EXTRA_DIR=build/bench_extra_test scripts/bench_extra.sh \
	  "+test=../../build/bench_extra_test/lost_close_altered" > build/bench_extra_test/check.log 2>&1; then \
	  echo "bench-extra-test: the altered case passed, and must fail"; exit 1; fi
	@grep -q "BENCH FAIL test=../../build/bench_extra_test/lost_close_altered .*report 2 (segment 1, word 2): expected 002482402adef201" build/bench_extra_test/run1.log \
	  || { echo "bench-extra-test: the altered case did not fail on its altered report"; exit 1; }
	@echo "bench-extra-test: the altered case fails, as it must"

# BENCH RUNS AT LANES = 6
# The run folder gets a copy of the RTL with LANES = 6 and its own cases from the model, because
# the committed ones are made at the package's LANES.
bench-lanes6:
	scripts/bench_lanes.sh

# FLAT TIMING
# Each session records its status, so that all four tables are written before
# the target fails on any of them.
flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  cat $(FLAT_DIR)/$$session.txt 2>/dev/null || echo "flat timing: $$session wrote no table"; \
	  status=$$(cat $(FLAT_DIR)/$$session.status 2>/dev/null || echo missing); \
	  if [ "$$status" != 0 ]; then \
	    grep "^flat_timing: FAIL" $(FLAT_DIR)/$$session.log; \
	    echo "flat timing: $$session stopped with status $$status, see $(FLAT_DIR)/$$session.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/$*.status
	@echo "flat timing: $*"
	@FLAT_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) FLAT_OUT=$(FLAT_DIR) \
	  $(CHECK_TIMEOUT) sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	echo $$? > $(FLAT_DIR)/$*.status

# The table reads the arrivals that the func sessions wrote.
clock-arrivals:
	python3 scripts/clock_arrivals.py --dir $(FLAT_DIR)

# DATABASE SHARES
shares:
	@mkdir -p build/shares
	@$(CHECK_TIMEOUT) openroad -python -no_init -no_splash -exit scripts/shares.py > build/shares/shares.log 2>&1; \
	status=$$?; \
	grep -v "^OpenROAD \|^Features included\|license" build/shares/shares.log; \
	if [ $$status -ne 0 ]; then echo "shares: openroad stopped with status $$status"; exit 1; fi

# Three small databases of the kit's cells: delay cells under the flow's own names and repair
# buffers must each fail the limit, and a few hold cells must pass.
shares-test:
	@mkdir -p build/shares
	@$(CHECK_TIMEOUT) openroad -python -no_init -no_splash -exit scripts/shares_test.py > build/shares/shares_test.log 2>&1; \
	status=$$?; \
	grep "^shares-test" build/shares/shares_test.log; \
	if [ $$status -ne 0 ]; then echo "shares-test: stopped with status $$status, see build/shares/shares_test.log"; exit 1; fi

ir-sum:
	python3 scripts/ir_sum.py

scan-shift:
	scripts/scan_shift.sh

# NESTED MACRO MARKERS
# Stands in for sign-off's rule M4.W.3 at the top, where the assembled GDS has no layout for the
# macros inside the partitions (scripts/nested_macro_markers.tcl). The test feeds it two bad
# inputs from tests/cases/nested_markers/, on each of which it must fail.
NESTED_MARKERS_ENV := TOP_DB=build/prach_top/8_final.odb PARTITION_DB_prach_slice=build/prach_slice/8_final.odb \
  PARTITION_DB_prach_correlator=build/prach_correlator/8_final.odb
nested-markers:
	@mkdir -p build/nested_markers
	@env MARKERS=build/signoff/prach_top/drc/violations.txt $(NESTED_MARKERS_ENV) \
	  $(CHECK_TIMEOUT) openroad -no_init -exit scripts/nested_macro_markers.tcl > build/nested_markers/check.log 2>&1; \
	  status=$$?; grep nested_macro_markers build/nested_markers/check.log; exit $$status
nested-markers-test:
	@for case in off_pin no_marker; do \
	  if env MARKERS=tests/cases/nested_markers/$$case.txt $(NESTED_MARKERS_ENV) \
	    $(CHECK_TIMEOUT) openroad -no_init -exit scripts/nested_macro_markers.tcl > /dev/null 2>&1; then \
	    echo "nested-markers-test: $$case passed, and must fail"; exit 1; \
	  fi; echo "nested-markers-test: $$case fails, as it must"; \
	done

# VIEW CHECK
# Each partition's Liberty view at SS and FF against the partition's own extracted timing at its
# ports, one session a level and corner, so make -j2 runs two at a time.
VIEW_CHECK_DIR := build/view_check
VIEW_CHECK_SESSIONS := $(foreach level,prach_slice prach_correlator,$(level).SS $(level).FF)

.PHONY: view-check $(addprefix view-check-,$(VIEW_CHECK_SESSIONS))
view-check: $(addprefix view-check-,$(VIEW_CHECK_SESSIONS))
	@for session in $(VIEW_CHECK_SESSIONS); do \
	  cat $(VIEW_CHECK_DIR)/$$session.summary 2>/dev/null || echo "view check: $$session wrote no summary"; \
	done > $(VIEW_CHECK_DIR)/summary.txt
	@cat $(VIEW_CHECK_DIR)/summary.txt
	@failed=0; \
	for session in $(VIEW_CHECK_SESSIONS); do \
	  [ "$$(cat $(VIEW_CHECK_DIR)/$$session.status 2>/dev/null)" = 0 ] || failed=1; \
	done; \
	exit $$failed

$(addprefix view-check-,$(VIEW_CHECK_SESSIONS)): view-check-%:
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/$*.status $(VIEW_CHECK_DIR)/$*.summary $(VIEW_CHECK_DIR)/$*.txt
	@echo "view check: $*"
	@LEVEL=$(basename $*) BUILD_DIR=build/$(basename $*) VIEW_CORNER=$(subst .,,$(suffix $*)) \
	  VIEW_CHECK_OUT=$(VIEW_CHECK_DIR) FLOW_THREADS=1 \
	  $(CHECK_TIMEOUT) openroad -threads 1 -no_init -exit scripts/view_check.tcl > $(VIEW_CHECK_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	  python3 scripts/view_check.py --lib build/$(basename $*)/views/$(basename $*)_$(subst .,,$(suffix $*)).lib \
	    --extracted $(VIEW_CHECK_DIR)/$*.extracted.tsv --out $(VIEW_CHECK_DIR)/$*.txt > $(VIEW_CHECK_DIR)/$*.summary 2>&1; \
	  status=$$?; \
	else \
	  { grep "^view_check: FAIL" $(VIEW_CHECK_DIR)/$*.log || \
	    echo "view_check: FAIL: $* stopped with status $$status, see $(VIEW_CHECK_DIR)/$*.log"; } > $(VIEW_CHECK_DIR)/$*.summary; \
	fi; \
	echo $$status > $(VIEW_CHECK_DIR)/$*.status
