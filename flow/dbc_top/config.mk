# ORFS synthesis settings of the top, with the partitions as hardened blocks
# DBC_ROOT, DBC_SDC and DBC_RTL come from flow/flow.mk. DBC_BLOCK_VIEWS names
# the partition's abstract and timing views. Without it the partition stays
# a black box with its RTL ports, which serves only the early constraint check.

export PLATFORM = asap7
export PLATFORM_DIR = $(DBC_ROOT)/build/platform/asap7
export DESIGN_NAME = dbc_top
export DESIGN_NICKNAME = dbc_top

export VERILOG_FILES = $(addprefix $(DBC_ROOT)/,$(DBC_RTL))
export SDC_FILE = $(DBC_SDC)
export SYNTH_HDL_FRONTEND = slang
# The SEC-DED functions in dbc_pkg unroll past slang's default limit of 4,000
export SYNTH_SLANG_ARGS = --unroll-limit=1000000

# Ingest FIFO and epoch table macros, with their typical views at both corners
REGFILES = fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(REGFILES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(REGFILES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

ifneq ($(DBC_BLOCK_VIEWS),)
export ADDITIONAL_LEFS += $(DBC_BLOCK_VIEWS)/dbc_die_port.lef
export ADDITIONAL_LIBS += $(DBC_BLOCK_VIEWS)/dbc_die_port_slow.lib
BLOCK_FAST_LIB = $(DBC_BLOCK_VIEWS)/dbc_die_port_fast.lib
else
export SYNTH_BLACKBOXES = dbc_die_port
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
endif

# Map at the slow corner, LVT first with SLVT for repair
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(filter-out %_slow.lib,$(ADDITIONAL_LIBS)) $(BLOCK_FAST_LIB)
export ASAP7_USE_VT = LVT SLVT

# The stock full-adder map gives slow carry chains at this clock
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
