# Channel partition settings

export DESIGN = llr_channel
export DESIGN_JSON = designs/llr_channel.json

# Synthesis
export SYNTH_KEEP = rx_lane lane_deskew frame_checker sequence_tracker tx_framer tx_fifo ring_node \
  sync_cell reset_sync clock_gate clock_mux
export SYNTH_BLACKBOX =
export ABC_PERIOD_PS = 889
SYNTH_SETTINGS = DESIGN SYNTH_KEEP SYNTH_BLACKBOX ABC_PERIOD_PS

# Floorplan
export CORE_UTILIZATION = 58
export UTILIZATION_TOLERANCE = 1.5
export CORE_ASPECT = 2.2
export CORE_MARGIN = 1.08
export LANE_UTILIZATION = 60
export TX_READ_UTILIZATION = 60
export TX_READ_DEPTH = 0
export FENCE_GAP = 0.54
# The errlog input registers sit in a fence of their own at their pins
export PIN_REGISTER_WIDTH = 12.0
export PIN_REGISTER_UTILIZATION = 50
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN LANE_UTILIZATION TX_READ_UTILIZATION TX_READ_DEPTH FENCE_GAP \
  PIN_REGISTER_WIDTH PIN_REGISTER_UTILIZATION PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL

# Power grid
export SUPPLY_PIN_LAYER = M5
export STRAP_PITCH = 5.4
PDN_SETTINGS = SUPPLY_PIN_LAYER STRAP_PITCH

# Placement
export GLOBAL_PLACE_REGIONS = 1
export PLACE_DENSITY = 0.70
export CHAINS = 2
export SCAN_ORDER = strips
export SCAN_FIRST_PORT = 0
export PLACE_REPAIR_TIMING = 1
PLACE_GLOBAL_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER GLOBAL_PLACE_REGIONS PLACE_DENSITY CHAINS SCAN_ORDER SCAN_FIRST_PORT
PLACE_DETAIL_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_REPAIR_TIMING

# Clock trees
export MIN_CLOCK_LAYER = M3
export CLOCK_WIRE_LAYER = M5
# The partition's trees, gates and muxes are SLVT: with LVT buffers and the RTL's gates and muxes,
# core_clk reached its registers at 327.5 ps on average at SS (run P9).
export CLOCK_VT = SL
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_MUX_CELL = AO22x2_ASAP7_75t_SL
export CLOCK_BUFFER_DRIVES = 4 8 12
export CLOCK_CLUSTER_SIZE = 20
export CLOCK_CLUSTER_DIAMETER = 30
export CLOCK_INSERTION_DELAY = 1
# core_clk keeps no delay buffer of the tree builder's
export CLOCK_UNPADDED = core_clk
# A clock net's sinks in each lane region get a leaf buffer of their own, inside the region.
export CLOCK_SPLIT_BUFFER = BUFx8_ASAP7_75t_L
export REPAIR_HOLD = 1
export HOLD_CELLS = HB1xp67 HB2xp67 HB3xp67 HB4xp67
# Hold is repaired after the tree in a session of its own per corner, FF first, then SS; the FF session
# adds a hold buffer only where a path keeps 300 ps of setup slack at FF. With both corners loaded, the
# repair put an HB4xp67 and a BUFx4 (186 ps at SS) on the txq_valid input, which then missed setup by
# 63.1 ps (run P8).
export HOLD_CORNERS = FF SS
export HOLD_SETUP_MARGIN_PS = 300
export HOLD_MARGIN_PS = 10
# Repair sessions time the slow corner for setup and the fast one for hold together.
export REPAIR_CORNERS = SS FF
export REPAIR_SHIFT_HOLD = 1
export MAX_UTILIZATION = 80
CTS_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CLOCK_WIRE_LAYER CLOCK_VT CLOCK_GATE_CELL CLOCK_MUX_CELL \
  CLOCK_BUFFER_DRIVES CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER CLOCK_INSERTION_DELAY CLOCK_UNPADDED CLOCK_SPLIT_BUFFER REPAIR_HOLD HOLD_CELLS HOLD_CORNERS HOLD_SETUP_MARGIN_PS HOLD_MARGIN_PS REPAIR_CORNERS REPAIR_SHIFT_HOLD MAX_UTILIZATION

