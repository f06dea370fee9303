export DESIGN = brora_dpd

# platform
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export KIT_LEF_DIR = $(PLATFORM_DIR)/lef
export MACROS = fakeram_256x128 fakeregfile_128x64
export PYTHON_EXE ?= python3

# threads are pinned so that placement and repair repeat exactly
export FLOW_THREADS = 4

# synth
# the first threshold voltage gives the flops, ties and taps
export VT_FLAVORS = L R SL
export SYNTH_OPTIONS = -hieropt -booth -arith_tree
# abc's delay target leaves out clock-to-output, setup, uncertainty and the
# 5% derate, about 145 ps of the 904.22 ps period
export SYNTH_PERIOD_PS = 760
export SYNTH_DRIVER = BUFx4_ASAP7_75t_R
export SYNTH_LOAD_FF = 3.9
export SLVT_MAX_PCT = 35
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*
export TIE_LOW = TIELOx1_ASAP7_75t_L L
export TIE_HIGH = TIEHIx1_ASAP7_75t_L H

# floorplan
export CORE_UTILIZATION = 53
export DIE_ASPECT = 2
export CORE_MARGIN_X = 2.16
export CORE_MARGIN_Y = 1.08
export PAIR_CHANNEL = 16.2
export REGFILE_CHANNEL = 6.642
export REGFILE_RAISE = 5.4
export MACRO_HALO_X = 1.08
export MACRO_HALO_Y = 1.08
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export SOUTH_PIN_LAYER = M5
export NORTH_PIN_LAYER = M5
export SIDE_PIN_LAYER = M4
export SOUTH_PIN_PITCH_TRACKS = 18
export NORTH_PIN_PITCH_TRACKS = 10
export SIDE_PIN_PITCH = 2.16
# spare clusters: master and count of each kind; the kit has no two-input
# multiplexer, so AO22 stands in as in the design's own selects
export SPARE_CELLS = INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 \
  OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1 \
  SDFHx1_ASAP7_75t_L 2 DFFASRHQNx1_ASAP7_75t_L 1
# every register within the reach of a spare of each kind; the lattice
# leaves a margin for the cluster's own width and the row points' spacing
export SPARE_REACH = 25
export SPARE_MARGIN = 3.5
export SPARE_SHARE_PCT = 1 2
# the spare flops' clock: the core clock tree's root
export SPARE_CLOCK_PIN = u_clock/u_core_or/u_or2/Y
# the metal revision's tie cells, one a bit
export METAL_TIE_PATTERN = u_regs/gen_metal*
export METAL_TIE_BITS = 4
export METAL_TIE_REACH = 5

# pdn
export RAIL_WIDTH = 0.018
export M5_STRAP = 0.12 5.4
export M6_STRAP = 0.288 5.4
export M7_STRAP = 0.544 10.8
export M8_STRAP = 1.8 5.6
export M9_STRAP = 1.8 5.6
export V6_CUT_PITCH = 0.078
export V8_CUT_PITCH = 0.114

# place
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.68
export PLACE_PAD = 1
export GPL_MAX_PHI_COEF = 1.03
# timing-driven placement rebuffers every driver at each of its timing
# iterations (about 20 minutes an iteration at 80,000 cells), so placement
# runs on wire length and repair_design and repair_timing close the timing
export GPL_TIMING_DRIVEN = 0
export GPL_REWEIGHT_OVERFLOW = 64 20
export GPL_KEEP_RESIZE_OVERFLOW = 1.0
# margin kept for the clock tree's skew
export SETUP_MARGIN_PS = 30
export REPAIR_TNS_PCT = 100
export REPORT_CORNER = ss

# scan
# clock roots in chain order; the small roots sit inside a chain, so that
# every chain ends on a core_clk or calibration unit flop
export SCAN_CHAINS = 8
export SCAN_ROOT_ORDER = u_clock/u_core_or/* u_clock/u_aclk_mux/* u_clock/u_orx_mux/* u_clock/u_f1_leaf_mux/* clk_f2 \
  u_corr_gate/* u_ls_gate/* u_solver_gate/*
export SCAN_END_EXCLUDE = *stage_q* *reset_q*
export SCAN_BAND_HEIGHT = 5.4
export SCAN_LOCKUP_LATCH = DLLx1_ASAP7_75t_L
export SCAN_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_L
export SCAN_OUT_GATE_DATA = A
export SCAN_OUT_GATE_ENABLE = B
export SCAN_ENABLE_FANOUT = 24

# cts
# clock cells SLVT; the root buffer drives the trunk from the mux
export CTS_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CTS_WIRE_LAYER = M5
export CLOCK_MIN_LAYER = M5
export CLOCK_MAX_LAYER = M7
# layer, width and spacing in um: three times the layer's width, since the
# deck refuses even multiples (M6.W.3, M7.W.3), and the spacing that the
# layer's table asks beside any wire wider than 33 nm
export TRUNK_NDR = M6 0.096 0.072 M7 0.096 0.072
# banks whose clock pins take a branch of their own, one per channel of
# facing pins
export BRANCH_MACROS = fakeram_256x128
export BRANCH_CHANNEL_WIDTH = 20
export ACLK_TAP_DEPTH = 2
export ACLK_INVERTER = INVx4_ASAP7_75t_SL
export HOLD_MARGIN_PS = 10
export HOLD_MAX_BUFFER_PCT = 20

# groute
export GRT_LAYER_ADJUSTMENT = 0.2
export GRT_CONGESTION_ITERATIONS = 50
export ROUTE_SETUP_MARGIN_PS = 10

# droute
# the detailed router runs on its own pinned thread count
export ROUTE_THREADS = 12
export DROUTE_END_ITER = 64
# fill in every threshold voltage, since the rows' implant follows the cells
FILL_MASTERS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,$(VT_FLAVORS),$(foreach cell,$(FILL_MASTERS),$(cell)_ASAP7_75t_$(vt)))

# final
export GDS_ALLOW_EMPTY = fake.*

# bumps
# the transceiver's bump pitch for each rail, its pad width, the supply
# straps that the pads land on, and the spacing of feed points on a strap
export BUMP_PITCH = 50
export BUMP_PAD = 16
export BUMP_LAYER = M9
export BUMP_POINT_STEP = 4

# eco
# clock pins are held 15 ps under the sign-off's 60 ps at the typical
# corner, because the routing step lays every wire again
export ECO_CLOCK_SLEW_PS = 45
# the routing step lays every wire again, which took 15 pins up to 5% over
# the 320 ps slew limit in r11; in r15 every net that ended over the limit
# had read 281 to 283 ps on the detailed route's wires, just inside a 10%
# margin, and grew 14 to 20% in the new route (worst 283.3 to 339.1 ps)
export ECO_SLEW_MARGIN_PCT = 20
# the same step moved the worst setup path by 5.6 ps in r12, so setup
# repair keeps 10 ps
export ECO_SETUP_MARGIN_PS = 10
# on the routed database, the worst path's cells go to SLVT until setup has
# this much left, at most this many cells
export ECO_VT_SETUP_MARGIN_PS = 2
export ECO_VT_MAX_SWAPS = 40
# the hold margin covers the wires of the new buffers, which the ECO
# estimates until they are routed
export ECO_HOLD_MARGIN_PS = 15
# hold is repaired once more on the route's own wires, where only the new
# buffers' short nets are estimated and the router lays them and moves a
# few neighbours (r23's route took one path 25.5 ps down, to -10.4 ps)
export ECO_ROUTED_HOLD_MARGIN_PS = 8
