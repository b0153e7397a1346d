export DESIGN_NAME     = skien_srr
export DESIGN_NICKNAME = skien_srr
export PLATFORM        = asap7

# sources
# The macro models are left out, so that each macro stays the Liberty black box.
export VERILOG_FILES = $(shell grep -L -E '^[[:space:]]*module[[:space:]]+fake(ram|regfile)' \
  $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(DESIGN_JSON))))
export SDC_FILE      = $(SYNTH_SDC)
export SYNTH_HDL_FRONTEND = slang

# corner and cells
# The platform's default corner is the fast one, so synthesis is set to the slow one.
# LVT comes first because it gives the flops and the clock buffers.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176

# mapping for speed
# The stock adder map (FAx1, HAxp5) and RVT first missed 800 ps on a comparable
# ASAP7 block; without the map and with the speed script it met it at 16% SLVT.
# The area script maps for delay too but took SLVT past the 28% limit.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
export SYNTH_HIERARCHICAL = 0

# macros
PLATFORM_DIR_MACROS = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(PLATFORM_DIR_MACROS)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR_MACROS)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR_MACROS)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR_MACROS)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR_MACROS)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR_MACROS)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
export MAX_ROUTING_LAYER = M7
