# Top level settings

export DESIGN = llr_top
export DESIGN_JSON = design.json
export PARTITION = llr_channel
# The top's stages run at 8 threads, the partition's at 4, so that the partition's sign-off runs beside the
# top's flow on the 15 cores. Runs repeat exactly only at a fixed count.
FLOW_THREADS = 8

# Synthesis
export SYNTH_KEEP = replay_bank read_order sched_port sram_256x128 regfile_32x46 regfile_128x64 \
  reset_sync clock_gate clock_mux
export SYNTH_BLACKBOX = llr_channel
export ABC_PERIOD_PS = 889
SYNTH_SETTINGS = DESIGN SYNTH_KEEP SYNTH_BLACKBOX ABC_PERIOD_PS

# Floorplan
# The chip fabric takes one third of the M7 tracks, in vertical stripes.
export FABRIC_PERIOD = 30.0
export FABRIC_WIDTH = 10.0
# The die must stay within the goal of 134,000 um2. The partition on the repaired lane deskew is 59.832 by
# 129.33 um (run P16b), and with a gap and side margin of 10.8 um and the partitions 6.48 um above the south
# edge the die came out 577.584 by 235.440 um, 135,986 um2 (run T26): 0.486 um more partition width made
# each pitch one site wider, and 1.08 um more partition height pushed the columns up one 2.16 um row step.
# A gap and side margin of 10.584 um and a south margin of 4.32 um take it back to 574.128 by 233.280 um,
# 133,933 um2 (run T27), with 10.584 um channels between the partitions.
export PARTITION_GAP = 10.584
# The partitions stand 4.32 um above the die's south edge, leaving 8 rows under their halo for the
# buffers of the 2,080 PHY, clock and reset ports that run straight to a partition pin. Run T27 placed
# them there and routed globally with no overflow, as the 16 rows of 6.48 um had (runs T8 to T26).
# A column gap of 2.16 um instead left one row between the partitions' and the columns' halos, which the
# power grid could not reach (PDN-0179 in a trial of run T27's floorplan).
export PARTITION_SOUTH_MARGIN = 4.32
export DIE_SIDE_MARGIN = 10.584
export COLUMN_GAP = 3.24
export LOGIC_CHANNEL = 15.12
export MACRO_HALO = 1.08
# The strip's depth is sized for its ports at SCHEDULER_UTILIZATION and the die's height rounds up to the
# 2.16 um row grid: at 45% the die was 235.44 um high, 135,172 um2 against the goal of at most 134,000
# (run T19f's sign-off), and at 46% it is one grid step lower, 233.28 um and 133,932 um2.
export SCHEDULER_UTILIZATION = 46
export COLUMN_UTILIZATION = 50
# The scheduler strip has no fence. Fenced (run T27), its ports' cells were placed without it and then
# clamped into the strip: 107 of its 344 bins of 4 by 2.16 um stood 90% full or more at global route,
# most in its lowest rows where the cells entered, while the strip as a whole was 28% filled, and the
# detailed routes of runs T26 and T27 stalled there against the supply's via stacks. Unfenced, the global
# placer spreads the ports' cells between their pins and their columns: in run T29 25 bins of the strip's
# rows are 90% full or more at global route, all in the row under the pins, and setup reads +73.6 ps
# placed (T27: -25.4 ps), +28.7 ps after the tree (+14.1) and +4.0 ps at global route (+2.0).
export SCHEDULER_FENCE = 0
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export PIN_SPACING_TRACKS = 4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
FLOORPLAN_SETTINGS = PARTITION_GAP PARTITION_SOUTH_MARGIN DIE_SIDE_MARGIN COLUMN_GAP LOGIC_CHANNEL MACRO_HALO \
  SCHEDULER_UTILIZATION COLUMN_UTILIZATION SCHEDULER_FENCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_SPACING_TRACKS FABRIC_PERIOD FABRIC_WIDTH

