# Synthesis settings shared by both levels

export NUM_CORES = 6
export WORK_HOME = $(abspath build/$(DESIGN_NAME)/orfs)
export SYNTH_SCRIPT = $(abspath flow/synth.tcl)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_REPEATABLE_BUILD = 1

# Cells are counted, and placement starts, without ABC's buffers
# (flow/synth_odb.tcl removes them as the ORFS floorplan would)
export REMOVE_ABC_BUFFERS = 1

# SRAM views from the platform copy, slow corner for mapping
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS) \
                  $(foreach macro,$(PARSE_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Clock gates: the scan-ready latch, its test enable tied low until scan
export SYNTH_CLOCK_GATE = sg13g2_slgcp_1
export SYNTH_CLOCK_GATE_MIN = 8

# One flop type for scan replacement later, no scan flops yet
export SYNTH_FLOP_DONT_USE = sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                             sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                             sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
