# Testbench builds and runs, included by the top Makefile

UF_QUEUE_DEPTH ?= 8

BENCH_ROOT ?= build/bench
BENCH_DIR = $(BENCH_ROOT)/depth$(UF_QUEUE_DEPTH)
BENCH_PERIOD_NS = 10

BENCH_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SRAM = $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
             $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
             $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
             $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_RTL_DIR ?= rtl
BENCH_RTL = $(filter-out $(BENCH_RTL_DIR)/rx_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))

BENCH_VERILATOR = verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

# Checks that look inside the design, at partition registers or through monitors bound into the
# SRAM models. Sign-off builds leave them out, because the sign-off bench may use only the ports.
BENCH_INTERNAL = -DBENCH_INTERNAL

BENCH_TILE_RUNS = random r2 comb cluster wrap readback throttle reset framing readback_busy
BENCH_TOP_RUNS = basic workload seams threshold thresh_boundary framing wrap backpressure cluster_overflow \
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
$(BENCH_DIR)/rx_pkg.sv: $(BENCH_RTL_DIR)/rx_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(UF_QUEUE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$(UF_QUEUE_DEPTH)/' $< > $@
	grep -q 'UF_QUEUE_DEPTH = $(UF_QUEUE_DEPTH);' $@

# The executable takes the time at which the build started, so that a source saved during the build
# makes the next call build again.
$(BENCH_DIR)/tile/tile_labeler_tb: $(BENCH_DIR)/rx_pkg.sv $(BENCH_RTL) tb/tile_labeler_tb.sv
	mkdir -p $(@D)
	touch $(@D)/build.start
	$(BENCH_VERILATOR) $(BENCH_INTERNAL) --top-module tile_labeler_tb --Mdir $(@D) -o $(@F) \
	  $(BENCH_DIR)/rx_pkg.sv $(BENCH_RTL) $(BENCH_SRAM) tb/tile_labeler_tb.sv > $(@D)/build.log 2>&1 \
	  || (tail -n 30 $(@D)/build.log; false)
	touch -r $(@D)/build.start $@

$(BENCH_DIR)/top/region_extractor_tb: $(BENCH_DIR)/rx_pkg.sv $(BENCH_RTL) tb/region_extractor_tb.sv
	mkdir -p $(@D)
	touch $(@D)/build.start
	$(BENCH_VERILATOR) $(BENCH_INTERNAL) --top-module region_extractor_tb --Mdir $(@D) -o $(@F) \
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

# Schedule figures of the specification (Schedule): patches paced at 2,560 cycles with rec_ready
# high, and a probe bound into the bench that writes the cycle of each step
SCHEDULE_CASES = workload dense

$(BENCH_DIR)/schedule/region_extractor_tb: $(BENCH_DIR)/rx_pkg.sv $(BENCH_RTL) tb/region_extractor_tb.sv tb/schedule_probe.sv
	mkdir -p $(@D)
	touch $(@D)/build.start
	$(BENCH_VERILATOR) $(BENCH_INTERNAL) --top-module region_extractor_tb --Mdir $(@D) -o $(@F) \
	  $(BENCH_DIR)/rx_pkg.sv $(BENCH_RTL) $(BENCH_SRAM) tb/region_extractor_tb.sv tb/schedule_probe.sv \
	  > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; false)
	touch -r $(@D)/build.start $@

.PHONY: bench-schedule bench-schedule-runs
bench-schedule:
	@status=0; \
	for depth in 4 16; do \
	  echo "UF_QUEUE_DEPTH $$depth"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-schedule-runs UF_QUEUE_DEPTH=$$depth || status=1; \
	done; \
	exit $$status

bench-schedule-runs: $(BENCH_DIR)/schedule/region_extractor_tb
	@for case in $(SCHEDULE_CASES); do \
	  log=$(BENCH_DIR)/schedule/$$case.log; \
	  $< +test=basic +case=$$case +pace=2560 +period_ns=$(BENCH_PERIOD_NS) \
	    +events=$(BENCH_DIR)/schedule/$$case.events > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    grep -m 1 'BENCH FAIL' $$log || tail -n 5 $$log; exit 1; \
	  fi; \
	done
	python3 scripts/schedule.py $(foreach case,$(SCHEDULE_CASES),$(BENCH_DIR)/schedule/$(case).events)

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

# Fault demonstrations. Every check written against a surviving mutant must fail on a copy of the
# RTL that carries the fault it targets. A fault names the file, a Perl edit, the bench, the run
# and the failure message that the run must print.
FAULT_ROOT = $(BENCH_ROOT)/faults
BENCH_FAULTS = pixel_enable feature_enable early_last label_latency top_pixel_enable top_feature_enable \
               flush_count cache_hit

FAULT_FILE_pixel_enable = sram_512x64.sv
FAULT_EDIT_pixel_enable = s/(\.A_MEN\s+)\(en\)/$${1}(1\x27b1)/
FAULT_BENCH_pixel_enable = tile
FAULT_RUN_pixel_enable = random
FAULT_TEXT_pixel_enable = pixel banks read

FAULT_FILE_feature_enable = tl_feat.sv
FAULT_EDIT_feature_enable = s/mem_en <= label_read \|\| fr_req;/mem_en <= 1\x27b1;/
FAULT_BENCH_feature_enable = tile
FAULT_RUN_feature_enable = random
FAULT_TEXT_feature_enable = feature macros enabled