# Power grid
export SUPPLY_PIN_LAYER = M7
# Rows in the channels between macros are cut at the halos and fed along M1 and M2 from the nearest M5
# strap only. At 10.8 um a clock leaf buffer at such a row end sat 10 um from its strap.
export M5_STRAP_PITCH = 3.6
# The register files under a fabric stripe draw their 10 mA over M6 from the M7 pairs on either side,
# through the V5 cuts above them, and both scale with the M6 and macro M5 pitches.
export M6_STRAP_PITCH = 2.7
export MACRO_M5_PITCH = 1.08
# The core straps stop this far from the partitions' north and south edges, clear of their bus pins, where
# runs T15 and T17 stopped their detailed routes at 654 and 360 violations against the straps. It stays
# below the M6 straps' clearance from the edges, so that the M6 straps either side of an edge are whole.
# Run T31 (commit 6e3af1f) kept the core straps 2.0 um from the north edges and cut the M6 pair there over
# each partition: its routes kept the shorts at the north pins all the same, and sign-off's drop check read
# 5.2% on VDD and 4.8% on VSS in the rows of that band, which only the M1 and M2 rails from the channels fed.
export PARTITION_PIN_EDGE_HALO = 1.0
export M7_PAIRS_PER_SPAN = 5
export M7_STRIPE_MARGIN = 0.4
PDN_SETTINGS = SUPPLY_PIN_LAYER M5_STRAP_PITCH M6_STRAP_PITCH MACRO_M5_PITCH PARTITION_PIN_EDGE_HALO M7_PAIRS_PER_SPAN M7_STRIPE_MARGIN \
  FABRIC_PERIOD FABRIC_WIDTH

# Placement
export GLOBAL_PLACE_REGIONS = 0
export PLACE_DENSITY = 0.60
export CHAINS = 2
export SCAN_ORDER = u_turn
export SCAN_FIRST_PORT = 16
export PLACE_REPAIR_TIMING = 1
# A tie cell for each constant input, placed this far from it (um)
export TIE_SEPARATION = 1.0
PLACE_GLOBAL_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER GLOBAL_PLACE_REGIONS PLACE_DENSITY CHAINS SCAN_ORDER SCAN_FIRST_PORT
# Each signal net of more than 32 loads is split, at placement, into groups of loads side by side behind a
# BUFx4 each. Release run R1's top had 249 such nets, up to 126 loads, nearly all enables in the scheduler
# ports and replay banks; at sign-off one of them (g_column[6].u_sched_port/net3364, 96 loads) drove
# 378.9 ps of slew to its far loads and set the worst setup path (-43.8 ps at SS). On R1's global
# placement (run T25) the split put 592 buffers on those 249 nets, placed timing read +6.6 ps (R1: +4.2)
# and global-route timing -10.6 ps on 5 endpoints (R1: -8.0 ps on 27), with no overflow. The platform's
# fanout repair instead strung BUFx2 chains and read -109.8 ps after placement (run T24).
# The split is off: in release run R3, the first route with it, the detailed route was still running
# after three and a half hours, where R2's took 49 minutes; it stood at 10 markers from its 50th pass on,
# at two spots in column 7's scheduler port at the north-east corner of the strip (x 536 to 538 um,
# y 228 to 230 um). The split was R3's only change before that route. The threshold-voltage ECO after the
# ECO's route now takes on the slow enables.
export SPLIT_FANOUT =
PLACE_DETAIL_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_REPAIR_TIMING TIE_SEPARATION SPLIT_FANOUT

