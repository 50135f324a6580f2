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
