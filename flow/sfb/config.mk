# ============================================================================
# config.mk: top-level synthesis settings for ORFS
# ============================================================================

export PLATFORM               = asap7
export DESIGN_NAME            = sfb
export DESIGN_NICKNAME        = sfb

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The lane is read from its placed Liberty view alone, as a black box
export VERILOG_FILES         ?= rtl/sfb.sv \
                                $(sort $(wildcard rtl/top/*.sv)) \
                                rtl/common/sfb_clock_gate.sv \
                                rtl/common/sfb_reset_sync.sv \
                                rtl/common/sfb_sync_2ff.sv
export SDC_FILE               = constraints/sfb.func.sdc
export SYNTH_HDL_FRONTEND     = slang

export ADDITIONAL_LEFS        = build/sfb_lane/sfb_lane.lef
export ADDITIONAL_LIBS        = build/sfb_lane/sfb_lane_slow.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The platform maps at its fast corner unless told otherwise
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 937

# As for the lane: LVT flops and clock buffers, no SLVT before repair
export ASAP7_USE_VT           = LVT RVT

export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