# Clock trees
export MIN_CLOCK_LAYER = M4
export CLOCK_WIRE_LAYER = M5
export CLOCK_VT = L
export CLOCK_BUFFER_DRIVES = 4 8 12
export CLOCK_CLUSTER_SIZE = 20
export CLOCK_CLUSTER_DIAMETER = 30
# The tree builder counts the trees behind the clock gates into the branches above them.
export CLOCK_INSERTION_DELAY = 1
# Buffer the long wires from clock ports to their trees' roots (see the tree script): ring_clk's port on the
# west edge feeds a root buffer among the partitions' ring_clk pins, 283 um away in run T30.
export CLOCK_PORT_REPAIR = 1
# core_clk runs as a fishbone built by script: the clock mux under the scheduler strip below the port, a
# trunk down to a spine along the partitions' north edge, taps of equal length to a rib above each
# partition, and one tap for every two ribs. Each rib feeds the clock gates of its partition's core_clk and
# scan_clk pins and a root buffer at the middle of its column, whose tree the builder makes. The gates are
# upsized, since a gate of the wrapper's size in front of a partition pin took 75 ps at SS.
export FISHBONE_MUX = u_clock_mux_core/u_mux
export FISHBONE_PORT = core_clk
export FISHBONE_PARTITION_PINS = core_clk scan_clk
export FISHBONE_BUFFER = BUFx16f_ASAP7_75t_SL
export FISHBONE_GATE = ICGx4_ASAP7_75t_SL
export FISHBONE_SPINE_OFFSET = 1.5
export FISHBONE_MUX_DROP = 13.0
export FISHBONE_GATE_TOLERANCE_PS = 15
# The top's clock nets are not split by region.
export CLOCK_SPLIT_BUFFER =
# Hold is repaired with the two shorter hold buffers only. The scheduler inputs miss hold by about 61 ps at
# SS and 36 ps at FF, most of it the 5% derates on about 770 ps of insertion with no common path credit
# against an input's reference pin; with every hold buffer offered, the repair put two HB4xp67 on each
# such input, which then missed setup by 86 ps (a trial on the placed database of run T5).
export REPAIR_HOLD = 1
export HOLD_CELLS = HB1xp67 HB2xp67
# Hold is repaired after the tree in a session of its own per corner, FF first, then SS. The FF session
# judges the setup cost of its buffers at FF, so a path there takes a hold buffer only while it keeps
# 400 ps of setup slack at FF. That leaves the scheduler inputs (371 to 377 ps at FF before any repair)
# to the SS session: with 300 ps the FF session put two HB2xp67 on such an input, the SS session a
# third, and setup missed by 124.9 ps at SS (a trial of run T8 after the tree). Run T7 repaired hold at
# SS alone and missed it at FF by 63.9 ps on 2,081 endpoints, into the SRAMs' write data and between
# column registers. Global routing repairs setup only, and the ECO both at SS.
export HOLD_CORNERS = FF SS
export HOLD_SETUP_MARGIN_PS = 400
# The slow corner's session keeps 30 ps of setup slack on the paths that it buffers: in run T17 the hold
# sessions put three HB2xp67 on sched_rx_ready[6], whose path runs into the enable of a clock gate near
# the root of its column's tree, and global route then read -19.9 ps there, the only setup miss.
export HOLD_SETUP_MARGIN_SS_PS = 30
export HOLD_MARGIN_PS = 10
# Repair sessions time the slow corner for setup and the fast one for hold together.
export REPAIR_CORNERS = SS FF
# Shift hold is repaired at the top too: sign-off's timing of run T15 missed shift hold by 57.9 ps at FF on
# 1,789 endpoints and 57.7 ps at SS on 1,164, from the PHY and reset inputs into the partitions' pins, and
# removal by 57.5 ps at the core reset synchronizer. Those inputs are budgeted at scan_clk's mean arrival,
# and the late derate on the partitions' longer insertion takes the rest. In the functional mode the PHY
# inputs arrive 420 ps into a 1,000 ps lane clock period and the resets have a 700 ps budget.
export REPAIR_SHIFT_HOLD = 1
export MAX_UTILIZATION = 70
CTS_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CLOCK_WIRE_LAYER CLOCK_VT CLOCK_BUFFER_DRIVES \
  CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER CLOCK_INSERTION_DELAY CLOCK_PORT_REPAIR FISHBONE_MUX FISHBONE_PORT FISHBONE_PARTITION_PINS \
  FISHBONE_BUFFER FISHBONE_GATE FISHBONE_SPINE_OFFSET FISHBONE_MUX_DROP FISHBONE_GATE_TOLERANCE_PS CLOCK_SPLIT_BUFFER \
  REPAIR_HOLD HOLD_CELLS HOLD_CORNERS HOLD_SETUP_MARGIN_PS HOLD_SETUP_MARGIN_SS_PS HOLD_MARGIN_PS REPAIR_CORNERS REPAIR_SHIFT_HOLD MAX_UTILIZATION

