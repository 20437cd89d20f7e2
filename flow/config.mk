# BANNU-GPM flow settings

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS       := fakeram_256x128 fakeram_256x64 fakeram7_64x256
MACRO_LEFS   := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS   := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# Liberty by corner and flavour
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SLOW_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(MACRO_LIBS)
FAST_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(MACRO_LIBS)

# Threads
# Runs repeat exactly only at the same thread count.
THREADS := 8

# Synthesis
SYNTH_LIBS     := $(call cell_libs,LVT,SS)
SYNTH_DONT_USE := DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SYNTH_PERIOD_PS := 888.9
ABC_SCRIPT     := $(FLOW_HOME)/scripts/abc_area.script
ADDER_MAP      := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
TIE_LOW        := TIELOx1_ASAP7_75t_L L
TIE_HIGH       := TIEHIx1_ASAP7_75t_L H
PASS_BUFFER    := BUFx2_ASAP7_75t_L A Y

# Floorplan
# The outline is frozen at the size derived in the specification.
DIE_WIDTH        := 358.516
DIE_HEIGHT       := 256.240
CORE_MARGIN      := 5.0
CHANNEL_WIDTH    := 14.0
MACRO_HALO       := 2.0
SRAM_STACK_GAP   := 1.0
SITE             := asap7sc7p5t
TAP_CELL         := TAPCELL_ASAP7_75t_L
TAP_DISTANCE     := 25
M9_WIDTH         := 0.96
M9_SPACING       := 0.5
M9_PITCH         := 2.92
M8_WIDTH         := 0.22

# Scan
SCAN_CORE_CHAINS := 8
SCAN_BALANCE     := 0.10

# Placement
PLACE_DENSITY   := 0.45
PLACE_PADDING   := 1
SETUP_MARGIN_PS := 0
HOLD_MARGIN_PS  := 0
REPAIR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
# Run G's sign-off read 463 ps of wire-dominated slew on a placement buffer driving 55 loads across
# the band, where the estimates had met 320 ps: repair splits wide nets and keeps a slew margin.
REPAIR_MAX_FANOUT  := 24
REPAIR_SLEW_MARGIN := 20
SIGNAL_LAYERS   := M2-M7
CLOCK_LAYERS    := M4-M7

# Clock tree
CTS_TAPS             := 16
CTS_TRUNK_BUFFER     := BUFx24_ASAP7_75t_SL
CTS_TAP_BUFFER       := BUFx24_ASAP7_75t_SL
CTS_FEED_BUFFER      := BUFx16f_ASAP7_75t_SL
CTS_GATE_GROUP       := 6
CTS_ROOT_BUFFER      := BUFx16f_ASAP7_75t_SL
CTS_BUFFERS          := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_CLUSTER_SIZE     := 16
CTS_CLUSTER_DIAMETER := 30
CTS_LEAF_REACH       := 20
CTS_SRAM_BUFFER      := BUFx16f_ASAP7_75t_SL
# The step is a little above the delay cell's delay at the slow corner, so that levelling never overshoots the latest branch.
CTS_DELAY_CELL       := BUFx4_ASAP7_75t_L
CTS_DELAY_STEP_PS    := 30
HOLD_CELLS           := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Routing
# M2 and M3 carry the pin access of the densest logic, which a single adjustment left unseen until detailed routing.
ROUTE_ADJUSTMENT   := M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2
ROUTE_SETUP_BUFFER_PERCENT := 5
ANTENNA_ITERATIONS := 5

# Route hold margins
# Run G's extraction read hold at FF up to 85 ps below the global-route estimate at SRAM inputs, where the
# levelled SRAM branches run apart at the fast corner, and up to 29 ps below elsewhere; 845 endpoints missed.
# Repair on global-route estimates with margins of 30 ps (SRAM clock pins 90 ps) and of 10 ps (85 ps) had
# 22,583 and 7,312 endpoints to fix and had not finished after 50 and 40 minutes, so the margins are 0 here
# and the post-route repair fixes hold on the extraction.
ROUTE_HOLD_MARGIN_PS     := 0
ROUTE_SRAM_HOLD_EXTRA_PS := 0

# Detailed routing
# The router runs its full count of iterations and stops early once it has no violation left.
ROUTE_END_ITER := 64
# Iterations 0 and 1 take half of the router's time (3 h 2 min of run G's 6 h at 8 threads), so the
# route is saved after them (end iteration 1) and goes on from the saved wires, and a session can hold each part.
DROUTE_FIRST_END_ITER := 1
# The router alone takes 14 of the 15 cores: memory rises about 0.3 GB a thread over its 40 GB or more.
ROUTE_THREADS  := 14

# Routing session time
# A routing stage from saved wires starts no new pass after this many minutes (0: no limit). It then saves
# its wires and the next pass's number and fails; run again, it goes on from there. Set it on the command
# line for a session that must end between runs. It keys no stage, since it moves only where a stage pauses.
ROUTE_STOP_MIN ?= 0

# Post-route repair
# The margins cover the difference between the flow's extraction and sign-off's, and the hold margin the few picoseconds that a parent's flat timing reads worse.
POST_ROUTE_SETUP_MARGIN_PS := 5
POST_ROUTE_HOLD_MARGIN_PS  := 5
# Flavour swaps keep every wire, so they aim higher: run G's repaired database read +6.3 ps in the flow's timer and -6.5 ps in sign-off's.
POST_ROUTE_SWAP_PASSES     := 4
POST_ROUTE_SWAP_MARGIN_PS  := 20

# Clock pin slew fix
# Run H's sign-off read 11 register clock pins over the 60 ps limit at TT: nine AXI registers 35 um
# from their leaf buffer, and two registers hung on the far ends of mid-level nets of the core tree.
# Each register over the threshold (the limit less a tenth) moves to the net of its own root that has
# a point within reach, with slew to spare there and at its registers, whose arrival is nearest its own.
# A later arrival must leave the hold margin at the register's inputs, with a hold cell on each input
# short of it, and an earlier one at its outputs; the shift is taken at TT, larger than at FF.
CLOCK_FIX_SLEW_PS      := 54
CLOCK_FIX_NET_SLEW_PS  := 45
CLOCK_FIX_REACH_UM     := 20
CLOCK_FIX_SHIFT_PS     := 40
CLOCK_FIX_HOLD_MARGIN_PS := 5
# Least delay at FF in the Liberty table (fastest input, least load): 28.6 ps.
CLOCK_FIX_HOLD_CELL    := HB4xp67_ASAP7_75t_L
CLOCK_FIX_HOLD_CELL_PS := 28
# A hold cell takes its room from the fill within this many um of the register, on its row and the rows either side.
# Refilling the whole die after routing (the first attempt) gave the router 2,696 new violations in 60% of its check.
CLOCK_FIX_FILL_WINDOW_UM := 3
CLOCK_FIX_PER_NET      := 3

# Closing swaps
# Run H's clock fix rerouted a mid-level clock net, whose leaf then clocked a scan path's launching register
# early and read hold -1.4 ps at FF; an LVT leaf buffer read +1.2 ps worst hold and +15.2 ps setup.
CLOSE_HOLD_SWAPS := 8

# Finish
# Rows of SLVT cells need SLVT fill, which the filler refuses to mix (DPL-0050).
FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL

# Supply bumps
# The parent's bump array, which feeds the M9 straps for the drop analysis.
BUMP_PITCH := 40
BUMP_PAD   := 16
