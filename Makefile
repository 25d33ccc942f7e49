# hand-off views, flows and checks; tool-specific recipes live in tools/
.DEFAULT_GOAL := help
BUILD := build

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: see README.md"

.PHONY: help
