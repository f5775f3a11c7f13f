export DESIGN_NAME = chlorite_cse
export DESIGN_NICKNAME = chlorite_cse
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/chlorite_cse.sdc

# the SDC sets its periods from a variable, so the mapping period is given here
export ABC_CLOCK_PERIOD_IN_PS = 6667

# memories, from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# timing corners for every OpenROAD step
export CORNERS = slow fast

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl

# later stages, each in a file of its own so that a change redoes only that stage and the ones after it
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
