FLOW_BUILD = build/flow
ORFS_RESULTS = orfs/results/asap7

# Threads of each level's stages. A stage repeats exactly only at the same count.
rtr_tile_CORES = 4
rtr_top_CORES = 8
rtr_tile_f256_CORES = 8
rtr_top_f256_CORES = 8

# A stage is redone when the content of an input changes, not its date. Each rule reads its
# inputs through stamps, files that hold an input's checksum and are rewritten only when it
# changes; a new stamp takes the date of its input. Steps of CI that run side by side may read
# the same stamp, so each make writes a file of its own and renames it over the stamp.
STAMPS = $(FLOW_BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D); md5sum < $< > $@.$$$$; \
	if [ ! -f $@ ]; then touch -r $< $@.$$$$; mv $@.$$$$ $@; elif cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: FORCE
FORCE:
.PRECIOUS: $(STAMPS)/%.md5

# A rule that fails leaves no target behind, so that a failed check is run again. The reports
# of a stage stand beside the files that mark its checks as passed, and stay for reading.
.DELETE_ON_ERROR:

RTL_PACKAGE = rtl/rtr_pkg.sv
RTL_SOURCES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
TILE_RTL_SOURCES = $(shell python3 -c 'import json; print(*json.load(open("designs/rtr_tile.json"))["files"])')
COMMON_SCRIPTS = flow/common/tracks.tcl flow/common/scan_swap.tcl flow/common/padding.tcl flow/common/power_groups.tcl

# the flow's checks of a placed level: $(call flow_checks,level,def,constraints folder,log)
define flow_checks
DEF=$(abspath $(2)) CONSTRAINTS_DIR=$(abspath $(3)) $(call orfs_script,$(1),flow/common/flow_checks.tcl,flow_checks) \
  > $(4).partial 2>&1 || { grep -E '^FAIL|Error' $(4).partial; exit 1; }
grep -E '^Flow checks' $(4).partial
mv $(4).partial $(4)
endef

# The routing rules of a routed level. The report is kept, and handed off, whatever its counts,
# and the rules pass only where every count is zero. The script stops with an error on a count
# above zero after it has written the report, so a missing report means that it did not run.
#   $(call rules_report,level,report[,work folder])
define rules_report
rm -f $(2).partial
STAGE=6_final RULES=$(abspath $(2)).partial $(call orfs_script,$(1),flow/common/route_rules.tcl,route_rules,$(3)) \
  || [ -s $(2).partial ]
mv $(2).partial $(2)
endef

TILE = $(FLOW_BUILD)/rtr_tile
TILE_RESULTS = $(TILE)/$(ORFS_RESULTS)/rtr_tile/base
TOP = $(FLOW_BUILD)/rtr_top
TOP_RESULTS = $(TOP)/$(ORFS_RESULTS)/rtr_top/base

.PHONY: synth-tile synth-top floorplan-tile place-tile abstract-tile floorplan-top place-top
.PHONY: scan-tile cts-tile route-tile final-tile views-tile picture-tile
.PHONY: equiv-tile early-tile early-top check-floorplan check-floorplan-tile check-floorplan-top
.PHONY: scan-top cts-top route-top final-top picture-top

# synthesis
synth-tile: $(TILE)/synth/rtr_tile.v
synth-top: $(TOP)/synth/rtr_top.v

$(TILE)/synth/rtr_tile.v : $(call stamp,$(TILE_RTL_SOURCES) constraints/rtr_tile.func.sdc tools/synth.tcl)
	$(call synthesize,rtr_tile,$(TILE)/synth,constraints/rtr_tile.func.sdc,,$(RTL_SOURCES))

$(TOP)/synth/rtr_top.v : $(call stamp,$(RTL_SOURCES) constraints/rtr_top.func.sdc tools/synth.tcl)
	$(call synthesize,rtr_top,$(TOP)/synth,constraints/rtr_top.func.sdc,rtr_tile,$(RTL_SOURCES))

# tile floorplan and placement
floorplan-tile: $(TILE)/floorplan.def
place-tile: $(TILE)/placed.def $(TILE)/flow_checks.log

$(TILE_RESULTS)/2_floorplan.odb : $(call stamp,$(TILE)/synth/rtr_tile.v constraints/rtr_tile.func.sdc \
    flow/rtr_tile/config.mk flow/rtr_tile/footprint.tcl flow/rtr_tile/pdn.tcl flow/rtr_tile/pdn_groups.tcl \
    flow/rtr_tile/fastroute.tcl $(COMMON_SCRIPTS))
	$(call orfs,rtr_tile,clean_floorplan floorplan)

