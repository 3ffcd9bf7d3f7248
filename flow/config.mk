# Kakamega-IFP flow settings

export DESIGN_NAME     = kakamega_ifp
export DESIGN_NICKNAME = kakamega_ifp
export PLATFORM        = ihp-sg13g2

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export PD_DIR        ?= $(PROJECT_DIR)/build/pd
export FLOORPLAN_DIR ?= $(PD_DIR)/floorplan/$(FLOW_VARIANT)

# Sources
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE           ?= $(FLOW_DIR)/sdc/kakamega_ifp.sdc
export FLOW_SDC            = $(SDC_FILE)
export SYNTH_HDL_FRONTEND  = slang

# SRAM views from the kit, slow and fast beside the cells and pads. The platform's older copy of
# the Liberty limits A_DOUT to 6.4e-14 pF, which stops repair_design.
SRAM_VIEWS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_GDS       = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# Wire parasitics per layer and corner, fitted to sign-off's extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Synthesis
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS  = 1

# Keep ABC from using input pads as buffers
export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan: sizes, pad ring and macro positions come from flow/floorplan/generate.py
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL       = $(FLOORPLAN_DIR)/pads.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/post_pdn.tcl
export MACRO_PLACE_HALO    = 10 10

# Scan: replace flops before the power grid, stitch once cells have a location
export POST_FLOORPLAN_TCL            = $(FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Routing layers: signals up to TopMetal1, TopMetal2 carries power only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
# Keep global placement wirelength-driven, the only mode in which scan insertion is known to work on this kit
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.55
export HOLD_SLACK_MARGIN      = 0.15
# Routed loads exceed the placement estimate by up to half on the SRAM outputs, so repair_design
# works to a margin below the limits
export CAP_MARGIN             = 40
export SLEW_MARGIN            = 20
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/output_column.tcl

# Setup repair after detailed placement, with a margin for the tree and the routes
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_SETUP_MARGIN    = 0.15
export PLACE_REPAIR_TNS      = 20

# Clock tree, routing and finishing, in files of their own so that a change there reruns only those stages
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
