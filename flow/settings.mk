# Flow settings for dda_chip, by stage

export DESIGN := dda_chip
export BUILD_DIR ?= build/dda_chip
export THREADS := 8

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                    $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                    $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
# The pads' views are the PDK's, as sign-off reads them.
export IO_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
# The SRAM views give A_DOUT a limit of 6.4e-14 pF, which is 0.064 pF
# written in farads, so the flow reads run-time copies with that mended.
export SRAM_VIEWS := $(BUILD_DIR)/views
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(IO_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                    $(SRAM_VIEWS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(IO_LIBS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                    $(SRAM_VIEWS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib

# Cells that neither synthesis nor repair may pick. The pads would serve
# ABC and the resizer as buffers, and the clock gates and the lone
# double-strength reset flop are the platform's own exclusions.
export DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Synthesis
export SYNTH_UNITS := adc_capture adc_fifo fft_engine burst_mem detect_stack \
                      retracker fe_cmd wf_out spi_slave reg_file
export ABC_DRIVER := sg13g2_buf_4
export ABC_LOAD_FF := 6.0
export TIE_HI := sg13g2_tiehi L_HI
export TIE_LO := sg13g2_tielo L_LO

# Floorplan (um), derived in the floorplan document
export CORE_SIDE := 2419.20
export CORE_X_OFFSET := 376.8
export CORE_Y_OFFSET := 378.0
export MACRO_HALO := 30
export PAIR_CHANNEL := 150
export PAIR_GAP := 60
export KEEPOUT_SIDE := 250
export ECO_STRIP := 18.9
export IO_FILLERS := sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                     sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
export BURST_MACROS := *burst*
export STACK_MACROS := *stack*

# Scan
export SCAN_CHAINS := 4
export SCAN_BAND := 40

# Power grid
export GRID_PITCH := 75.6
export GRID_WIDTH := 2.2
export SRAM_STRAP_WIDTH := 2.0
export SRAM_STRAP_PITCH := 24.0
export SRAM_STRAP_OFFSET := 6.0

# Placement
export PLACE_DENSITY := 0.60
export CELL_PAD := 1
export ROUTING_ADJUSTMENT := 0.3
export MAX_SLEW := 1.5
export SLEW_MARGIN := 10
export CAP_MARGIN := 10
export SETUP_MARGIN := 0.1
export MIN_LAYER := Metal2
export MAX_LAYER := Metal5
export SPARE_UNITS := u_core.u_reg_file u_core.u_spi_slave u_core.u_wf_out u_core.u_fe_cmd \
                      u_core.u_retracker u_core.u_adc_capture u_core.u_adc_fifo \
                      u_core.u_fft_engine.g_lane*.u_lane u_core.u_detect_stack
export SPARE_FLOP := sg13g2_sdfrbpq_1
export SPARE_TIE_LOADS := 7
export SPARE_HOLD_CELL := sg13g2_dlygate4sd3_1
export SPARE_REACH := 100

# Clock tree
# The slew target is for every pin of the trees at slow. Sign-off holds
# clock pins to 150 ps at typical, about 0.23 ns at slow by the kit's
# buf_4 tables.
export CLOCK_SLEW_TARGET := 0.2
export CTS_ROOT_BUFFER := sg13g2_buf_8
export CTS_BUFFERS := sg13g2_buf_8
export CTS_TREE_BUFFER := sg13g2_buf_8
export CTS_LEAF_BUFFER := sg13g2_buf_4
export CTS_DUMMY_LOADS := 0
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_GATE_CLUSTER_DIAMETER := 100
export CTS_BUFFER_DISTANCE := 200
export CLOCK_FANOUT_LIMIT := 8
export MACRO_CLOCK_LEAD := 0.8
export MACRO_CLOCK_BUFFER := sg13g2_buf_8
export MACRO_TRUNK_WIRE := 400
export MACRO_TRUNK_BUFFER := sg13g2_buf_16
export MACRO_DELAY_BUFFER := sg13g2_buf_1
export FORWARD_DELAY_CELL := sg13g2_dlygate4sd3_1
export FORWARD_DELAY_CELLS := 4
export GATE_BALANCE_PASSES := 8
export GATE_BALANCE_WINDOW := 0.05
export GATE_BALANCE_LIMIT := 0.1
# The ECO rounds put a trim buffer ahead of a gate whose group is more
# than this early at slow on the extraction (flow/eco.tcl)
export GATE_ECO_INSERT := 0.06
export GATE_DELAY_STEP := 0.3
export GATE_DELAY_CELL := sg13g2_dlygate4sd1_1
export GATE_TRIM_CELL := sg13g2_buf_1
export HOLD_MARGIN := 0.05

# Global routing
export GRT_ADJUST_METAL2 := 0.65
export GRT_ADJUST_METAL3 := 0.5
export GRT_ADJUST_UPPER := 0.15
export GRT_ITERATIONS := 50
# The repair on the global routes takes every net over 65% of MAX_SLEW,
# because long bus nets between neighbours extract about 25% above the
# estimate and the routed ECO repairs each net over 80%.
export GRT_SLEW_MARGIN := 35
export GRT_HOLD_MARGIN := 0.1
export HOLD_DELAY_CELL := sg13g2_dlygate4sd1_1
export TEST_HOLD_COARSE_CELL := sg13g2_dlygate4sd3_1
export MEND_SETUP_RESERVE := 1.0

# Detailed routing
export ANTENNA_DIODE := sg13g2_antennanp
export ANTENNA_ITERATIONS := 5
export ANTENNA_MARGIN := 10
export ANTENNA_ROUTE_ROUNDS := 3
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO on the routed database
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export ECO_SLEW_MARGIN := 20
export ECO_CAP_MARGIN := 20
export ECO_SETUP_MARGIN := 0.15
export ECO_HOLD_MARGIN := 0.08
# Paths read for each endpoint by the late ECO's hold walk; an endpoint
# that reaches the count stops the stage
export ECO_HOLD_PATHS := 10000