$(TILE)/floorplan.def : $(call stamp,$(TILE_RESULTS)/2_floorplan.odb flow/common/export.tcl)
	STAGE=2_floorplan EXPORT=$(abspath $(TILE))/floorplan $(call orfs_script,rtr_tile,flow/common/export.tcl,export_floorplan)

$(TILE_RESULTS)/3_place.odb : $(call stamp,$(TILE_RESULTS)/2_floorplan.odb flow/common/padding.tcl \
    flow/common/scan_stitch.tcl flow/rtr_tile/config.mk)
	$(call orfs,rtr_tile,clean_place place)

$(TILE)/placed.def : $(call stamp,$(TILE_RESULTS)/3_place.odb flow/common/export.tcl)
	STAGE=3_place REPORT_TIMING=1 EXPORT=$(abspath $(TILE))/placed $(call orfs_script,rtr_tile,flow/common/export.tcl,export_place)

$(TILE)/flow_checks.log : $(call stamp,$(TILE)/placed.def flow/common/flow_checks.tcl \
    constraints/rtr_tile.func.sdc constraints/rtr_tile.shift.sdc)
	$(call flow_checks,rtr_tile,$(TILE)/placed.def,$(abspath constraints),$@)

# tile scan chains, traced on the placed tile
scan-tile: $(TILE)/scan_chains.txt

$(TILE)/scan_chains.txt : $(call stamp,$(TILE_RESULTS)/3_place.odb flow/common/scan_chains.tcl)
	STAGE=3_place CHAINS=$(abspath $@).partial $(call orfs_script,rtr_tile,flow/common/scan_chains.tcl,scan_chains_place)
	mv $@.partial $@

# tile clock tree and the repair after it
cts-tile: $(TILE)/cts.timing.rpt

$(TILE_RESULTS)/4_cts.odb : $(call stamp,$(TILE_RESULTS)/3_place.odb flow/common/cts_pre.tcl \
    flow/common/cts_post.tcl flow/common/padding.tcl flow/rtr_tile/config.mk)
	$(call orfs,rtr_tile,clean_cts cts)

$(TILE)/cts.timing.rpt : $(call stamp,$(TILE_RESULTS)/4_cts.odb flow/common/export.tcl)
	STAGE=4_cts REPORT_TIMING=1 EXPORT=$(abspath $(TILE))/cts $(call orfs_script,rtr_tile,flow/common/export.tcl,export_cts)

# Tile routing. Detailed routing starts only from a global route without overflow, which the
# router refuses to end with, and with setup and hold within these slacks (ps) on its wires.
TILE_GLOBAL_ROUTE_SETUP_FLOOR = -20
TILE_GLOBAL_ROUTE_HOLD_FLOOR = 0

route-tile: $(TILE_RESULTS)/5_route.odb

$(TILE_RESULTS)/5_1_grt.odb : $(call stamp,$(TILE_RESULTS)/4_cts.odb flow/common/padding.tcl \
    flow/rtr_tile/config.mk)
	$(call orfs,rtr_tile,clean_route grt)

$(TILE)/grt.floors : $(call stamp,$(TILE_RESULTS)/5_1_grt.odb flow/common/export.tcl)
	STAGE=5_1_grt REPORT_TIMING=1 PARASITICS=global_routing EXPORT=$(abspath $(TILE))/grt \
	  SETUP_FLOOR=$(TILE_GLOBAL_ROUTE_SETUP_FLOOR) HOLD_FLOOR=$(TILE_GLOBAL_ROUTE_HOLD_FLOOR) \
	  $(call orfs_script,rtr_tile,flow/common/export.tcl,export_grt)
	touch $@

$(TILE_RESULTS)/5_route.odb : $(call stamp,$(TILE_RESULTS)/5_1_grt.odb $(TILE)/grt.floors \
    flow/rtr_tile/config.mk)
	rm -f $(TILE_RESULTS)/5_2_route*.odb $(TILE_RESULTS)/5_route.odb
	$(call orfs,rtr_tile,route)

# the routed tile for sign-off: DEF, GDS, netlist, SPEF of each corner, its report and scan chains
final-tile: $(TILE)/final.def $(TILE)/final.gds $(TILE)/final.v $(TILE)/final.slow.spef $(TILE)/final.fast.spef \
    $(TILE)/final.timing.rpt $(TILE)/final.scan_chains.txt

