# Scan shift through every chain of the stitched netlists

SCAN_DIR = build/scan
SCAN_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_NETLIST_TILE = $(or $(NETLIST_TILE),build/tile_labeler/close/6_final.v)
SCAN_NETLIST_TOP = $(or $(NETLIST_TOP),build/region_extractor/final/6_final.v)

# Clock of each chain, in chain order
SCAN_TILE_CLOCKS = clk,clk
SCAN_TOP_CLOCKS = clk,clk,clk,clk,clk,clk,clk,clk,clk,clk,pclk

SCAN_SRAM = $(foreach shape,512x64 256x64 1024x16 64x64,$(SCAN_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(shape)_c2_bm_bist.v) \
            $(SCAN_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Cell models with 100 ps on every flop and latch output
# With zero delay, a flop behind a deeper clock tree samples its neighbour's new value in Icarus.
SCAN_CELLS = $(SCAN_DIR)/sg13g2_stdcell_qdelay.v $(SCAN_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v

$(SCAN_DIR)/sg13g2_stdcell_qdelay.v: $(SCAN_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' $< > $@
	grep -q 'buf #0.1 (Q, ' $@

# Trace the chains, write the bench and shift: level, clocks, netlists
define scan_run
	@mkdir -p $(SCAN_DIR)/$(1)
	@python3 tests/scan/scan_chains.py --top $(1) --clocks $(2) --bench $(SCAN_DIR)/$(1)/scan_shift_tb.sv $(3) \
	  > $(SCAN_DIR)/$(1)/chains.log; \
	status=$$?; cat $(SCAN_DIR)/$(1)/chains.log; exit $$status
	@iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $(SCAN_DIR)/$(1)/sim.vvp \
	  $(SCAN_DIR)/$(1)/scan_shift_tb.sv $(3) $(SCAN_CELLS) $(SCAN_SRAM) > $(SCAN_DIR)/$(1)/build.log 2>&1 \
	  || { grep -v sorry $(SCAN_DIR)/$(1)/build.log | tail -n 20; echo "SCAN SHIFT FAIL $(1): the bench did not build"; exit 1; }
	@vvp -n $(SCAN_DIR)/$(1)/sim.vvp > $(SCAN_DIR)/$(1)/sim.log 2>&1; \
	verdict=$$(tail -n 1 $(SCAN_DIR)/$(1)/sim.log); \
	case "$$verdict" in \
	  "SCAN SHIFT PASS"*) echo "$$verdict" ;; \
	  "SCAN SHIFT FAIL"*) echo "$$verdict"; exit 1 ;; \
	  *) echo "SCAN SHIFT FAIL $(1): no verdict in $(SCAN_DIR)/$(1)/sim.log"; exit 1 ;; \
	esac
endef

.PHONY: scan-tile scan-top

scan-tile: $(SCAN_DIR)/sg13g2_stdcell_qdelay.v
	$(call scan_run,tile_labeler,$(SCAN_TILE_CLOCKS),$(SCAN_NETLIST_TILE))

# The partitions are black boxes in the top netlist, so their own netlist is read too.
scan-top: $(SCAN_DIR)/sg13g2_stdcell_qdelay.v
	$(call scan_run,region_extractor,$(SCAN_TOP_CLOCKS),$(SCAN_NETLIST_TOP) $(SCAN_NETLIST_TILE))
