BENCH_BUILD := $(BUILD)/bench
BENCH_PERIOD_NS := 1.176

rtr_tb_RUNS := workload latency backlog np_hold one_tile resets caps bank_fill slot_reuse ordering ur_axi stop_go
rtr_tile_tb_RUNS := b2b stream bank_fill slot_reuse stop_go np_pass rid_hash credits reset

# package first, then the RTL, the macro and cell models, and the bench
BENCH_RTL := rtl/rtr_pkg.sv $(filter-out rtl/rtr_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard sim/*.sv))
rtr_tb_SOURCES := $(BENCH_RTL) tb/rtr_ref_pkg.sv tb/rtr_tb.sv
rtr_tile_tb_SOURCES := $(BENCH_RTL) tb/rtr_ref_pkg.sv tb/rtr_tile_tb.sv

# a run passes when its last line, Verilator's own summary aside, is BENCH PASS
bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' || { tail -n 20 $(1); echo "$(1): run failed"; exit 1; }

.PHONY: sim sim-verilator

sim: $(foreach bench,rtr_tb rtr_tile_tb,$($(bench)_RUNS:%=$(BENCH_BUILD)/sim/$(bench)/%.log))

sim-verilator: $(foreach bench,rtr_tb rtr_tile_tb,$($(bench)_RUNS:%=$(BENCH_BUILD)/verilator/$(bench)/%.log))

define bench_rules
$(BENCH_BUILD)/sim/$(1)/%.f: $$(call stamp,$$($(1)_SOURCES))
	mkdir -p $$(@D)
	printf '%s\n' $$(abspath $$($(1)_SOURCES)) +test=$$* +period_ns=$(BENCH_PERIOD_NS) > $$@

$(BENCH_BUILD)/sim/$(1)/%.log: $(BENCH_BUILD)/sim/$(1)/%.f
	$$(if $$(value simulate_check),,$$(error tools/tools.mk defines no simulate_check macro))
	-$$(call simulate_check,$(1),$$<,$$@.out,$(NUM_CORES))
	@$$(call bench_verdict,$$@.out)
	mv $$@.out $$@

$(BENCH_BUILD)/verilator/$(1)/$(1): $$(call stamp,$$($(1)_SOURCES))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	verilator --binary --timing -Wno-fatal -j $(NUM_CORES) --top-module $(1) --Mdir $$(@D) -o $(1) \
	  $$($(1)_SOURCES) > $$(@D)/build.log 2>&1 || { tail -n 20 $$(@D)/build.log; exit 1; }

$(BENCH_BUILD)/verilator/$(1)/%.log: $(BENCH_BUILD)/verilator/$(1)/$(1)
	-$$< +test=$$* +period_ns=$(BENCH_PERIOD_NS) > $$@.out 2>&1
	@$$(call bench_verdict,$$@.out)
	mv $$@.out $$@
endef

.PRECIOUS: $(BENCH_BUILD)/sim/rtr_tb/%.f $(BENCH_BUILD)/sim/rtr_tile_tb/%.f

$(eval $(call bench_rules,rtr_tb))
$(eval $(call bench_rules,rtr_tile_tb))
