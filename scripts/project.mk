# PROJECT CHECKS
# Sign-off figures that the signoff command does not measure. Flat timing runs
# one sta session per mode and corner, so make -j2 runs two at a time.

FLAT_DIR := build/flat_timing
FLAT_SESSIONS := func.SS func.FF shift.SS shift.FF
CHECK_TIMEOUT := timeout 1800

.PHONY: project-checks xcheck flat-timing clock-arrivals shares ir-sum scan-shift
.PHONY: $(addprefix flat-timing-,$(FLAT_SESSIONS))

project-checks: xcheck flat-timing clock-arrivals shares ir-sum scan-shift

xcheck:
	scripts/xcheck.sh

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

ir-sum:
	python3 scripts/ir_sum.py

scan-shift:
	scripts/scan_shift.sh
