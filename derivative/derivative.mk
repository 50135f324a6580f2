# The derivative at 2,048 functions (FUNCS_PER_TILE = 256), levels rtr_tile_f256 and rtr_top_f256.
# Its RTL, model and benches are copies of rtl/ and tb/ with release 1.2's patches (eco/eco2/) and
# then the derivative's own (derivative/) applied, so that no unit has a second committed copy and
# make still rebuilds releases 1.0 to 1.2 from rtl/ as they were.
F256 = $(FLOW_BUILD)/f256
F256_SOURCE = $(F256)/src
F256_PATCHES = eco/eco2/rtl.patch eco/eco2/tb.patch derivative/rtl.patch $(wildcard derivative/tb.patch)
F256_RTL_SOURCES = $(patsubst %,$(F256_SOURCE)/%,$(RTL_SOURCES))
F256_TILE_RTL_SOURCES = $(patsubst %,$(F256_SOURCE)/%,$(TILE_RTL_SOURCES))

.PHONY: f256-sources synth-tile-f256 synth-top-f256

f256-sources: $(F256_SOURCE)/patched

# The checksums of the patched RTL tell synthesis when to run again.
$(F256_SOURCE)/patched $(F256_SOURCE)/rtl.md5 $(F256_SOURCE)/tile_rtl.md5 &: \
    $(call stamp,$(RTL_SOURCES) $(wildcard tb/*.sv tb/*.svh) $(F256_PATCHES))
	rm -rf $(F256_SOURCE) && mkdir -p $(F256_SOURCE)
	cp -r rtl tb $(F256_SOURCE)/
	for patch in $(F256_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(F256_SOURCE) < $$patch || exit 1; \
	done
	cd $(F256_SOURCE) && md5sum rtl/*.sv > rtl.md5 && md5sum $(TILE_RTL_SOURCES) > tile_rtl.md5
	touch $(F256_SOURCE)/patched

# synthesis of both levels by the product's script and constraints, which name ports only
F256_TILE = $(FLOW_BUILD)/rtr_tile_f256
F256_TOP = $(FLOW_BUILD)/rtr_top_f256

synth-tile-f256: $(F256_TILE)/synth/rtr_tile_f256.v
synth-top-f256: $(F256_TOP)/synth/rtr_top_f256.v

$(F256_TILE)/synth/rtr_tile_f256.v : NUM_CORES = $(rtr_tile_f256_CORES)
$(F256_TILE)/synth/rtr_tile_f256.v : $(call stamp,$(F256_SOURCE)/tile_rtl.md5 constraints/rtr_tile.func.sdc tools/synth.tcl)
	$(call synthesize,rtr_tile_f256,$(F256_TILE)/synth,constraints/rtr_tile.func.sdc,,$(F256_RTL_SOURCES))

$(F256_TOP)/synth/rtr_top_f256.v : NUM_CORES = $(rtr_top_f256_CORES)
$(F256_TOP)/synth/rtr_top_f256.v : $(call stamp,$(F256_SOURCE)/rtl.md5 constraints/rtr_top.func.sdc tools/synth.tcl)
	$(call synthesize,rtr_top_f256,$(F256_TOP)/synth,constraints/rtr_top.func.sdc,rtr_tile_f256,$(F256_RTL_SOURCES))

# The derivative's levels read the product's constraints, which name ports only.
rtr_tile_f256_SDC = constraints/rtr_tile.func.sdc
rtr_top_f256_SDC = constraints/rtr_top.func.sdc

F256_TILE_RESULTS = $(F256_TILE)/$(ORFS_RESULTS)/rtr_tile_f256/base
F256_TOP_RESULTS = $(F256_TOP)/$(ORFS_RESULTS)/rtr_top_f256/base
# the routed levels after the clock-layer stage
F256_TILE_FINAL_WORK = $(F256_TILE)/layers/orfs
F256_TILE_FINAL_RESULTS = $(F256_TILE)/layers/$(ORFS_RESULTS)/rtr_tile_f256/base
F256_TOP_FINAL_WORK = $(F256_TOP)/layers/orfs
F256_TOP_FINAL_RESULTS = $(F256_TOP)/layers/$(ORFS_RESULTS)/rtr_top_f256/base
F256_TILE_CONFIG = flow/rtr_tile_f256/config.mk flow/rtr_tile/config.mk
F256_SPARE_SCRIPTS = flow/common/spare_cells.tcl flow/common/spare_group.tcl

.PHONY: floorplan-tile-f256 place-tile-f256 scan-tile-f256 cts-tile-f256 route-tile-f256 final-tile-f256
.PHONY: views-tile-f256 picture-tile-f256 equiv-tile-f256

# tile floorplan and placement
floorplan-tile-f256: $(F256_TILE)/floorplan.def
place-tile-f256: $(F256_TILE)/placed.def $(F256_TILE)/flow_checks.log

$(F256_TILE_RESULTS)/2_floorplan.odb : $(call stamp,$(F256_TILE)/synth/rtr_tile_f256.v constraints/rtr_tile.func.sdc \
    $(F256_TILE_CONFIG) flow/rtr_tile/footprint.tcl flow/rtr_tile/pdn.tcl flow/rtr_tile/pdn_groups.tcl \
    flow/rtr_tile/fastroute.tcl $(COMMON_SCRIPTS) $(F256_SPARE_SCRIPTS))
	$(call orfs,rtr_tile_f256,clean_floorplan floorplan)

$(F256_TILE)/floorplan.def : $(call stamp,$(F256_TILE_RESULTS)/2_floorplan.odb flow/common/export.tcl)
	STAGE=2_floorplan EXPORT=$(abspath $(F256_TILE))/floorplan $(call orfs_script,rtr_tile_f256,flow/common/export.tcl,export_floorplan)

$(F256_TILE_RESULTS)/3_place.odb : $(call stamp,$(F256_TILE_RESULTS)/2_floorplan.odb flow/common/padding.tcl \
    flow/common/scan_stitch.tcl $(F256_TILE_CONFIG))
	$(call orfs,rtr_tile_f256,clean_place place)

$(F256_TILE)/placed.def : $(call stamp,$(F256_TILE_RESULTS)/3_place.odb flow/common/export.tcl)
	STAGE=3_place REPORT_TIMING=1 EXPORT=$(abspath $(F256_TILE))/placed $(call orfs_script,rtr_tile_f256,flow/common/export.tcl,export_place)

$(F256_TILE)/flow_checks.log : $(call stamp,$(F256_TILE)/placed.def flow/common/flow_checks.tcl \
    constraints/rtr_tile.func.sdc constraints/rtr_tile.shift.sdc)
	$(call flow_checks,rtr_tile_f256,$(F256_TILE)/placed.def,$(abspath constraints),$@)

# tile scan chains, traced on the placed tile
scan-tile-f256: $(F256_TILE)/scan_chains.txt

$(F256_TILE)/scan_chains.txt : $(call stamp,$(F256_TILE_RESULTS)/3_place.odb flow/common/scan_chains.tcl)
	STAGE=3_place CHAINS=$(abspath $@).partial $(call orfs_script,rtr_tile_f256,flow/common/scan_chains.tcl,scan_chains_place)
	mv $@.partial $@

# tile clock tree and the repair after it
cts-tile-f256: $(F256_TILE)/cts.timing.rpt

$(F256_TILE_RESULTS)/4_cts.odb : $(call stamp,$(F256_TILE_RESULTS)/3_place.odb flow/common/cts_pre.tcl \
    flow/common/cts_post.tcl flow/common/padding.tcl $(F256_TILE_CONFIG))
	$(call orfs,rtr_tile_f256,clean_cts cts)

$(F256_TILE)/cts.timing.rpt : $(call stamp,$(F256_TILE_RESULTS)/4_cts.odb flow/common/export.tcl)
	STAGE=4_cts REPORT_TIMING=1 EXPORT=$(abspath $(F256_TILE))/cts $(call orfs_script,rtr_tile_f256,flow/common/export.tcl,export_cts)

# Tile routing. Detailed routing starts only from a global route without overflow, which the
# router refuses to end with, and with setup and hold within these slacks (ps) on its wires.
F256_TILE_GLOBAL_ROUTE_SETUP_FLOOR = -20
F256_TILE_GLOBAL_ROUTE_HOLD_FLOOR = 0

route-tile-f256: $(F256_TILE_RESULTS)/5_route.odb

$(F256_TILE_RESULTS)/5_1_grt.odb : $(call stamp,$(F256_TILE_RESULTS)/4_cts.odb flow/common/padding.tcl \
    $(F256_TILE_CONFIG))
	$(call orfs,rtr_tile_f256,clean_route grt)

$(F256_TILE)/grt.floors : $(call stamp,$(F256_TILE_RESULTS)/5_1_grt.odb flow/common/export.tcl)
	STAGE=5_1_grt REPORT_TIMING=1 PARASITICS=global_routing EXPORT=$(abspath $(F256_TILE))/grt \
	  SETUP_FLOOR=$(F256_TILE_GLOBAL_ROUTE_SETUP_FLOOR) HOLD_FLOOR=$(F256_TILE_GLOBAL_ROUTE_HOLD_FLOOR) \
	  $(call orfs_script,rtr_tile_f256,flow/common/export.tcl,export_grt)
	touch $@

$(F256_TILE_RESULTS)/5_route.odb : $(call stamp,$(F256_TILE_RESULTS)/5_1_grt.odb $(F256_TILE)/grt.floors \
    $(F256_TILE_CONFIG))
	rm -f $(F256_TILE_RESULTS)/5_2_route*.odb $(F256_TILE_RESULTS)/5_route.odb
	$(call orfs,rtr_tile_f256,route)

# the routed tile for sign-off: DEF, GDS, netlist, SPEF of each corner, its report and scan chains
final-tile-f256: $(F256_TILE)/final.def $(F256_TILE)/final.gds $(F256_TILE)/final.v $(F256_TILE)/final.slow.spef $(F256_TILE)/final.fast.spef \
    $(F256_TILE)/final.timing.rpt $(F256_TILE)/final.scan_chains.txt

$(F256_TILE_RESULTS)/6_final.gds : $(call stamp,$(F256_TILE_RESULTS)/5_route.odb $(F256_TILE_CONFIG))
	$(call orfs,rtr_tile_f256,clean_finish finish)

# The platform has one set of extraction rules, so both corners take the same extraction.
$(F256_TILE)/final.def $(F256_TILE)/final.gds $(F256_TILE)/final.v $(F256_TILE)/final.slow.spef $(F256_TILE)/final.fast.spef &: \
    $(call stamp,$(F256_TILE_FINAL_RESULTS)/6_final.gds)
	cp $(F256_TILE_FINAL_RESULTS)/6_final.def $(F256_TILE)/final.def
	cp $(F256_TILE_FINAL_RESULTS)/6_final.gds $(F256_TILE)/final.gds
	cp $(F256_TILE_FINAL_RESULTS)/6_final.v $(F256_TILE)/final.v
	cp $(F256_TILE_FINAL_RESULTS)/6_final.spef $(F256_TILE)/final.slow.spef
	cp $(F256_TILE_FINAL_RESULTS)/6_final.spef $(F256_TILE)/final.fast.spef

$(F256_TILE)/final.timing.rpt : $(call stamp,$(F256_TILE)/final.slow.spef $(F256_TILE)/final.fast.spef \
    flow/common/export.tcl)
	STAGE=6_final WRITE_LAYOUT=0 REPORT_TIMING=1 PARASITICS=$(abspath $(F256_TILE))/final EXPORT=$(abspath $(F256_TILE))/final \
	  $(call orfs_script,rtr_tile_f256,flow/common/export.tcl,export_final,$(F256_TILE_FINAL_WORK))

$(F256_TILE)/final.rules.report : $(call stamp,$(F256_TILE_FINAL_RESULTS)/6_final.gds flow/common/route_rules.tcl \
    flow/common/padding_rule.tcl)
	$(call rules_report,rtr_tile_f256,$@,$(F256_TILE_FINAL_WORK))

$(F256_TILE)/final.rules : $(call stamp,$(F256_TILE)/final.rules.report)
	if grep '^FAIL' $(F256_TILE)/final.rules.report; then exit 1; fi
	cp $(F256_TILE)/final.rules.report $@

$(F256_TILE)/final.scan_chains.txt : $(call stamp,$(F256_TILE_FINAL_RESULTS)/6_final.gds flow/common/scan_chains.tcl)
	STAGE=6_final CHAINS=$(abspath $@).partial $(call orfs_script,rtr_tile_f256,flow/common/scan_chains.tcl,scan_chains_final,$(F256_TILE_FINAL_WORK))
	mv $@.partial $@

# the routed tile's views for the top: abstract, Liberty of each corner, pin order
views-tile-f256: $(F256_TILE)/abstract/rtr_tile_f256.lef $(F256_TILE)/abstract/rtr_tile_f256.slow.lib $(F256_TILE)/abstract/rtr_tile_f256.fast.lib \
    $(F256_TILE)/abstract/rtr_tile_f256.typical.lib $(F256_TILE)/abstract/rtr_tile_f256.pins

abstract-tile-f256: views-tile-f256

# The typical view reads the slow corner's extraction, because the platform has one rule set.
$(F256_TILE)/abstract/rtr_tile_f256.slow.lib $(F256_TILE)/abstract/rtr_tile_f256.fast.lib $(F256_TILE)/abstract/rtr_tile_f256.typical.lib \
    &: $(call stamp,$(F256_TILE)/final.slow.spef $(F256_TILE)/final.fast.spef flow/common/timing_model.tcl \
    constraints/rtr_tile.func.sdc)
	mkdir -p $(F256_TILE)/abstract
	for corner in slow fast typical; do \
	  spef=$$corner; [ $$corner = typical ] && spef=slow; \
	  VIEW_CORNER=$$corner STAGE=6_final SPEF=$(abspath $(F256_TILE))/final.$$spef.spef VIEWS=$(abspath $(F256_TILE))/abstract \
	    $(call orfs_script,rtr_tile_f256,flow/common/timing_model.tcl,timing_model_$$corner,$(F256_TILE_FINAL_WORK)) || exit 1; \
	done

$(F256_TILE)/abstract/rtr_tile_f256.lef $(F256_TILE)/abstract/rtr_tile_f256.pins &: $(call stamp,$(F256_TILE)/final.def \
    flow/common/abstract.tcl)
	mkdir -p $(F256_TILE)/abstract
	ABSTRACT_OPEN_LAYER=M6 STAGE=6_final VIEWS=$(abspath $(F256_TILE))/abstract \
	  $(call orfs_script,rtr_tile_f256,flow/common/abstract.tcl,abstract,$(F256_TILE_FINAL_WORK))

# a picture of the routed tile, drawn by OpenROAD from the DEF
picture-tile-f256: doc/tile_f256_layout.png

doc/tile_f256_layout.png : $(call stamp,$(F256_TILE)/final.def flow/common/picture.tcl)
	DEF=$(abspath $(F256_TILE)/final.def) PICTURE=$(abspath $@) PICTURE_WIDTH=480 PICTURE_HIDDEN_LAYERS="M8 M9 V7 V8" QT_QPA_PLATFORM=offscreen \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rtr_tile_f256/config.mk) \
	  WORK_HOME=$(abspath $(F256_TILE))/orfs OPENROAD_EXE=$(shell command -v $(OPENROAD)) NUM_CORES=$(NUM_CORES) \
	  RUN_SCRIPT=$(abspath flow/common/picture.tcl) RUN_LOG_NAME_STEM=picture run


# the derivative's own checks, by the product's scripts
.PHONY: check-utilization-tile-f256 check-utilization-top-f256

check-utilization-tile-f256: $(F256_TILE)/floorplan.def
	$(call check_script,rtr_tile_f256,scripts/utilization.tcl,utilization_rtr_tile_f256,DEF=$(abspath $(F256_TILE)/floorplan.def))

check-utilization-top-f256: $(F256_TOP)/floorplan.def
	$(call check_script,rtr_top_f256,scripts/utilization.tcl,utilization_rtr_top_f256,DEF=$(abspath $(F256_TOP)/floorplan.def))

# Clock nets above the leaf buffers that the detailed router left on M1 to M5 under a via stack
# or a supply via on their tracks are joined again on the clock layers by ECO 1's steps (eco/),
# on a copy of the routed database in a work folder of its own, before the final report and GDS.
# A level with no such net goes through unchanged.
#   $(call clock_layer_stage,level,folder,routed results,cores)
define clock_layer_stage
$(2)/layers/start.def : $$(call stamp,$(3)/6_1_fill.odb eco/def_from_db.tcl)
	mkdir -p $(2)/layers
	ECO_DB=$$(abspath $(3))/6_1_fill.odb ECO_DEF=$$(abspath $$@).partial \
	  $$(call orfs_script,$(1),eco/def_from_db.tcl,eco_start,$(2)/layers/orfs)
	mv $$@.partial $$@

$(2)/layers/patched.def : NUM_CORES = $(4)
$(2)/layers/patched.def : $$(call stamp,$(2)/layers/start.def $(3)/6_1_fill.sdc eco/dips.tcl eco/dip_sites.tcl \
    eco/trim_dips.py eco/clock_layers.tcl eco/splice_nets.py $$(ROUTER_ECO))
	rm -rf $(2)/layers/round $$@ && mkdir -p $(2)/layers/round
	cp $(2)/layers/start.def $(2)/layers/round/0.def
	for round in $$$$(seq 1 $$$$(( $$(ECO_REROUTE_ROUNDS) + 1 ))); do \
	  before=$$$$(( round - 1 )); \
	  ECO_START_DEF=$$(abspath $(2))/layers/round/$$$$before.def ECO_SITES=$$(abspath $(2))/layers/round/$$$$round.sites.tsv \
	    ECO_START_SDC=$$(abspath $(3))/6_1_fill.sdc ROUTER_ECO_TCL=$$(abspath $$(ROUTER_ECO)) \
	    $$(call orfs_script,$(1),eco/dip_sites.tcl,dip_sites_$$$$round,$(2)/layers/orfs) \
	    > $(2)/layers/dip_sites_$$$$round.log 2>&1 || { tail -20 $(2)/layers/dip_sites_$$$$round.log; exit 1; }; \
	  grep '^ECO:' $(2)/layers/dip_sites_$$$$round.log; \
	  if [ $$$$(wc -l < $(2)/layers/round/$$$$round.sites.tsv) -le 1 ]; then \
	    cp $(2)/layers/round/$$$$before.def $$@; break; \
	  fi; \
	  [ $$$$round -le $$(ECO_REROUTE_ROUNDS) ] || { echo "dips are left after $$(ECO_REROUTE_ROUNDS) rounds"; exit 1; }; \
	  python3 eco/trim_dips.py $(2)/layers/round/$$$$before.def $(2)/layers/round/$$$$round.sites.tsv \
	    $(2)/layers/round/$$$$round.trimmed.def || exit 1; \
	  ECO_TRIMMED_DEF=$$(abspath $(2))/layers/round/$$$$round.trimmed.def \
	    ECO_SITES=$$(abspath $(2))/layers/round/$$$$round.sites.tsv ECO_DRC=$$(abspath $(2))/layers/round/$$$$round.drc \
	    ECO_ROUTED_DEF=$$(abspath $(2))/layers/round/$$$$round.routed.def ECO_NETS=$$(abspath $(2))/layers/round/$$$$round.nets \
	    ECO_CLOSED_SITES="$$$$(ls $$(abspath $(2))/layers/round/*.sites.tsv)" ECO_ROUTE_ANEW=$$$$(( round > 1 )) \
	    ECO_SITE_MARGIN=$$$$(echo $$(ECO_SITE_MARGINS) | cut -d' ' -f$$$$round) \
	    ECO_START_SDC=$$(abspath $(3))/6_1_fill.sdc ROUTER_ECO_TCL=$$(abspath $$(ROUTER_ECO)) \
	    $$(call orfs_script,$(1),eco/clock_layers.tcl,clock_layers_$$$$round,$(2)/layers/orfs) \
	    > $(2)/layers/clock_layers_$$$$round.log 2>&1 || { tail -20 $(2)/layers/clock_layers_$$$$round.log; exit 1; }; \
	  grep '^ECO:' $(2)/layers/clock_layers_$$$$round.log; \
	  python3 eco/splice_nets.py $(2)/layers/round/$$$$before.def $(2)/layers/round/$$$$round.routed.def \
	    $(2)/layers/round/$$$$round.nets $(2)/layers/round/$$$$round.def || exit 1; \
	done
	test -s $$@

$(2)/layers/$(ORFS_RESULTS)/$(1)/base/6_1_fill.odb : NUM_CORES = $(4)
$(2)/layers/$(ORFS_RESULTS)/$(1)/base/6_1_fill.odb : $$(call stamp,$(2)/layers/patched.def eco/db_from_def.tcl \
    $$(ROUTER_ECO) $(3)/6_1_fill.sdc)
	mkdir -p $$(@D)
	cp $(3)/6_1_fill.sdc $$(@D)/6_1_fill.sdc
	ECO_DEF=$$(abspath $(2))/layers/patched.def ECO_DB=$$(abspath $$@).partial ECO_DRC=$$(abspath $(2))/layers/patched.drc \
	  ROUTER_ECO_TCL=$$(abspath $$(ROUTER_ECO)) \
	  $$(call orfs_script,$(1),eco/db_from_def.tcl,eco_database,$(2)/layers/orfs)
	mv $$@.partial $$@

$(2)/layers/$(ORFS_RESULTS)/$(1)/base/6_final.gds : $$(call stamp,$(2)/layers/$(ORFS_RESULTS)/$(1)/base/6_1_fill.odb)
	rm -f $$(@D)/6_final.*
	cp $(3)/6_final.sdc $$(@D)/6_final.sdc
	$$(MAKE) --no-print-directory -j1 -f $$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) WORK_HOME=$$(abspath $(2))/layers/orfs \
	  OPENROAD_EXE=$$(shell command -v $$(PNR)) NUM_CORES=$(4) do-6_report do-gds
endef


$(F256_TILE_RESULTS)/6_1_fill.odb $(F256_TILE_RESULTS)/6_1_fill.sdc $(F256_TILE_RESULTS)/6_final.sdc : $(F256_TILE_RESULTS)/6_final.gds
	test -s $@
$(F256_TOP_RESULTS)/6_1_fill.odb $(F256_TOP_RESULTS)/6_1_fill.sdc $(F256_TOP_RESULTS)/6_final.sdc : $(F256_TOP_RESULTS)/6_final.gds
	test -s $@

$(eval $(call clock_layer_stage,rtr_tile_f256,$(F256_TILE),$(F256_TILE_RESULTS),$(rtr_tile_f256_CORES)))
$(eval $(call clock_layer_stage,rtr_top_f256,$(F256_TOP),$(F256_TOP_RESULTS),$(rtr_top_f256_CORES)))

# the derivative's top on the routed tile's views
F256_TOP_CONFIG = flow/rtr_top_f256/config.mk flow/rtr_top/config.mk

.PHONY: floorplan-top-f256 place-top-f256 scan-top-f256 cts-top-f256 route-top-f256 final-top-f256

# top floorplan and placement on the tile's abstract
floorplan-top-f256: $(F256_TOP)/floorplan.def
place-top-f256: $(F256_TOP)/placed.def $(F256_TOP)/flow_checks.log

$(F256_TOP_RESULTS)/2_floorplan.odb : $(call stamp,$(F256_TOP)/synth/rtr_top_f256.v constraints/rtr_top.func.sdc \
    $(F256_TOP_CONFIG) flow/rtr_top/footprint.tcl flow/rtr_top/pdn.tcl flow/rtr_top/pdn_groups.tcl \
    flow/rtr_top/fastroute.tcl $(ROUTER_SETTINGS) \
    $(COMMON_SCRIPTS) $(F256_SPARE_SCRIPTS) flow/rtr_top_f256/post_floorplan.tcl eco/keepout_channel.tcl \
    $(F256_TILE)/abstract/rtr_tile_f256.lef $(F256_TILE)/abstract/rtr_tile_f256.slow.lib \
    $(F256_TILE)/abstract/rtr_tile_f256.fast.lib)
	$(call orfs,rtr_top_f256,clean_floorplan floorplan)

$(F256_TOP)/floorplan.def : $(call stamp,$(F256_TOP_RESULTS)/2_floorplan.odb flow/common/export.tcl)
	STAGE=2_floorplan EXPORT=$(abspath $(F256_TOP))/floorplan $(call orfs_script,rtr_top_f256,flow/common/export.tcl,export_floorplan)

$(F256_TOP_RESULTS)/3_place.odb : $(call stamp,$(F256_TOP_RESULTS)/2_floorplan.odb flow/common/padding.tcl \
    flow/common/scan_stitch.tcl flow/rtr_top/global_place_post.tcl flow/rtr_top/port_buffers.tcl \
    $(F256_TOP_CONFIG))
	$(call orfs,rtr_top_f256,clean_place place)

$(F256_TOP)/placed.def : $(call stamp,$(F256_TOP_RESULTS)/3_place.odb flow/common/export.tcl)
	STAGE=3_place REPORT_TIMING=1 EXPORT=$(abspath $(F256_TOP))/placed $(call orfs_script,rtr_top_f256,flow/common/export.tcl,export_place)

$(F256_TOP)/flow_checks.log : $(call stamp,$(F256_TOP)/placed.def flow/common/flow_checks.tcl \
    constraints/rtr_top.func.sdc constraints/rtr_top.shift.sdc)
	$(call flow_checks,rtr_top_f256,$(F256_TOP)/placed.def,$(abspath constraints),$@)

# top scan chains, traced on the placed top and through the tiles' own chains
scan-top-f256: $(F256_TOP)/scan_chains.txt

$(F256_TOP)/scan_chains.txt : $(call stamp,$(F256_TOP_RESULTS)/3_place.odb flow/common/scan_chains.tcl \
    $(F256_TILE)/final.scan_chains.txt)
	STAGE=3_place CHAINS=$(abspath $@).partial BLOCK_CHAINS=$(abspath $(F256_TILE))/final.scan_chains.txt \
	  $(call orfs_script,rtr_top_f256,flow/common/scan_chains.tcl,scan_chains_place)
	mv $@.partial $@

# top clock tree, ctl_clk balanced to core_clk, and the repair after it
cts-top-f256: $(F256_TOP)/cts.timing.rpt

$(F256_TOP_RESULTS)/4_cts.odb : $(call stamp,$(F256_TOP_RESULTS)/3_place.odb flow/rtr_top/cts_pre.tcl \
    flow/rtr_top/cts_post.tcl flow/common/padding.tcl $(F256_TOP_CONFIG))
	$(call orfs,rtr_top_f256,clean_cts cts)

$(F256_TOP)/cts.timing.rpt : $(call stamp,$(F256_TOP_RESULTS)/4_cts.odb flow/common/export.tcl)
	STAGE=4_cts REPORT_TIMING=1 EXPORT=$(abspath $(F256_TOP))/cts $(call orfs_script,rtr_top_f256,flow/common/export.tcl,export_cts)

# Top routing, held to floors of its own before detailed routing. The first pass lets the
# register file's AXI paths on ctl_clk through, which miss by about 300 ps at placement
# (place-1-top-f256) against the product's 133 to 228 ps on global routes.
F256_TOP_GLOBAL_ROUTE_SETUP_FLOOR = -400
F256_TOP_GLOBAL_ROUTE_HOLD_FLOOR = -30

route-top-f256: $(F256_TOP_RESULTS)/5_route.odb

$(F256_TOP_RESULTS)/5_1_grt.odb : $(call stamp,$(F256_TOP_RESULTS)/4_cts.odb flow/common/padding.tcl \
    flow/rtr_top/fastroute.tcl $(F256_TOP_CONFIG))
	$(call orfs,rtr_top_f256,clean_route grt)

$(F256_TOP)/grt.floors : $(call stamp,$(F256_TOP_RESULTS)/5_1_grt.odb flow/common/export.tcl)
	STAGE=5_1_grt REPORT_TIMING=1 PARASITICS=global_routing EXPORT=$(abspath $(F256_TOP))/grt \
	  SETUP_FLOOR=$(F256_TOP_GLOBAL_ROUTE_SETUP_FLOOR) HOLD_FLOOR=$(F256_TOP_GLOBAL_ROUTE_HOLD_FLOOR) \
	  $(call orfs_script,rtr_top_f256,flow/common/export.tcl,export_grt)
	touch $@

# The ECO after detailed routing aims at these slacks (ps); the flow drops the other stages'
# margins at that step.
$(F256_TOP_RESULTS)/5_route.odb : export ECO_SETUP_MARGIN = 10
$(F256_TOP_RESULTS)/5_route.odb : export ECO_HOLD_MARGIN = 15
$(F256_TOP_RESULTS)/5_route.odb : $(call stamp,$(F256_TOP_RESULTS)/5_1_grt.odb $(F256_TOP)/grt.floors \
    flow/common/eco.tcl flow/common/padding.tcl $(F256_TOP_CONFIG))
	rm -f $(F256_TOP_RESULTS)/5_2_route*.odb $(F256_TOP_RESULTS)/5_route.odb
	$(call orfs,rtr_top_f256,route)

# the routed top for sign-off, its GDS merged with the tile's
final-top-f256: $(F256_TOP)/final.def $(F256_TOP)/final.gds $(F256_TOP)/final.v $(F256_TOP)/final.slow.spef $(F256_TOP)/final.fast.spef \
    $(F256_TOP)/final.timing.rpt $(F256_TOP)/final.scan_chains.txt

$(F256_TOP_RESULTS)/6_final.gds : $(call stamp,$(F256_TOP_RESULTS)/5_route.odb $(F256_TILE)/final.gds \
    flow/rtr_top/final_rc.tcl $(F256_TOP_CONFIG))
	$(call orfs,rtr_top_f256,clean_finish finish)

$(F256_TOP)/final.def $(F256_TOP)/final.gds $(F256_TOP)/final.v $(F256_TOP)/final.slow.spef $(F256_TOP)/final.fast.spef &: \
    $(call stamp,$(F256_TOP_FINAL_RESULTS)/6_final.gds)
	cp $(F256_TOP_FINAL_RESULTS)/6_final.def $(F256_TOP)/final.def
	cp $(F256_TOP_FINAL_RESULTS)/6_final.gds $(F256_TOP)/final.gds
	cp $(F256_TOP_FINAL_RESULTS)/6_final.v $(F256_TOP)/final.v
	cp $(F256_TOP_FINAL_RESULTS)/6_final.spef $(F256_TOP)/final.slow.spef
	cp $(F256_TOP_FINAL_RESULTS)/6_final.spef $(F256_TOP)/final.fast.spef

$(F256_TOP)/final.timing.rpt : $(call stamp,$(F256_TOP)/final.slow.spef $(F256_TOP)/final.fast.spef flow/common/export.tcl)
	STAGE=6_final WRITE_LAYOUT=0 REPORT_TIMING=1 PARASITICS=$(abspath $(F256_TOP))/final EXPORT=$(abspath $(F256_TOP))/final \
	  $(call orfs_script,rtr_top_f256,flow/common/export.tcl,export_final,$(F256_TOP_FINAL_WORK))

$(F256_TOP)/final.rules.report : $(call stamp,$(F256_TOP_FINAL_RESULTS)/6_final.gds flow/common/route_rules.tcl \
    flow/common/padding_rule.tcl)
	$(call rules_report,rtr_top_f256,$@,$(F256_TOP_FINAL_WORK))

$(F256_TOP)/final.rules : $(call stamp,$(F256_TOP)/final.rules.report)
	if grep '^FAIL' $(F256_TOP)/final.rules.report; then exit 1; fi
	cp $(F256_TOP)/final.rules.report $@

$(F256_TOP)/final.scan_chains.txt : $(call stamp,$(F256_TOP_FINAL_RESULTS)/6_final.gds flow/common/scan_chains.tcl \
    $(F256_TILE)/final.scan_chains.txt)
	STAGE=6_final CHAINS=$(abspath $@).partial BLOCK_CHAINS=$(abspath $(F256_TILE))/final.scan_chains.txt \
	  $(call orfs_script,rtr_top_f256,flow/common/scan_chains.tcl,scan_chains_final,$(F256_TOP_FINAL_WORK))
	mv $@.partial $@


# supply feed points of both levels' IR checks, from the top's floorplan (scripts/power_sources.py)
.PHONY: power-sources-f256
power-sources-f256: $(F256_TOP)/floorplan.def $(F256_TILE)/abstract/rtr_tile_f256.lef scripts/power_sources.py
	python3 scripts/power_sources.py $(F256_TOP)/floorplan.def $(F256_TILE)/abstract/rtr_tile_f256.lef u_tile0 \
	  signoff/rtr_top_f256.power.toml signoff/rtr_tile_f256.power.toml

# the routed top's views: abstract with the reserved M7 tracks and the keep-out's channel open,
# Liberty of each corner, each in a session of its own. The keep-out and the channel's stretches
# are also set in flow/rtr_top_f256/config.mk, whose floorplan obstructs the stretches.
F256_KEEPOUT = 154.296 140.940 184.296 170.940
F256_KEEPOUT_CHANNEL = M1 163.296 175.296 M3 166.986 172.908
F256_TOP_TYPICAL_LIBS = 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(abspath $(F256_TILE))/abstract/rtr_tile_f256.typical.lib'

.PHONY: views-top-f256
views-top-f256: $(F256_TOP)/abstract/rtr_top_f256.lef $(F256_TOP)/abstract/rtr_top_f256.slow.lib \
    $(F256_TOP)/abstract/rtr_top_f256.fast.lib $(F256_TOP)/abstract/rtr_top_f256.typical.lib \
    $(F256_TOP)/abstract/rtr_top_f256.pins

$(F256_TOP)/abstract/rtr_top_f256.slow.lib $(F256_TOP)/abstract/rtr_top_f256.fast.lib \
    $(F256_TOP)/abstract/rtr_top_f256.typical.lib : export CONSTRAINTS_DIR = $(abspath $(ECO_CONSTRAINTS))
$(F256_TOP)/abstract/rtr_top_f256.slow.lib $(F256_TOP)/abstract/rtr_top_f256.fast.lib \
    $(F256_TOP)/abstract/rtr_top_f256.typical.lib &: $(call stamp,$(F256_TOP)/final.slow.spef \
    $(F256_TOP)/final.fast.spef flow/common/timing_model.tcl $(ECO_CONSTRAINTS)/rtr_top.func.sdc \
    $(F256_TILE)/abstract/rtr_tile_f256.typical.lib)
	mkdir -p $(F256_TOP)/abstract
	for corner in slow fast typical; do \
	  spef=$$corner; [ $$corner = typical ] && spef=slow; \
	  VIEW_CORNER=$$corner STAGE=6_final SPEF=$(abspath $(F256_TOP))/final.$$spef.spef VIEWS=$(abspath $(F256_TOP))/abstract \
	    $(call orfs_script,rtr_top_f256,flow/common/timing_model.tcl,timing_model_$$corner,$(F256_TOP_FINAL_WORK)) $(F256_TOP_TYPICAL_LIBS) \
	    || exit 1; \
	done

$(F256_TOP)/abstract/rtr_top_f256.lef $(F256_TOP)/abstract/rtr_top_f256.pins &: $(call stamp,$(F256_TOP)/final.def \
    flow/common/abstract.tcl eco/abstract_keepout.tcl)
	mkdir -p $(F256_TOP)/abstract
	ABSTRACT_OPEN_LAYER=M7 STAGE=6_final VIEWS=$(abspath $(F256_TOP))/abstract \
	  $(call orfs_script,rtr_top_f256,flow/common/abstract.tcl,abstract,$(F256_TOP_FINAL_WORK))
	$(MAKE) --no-print-directory KEEPOUT_CHANNEL='$(F256_KEEPOUT_CHANNEL)' keepout-abstract-f256

.PHONY: keepout-abstract-f256
keepout-abstract-f256:
	$(call keepout_abstract,rtr_top_f256,$(F256_TOP)/abstract,$(F256_TOP_FINAL_WORK))

# The derivative's own checks: the product's, on the derivative's databases and RTL. The reset
# bench instantiates the product's module names, so it runs from a copy that names the
# derivative's.
F256_CHECKS = $(BUILD)/checks_f256
F256_CHECK_SETTINGS = CHECKS=$(F256_CHECKS) CHECK_TILE_LEVEL=rtr_tile_f256 CHECK_TOP_LEVEL=rtr_top_f256 \
  CHECK_TILE_FINAL=$(F256_TILE)/final CHECK_TOP_FINAL=$(F256_TOP)/final CHECK_TILE_FLOORPLAN=$(F256_TILE)/floorplan.def \
  CHECK_TOP_FLOORPLAN=$(F256_TOP)/floorplan.def CHECK_TILE_RULES=$(F256_TILE)/final.rules \
  'CHECK_RTL=$(F256_RTL_SOURCES)' RESET_BENCH=$(F256_CHECKS)/reset_xcheck_tb.sv \
  KEEPOUT_LEF=$(F256_TOP)/abstract/rtr_top_f256.lef 'KEEPOUT=$(F256_KEEPOUT)' 'KEEPOUT_CHANNEL=$(F256_KEEPOUT_CHANNEL)' \
  KEEPOUT_DESIGN=rtr_top_f256

.PHONY: own-checks-f256
own-checks-f256: $(F256_SOURCE)/patched views-top-f256 $(F256_TOP)/final.rules.report $(F256_TILE)/final.rules.report
	mkdir -p $(F256_CHECKS)
	sed 's/\<rtr_top\>/rtr_top_f256/; s/\<rtr_tile\>/rtr_tile_f256/' tests/reset_xcheck_tb.sv > $(F256_CHECKS)/reset_xcheck_tb.sv
	$(MAKE) --no-print-directory -k $(F256_CHECK_SETTINGS) check-reset check-scan-tile check-scan-top check-clocks-tile \
	  check-clocks-top check-vt check-utilization check-flat check-rules check-clock-pin-skew check-scan-enable check-keepout \
	  check-spares

# a picture of the routed top, drawn by OpenROAD from the DEF
.PHONY: picture-top-f256
picture-top-f256: doc/top_f256_layout.png

doc/top_f256_layout.png : $(call stamp,$(F256_TOP)/final.def flow/common/picture.tcl)
	DEF=$(abspath $(F256_TOP)/final.def) PICTURE=$(abspath $@) PICTURE_WIDTH=640 PICTURE_HIDDEN_LAYERS="M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8" QT_QPA_PLATFORM=offscreen \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rtr_top_f256/config.mk) \
	  WORK_HOME=$(abspath $(F256_TOP))/orfs OPENROAD_EXE=$(shell command -v $(OPENROAD)) NUM_CORES=$(NUM_CORES) \
	  RUN_SCRIPT=$(abspath flow/common/picture.tcl) RUN_LOG_NAME_STEM=picture run

# the placed tile against its RTL
equiv-tile-f256: $(F256_TILE)/equivalence/passed

$(F256_TILE)/equivalence/passed : $(call stamp,$(F256_TILE)/placed.def $(F256_SOURCE)/tile_rtl.md5)
	$(call equivalence,rtr_tile_f256,$(F256_TILE)/equivalence,$(F256_TILE)/placed.equivalence.v,core_clk,$(F256_RTL_SOURCES),$(F256_TILE)/synth/stages)
	touch $@

# the design check of the derivative's RTL and benches: lock, design, bench, coverage and mutants
.PHONY: check-design-tile-f256 check-design-top-f256
check-design-tile-f256 check-design-top-f256: check-design-%-f256: $(F256_SOURCE)/patched
	signoff run signoff/rtr_$*_f256.toml $(signoff_cores) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/rtr_$*_f256.design

# the derivative's sign-off runs, the tile's first, since the top reads its report
.PHONY: signoff-tile-f256 signoff-top-f256
signoff-tile-f256: final-tile-f256 views-tile-f256
	signoff run signoff/rtr_tile_f256.toml $(signoff_cores) $(call signoff_flags,rtr_tile_f256)

signoff-top-f256: signoff-tile-f256 final-top-f256
	signoff run signoff/rtr_top_f256.toml $(signoff_cores) $(call signoff_flags,rtr_top_f256)

# the floorplan rules on the placed tile
.PHONY: check-floorplan-tile-f256
check-floorplan-tile-f256: $(F256_TILE)/placed.def scripts/check_floorplan.tcl flow/common/padding_rule.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) floorplan-rules LEVEL=rtr_tile_f256 CHECK_DEF=$(F256_TILE)/placed.def
