# design
DESIGN = miastko_llrf
NUM_CHANNELS ?= 3
THREADS = 8

# kit
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SC_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The standard-cell timing views are the platform's copies, which the sign-off reads; the library folder's own
# slow view (a later revision) read the worst path of run 8 0.19 ns slower.
SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
MACRO_SLOW_LIBS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
MACRO_TYP_LIBS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# synthesis
# ABC maps for a stage of (8.695 - 0.26) / 1.11 ns, the period less setup uncertainty under the aged derate
ABC_DELAY_PS = 7600
ABC_DRIVER = sg13g2_buf_4
ABC_LOAD = 6.0
ABC_SCRIPT = flow/abc_delay.script
SYNTH_KEEP = link_port cdc_fifo cfg_regs freq_program master_synth sequencer phase_bus harmonic_channel \
  radial_detector vector_unit loop_ctrl sram_256x32 sram_512x32 clock_gate sync_2ff reset_sync
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# floorplan
# The outline is held as set at RTL freeze, where the frozen netlist filled it to 52.00%.
CORE_WIDTH_UM = 3437.28
CORE_HEIGHT_UM = 687.96
CORE_UTILIZATION = 0.52
CORE_ASPECT = 5
CORE_MARGIN_X_UM = 20
CORE_MARGIN_Y_UM = 4
MACRO_HALO_UM = 40
MACRO_CHANNEL_UM = 40
FENCE_GAP_UM = 20
LINK_SLICE_MIN_UM = 150
PIN_LAYER_NORTH_SOUTH = Metal2
PIN_LAYER_EAST_WEST = Metal3
PIN_PITCH_UM = 2.4

# power grid
RAIL_WIDTH_UM = 0.44
TOP_STRAP_WIDTH_UM = 2.2
TOP_STRAP_PITCH_UM = 75.6
TOP_STRAP_OFFSET_UM = 13.6
MACRO_STRAP_WIDTH_UM = 1.8
MACRO_STRAP_PITCH_UM = 15.0
MACRO_STRAP_OFFSET_UM = 4.0

# scan
SCAN_CHAINS = 8
# chain 7 takes the link domain, chains 0 to 6 the core domain; the shift constraints follow this split
SCAN_LINK_CHAIN = 7
SCAN_FLOPS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1

# constraints
ASYNC_INPUTS = core_rst_n link_rst_n

# wire estimates, fitted to the sign-off's maximum-RC extraction (make layer-rc). The nets of the dense adder and
# multiplier logic carry about 13% more capacitance than the fit gives them (run 8: 3,396 fF estimated against
# 3,886 fF extracted on the 168 nets of the 20 worst paths), so capacitance is raised by 10%, which leaves the
# design's total about 30% high.
LAYER_RC = flow/layer_rc_slow.tcl
RC_DETOUR = 1.10

# placement
# Placement packs cells to 68%. At 62% loop_ctrl spanned 854 um (run 10); at 72% global routing needed 200 extra
# iterations and dropped the rule of 20 trunk nets (run 11); 68% routed without overflow (run 12).
PLACE_DENSITY = 0.68
# longest wire that one repair buffer drives, derived in the specification (Transitions)
MAX_WIRE_UM = 600
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = TopMetal1
PLACE_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 \
  sg13g2_dfrbpq_2