# Routing
# M5 to M7 keep less in reserve: run T7 overflowed 416 times, 395 of them on M5, all where column 3's
# scheduler port and its hold buffers crowd the strip beside the pins in the middle of the north edge,
# while M5 was 24% used over the die.
# M3 keeps less too: run T12 overflowed 9 times on the vertical layers in one row of the scheduler strip
# between columns 3 and 4, with M3 at 21% over the die.
export LAYER_ADJUSTMENTS = M2=0.5 M3=0.3 M4=0.3 M5=0.15 M6=0.1 M7=0.1
export SLEW_MARGIN_PCT = 10
# The detailed route stops after 16 passes. Its wires serve only the extraction that the ECO's repair
# reads, since the ECO then routes every signal net again from free pins (ECO_ROUTE = full). Run T29's
# route stood at 4 markers from its 12th pass to its 37th and at 3, all at partition pins, from its 38th
# to its 64th: 53 of its 65 passes. In run T30 pin access and the first four passes took 27 of 30 minutes.
export ROUTE_ITERATIONS = 16
export ECO_ROUTE_ITERATIONS = 16
# The ECO's route from free pins stops after 40 passes: run T22's
# reached no marker in 31 passes, while T21's stood at 3 and 2 markers for 38 passes, and T22b's at one
# marker from its 40th pass on, at about two and a half minutes a pass.
export ECO_FULL_ROUTE_ITERATIONS = 40
# Where that route leaves at most ECO_SPREAD_MARKERS markers, the cells within a micron of them are padded
# by ECO_SPREAD_PADDING sites on each side and legalized, and the nets of every cell that moved are routed
# again for ECO_ROUTE_ITERATIONS passes, once.
export ECO_SPREAD_MARKERS = 20
export ECO_SPREAD_PADDING = 4
# The ECO can obstruct V5 in a band this deep (um) inside each partition's north and south edges, where a
# via from M6 can only land on the partition's M5 obstruction (see the ECO script). Run T30's ECO had a band
# of 1.0 um, and the router still put its four V5 cuts there, each then reported a second time as a cut
# short with the band, so it is off; the routing fix closes M6 over that band instead (below).
export PARTITION_EDGE_VIA_BAND = 0
# Route every signal net again after the ECO, from free pins
export ECO_ROUTE = full
# The ECO repairs slew, then setup and hold with the slow and the fast corner loaded, as the partition's
# does. With the slow corner alone, sign-off's timing of run T15 (no ECO yet) held at SS but missed hold
# by 20.1 ps at FF on 293 scheduler input endpoints and by 8.4 ps at TT on 33.
export ECO_CORNERS = SS FF
export ECO_REPAIR_DESIGN = 1
# The ECO repairs slew to 25% below the limit of 320 ps. At 10% (288 ps), run T30's ECO left no slew miss on
# the old wires, but after its route the threshold-voltage ECO found 55 drivers of pins over 290 ps at SS,
# and sign-off read 327.8 ps at FF on the far loads of g_column[7].u_replay_bank/net4232 (96 loads, a
# BUFx10): a slew set by the wire, which a BUFx16f would only have taken to 321.2 ps. 25% leaves room for a
# rise of 14% from 240 ps.
export ECO_SLEW_MARGIN_PCT = 25
# The ECO delays, by a buffer at the clock pin, each register on a port path of core_clk whose clock
# arrives more than 35 ps before the mean of them all at SS or FF; sign-off allows 44.4 ps, and R1 read
# 49.3 ps at SS on g_column[6].u_sched_port/response_taken. On R1's routed layout the ECO counts 1,645
# port registers with a mean 6.4 ps later than sign-off's 1,643 at SS, where both read that register at
# 363.0 ps.
export ECO_PORT_SKEW_PS = 35
export ECO_PORT_SKEW_CELL = BUFx2_ASAP7_75t_R
# The ECO's setup repair keeps a margin for its route, which takes every signal net again; hold keeps the
# stages' margin. After run T21's ECO, sign-off read setup 18.5 ps and hold at FF 12.0 ps below what the
# repair had reached, which hold repeaters on the worst setup path and the port budgets' reference
# register (see the ECO script) explain; how far the route alone moves slack was not measured.
export ECO_SETUP_MARGIN_PS = 10
export ECO_HOLD_MARGIN_PS = 10
# The top's ECO repairs shift hold first: after run T21's ECO, which timed the functional mode alone,
# sign-off's shift mode missed hold by 14.8 ps at FF on 356 endpoints, sched_tx_data into the capture_q
# registers.
export ECO_SHIFT_HOLD = 1
ROUTE_GLOBAL_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CLOCK_WIRE_LAYER LAYER_ADJUSTMENTS SLEW_MARGIN_PCT \
  REPAIR_HOLD HOLD_CELLS HOLD_CORNERS HOLD_SETUP_MARGIN_PS HOLD_SETUP_MARGIN_SS_PS HOLD_MARGIN_PS REPAIR_CORNERS REPAIR_SHIFT_HOLD MAX_UTILIZATION
ROUTE_DETAIL_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ITERATIONS
ROUTE_ECO_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CLOCK_WIRE_LAYER ROUTE_ITERATIONS PARTITION_EDGE_VIA_BAND ECO_ROUTE ECO_ROUTE_ITERATIONS ECO_FULL_ROUTE_ITERATIONS ECO_SPREAD_MARKERS ECO_SPREAD_PADDING ECO_CORNERS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_SHIFT_HOLD ECO_REPAIR_DESIGN ECO_SLEW_MARGIN_PCT ECO_PORT_SKEW_PS ECO_PORT_SKEW_CELL SLEW_MARGIN_PCT REPAIR_HOLD HOLD_CELLS HOLD_CORNERS HOLD_SETUP_MARGIN_PS HOLD_SETUP_MARGIN_SS_PS HOLD_MARGIN_PS REPAIR_CORNERS REPAIR_SHIFT_HOLD MAX_UTILIZATION

