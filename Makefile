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
# checks. It takes hours and runs outside CI. A level whose layout fails still leaves the others
# to build and be signed off, and the target fails at the end.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) -k layout || status=1; \
	$(MAKE) top || status=1; \
	scripts/signoff.sh || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a layout or a sign-off failed, see above"; fi; \
	exit $$status