# Routing
export LAYER_ADJUSTMENTS = M2=0.3 M3=0.25 M4=0.25 M5=0.25
export SLEW_MARGIN_PCT = 10
export ROUTE_ITERATIONS = 64
# The partition holds no hardened block, so the ECO's route has no partition edges to guard.
export PARTITION_EDGE_VIA_BAND = 0
export ECO_ROUTE_ITERATIONS = 16
export ECO_FULL_ROUTE_ITERATIONS = 64
# Where that route leaves at most ECO_SPREAD_MARKERS markers, the cells within a micron of them are padded
# by ECO_SPREAD_PADDING sites on each side and legalized, and the nets of every cell that moved are routed
# again for ECO_ROUTE_ITERATIONS passes, once.
export ECO_SPREAD_MARKERS = 20
export ECO_SPREAD_PADDING = 4
# The partition's ECO routes every signal net again from free pins too, as the top's does: the release
# rehearsal's partition (run R0) stopped with DRT-1231 on a scan enable pin in its incremental route, and
# the routes after it stalled at 254 violations. A full route of the partition takes about 16 minutes.
export ECO_ROUTE = full
# The ECO repairs with both corners loaded.
export ECO_CORNERS = SS FF
# The partition's ECO repair keeps the stages' hold margin and no setup margin, as P13's did.
export ECO_SETUP_MARGIN_PS = 0
export ECO_HOLD_MARGIN_PS = 10
# The partition's ECO repairs the functional mode alone. With the shift mode's session ahead of it (run
# P15), that session put an HB4xp67 on the errlog_valid input, whose new wires the functional session then
# timed without parasitics, and sign-off missed setup there by 30.1 ps; P13, without it, signed off with
# shift hold met.
export ECO_SHIFT_HOLD = 0
ROUTE_GLOBAL_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CLOCK_WIRE_LAYER LAYER_ADJUSTMENTS SLEW_MARGIN_PCT \
  REPAIR_HOLD HOLD_CELLS HOLD_CORNERS HOLD_SETUP_MARGIN_PS HOLD_MARGIN_PS REPAIR_CORNERS REPAIR_SHIFT_HOLD MAX_UTILIZATION
# The partition's ECO route has left no marker since P15d, so its database goes on as it is.
export ROUTE_FIX_ROUNDS = 0
ROUTE_FIX_SETTINGS = ROUTE_FIX_ROUNDS
ROUTE_DETAIL_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ITERATIONS
ROUTE_ECO_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CLOCK_WIRE_LAYER ROUTE_ITERATIONS PARTITION_EDGE_VIA_BAND ECO_ROUTE ECO_ROUTE_ITERATIONS ECO_FULL_ROUTE_ITERATIONS ECO_SPREAD_MARKERS ECO_SPREAD_PADDING ECO_CORNERS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_SHIFT_HOLD REPAIR_HOLD HOLD_CELLS HOLD_CORNERS HOLD_SETUP_MARGIN_PS HOLD_MARGIN_PS REPAIR_CORNERS REPAIR_SHIFT_HOLD MAX_UTILIZATION

# Threshold-voltage ECO after the ECO's route, with the top's settings (flow/vt_swap.tcl). Run P16, the
# partition of the deskew and ring node repairs, missed setup at sign-off by 33.4 ps at SS on
# errlog_address[21], through an HB4xp67 that the shift mode's hold session had put there, and by up to
# 6.4 ps on 4 outputs (rxq_data[67]). The ECO's setup repair keeps every hold buffer, and that one held
# 83.9 ps of hold slack at FF and 96.9 ps in the shift mode on the ECO's route.
export VT_SWAP = 1
export VT_SWAP_SETUP_MARGIN_PS = 10
export VT_SWAP_SLEW_PS = 290
export VT_SWAP_HOLD_GUARD_PS = 20
# The shift mode's hold buffers change flavour too where set
export VT_SWAP_HOLD_BUFFERS = 1
VT_SWAP_SETTINGS = VT_SWAP VT_SWAP_SETUP_MARGIN_PS VT_SWAP_SLEW_PS VT_SWAP_HOLD_GUARD_PS VT_SWAP_HOLD_BUFFERS
# No slew repair after the swaps: the partition's sign-off passes its slew limit.
export SLEW_FIX = 0
SLEW_FIX_SETTINGS = SLEW_FIX

# Views
VIEWS_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER
