SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

# the partition: tile or top
LEVEL ?= tile

include tools/tools.mk
include flow/common/platform.mk
include flow/$(LEVEL)/config.mk
include flow/common/level.mk

.DEFAULT_GOAL := place

# continuous integration: the tile through global placement, with its
# netlist proved against the RTL and held to the floorplan targets
.PHONY: ci ci-layout
ci: ci-layout
ci-layout:
	$(MAKE) LEVEL=tile global equiv-global check-floorplan-global
