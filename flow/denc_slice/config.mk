export DESIGN_NAME = denc_slice
export DESIGN_NICKNAME = denc_slice
export PLATFORM = asap7

DENC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(DENC_ROOT)/rtl/denc_pkg.sv \
                       $(sort $(wildcard $(DENC_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(DENC_ROOT)/rtl/slice/*.sv))
export SDC_FILE ?= $(DENC_ROOT)/sdc/denc_slice/flow.sdc

# LIBRARIES
# The first Vt named gives the flops and the tie and buffer cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Every module keeps its name, so that placement scripts can find lanes by path.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SKIP_REPORT_METRICS = 1