$(TILE_RESULTS)/6_final.gds : $(call stamp,$(TILE_RESULTS)/5_route.odb flow/rtr_tile/config.mk)
	$(call orfs,rtr_tile,clean_finish finish)

# The platform has one set of extraction rules, so both corners take the same extraction.
$(TILE)/final.def $(TILE)/final.gds $(TILE)/final.v $(TILE)/final.slow.spef $(TILE)/final.fast.spef &: \
    $(call stamp,$(TILE_RESULTS)/6_final.gds)
	cp $(TILE_RESULTS)/6_final.def $(TILE)/final.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE)/final.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE)/final.v
	cp $(TILE_RESULTS)/6_final.spef $(TILE)/final.slow.spef
	cp $(TILE_RESULTS)/6_final.spef $(TILE)/final.fast.spef

$(TILE)/final.timing.rpt : $(call stamp,$(TILE)/final.slow.spef $(TILE)/final.fast.spef \
    flow/common/export.tcl)
	STAGE=6_final WRITE_LAYOUT=0 REPORT_TIMING=1 PARASITICS=$(abspath $(TILE))/final EXPORT=$(abspath $(TILE))/final \
	  $(call orfs_script,rtr_tile,flow/common/export.tcl,export_final)

$(TILE)/final.rules.report : $(call stamp,$(TILE_RESULTS)/6_final.gds flow/common/route_rules.tcl \
    flow/common/padding_rule.tcl)
	$(call rules_report,rtr_tile,$@)

$(TILE)/final.rules : $(call stamp,$(TILE)/final.rules.report)
	if grep '^FAIL' $(TILE)/final.rules.report; then exit 1; fi
	cp $(TILE)/final.rules.report $@

$(TILE)/final.scan_chains.txt : $(call stamp,$(TILE_RESULTS)/6_final.gds flow/common/scan_chains.tcl)
	STAGE=6_final CHAINS=$(abspath $@).partial $(call orfs_script,rtr_tile,flow/common/scan_chains.tcl,scan_chains_final)
	mv $@.partial $@

# the routed tile's views for the top: abstract, Liberty of each corner, pin order
views-tile: $(TILE)/abstract/rtr_tile.lef $(TILE)/abstract/rtr_tile.slow.lib $(TILE)/abstract/rtr_tile.fast.lib \
    $(TILE)/abstract/rtr_tile.typical.lib $(TILE)/abstract/rtr_tile.pins

abstract-tile: views-tile

# The typical view reads the slow corner's extraction, because the platform has one rule set.
$(TILE)/abstract/rtr_tile.slow.lib $(TILE)/abstract/rtr_tile.fast.lib $(TILE)/abstract/rtr_tile.typical.lib \
    &: $(call stamp,$(TILE)/final.slow.spef $(TILE)/final.fast.spef flow/common/timing_model.tcl \
    constraints/rtr_tile.func.sdc)
	mkdir -p $(TILE)/abstract
	for corner in slow fast typical; do \
	  spef=$$corner; [ $$corner = typical ] && spef=slow; \
	  VIEW_CORNER=$$corner STAGE=6_final SPEF=$(abspath $(TILE))/final.$$spef.spef VIEWS=$(abspath $(TILE))/abstract \
	    $(call orfs_script,rtr_tile,flow/common/timing_model.tcl,timing_model_$$corner) || exit 1; \
	done

$(TILE)/abstract/rtr_tile.lef $(TILE)/abstract/rtr_tile.pins &: $(call stamp,$(TILE)/final.def \
    flow/common/abstract.tcl)
	mkdir -p $(TILE)/abstract
	ABSTRACT_OPEN_LAYER=M6 STAGE=6_final VIEWS=$(abspath $(TILE))/abstract \
	  $(call orfs_script,rtr_tile,flow/common/abstract.tcl,abstract)

# a picture of the routed tile, drawn by OpenROAD from the DEF
OPENROAD ?= openroad
picture-tile: doc/tile_layout.png

doc/tile_layout.png : $(call stamp,$(TILE)/final.def flow/common/picture.tcl)
	DEF=$(abspath $(TILE)/final.def) PICTURE=$(abspath $@) PICTURE_WIDTH=480 PICTURE_HIDDEN_LAYERS="M8 M9 V7 V8" QT_QPA_PLATFORM=offscreen \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rtr_tile/config.mk) \
	  WORK_HOME=$(abspath $(TILE))/orfs OPENROAD_EXE=$(shell command -v $(OPENROAD)) NUM_CORES=$(NUM_CORES) \
	  RUN_SCRIPT=$(abspath flow/common/picture.tcl) RUN_LOG_NAME_STEM=picture run

