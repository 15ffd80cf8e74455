export DESIGN_NAME = denc
export DESIGN_NICKNAME = denc
export PLATFORM = asap7

ifeq ($(DENC_ROOT),)
  DENC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
DENC_SLICE_VIEWS ?= $(DENC_ROOT)/build/denc/slice_views

# SOURCES
# The slice is hardened on its own, so it is read as a module with ports
# only, written from its RTL by flow.mk.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(DENC_ROOT)/rtl/denc_pkg.sv \
                       $(sort $(wildcard $(DENC_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(DENC_ROOT)/rtl/top/*.sv)) \
                       $(DENC_SLICE_VIEWS)/denc_slice_ports.v
export SYNTH_BLACKBOXES = denc_slice
export SDC_FILE ?= $(DENC_ROOT)/sdc/denc/flow.sdc

# LIBRARIES
# The first Vt named gives the flops and the tie and buffer cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(DENC_SLICE_VIEWS)/denc_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Every module keeps its name, so that the floorplan finds the mirror
# memories and the I/O registers by path.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SKIP_REPORT_METRICS = 1
