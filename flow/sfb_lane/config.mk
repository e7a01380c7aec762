# ============================================================================
# config.mk: lane synthesis settings for ORFS
# ============================================================================

export PLATFORM               = asap7
export DESIGN_NAME            = sfb_lane
export DESIGN_NICKNAME        = sfb_lane

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES         ?= $(sort $(wildcard rtl/lane/*.sv)) \
                                rtl/common/sfb_sram_256x128.sv \
                                rtl/common/sfb_clock_gate.sv \
                                rtl/common/sfb_reset_sync.sv \
                                rtl/common/sfb_sync_2ff.sv
export SDC_FILE               = constraints/sfb_lane.func.sdc
export SYNTH_HDL_FRONTEND     = slang

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The platform maps at its fast corner unless told otherwise
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 937

# LVT comes first, so flops, ties and clock buffers are LVT. RVT takes the
# paths with slack. SLVT stays out of synthesis: repair and the timing ECO
# draw on it, and the base revision must stay under 20% of cells.
export ASAP7_USE_VT           = LVT RVT

# The stock full-adder map and Yosys's own ABC pass gave slow adders at this
# clock, so both are left out and the final ABC run maps for delay.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Units keep their modules, so cells can be counted by unit and the reset
# synchronizers found by name after the netlist is flattened.
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
