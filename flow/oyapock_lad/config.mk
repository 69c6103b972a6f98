# ============================================================================
# config.mk : ORFS synthesis settings of the top
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = oyapock_lad
export DESIGN_NICKNAME = oyapock_lad
export PLATFORM        = asap7

export VERILOG_FILES  ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/oyapock_lad_func.sdc

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# The port partition is hardened on its own and placed from its abstract.
export SYNTH_BLACKBOXES = lad_port

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 853
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The reset synchronizers that the scan stage keeps out of the chains, for the
# scan target check of the placed top
export SCAN_EXCLUDE = u_core_reset_sync.* u_csr_reset_sync.*
