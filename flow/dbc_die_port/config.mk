# ORFS synthesis settings of the die-port partition
# DBC_ROOT, DBC_SDC and DBC_RTL come from flow/flow.mk.

export PLATFORM = asap7
export PLATFORM_DIR = $(DBC_ROOT)/build/platform/asap7
export DESIGN_NAME = dbc_die_port
export DESIGN_NICKNAME = dbc_die_port

export VERILOG_FILES = $(addprefix $(DBC_ROOT)/,$(DBC_RTL))
export SDC_FILE = $(DBC_SDC)
export SYNTH_HDL_FRONTEND = slang
# The SEC-DED functions in dbc_pkg unroll past slang's default limit of 4,000
export SYNTH_SLANG_ARGS = --unroll-limit=1000000

# Replay-buffer macro, with its typical view at both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fakeram.*

# Map at the slow corner, LVT first with SLVT for repair
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT SLVT

# The stock full-adder map gives slow carry chains at this clock
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
