# Top region_extractor: ORFS synthesis settings

export DESIGN_NAME = region_extractor
export DESIGN_NICKNAME = region_extractor
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(abspath build/kit/ihp-sg13g2)

# RTL, package first, with the partition as a black box
# slang still parses the partition's modules, so they are listed too.
TOP_RTL ?= rtl/rx_pkg.sv $(filter-out rtl/rx_pkg.sv,$(sort $(wildcard rtl/rx_*.sv))) \
           rtl/region_extractor.sv rtl/tile_labeler.sv $(sort $(wildcard rtl/tl_*.sv)) \
           $(wildcard rtl/sram_*.sv)
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_BLACKBOXES = tile_labeler
export SDC_FILE = $(abspath constraints/region_extractor.flow.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 10000

# SRAMs of the top, and those inside the partition, which slang must know
# to parse the black box's body
SRAM_MACROS = RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
PARSE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

include flow/synth.mk
