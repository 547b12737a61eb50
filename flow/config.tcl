# KIT
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
set SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set CELL_LEFS [list $PLATFORM_DIR/lef/sg13g2_stdcell.lef $PLATFORM_DIR/lef/sg13g2_io.lef $PLATFORM_DIR/lef/bondpad_70x70.lef]
set MACRO_NAMES [list RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist]
set SLOW_LIBS [list $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib $PLATFORM_DIR/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set SRAM_SLOW_SUFFIX slow_1p08V_125C
set THREADS 8

# SYNTHESIS
set TOP pma_chip
set DONT_USE [list sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2]
set ABC_TARGET_PS 6500
set ADDER_ARCHITECTURE han-carlson
set ABC_DRIVER sg13g2_buf_4
set ABC_LOAD_FF 6.0
set TIE_HI {sg13g2_tiehi L_HI}
set TIE_LO {sg13g2_tielo L_LO}
set PASS_BUFFER {sg13g2_buf_1 A X}

# FLOORPLAN
set DIE_SIZE 2800.0
set IO_SEALRING_OFFSET 70.0
set IO_BONDPAD_SIZE 70.0
set IO_LENGTH 180.0
set CORE_RING_SPACE 20.0
set UTIL_TARGET 52.0
set UTIL_GROWTH 1.20
set UTIL_GROWTH_SCANNED 1.10
set UTIL_TOLERANCE 4.0
set EDGE_STRIP 60.0
set PAD_REGISTER_REACH 400.0
set MACRO_HALO 20.0
set MACRO_GAP 40.0
set NARROW_GAP 150.0
set CP_SP_CHANNEL 160.0
set BUTTERFLY_CHANNEL 250.0
set SITE CoreSite
set SIGNAL_LAYER_MIN Metal2
set SIGNAL_LAYER_MAX Metal5
set TRACK_PITCH_X 0.48
set TRACK_PITCH_Y 0.42

# POWER GRID
# The kit's rule TM2.bR (Layout Rules, TopMetal2) wants 5.0 um beside a TopMetal2 line wider than
# 5.0 um over a run of more than 50 um, and the ring's lines run the length of each side. Lines of
# 4.5 um, 5.0 um apart, keep the ring's outer and inner edges where 6 um lines 2 um apart had them,
# so the pad rails and straps join it as before. With 6 um lines 5 um apart, the outer line came
# 3 um nearer the pad cells, and pdngen then drew one pad rail of each side as a VDD line across the
# die in place of the first VSS strap.
set RING_WIDTH 4.5
set RING_SPACING 5.0
set RING_OFFSET 2.0
set FOLLOWPIN_WIDTH 0.44
set CORE_STRAP_WIDTH 6.0
set CORE_STRAP_PITCH 100.0
set CORE_ROW_STRAP_PITCH 50.0
set CORE_STRAP_OFFSET 20.0
set SRAM_STRAP_WIDTH 2.0
set SRAM_STRAP_PITCH 20.0

# PLACEMENT
set PLACE_DENSITY 0.60
set TIMING_DRIVEN 1
set SETUP_MARGIN 0.0

# HOLD
set HOLD_MARGIN 0.05

# SHIFT HOLD
# After the ECO rounds: shift-mode endpoints under this hold slack at the fast corner get a delay cell
# (about 0.26 ns there) if their setup slack at the slow corner is at least SHIFT_HOLD_SETUP in every mode.
set SHIFT_HOLD_MARGIN 0.05
set SHIFT_HOLD_SETUP 1.0

# ROUTING
set FILL_CELLS [list sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1]
set DROUTE_END_ITER 30

# GDS
set CELL_GDS [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds $PLATFORM_DIR/gds/bondpad_70x70.gds]
set GDS_LAYER_MAP $PLATFORM_DIR/sg13g2.map
set GDS_DIE_LAYER 189/4
set SEAL_DRAWING_LAYER 39/0
set SEAL_RING_OFFSET 0.0
set FILL_SEAL_SPACE 2.0
set FILL_BLOCKS [list RM_IHPSG13_* sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_*]
set FILL_CELL_SPACE 1.5
set ACTIV_FILL_LAYER 1/22
set GATPOLY_FILL_LAYER 5/22
set FRONT_FILL_PITCH 5.7
set ACTIV_FILL_SIZE 4.4
set GATPOLY_FILL_SIZE 4.85
set FILL_DATATYPE 22
set METAL_FILL_LAYERS [list Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2]
set Metal1_LAYER 8
set Metal2_LAYER 10
set Metal3_LAYER 30
set Metal4_LAYER 50
set Metal5_LAYER 67
set TopMetal1_LAYER 126
set TopMetal2_LAYER 134
set METAL1_FILL_X 3.0
set METAL1_FILL_Y 3.0
set METAL1_FILL_SPACE 1.2
set METAL1_FILL_KEEPOUT 1.0
set METAL_FILL_X 2.0
set METAL_FILL_Y 2.0
set METAL_FILL_SPACE 0.6
set METAL_FILL_KEEPOUT 0.6
set TOPMETAL_FILL_X 5.0
set TOPMETAL_FILL_Y 10.0
set TOPMETAL_FILL_SPACE 3.1
set TOPMETAL_FILL_KEEPOUT 3.1
set FINE_FILL_SIZE 1.0
set FINE_FILL_SPACE 0.45
set FINE_FILL_KEEPOUT 0.44
