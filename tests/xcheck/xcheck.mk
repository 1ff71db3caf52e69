# Four-state reset check in Icarus, on the RTL or on the netlists given

XCHECK_DIR = build/xcheck
XCHECK_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_IVERILOG = iverilog -g2012 -DFUNCTIONAL

XCHECK_SRAM = $(foreach shape,512x64 256x64 1024x16 64x64,$(XCHECK_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(shape)_c2_bm_bist.v) \
              $(XCHECK_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

XCHECK_TILE_RTL = rtl/rx_pkg.sv $(sort $(wildcard rtl/tl_*.sv)) rtl/tile_labeler.sv rtl/sram_512x64.sv rtl/sram_256x64.sv
XCHECK_TOP_RTL = rtl/rx_pkg.sv $(filter-out rtl/rx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Cell models with 100 ps on every flop and latch output
# With zero delay, a flop behind a deeper clock tree samples its neighbour's new value in Icarus.
XCHECK_CELLS = $(XCHECK_DIR)/sg13g2_stdcell_qdelay.v $(XCHECK_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v

$(XCHECK_DIR)/sg13g2_stdcell_qdelay.v: $(XCHECK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' $< > $@
	grep -q 'buf #0.1 (Q, ' $@

XCHECK_TILE_SOURCES = $(if $(NETLIST_TILE),$(NETLIST_TILE) $(XCHECK_CELLS),$(XCHECK_TILE_RTL))
XCHECK_TOP_SOURCES = $(if $(NETLIST_TOP),$(NETLIST_TOP) $(NETLIST_TILE) $(XCHECK_CELLS),$(XCHECK_TOP_RTL))

# Build and run one bench: level, bench module, sources
define xcheck_run
	@mkdir -p $(XCHECK_DIR)/$(1)
	@for file in $(3); do \
	  test -f $$file || { echo "XCHECK FAIL $(1): $$file is missing"; exit 1; }; \
	done
	@$(XCHECK_IVERILOG) -s $(2) -o $(XCHECK_DIR)/$(1)/sim.vvp tests/xcheck/$(2).sv $(3) $(XCHECK_SRAM) \
	  > $(XCHECK_DIR)/$(1)/build.log 2>&1 \
	  || { grep -v sorry $(XCHECK_DIR)/$(1)/build.log | tail -n 20; echo "XCHECK FAIL $(1): the bench did not build"; exit 1; }
	@vvp -n $(XCHECK_DIR)/$(1)/sim.vvp > $(XCHECK_DIR)/$(1)/sim.log 2>&1; \
	verdict=$$(tail -n 1 $(XCHECK_DIR)/$(1)/sim.log); \
	case "$$verdict" in \
	  "XCHECK PASS"*) echo "$$verdict" ;; \
	  "XCHECK FAIL"*) echo "$$verdict"; exit 1 ;; \
	  *) echo "XCHECK FAIL $(1): no verdict in $(XCHECK_DIR)/$(1)/sim.log"; exit 1 ;; \
	esac
endef

.PHONY: xcheck-tile xcheck-top xcheck-fault

xcheck-tile: $(if $(NETLIST_TILE),$(XCHECK_DIR)/sg13g2_stdcell_qdelay.v)
	$(call xcheck_run,tile_labeler,tile_labeler_xcheck,$(XCHECK_TILE_SOURCES))

# The partitions inside a top netlist are black boxes, so the top needs both netlists.
xcheck-top: $(if $(NETLIST_TOP),$(XCHECK_DIR)/sg13g2_stdcell_qdelay.v)
	@test -z "$(NETLIST_TOP)" -o -n "$(NETLIST_TILE)" \
	  || { echo "XCHECK FAIL region_extractor: NETLIST_TOP needs NETLIST_TILE for the partitions"; exit 1; }
	$(call xcheck_run,region_extractor,region_extractor_xcheck,$(XCHECK_TOP_SOURCES))

# Deliberate fault: the union-find queue's eq_end register loses its reset, so it stays
# unknown until the first beat. The bench must fail on it and name eq_end.
XCHECK_FAULT_DIR = $(XCHECK_DIR)/fault

xcheck-fault:
	@mkdir -p $(XCHECK_FAULT_DIR)
	sed '/^ *eq_end <= 1.b0;$$/d' rtl/tl_eqq.sv > $(XCHECK_FAULT_DIR)/tl_eqq.sv
	@test $$(grep -c 'eq_end <= ' $(XCHECK_FAULT_DIR)/tl_eqq.sv) -eq $$(( $$(grep -c 'eq_end <= ' rtl/tl_eqq.sv) - 1 )) \
	  || { echo "XCHECK FAIL fault: the eq_end reset line was not found in rtl/tl_eqq.sv"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck-tile NETLIST_TILE= \
	     XCHECK_DIR=$(XCHECK_FAULT_DIR) \
	     XCHECK_TILE_RTL="$(subst rtl/tl_eqq.sv,$(XCHECK_FAULT_DIR)/tl_eqq.sv,$(XCHECK_TILE_RTL))" \
	     2> $(XCHECK_FAULT_DIR)/make.log; then \
	  echo "XCHECK FAIL fault: the bench passed with eq_end unreset"; exit 1; \
	fi; \
	grep -q '^XCHECK FAIL tile_labeler: eq_end is x' $(XCHECK_FAULT_DIR)/tile_labeler/sim.log \
	  || { echo "XCHECK FAIL fault: the bench failed, but not on eq_end"; exit 1; }; \
	echo "XCHECK PASS fault: eq_end without its reset was caught"
