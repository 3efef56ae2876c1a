# Mudskipper-PRACH build. Every result is rebuilt from committed files into build/.

.PHONY: all
all: synth

include model/model.mk
include flow/flow.mk
include scripts/project.mk

# LANDING CHECKS
.PHONY: ci
ci:
	scripts/ci.sh

# SIGN-OFF
# Every level to GDS and its views, then the signoff command on each level and the project's own
# checks. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	$(MAKE) layout
	$(MAKE) top
	scripts/signoff.sh