# top floorplan and placement on the tile's abstract
floorplan-top: $(TOP)/floorplan.def
place-top: $(TOP)/placed.def $(TOP)/flow_checks.log

$(TOP_RESULTS)/2_floorplan.odb : $(call stamp,$(TOP)/synth/rtr_top.v constraints/rtr_top.func.sdc \
    flow/rtr_top/config.mk flow/rtr_top/footprint.tcl flow/rtr_top/pdn.tcl flow/rtr_top/pdn_groups.tcl \
    flow/rtr_top/fastroute.tcl $(ROUTER_SETTINGS) \
    $(COMMON_SCRIPTS) $(TILE)/abstract/rtr_tile.lef $(TILE)/abstract/rtr_tile.slow.lib \
    $(TILE)/abstract/rtr_tile.fast.lib)
	$(call orfs,rtr_top,clean_floorplan floorplan)

$(TOP)/floorplan.def : $(call stamp,$(TOP_RESULTS)/2_floorplan.odb flow/common/export.tcl)
	STAGE=2_floorplan EXPORT=$(abspath $(TOP))/floorplan $(call orfs_script,rtr_top,flow/common/export.tcl,export_floorplan)

$(TOP_RESULTS)/3_place.odb : $(call stamp,$(TOP_RESULTS)/2_floorplan.odb flow/common/padding.tcl \
    flow/common/scan_stitch.tcl flow/rtr_top/global_place_post.tcl flow/rtr_top/port_buffers.tcl \
    flow/rtr_top/config.mk)
	$(call orfs,rtr_top,clean_place place)

$(TOP)/placed.def : $(call stamp,$(TOP_RESULTS)/3_place.odb flow/common/export.tcl)
	STAGE=3_place REPORT_TIMING=1 EXPORT=$(abspath $(TOP))/placed $(call orfs_script,rtr_top,flow/common/export.tcl,export_place)

$(TOP)/flow_checks.log : $(call stamp,$(TOP)/placed.def flow/common/flow_checks.tcl \
    constraints/rtr_top.func.sdc constraints/rtr_top.shift.sdc)
	$(call flow_checks,rtr_top,$(TOP)/placed.def,$(abspath constraints),$@)

# the placed tile against its RTL
equiv-tile: $(TILE)/equivalence/passed

$(TILE)/equivalence/passed : $(call stamp,$(TILE)/placed.def $(TILE_RTL_SOURCES))
	$(call equivalence,rtr_tile,$(TILE)/equivalence,$(TILE)/placed.equivalence.v,core_clk,$(RTL_SOURCES),$(TILE)/synth/stages)
	touch $@

# Sign-off's early checks: the placed tile, and the top's netlist, which CI does not place. The
# top's run reads the routed tile's timing views.
early-tile: $(TILE)/placed.def
	signoff run signoff/rtr_tile.toml $(signoff_cores) --early $(TILE)/placed.def

early-top: $(TOP)/synth/rtr_top.v views-tile
	signoff run signoff/rtr_top.toml $(signoff_cores) --early $(TOP)/synth/rtr_top.v

