SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
LEVELS := rtr_tile rtr_top

# cores of each signoff run, all of the machine's where empty
SIGNOFF_CORES ?=
signoff_cores = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include eco/eco2/eco2.mk
include tb/sim.mk
include model/model.mk
include scripts/checks.mk
include eco/keepout.mk
include derivative/derivative.mk

# sign-off gates
.PHONY: check-design check-design-tile check-design-top ci ci-steps signoff signoff-tile signoff-top signoff-top-eco1 \
  signoff-top-eco2

check-design: check-design-tile check-design-top

check-design-tile check-design-top: check-design-%:
	signoff run signoff/rtr_$*.toml $(signoff_cores) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/rtr_$*.design

# Landing checks. The design checks of the two tops take longest, most of it in their mutant
# runs, which spread over the threads that the check is given. On 3 threads each (ci-7) the
# tiles' design checks took 346 and 540 s and the layout step 668 s, while the tops' ran past
# 29 minutes, so the tops take most of the 15 cores and the rest take one or two. The layout step
# takes both tiles through placement, runs their equivalence, floorplan and early sign-off
# checks, and the top's early run on the routed tile's views; the tiles' stages keep their own
# thread counts (4 and 8, flow/flow.mk), so that its results are those of a full build.
CI_LOGS = $(BUILD)/ci
CI_TOP_CORES = 5
CI_TOP_F256_CORES = 5
CI_TILE_CORES = 1
CI_TILE_F256_CORES = 2
CI_LAYOUT_CORES = 2

# The patched copies of the sources are made first, since the steps share them.
ci:
	$(MAKE) --no-print-directory eco2-sources f256-sources
	$(MAKE) --no-print-directory --keep-going -j5 ci-steps

# $(call ci_step,step,threads,targets)
define ci_step
@mkdir -p $(CI_LOGS); echo "ci: $(1) started on $(2) threads"; start=$$(date +%s); \
if $(MAKE) --no-print-directory -j1 NUM_CORES=$(2) SIGNOFF_CORES=$(2) $(3) > $(CI_LOGS)/$(1).log 2>&1; then \
  echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"; \
else \
  echo "ci: $(1) FAILED after $$(( $$(date +%s) - start )) s, the end of $(CI_LOGS)/$(1).log:"; \
  tail -n 40 $(CI_LOGS)/$(1).log | sed 's/^/  $(1): /'; exit 1; \
fi
endef

CI_STEPS = design-top design-top-f256 design-tile design-tile-f256 layout
.PHONY: $(CI_STEPS:%=ci-%)
ci-steps: $(CI_STEPS:%=ci-%)

# the top's design check runs on release 1.2's RTL and bench, the patched copies that ECO 2 ships
ci-design-top:
	$(call ci_step,design-top,$(CI_TOP_CORES),check-design-top-eco2)

ci-design-tile:
	$(call ci_step,design-tile,$(CI_TILE_CORES),check-design-tile)

ci-design-top-f256:
	$(call ci_step,design-top-f256,$(CI_TOP_F256_CORES),check-design-top-f256)

ci-design-tile-f256:
	$(call ci_step,design-tile-f256,$(CI_TILE_F256_CORES),check-design-tile-f256)

# the tiles through placement and their checks, in series; the top's early run reads the routed
# tile's timing views
CI_LAYOUT = place-tile equiv-tile check-floorplan early-tile views-tile early-top place-tile-f256 equiv-tile-f256 \
  check-floorplan-tile-f256

ci-layout:
	$(call ci_step,layout,$(CI_LAYOUT_CORES),$(CI_LAYOUT))

# every level from its sources to GDS, the top through ECO 1 and ECO 2, the sign-off command on the
# tile and ECO 2's top, then the project's own checks, which read the floorplans too; each own
# check runs even where another fails
signoff: signoff-top-eco2
	$(MAKE) floorplan-tile floorplan-top
	$(MAKE) -k own-checks

# RECORD=1 writes a changed layout's figures to runs/signoff.csv, which the record check compares,
# and RECORD=NAME those of level NAME alone; RELEASE=1 adds the release bars, under which nothing
# may be pending. The sign-off command refuses the two together (signoff-11): a release compares
# with a record written before it.
#   $(call signoff_flags,level)
signoff_flags = $(if $(filter 1 $(1),$(RECORD)),--record) $(if $(RELEASE),--release)

signoff-tile: final-tile views-tile
	signoff run signoff/rtr_tile.toml $(call signoff_flags,rtr_tile)

signoff-top: signoff-tile final-top
	signoff run signoff/rtr_top.toml $(call signoff_flags,rtr_top)

signoff-top-eco1: signoff-tile final-top-eco1
	signoff run signoff/rtr_top_eco1.toml $(call signoff_flags,rtr_top_eco1)

signoff-top-eco2: signoff-tile final-top-eco2
	signoff run signoff/rtr_top_eco2.toml $(call signoff_flags,rtr_top_eco2)

.PHONY: help
help:
	@echo "make ci              the landing checks"
	@echo "make sim             every bench run in the simulator"
	@echo "make model           the Murphi models"
	@echo "make place-tile      the tile through global placement"
	@echo "make place-top       the top through global placement"
	@echo "make final-top-eco1  the top's ECO 1 on the routed top, to GDS"
	@echo "make final-top-eco2  the top's ECO 2 (FUNC_ENABLE) on ECO 1's routed top, to GDS"
	@echo "make signoff         both levels to GDS, the top's ECOs, their sign-off and the own checks"
