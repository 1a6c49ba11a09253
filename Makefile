# Ericeira-RSM build: make help lists the targets

.PHONY: help
help:
	@echo "targets: model sim-slice sim-top synth-slice place-slice synth-top place-top check-floorplan ci signoff"

include tools/tools.mk
include tools/checks.mk
-include mk/*.mk