# floorplan and scan targets, and the fault cases of the project's own checks
check-floorplan: check-floorplan-tile
	for fault in tests/cases/flow/*.sh; do $$fault || exit 1; done

check-floorplan-tile: $(TILE)/placed.def scripts/check_floorplan.tcl flow/common/padding_rule.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) floorplan-rules LEVEL=rtr_tile CHECK_DEF=$(TILE)/placed.def

check-floorplan-top: $(TOP)/placed.def scripts/check_floorplan.tcl flow/common/padding_rule.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) floorplan-rules LEVEL=rtr_top CHECK_DEF=$(TOP)/placed.def

# either check on other inputs, as the fault cases give them
.PHONY: floorplan-rules flow-rules
floorplan-rules:
	DEF=$(abspath $(CHECK_DEF)) $(call orfs_script,$(LEVEL),scripts/check_floorplan.tcl,check_floorplan) \
	  > $(CHECK_DEF).rules 2>&1 || { grep -E '^(PASS|FAIL)|Error' $(CHECK_DEF).rules; exit 1; }
	grep -E '^(PASS|FAIL)' $(CHECK_DEF).rules

flow-rules:
	$(call flow_checks,$(LEVEL),$(CHECK_DEF),$(CHECK_CONSTRAINTS),$(CHECK_DEF).flow_checks)

# top scan chains, traced on the placed top and through the tiles' own chains
scan-top: $(TOP)/scan_chains.txt

$(TOP)/scan_chains.txt : $(call stamp,$(TOP_RESULTS)/3_place.odb flow/common/scan_chains.tcl \
    $(TILE)/final.scan_chains.txt)
	STAGE=3_place CHAINS=$(abspath $@).partial BLOCK_CHAINS=$(abspath $(TILE))/final.scan_chains.txt \
	  $(call orfs_script,rtr_top,flow/common/scan_chains.tcl,scan_chains_place)
	mv $@.partial $@

# top clock tree, ctl_clk balanced to core_clk, and the repair after it
cts-top: $(TOP)/cts.timing.rpt

$(TOP_RESULTS)/4_cts.odb : $(call stamp,$(TOP_RESULTS)/3_place.odb flow/rtr_top/cts_pre.tcl \
    flow/rtr_top/cts_post.tcl flow/common/padding.tcl flow/rtr_top/config.mk)
	$(call orfs,rtr_top,clean_cts cts)

$(TOP)/cts.timing.rpt : $(call stamp,$(TOP_RESULTS)/4_cts.odb flow/common/export.tcl)
	STAGE=4_cts REPORT_TIMING=1 EXPORT=$(abspath $(TOP))/cts $(call orfs_script,rtr_top,flow/common/export.tcl,export_cts)

# Top routing, held to floors of its own before detailed routing. The register file's AXI paths
# on ctl_clk miss by 133 to 228 ps on global routes and by 24 to 65 ps on extracted wires, which
# the ECO after detailed routing closes (runs route-5-top and route-6-top). The setup floor lets
# that miss through to detailed routing and no more. On global routes one ctl_clk branch, from a
# leaf buffer of the tree to a buffer of the next level, takes 97 to 153 ps at the fast corner,
# which missed hold at the register file's AXI inputs by up to 13.4 ps (route-12-top); extracted,
# ctl_clk's flops lie within 11 ps of each other (route-11-top), and the ECO repairs hold to
# 15 ps. The hold floor lets such a miss through.
TOP_GLOBAL_ROUTE_SETUP_FLOOR = -250
TOP_GLOBAL_ROUTE_HOLD_FLOOR = -30

route-top: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_1_grt.odb : $(call stamp,$(TOP_RESULTS)/4_cts.odb flow/common/padding.tcl \
    flow/rtr_top/fastroute.tcl flow/rtr_top/config.mk)
	$(call orfs,rtr_top,clean_route grt)

$(TOP)/grt.floors : $(call stamp,$(TOP_RESULTS)/5_1_grt.odb flow/common/export.tcl)
	STAGE=5_1_grt REPORT_TIMING=1 PARASITICS=global_routing EXPORT=$(abspath $(TOP))/grt \
	  SETUP_FLOOR=$(TOP_GLOBAL_ROUTE_SETUP_FLOOR) HOLD_FLOOR=$(TOP_GLOBAL_ROUTE_HOLD_FLOOR) \
	  $(call orfs_script,rtr_top,flow/common/export.tcl,export_grt)
	touch $@

# The ECO after detailed routing aims at these slacks (ps); the flow drops the other stages'
# margins at that step.
$(TOP_RESULTS)/5_route.odb : export ECO_SETUP_MARGIN = 10
$(TOP_RESULTS)/5_route.odb : export ECO_HOLD_MARGIN = 15
$(TOP_RESULTS)/5_route.odb : $(call stamp,$(TOP_RESULTS)/5_1_grt.odb $(TOP)/grt.floors \
    flow/common/eco.tcl flow/common/padding.tcl flow/rtr_top/config.mk)
	rm -f $(TOP_RESULTS)/5_2_route*.odb $(TOP_RESULTS)/5_route.odb
	$(call orfs,rtr_top,route)

# the routed top for sign-off, its GDS merged with the tile's
final-top: $(TOP)/final.def $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.slow.spef $(TOP)/final.fast.spef \
    $(TOP)/final.timing.rpt $(TOP)/final.scan_chains.txt

$(TOP_RESULTS)/6_final.gds : $(call stamp,$(TOP_RESULTS)/5_route.odb $(TILE)/final.gds \
    flow/rtr_top/final_rc.tcl flow/rtr_top/config.mk)
	$(call orfs,rtr_top,clean_finish finish)

$(TOP)/final.def $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.slow.spef $(TOP)/final.fast.spef &: \
    $(call stamp,$(TOP_RESULTS)/6_final.gds)
	cp $(TOP_RESULTS)/6_final.def $(TOP)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP)/final.slow.spef
	cp $(TOP_RESULTS)/6_final.spef $(TOP)/final.fast.spef

$(TOP)/final.timing.rpt : $(call stamp,$(TOP)/final.slow.spef $(TOP)/final.fast.spef flow/common/export.tcl)
	STAGE=6_final WRITE_LAYOUT=0 REPORT_TIMING=1 PARASITICS=$(abspath $(TOP))/final EXPORT=$(abspath $(TOP))/final \
	  $(call orfs_script,rtr_top,flow/common/export.tcl,export_final)

$(TOP)/final.rules.report : $(call stamp,$(TOP_RESULTS)/6_final.gds flow/common/route_rules.tcl \
    flow/common/padding_rule.tcl)
	$(call rules_report,rtr_top,$@)

$(TOP)/final.rules : $(call stamp,$(TOP)/final.rules.report)
	if grep '^FAIL' $(TOP)/final.rules.report; then exit 1; fi
	cp $(TOP)/final.rules.report $@

$(TOP)/final.scan_chains.txt : $(call stamp,$(TOP_RESULTS)/6_final.gds flow/common/scan_chains.tcl \
    $(TILE)/final.scan_chains.txt)
	STAGE=6_final CHAINS=$(abspath $@).partial BLOCK_CHAINS=$(abspath $(TILE))/final.scan_chains.txt \
	  $(call orfs_script,rtr_top,flow/common/scan_chains.tcl,scan_chains_final)
	mv $@.partial $@

# a picture of the routed top after ECO 2 (eco/eco2/eco2.mk), drawn by OpenROAD from the DEF
picture-top: doc/top_layout.png

TOP_PICTURE_DEF = $(FLOW_BUILD)/rtr_top_eco2/final.def

doc/top_layout.png : $(call stamp,$(TOP_PICTURE_DEF) flow/common/picture.tcl)
	DEF=$(abspath $(TOP_PICTURE_DEF)) PICTURE=$(abspath $@) PICTURE_WIDTH=640 PICTURE_HIDDEN_LAYERS="M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8" QT_QPA_PLATFORM=offscreen \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rtr_top/config.mk) \
	  WORK_HOME=$(abspath $(TOP))/orfs OPENROAD_EXE=$(shell command -v $(OPENROAD)) NUM_CORES=$(NUM_CORES) \
	  RUN_SCRIPT=$(abspath flow/common/picture.tcl) RUN_LOG_NAME_STEM=picture run

# Supply feed points of both levels' IR checks, from the top's floorplan, whose power grid is
# complete: bumps on the top's M9 straps, and the top's via stacks on the M6 pins of one tile.
# The fragments are committed.
.PHONY: power-sources
power-sources: $(TOP)/floorplan.def $(TILE)/abstract/rtr_tile.lef scripts/power_sources.py
	python3 scripts/power_sources.py $(TOP)/floorplan.def $(TILE)/abstract/rtr_tile.lef u_tile0 \
	  signoff/rtr_top.power.toml signoff/rtr_tile.power.toml

# the routed top's views for the SoC: abstract with the reserved M7 tracks open, Liberty of each
# corner, each written in a session of its own, and pin order
.PHONY: views-top handoff handoff-read
views-top: $(TOP)/abstract/rtr_top.lef $(TOP)/abstract/rtr_top.slow.lib $(TOP)/abstract/rtr_top.fast.lib \
    $(TOP)/abstract/rtr_top.typical.lib $(TOP)/abstract/rtr_top.pins

# The top's typical libraries are given on the flow's command line, since a change to its
# configuration would redo every stage of the top: the platform's typical cells and the tile's
# typical view. The typical view reads the slow corner's extraction, because the platform has one
# rule set.
TOP_TYPICAL_LIBS = 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(abspath $(TILE))/abstract/rtr_tile.typical.lib'

$(TOP)/abstract/rtr_top.slow.lib $(TOP)/abstract/rtr_top.fast.lib $(TOP)/abstract/rtr_top.typical.lib &: \
    $(call stamp,$(TOP)/final.slow.spef $(TOP)/final.fast.spef flow/common/timing_model.tcl constraints/rtr_top.func.sdc \
    $(TILE)/abstract/rtr_tile.typical.lib)
	mkdir -p $(TOP)/abstract
	for corner in slow fast typical; do \
	  spef=$$corner; [ $$corner = typical ] && spef=slow; \
	  VIEW_CORNER=$$corner STAGE=6_final SPEF=$(abspath $(TOP))/final.$$spef.spef VIEWS=$(abspath $(TOP))/abstract \
	    $(call orfs_script,rtr_top,flow/common/timing_model.tcl,timing_model_$$corner) $(TOP_TYPICAL_LIBS) || exit 1; \
	done

$(TOP)/abstract/rtr_top.lef $(TOP)/abstract/rtr_top.pins &: $(call stamp,$(TOP)/final.def flow/common/abstract.tcl)
	mkdir -p $(TOP)/abstract
	ABSTRACT_OPEN_LAYER=M7 STAGE=6_final VIEWS=$(abspath $(TOP))/abstract \
	  $(call orfs_script,rtr_top,flow/common/abstract.tcl,abstract)

# Hand-off constraints of a level, one file for each mode and corner, written from the routed
# database with the project's constraints and checked in fresh sessions on the routed netlist.
#   $(call handoff_constraints,level,folder[,flow arguments[,work folder]])
#   $(call handoff_constraints_check,level,folder,check[,flow arguments[,work folder]])
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast typical
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(2)/abstract/$(1).$(mode).$(corner).sdc))

define handoff_constraints
mkdir -p $(2)/abstract
for mode in $(HANDOFF_MODES); do \
  MODE=$$mode STAGE=6_final SPEF=$(abspath $(2))/final.slow.spef VIEWS=$(abspath $(2))/abstract \
    $(call orfs_script,$(1),flow/common/handoff_constraints.tcl,handoff_constraints_$$mode,$(4)) || exit 1; \
  MODE=$$mode STAGE=6_final SPEF=$(abspath $(2))/final.slow.spef VIEWS=$(abspath $(2))/abstract \
    $(call orfs_script,$(1),flow/common/handoff_constraints.tcl,handoff_constraints_$${mode}_typical,$(4)) \
    CORNERS=typical $(3) || exit 1; \
done
endef

define handoff_constraints_check
rm -f $(3).partial
for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
  MODE=$$mode NETLIST=$(abspath $(2))/final.v SPEF=$(abspath $(2))/final.slow.spef VIEWS=$(abspath $(2))/abstract \
    $(call orfs_script,$(1),flow/common/handoff_constraints_check.tcl,handoff_constraints_check_$${mode}_$$corner,$(5)) \
    CORNERS=$$corner $(4) > $(3).log 2>&1 || { grep -E '^(FAIL|  )|Error' $(3).log; exit 1; }; \
  grep -E '^(PASS|$(1) )' $(3).log >> $(3).partial; \
done; done
mv $(3).partial $(3)
endef

$(call handoff_sdc,rtr_tile,$(TILE)) &: $(call stamp,$(TILE_RESULTS)/6_final.gds $(TILE)/final.slow.spef \
    flow/common/handoff_constraints.tcl flow/common/timing_summary.tcl \
    constraints/rtr_tile.func.sdc constraints/rtr_tile.shift.sdc)
	$(call handoff_constraints,rtr_tile,$(TILE))

$(TILE)/abstract/rtr_tile.constraints_check : $(call stamp,$(call handoff_sdc,rtr_tile,$(TILE)) $(TILE)/final.v \
    flow/common/handoff_constraints_check.tcl flow/common/timing_summary.tcl)
	$(call handoff_constraints_check,rtr_tile,$(TILE),$@)

$(call handoff_sdc,rtr_top,$(TOP)) &: $(call stamp,$(TOP_RESULTS)/6_final.gds $(TOP)/final.slow.spef \
    flow/common/handoff_constraints.tcl flow/common/timing_summary.tcl \
    constraints/rtr_top.func.sdc constraints/rtr_top.shift.sdc $(TILE)/abstract/rtr_tile.typical.lib)
	$(call handoff_constraints,rtr_top,$(TOP),$(TOP_TYPICAL_LIBS))

$(TOP)/abstract/rtr_top.constraints_check : $(call stamp,$(call handoff_sdc,rtr_top,$(TOP)) $(TOP)/final.v \
    flow/common/handoff_constraints_check.tcl flow/common/timing_summary.tcl)
	$(call handoff_constraints_check,rtr_top,$(TOP),$@,$(TOP_TYPICAL_LIBS))

# The hand-off of each level, with a manifest that names the commit and the run of the routed
# database, which the build does not record: make handoff HANDOFF_RUN=NAME, or rtr_tile_RUN and
# rtr_top_RUN where the levels come from different runs.
#   $(call handoff,level,folder)
HANDOFF = $(BUILD)/handoff
handoff_files = $(2)/final.gds $(2)/final.v $(2)/final.slow.spef $(2)/final.rules.report $(2)/final.scan_chains.txt \
  $(2)/abstract/$(1).lef \
  $(2)/abstract/$(1).pins $(foreach corner,$(HANDOFF_CORNERS),$(2)/abstract/$(1).$(corner).lib) \
  $(call handoff_sdc,$(1),$(2))

define handoff
@run='$(or $($(1)_RUN),$(HANDOFF_RUN))'; [ -n "$$run" ] || { echo "name the run of the routed $(1): HANDOFF_RUN=NAME"; exit 1; }
rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v
cp $(2)/final.slow.spef $(HANDOFF)/$(1)/$(1).spef
cp $(2)/final.rules.report $(HANDOFF)/$(1)/$(1).rules
cp $(2)/final.scan_chains.txt $(HANDOFF)/$(1)/$(1).scan_chains
cp $(2)/abstract/$(1).constraints_check $(HANDOFF)/$(1)/$(1).constraints_check
cp $(filter %.lef %.pins %.lib %.sdc,$(call handoff_files,$(1),$(2))) $(HANDOFF)/$(1)/
{ \
  echo "$(1) hand-off"; \
  echo "commit: $$(git describe --always --dirty) ($$(git rev-parse HEAD))"; \
  echo "run: $(or $($(1)_RUN),$(HANDOFF_RUN))"; \
  echo ""; \
  echo "$(1).spef is the one extraction of the routed $(1). The platform's extraction rules have a"; \
  echo "single RC corner, so the slow, typical and fast analyses all read this file."; \
  echo "The SRAM macros of the tile have typical views only, which every corner reads, so timing"; \
  echo "through them is an estimate."; \
  echo "The constraints come one file to a mode and corner. Their port delays include the clock"; \
  echo "arrival at a register near the mean insertion delay of that corner. Output paths can time"; \
  echo "worse than with the project's own constraints, by the clock reconvergence credit that a port"; \
  echo "delay given as a number cannot take. $(1).constraints_check lists the worst slacks of both."; \
  echo ""; \
  echo "routing rules (count of violations):"; \
  awk '/^(PASS|FAIL)/ {print "  " $$1, $$2, $$3}' $(2)/final.rules.report; \
  echo ""; \
  cd $(HANDOFF)/$(1) && md5sum $(1).*; \
} > $(HANDOFF)/$(1)/manifest.txt
cat $(HANDOFF)/$(1)/manifest.txt
endef

$(HANDOFF)/rtr_tile/manifest.txt : $(call stamp,$(call handoff_files,rtr_tile,$(TILE)) \
    $(TILE)/abstract/rtr_tile.constraints_check)
	$(call handoff,rtr_tile,$(TILE))

# The top's hand-off comes from ECO 2 (eco/eco2/eco2.mk).

handoff: $(HANDOFF)/rtr_tile/manifest.txt $(HANDOFF)/rtr_top/manifest.txt

# The top's hand-off read into the static timer as an integrator would, in the functional mode
# at each corner, with a log of each read.
HANDOFF_READ = $(HANDOFF)/read

handoff-read: $(HANDOFF)/rtr_top/manifest.txt scripts/handoff_read.tcl
	mkdir -p $(HANDOFF_READ)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF=$(abspath $(HANDOFF))/rtr_top VIEW_CORNER=$$corner MODE=func READ_DIR=$(abspath $(HANDOFF_READ)) \
	    $(call orfs_script,rtr_top,scripts/handoff_read.tcl,handoff_read_$$corner,$(abspath $(HANDOFF_READ))/flow) \
	    > $(HANDOFF_READ)/rtr_top.$$corner.log 2>&1 || { tail -20 $(HANDOFF_READ)/rtr_top.$$corner.log; exit 1; }; \
	  slacks=$$(grep -E '^worst slack (max|min) ' $(HANDOFF_READ)/rtr_top.$$corner.log); \
	  [ $$(echo "$$slacks" | grep -c .) -eq 2 ] || { echo "$$corner: no worst slacks in the read's log"; exit 1; }; \
	  echo "$$corner: $$(echo "$$slacks" | tr '\n' ' ')"; \
	done
