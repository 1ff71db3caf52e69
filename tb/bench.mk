# Testbench builds and runs, included by the top Makefile

UF_QUEUE_DEPTH ?= 8

BENCH_DIR = build/bench/depth$(UF_QUEUE_DEPTH)
BENCH_PERIOD_NS = 10

BENCH_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SRAM = $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
             $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
             $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
             $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_RTL = $(filter-out rtl/rx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

BENCH_VERILATOR = verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

BENCH_TILE_RUNS = random r2 comb cluster wrap readback throttle reset framing readback_busy
BENCH_TOP_RUNS = basic workload seams threshold framing wrap backpressure cluster_overflow \
                 reset_core reset_apb apb throttle

# A run passes when its last line of its own (Verilator's report lines start with "- ") is
# BENCH PASS and nothing failed on the way. A run written as test:case reads another case.
define bench_runs
	@pass=0; fail=0; \
	for run in $(2); do \
	  args="+test=$${run%%:*}"; \
	  case $$run in *:*) args="$$args +case=$${run#*:}";; esac; \
	  log=$(dir $(1))$$(echo $$run | tr ':' '_').log; \
	  start=$$(date +%s%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    pass=$$((pass + 1)); printf '%-18s PASS %6d ms  %s\n' $$run $$ms "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    fail=$$((fail + 1)); printf '%-18s FAIL %6d ms  %s\n' $$run $$ms "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
endef

.PHONY: bench-tile bench-top bench-depths

# Package copy with the queue depth of this build
$(BENCH_DIR)/rx_pkg.sv: rtl/rx_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(UF_QUEUE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$(UF_QUEUE_DEPTH)/' $< > $@
	grep -q 'UF_QUEUE_DEPTH = $(UF_QUEUE_DEPTH);' $@

# The executable takes the time at which the build started, so that a source saved during the build
# makes the next call build again.
$(BENCH_DIR)/tile/tile_labeler_tb: $(BENCH_DIR)/rx_pkg.sv $(BENCH_RTL) tb/tile_labeler_tb.sv
	mkdir -p $(@D)
	touch $(@D)/build.start
	$(BENCH_VERILATOR) --top-module tile_labeler_tb --Mdir $(@D) -o $(@F) \
	  $(BENCH_DIR)/rx_pkg.sv $(BENCH_RTL) $(BENCH_SRAM) tb/tile_labeler_tb.sv > $(@D)/build.log 2>&1 \
	  || (tail -n 30 $(@D)/build.log; false)
	touch -r $(@D)/build.start $@

$(BENCH_DIR)/top/region_extractor_tb: $(BENCH_DIR)/rx_pkg.sv $(BENCH_RTL) tb/region_extractor_tb.sv
	mkdir -p $(@D)
	touch $(@D)/build.start
	$(BENCH_VERILATOR) --top-module region_extractor_tb --Mdir $(@D) -o $(@F) \
	  $(BENCH_DIR)/rx_pkg.sv $(BENCH_RTL) $(BENCH_SRAM) tb/region_extractor_tb.sv > $(@D)/build.log 2>&1 \
	  || (tail -n 30 $(@D)/build.log; false)
	touch -r $(@D)/build.start $@

bench-tile: $(BENCH_DIR)/tile/tile_labeler_tb
	$(call bench_runs,$<,$(BENCH_TILE_RUNS))

bench-top: $(BENCH_DIR)/top/region_extractor_tb
	$(call bench_runs,$<,$(BENCH_TOP_RUNS))

# Patch and tile interval at each accepted queue depth
bench-depths:
	@status=0; \
	for depth in 4 8 16; do \
	  echo "UF_QUEUE_DEPTH $$depth"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-depth-runs UF_QUEUE_DEPTH=$$depth || status=1; \
	done; \
	exit $$status

.PHONY: bench-depth-runs
bench-depth-runs: $(BENCH_DIR)/tile/tile_labeler_tb $(BENCH_DIR)/top/region_extractor_tb
	$(call bench_runs,$(BENCH_DIR)/tile/tile_labeler_tb,comb)
	$(call bench_runs,$(BENCH_DIR)/top/region_extractor_tb,workload workload:comb)

# Unit benches of single top units, white-box, each with its own runs. UNIT_RTL can point at
# another copy of the RTL, for example an older commit's.
UNIT_RTL ?= rtl
UNIT_DIR = $(BENCH_DIR)/units
UNIT_SOURCES = $(UNIT_RTL)/rx_pkg.sv $(filter-out $(UNIT_RTL)/rx_pkg.sv,$(sort $(wildcard $(UNIT_RTL)/*.sv)))
UNIT_BENCHES = rx_reset_domains rx_union_find rx_seam

UNIT_RUNS_rx_reset_domains = reset_domains
UNIT_RUNS_rx_union_find = label_reuse random
UNIT_RUNS_rx_seam = same_cycle stalls

.PHONY: bench-units
bench-units: $(foreach unit,$(UNIT_BENCHES),$(UNIT_DIR)/$(unit)/$(unit)_tb)
	@status=0; \
	for unit in $(UNIT_BENCHES); do \
	  echo "$$unit"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-unit-$$unit \
	    UNIT_RTL=$(UNIT_RTL) BENCH_DIR=$(BENCH_DIR) || status=1; \
	done; \
	exit $$status

define unit_bench
.PHONY: bench-unit-$(1)
bench-unit-$(1): $(UNIT_DIR)/$(1)/$(1)_tb
	$$(call bench_runs,$$<,$(UNIT_RUNS_$(1)))

$(UNIT_DIR)/$(1)/$(1)_tb: $(UNIT_SOURCES) tb/units/$(1)_tb.sv
	mkdir -p $$(@D)
	touch $$(@D)/build.start
	$(BENCH_VERILATOR) --top-module $(1)_tb --Mdir $$(@D) -o $$(@F) \
	  $(UNIT_SOURCES) $(BENCH_SRAM) tb/units/$(1)_tb.sv > $$(@D)/build.log 2>&1 \
	  || (tail -n 30 $$(@D)/build.log; false)
	touch -r $$(@D)/build.start $$@
endef

$(foreach unit,$(UNIT_BENCHES),$(eval $(call unit_bench,$(unit))))

# Probes outside the specified operating range are kept out of bench-units, because a failure
# there shows a known limit of the design rather than a bug.
.PHONY: bench-probes
bench-probes: $(UNIT_DIR)/rx_reset_domains/rx_reset_domains_tb
	$(call bench_runs,$<,reset_short)
