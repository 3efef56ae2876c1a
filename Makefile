# Mudskipper-PRACH build. Every result is rebuilt from committed files into build/.

.PHONY: all
all: synth

include model/model.mk
include flow/flow.mk
include scripts/project.mk
include eco/eco.mk

# LANDING CHECKS
.PHONY: ci
ci:
	scripts/ci.sh

# SIGN-OFF
# Every level to GDS and its views, and the ECO, then the signoff command on each level and the
# project's own checks, for the released design and then for the changed one. It takes hours and
# runs outside CI.
.PHONY: signoff
signoff:
	$(MAKE) layout
	$(MAKE) top
	$(MAKE) eco
	scripts/signoff.sh; status=$$?; $(MAKE) eco-signoff && exit $$status