# Routing fix after the ECO (flow/route_fix.tcl): up to ROUTE_FIX_ROUNDS rounds, each routing again every
# signal net with a wire point within a window around each marker left, the window ROUTE_FIX_HALF_WIDTH um
# either side of the marker and ROUTE_FIX_RISE um above and below it, times the round's number. On run
# T30's ECO route (9 markers: the four M5 shorts at partition pins, each also a V5 cut short with the edge
# band, and one end-of-line keep-out at a register file pin) a first round routed 151 nets again and left
# 8, the keep-out cleared; a second round, 267 nets in a window twice as large, left 16. So the stage runs
# one round.
export ROUTE_FIX_ROUNDS = 1
export ROUTE_FIX_HALF_WIDTH = 0.3
export ROUTE_FIX_RISE = 2.0
export ROUTE_FIX_ITERATIONS = 20
# The routing fix closes M6 in a band this deep (um) inside each partition's north edge while it routes, and
# routes again every net with M6 wire there, so that no pin's net can come in under the edge on M6 and drop
# to its pin through the partition's M5 obstruction. A north halo of 2.0 um in the grid (run T31, commit
# 6e3af1f) did not stop that: T31's detailed route left three such M5 shorts (txq_data[676] and [757] at u_channel_5,
# errlog_address[234] at u_channel_6), and 16 more pin nets ran on M6 under the edge.
export ROUTE_FIX_EDGE_BAND = 1.0
ROUTE_FIX_SETTINGS = ROUTE_FIX_ROUNDS ROUTE_FIX_HALF_WIDTH ROUTE_FIX_RISE ROUTE_FIX_ITERATIONS ROUTE_FIX_EDGE_BAND MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER

# Threshold-voltage ECO after the ECO's route (flow/vt_swap.tcl): release run R2's sign-off missed setup by
# 38.4 ps and slew on 13 pins up to 373.4 ps, all made by that route, which the ECO's repair on the wires
# before it could not see. The swaps work to 10 ps of setup margin and a slew of 290 ps against the kit's
# 320 ps, and keep every swapped cell 20 ps clear of hold at SS and FF in both modes.
export VT_SWAP = 1
export VT_SWAP_SETUP_MARGIN_PS = 10
export VT_SWAP_SLEW_PS = 290
export VT_SWAP_HOLD_GUARD_PS = 20
# The shift mode's hold buffers change flavour too where set
export VT_SWAP_HOLD_BUFFERS = 0
VT_SWAP_SETTINGS = VT_SWAP VT_SWAP_SETUP_MARGIN_PS VT_SWAP_SLEW_PS VT_SWAP_HOLD_GUARD_PS VT_SWAP_HOLD_BUFFERS

# Slew repair on the routed and swapped database (flow/slew_fix.tcl). Run T31's ECO repaired slew to 25%
# below the limit on the wires of the detailed route, and its route from free pins still left
# g_column[7].u_replay_bank/net4232 (96 loads) at 336.6 ps at SS by the final report. A net with a pin over
# the limit and more than SLEW_FIX_GROUP loads is split into groups behind a SLEW_FIX_BUFFER each;
# repair_design, which judges a net by its driver's slew, then takes the rest to 10% below the limit. On
# T31, repair_design alone buffered two other nets and left net4232 as it was.
export SLEW_FIX = 1
export SLEW_FIX_GROUP = 32
export SLEW_FIX_BUFFER = BUFx4_ASAP7_75t_L
export SLEW_FIX_MARGIN_PCT = 10
export SLEW_FIX_ROUTE_ITERATIONS = 20
SLEW_FIX_SETTINGS = SLEW_FIX SLEW_FIX_GROUP SLEW_FIX_BUFFER SLEW_FIX_MARGIN_PCT SLEW_FIX_ROUTE_ITERATIONS MAX_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER

# Streaming merges the routed partition
export PARTITION_GDS = build/llr_channel/final.gds
export STREAM_LEFS = build/llr_channel/views/llr_channel.lef
export STREAM_GDS = $(PARTITION_GDS)

