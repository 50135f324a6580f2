SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
LEVELS := rtr_tile rtr_top

include tools/tools.mk
include flow/flow.mk
include tb/sim.mk
include model/model.mk
include scripts/checks.mk

# sign-off gates
.PHONY: check-design check-early ci signoff-tile signoff-top

check-design:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants || exit 1; \
	done

check-early: early-tile early-top

ci: check-design place-tile equiv-tile check-floorplan check-early

signoff-tile:
	signoff run signoff/rtr_tile.toml

signoff-top: signoff-tile
	signoff run signoff/rtr_top.toml

.PHONY: help
help:
	@echo "make ci              the landing checks"
	@echo "make sim             every bench run in the simulator"
	@echo "make model           the Murphi models"
	@echo "make place-tile      the tile through global placement"
	@echo "make place-top       the top through global placement"
	@echo "make signoff-top     sign-off of both levels"
