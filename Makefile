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
