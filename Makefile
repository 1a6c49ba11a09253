# Ericeira-RSM build: make help lists the targets

.PHONY: help
help:
	@echo "targets: ci model synth-slice floorplan-slice place-slice check-floorplan equiv-slice cts-slice route-slice gds-slice views-slice"
	@echo "         synth-top floorplan-top place-top check-top-floorplan cts-top global-route-top route-top gds-top views-top bumps-top"
	@echo "         signoff four-state scan-shift flat-timing clock-skew vt-share layout-slice layout-top ir-slice ir-top"

include tools/tools.mk
include tools/checks.mk
-include mk/*.mk