# early_last updated in every cycle instead of only with a word
FAULT_FILE_early_last = tl_fill.sv
FAULT_EDIT_early_last = s/\n\s*early_last <= 1.b0;//g; \
  s/ else if \(px_last\) begin\n\s*early_last <= 1.b1;\n\s*end//; \
  s/(  \/\/ Write register)/  always_ff \@(posedge clk or negedge rst_n)\n    if (!rst_n) early_last <= 1\x27b0;\n    else if (last_word) early_last <= 1\x27b0;\n    else if (px_last) early_last <= 1\x27b1;\n\n$${1}/
FAULT_BENCH_early_last = tile
FAULT_RUN_early_last = random
FAULT_TEXT_early_last = st_frame_err pulsed on a well-formed tile

# Two more register stages between the DOUT register and the labeler's group buffer
FAULT_FILE_label_latency = tile_labeler.sv
FAULT_EDIT_label_latency = s/(\.word_valid\s+\()rd_valid\)/$${1}rd_valid_late[1])/; \
  s/(\.word_data\s+\()rd_data\)/$${1}rd_data_late[1])/; \
  s/(  tl_thresh u_thresh \()/  logic [1:0] rd_valid_late;\n  logic [1:0][63:0] rd_data_late;\n\n  always_ff \@(posedge clk) begin\n    rd_valid_late <= {rd_valid_late[0], rd_valid};\n    rd_data_late <= {rd_data_late[0], rd_data};\n  end\n\n$${1}/
FAULT_BENCH_label_latency = tile
FAULT_RUN_label_latency = random
FAULT_TEXT_label_latency = labeling read latency

FAULT_FILE_top_pixel_enable = sram_512x64.sv
FAULT_EDIT_top_pixel_enable = $(FAULT_EDIT_pixel_enable)
FAULT_BENCH_top_pixel_enable = top
FAULT_RUN_top_pixel_enable = basic
FAULT_TEXT_top_pixel_enable = pixel banks read

FAULT_FILE_top_feature_enable = tl_feat.sv
FAULT_EDIT_top_feature_enable = $(FAULT_EDIT_feature_enable)
FAULT_BENCH_top_feature_enable = top
FAULT_RUN_top_feature_enable = basic
FAULT_TEXT_top_feature_enable = feature macros enabled

# Flush request counter that never counts down
FAULT_FILE_flush_count = tl_flush.sv
FAULT_EDIT_flush_count = s/req_left <= req_left - 8.d1;/req_left <= req_left;/
FAULT_BENCH_flush_count = top
FAULT_RUN_flush_count = basic
FAULT_TEXT_flush_count = feature macros enabled

# Hit bit 5 lost when a merge probe and a resolved read hit in the same cycle, in both engines
FAULT_FILE_cache_hit = rx_uf_bank.sv
FAULT_EDIT_cache_hit = s/cache_hits = cache_hits \| parent_match/cache_hits = (cache_hits & 8\x27b1101_1111) | parent_match/
FAULT_BENCH_cache_hit = unit
FAULT_RUN_cache_hit = random
FAULT_TEXT_cache_hit = replaced root cache entry

FAULT_PATH_tile = tile/tile_labeler_tb
FAULT_PATH_top = top/region_extractor_tb
FAULT_PATH_unit = units/rx_union_find/rx_union_find_tb

.PHONY: bench-faults bench-fault
bench-faults:
	@status=0; \
	for fault in $(BENCH_FAULTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-fault FAULT=$$fault || status=1; \
	done; \
	exit $$status

# One fault: copy the RTL, apply the edit, build the bench on the copy and expect the run to fail
FAULT_DIR = $(FAULT_ROOT)/$(FAULT)
FAULT_EXE = $(FAULT_DIR)/depth$(UF_QUEUE_DEPTH)/$(FAULT_PATH_$(FAULT_BENCH_$(FAULT)))

bench-fault:
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)
	@cp -r rtl $(FAULT_DIR)/rtl
	@perl -0pi -e '$(FAULT_EDIT_$(FAULT))' $(FAULT_DIR)/rtl/$(FAULT_FILE_$(FAULT))
	@if cmp -s rtl/$(FAULT_FILE_$(FAULT)) $(FAULT_DIR)/rtl/$(FAULT_FILE_$(FAULT)); then \
	  echo "$(FAULT): the edit left $(FAULT_FILE_$(FAULT)) unchanged"; false; \
	fi
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FAULT_EXE) BENCH_ROOT=$(FAULT_DIR) \
	  BENCH_RTL_DIR=$(FAULT_DIR)/rtl UNIT_RTL=$(FAULT_DIR)/rtl > $(FAULT_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(FAULT_DIR)/build.log; false)
	@log=$(FAULT_DIR)/$(FAULT_RUN_$(FAULT)).log; \
	$(FAULT_EXE) +test=$(FAULT_RUN_$(FAULT)) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ] && grep -q 'BENCH FAIL.*$(FAULT_TEXT_$(FAULT))' $$log; then \
	  printf '%-18s caught  %s\n' $(FAULT) "$$(grep -m 1 'BENCH FAIL.*$(FAULT_TEXT_$(FAULT))' $$log)"; \
	else \
	  printf '%-18s MISSED  %s\n' $(FAULT) "$$last"; false; \
	fi
