# Partition tile_labeler: ORFS synthesis settings

export DESIGN_NAME = tile_labeler
export DESIGN_NICKNAME = tile_labeler
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(abspath build/kit/ihp-sg13g2)

# RTL, package first
TILE_RTL ?= rtl/rx_pkg.sv $(sort $(wildcard rtl/tl_*.sv)) rtl/tile_labeler.sv \
            $(wildcard rtl/sram_*.sv)
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE = $(abspath constraints/tile_labeler.flow.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 10000

# SRAMs of the partition
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

include flow/synth.mk
