# ----------------------------------------------------------------------------
# config.mk  Flow settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

DESIGN_NAME      ?= dir_slice
RTL_FILE_LIST    ?= rtl/files.f
FLOW_DIR         ?= build/flow
NUM_THREADS      ?= 7
BLT_ENTRIES      ?=

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

KIT_REF          ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_DIR       = $(KIT_REF)/sg13g2_stdcell
SRAM_DIR          = $(KIT_REF)/sg13g2_sram
SRAM_CELLS        = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TECH_LEF          = $(STDCELL_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF       = $(STDCELL_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS         = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
STDCELL_GDS       = $(STDCELL_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS          = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
SLOW_CORNER       = slow_1p08V_125C
STDCELL_SLOW_LIB  = $(STDCELL_DIR)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib
SRAM_SLOW_LIBS    = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_$(SLOW_CORNER).lib)
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
FAST_CORNER       = fast_1p32V_m40C
SRAM_FAST_CORNER  = fast_1p32V_m55C
STDCELL_FAST_LIB  = $(STDCELL_DIR)/lib/sg13g2_stdcell_$(FAST_CORNER).lib
SRAM_FAST_LIBS    = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_$(SRAM_FAST_CORNER).lib)
# The typical corner, where the sign-off command limits the clock pins'
# slew: loaded by the stages that move clock pins and by the final stage
TYP_CORNER        = typ_1p20V_25C
STDCELL_TYP_LIB   = $(STDCELL_DIR)/lib/sg13g2_stdcell_$(TYP_CORNER).lib
SRAM_TYP_LIBS     = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_$(TYP_CORNER).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Cells that ABC must not pick: clock gates, keepers, fillers, antenna diodes
DONT_USE_CELLS    = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                    sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8 \
                    sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
ABC_DELAY_PS      = 7500
SCAN_FLOP         = sg13g2_sdfrbpq_1
PLAIN_FLOP        = sg13g2_dfrbpq_1
SCAN_ENABLE_PORT  = scan_en
# Units mapped on their own, so that their cells keep the unit's name and
# no register is shared between two instances; empty maps the design flat.
# Flat mapping merged the lanes' equal pipeline registers into lane 0's
# (221 flops in lane 0, 120 in each other lane), whose outputs then crossed
# the die to every lane: setup -1.004 ns at global routing in run grt-r9,
# -0.132 ns with the lanes mapped on their own in run grt-r10.
SYNTH_UNITS       ?= dir_lane dir_ready
# Modules whose flops are synchronizer stages and stay out of the chains
SYNC_MODULES      = dir_sync dir_reset_sync
# Smallest set of flops with a shared enable that synthesis gives a clock
# gate of its own; 0 adds no gate
CLOCK_GATE_MIN   ?= 0
TIE_HIGH          = sg13g2_tiehi L_HI
TIE_LOW           = sg13g2_tielo L_LO

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

FLOW_SDC          = constraints/flow.sdc
MODE_SDCS         = constraints/func.sdc constraints/shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline fixed at RTL freeze (50% starting utilization of the frozen
# netlist); the floorplan measures the utilization and no longer derives it.
PLAN_UTILIZATION  = 0.50
CORE_WIDTH        = 1863.84
CORE_HEIGHT       = 1243.62
# No core ring: the top reaches the TopMetal1 straps from TopMetal2, so the
# margin only holds the edge pins. It is a whole number of sites and rows.
DIE_MARGIN_X      = 7.68
DIE_MARGIN_Y      = 7.56
MACRO_HALO        = 5.0
MIN_BAR_HEIGHT    = 450.0
MIN_CHANNEL       = 150.0
# Lane channel under the ring and scan pins, counted from the west
RING_CHANNEL      = 1
WAY_PATTERN       = g_lane[^0-9]*([0-9]+)
WAY_MASTER        = RM_IHPSG13_2P_256x32_c2_bm_bist
PRT_MASTER        = RM_IHPSG13_1P_64x64_c2_bm_bist
PIN_LAYER_SIDES   = Metal3
PIN_LAYER_TOP     = Metal4
PIN_MIN_DISTANCE  = 2.0
# Final database whose pins a revision keeps; empty places them afresh
PIN_SOURCE        ?=

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

SIGNAL_LAYERS     = Metal2-Metal5
CLOCK_LAYERS      = Metal2-Metal5
LAYER_ADJUSTMENT  = 0.3

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

RAIL_WIDTH        = 0.44
TOP1_WIDTH        = 4.0
TOP1_STRAPS_PER_PAIR = 6
# First VDD strap centre from the west edge of the westmost way
TOP1_VDD_OFFSET   = 34.0
# Metal5 straps over each table macro: net and centre above its south edge
STRAP5_WIDTH      = 4.0
STRAP5_OFFSETS    = VDD 9.45 VSS 30.0 VDD 48.0
# Rows of cuts where a TopMetal1 strap crosses a way's rail
WAY_VIA_ROWS      = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_DENSITY     = 0.68
REGION_DENSITY    = 0.65
# Units placed in a lane channel beside its two lanes, by channel from the
# west (section 13.2 of the specification), for a start of global placement
# with every unit on its side; empty places every cell freely
CHANNEL_UNITS     ?=
# Initial density penalty of the spreading from the seeded start. At the
# placer's default, wirelength moved whole lanes across a pair of ways into
# the next channel before density held them.
SEED_DENSITY_PENALTY = 0.1
SETUP_MARGIN      = 0.0
# Instances, by name pattern, moved to the mean position of their loads
# after global placement. The PRT's write registers drive only the PRT
# macros on the south edge, but the placer left them beside MATCH, which
# loads them (runs grt-p6 and route-r17).
PLACE_AT_LOADS   ?= u_prt.write_slot_q* u_prt.write_valid_q*
# Percent of the library's 2.5 ns slew limit that repair holds back, and the
# longest wire in um that it leaves without a repeater
SLEW_MARGIN       = 70
# Percent of each pin's capacitance limit that repair holds back. Without
# it the ways' read data nets, sized on placement estimates, reached
# 146 fF of the macros' 64 fF once routed (run route-r2).
CAP_MARGIN        = 40
MAX_WIRE_LENGTH   = 500
export SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH PLACE_AT_LOADS

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The cells' fanout limit of 8 binds the tree too, so leaf clusters hold
# at most eight sinks.
CTS_BUFFERS       = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER   = sg13g2_buf_16
CTS_CLUSTER_SIZE  = 8
# Leaf and trunk buffers, and whether the tree may add dummy loads to
# balance (section 13.3 of the specification). With the tree builder's own
# choice every level was sg13g2_buf_16, and the tree took 28.3 mW of the
# 91.0 mW that the workload draws (runs/power-r1.rst); with these cells it
# took 14.9 mW at the same stage.
CTS_SINK_BUFFER  ?= sg13g2_buf_4
CTS_TREE_BUFFER  ?= sg13g2_buf_8
CTS_DUMMY_LOADS  ?= 0
# Most registers that one copy of a clock gate drives, where gates are
# copied to their register groups; 0 copies none. Copies with a tree of
# their own under each added 4 mW (run cts-p3).
CTS_GATE_GROUP   ?= 0
# Tree buffers sized to their loads after the tree is built: each cell with
# the most load in pF that it takes, smallest first; empty keeps the tree
# builder's cells. The wire's capacitance per um counts into the load.
CTS_BUFFER_LOADS ?=
CTS_WIRE_CAPACITANCE = 0.0002
CTS_CLUSTER_DIAMETER = 60
CTS_BUFFER_DISTANCE  = 300
# SRAM clock pins join the tree this much ahead of the registers' mean
SRAM_CLOCK_ADVANCE = 0.20
HOLD_MARGIN       = 0.05
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
       CTS_SINK_BUFFER CTS_TREE_BUFFER CTS_DUMMY_LOADS CTS_GATE_GROUP CTS_BUFFER_LOADS CTS_WIRE_CAPACITANCE \
       CTS_BUFFER_DISTANCE SRAM_CLOCK_ADVANCE HOLD_MARGIN

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves free. Metal4 and
# Metal5 carry the long vertical and horizontal runs between the bar and
# the channels, and hold back less (run grt-r7). Both levels use them to a
# quarter and Metal3 to 60% (runs grt-r24 and grt-revb-r16): at 0.15 on
# both, Rev B's first routing kept 8 overflows at single cells and its
# incremental route after repair stopped (GRT-0232), and Rev A's kept one,
# under lane 3, which the detailed router cleared but which stopped the
# incremental route of Rev A's first ECO round (GRT-0116, run route-r24).
# At 0.1 and 0.05 the same placements route with none.
ROUTE_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.05
# Layer above the signal layers that global routing is given with no capacity
GRT_TOP_LAYER     = TopMetal1
# Capacity held back over the ways, by layer; empty keeps the values above
WAY_ROUTE_ADJUSTMENTS ?=
RCX_RULES         = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# Layer and wire RC by corner for the estimates before extraction, as a
# file of set_layer_rc and set_wire_rc commands; empty keeps the kit's.
# Both levels take the layer capacitance fitted to Rev A's extraction
# (record runs/estimate-r1.rst). With it Rev A's global routing read
# -0.732 ns and the extraction of its routed database -0.721 ns (trial
# grt-r25 and route-r25), where with the kit's values they read -0.330 and
# -0.935 ns (grt-r24, route-r24): placement and repair then work on the
# delays that the layout will have (record runs/route-r24.rst).
ESTIMATE_RC       ?= flow/estimate_rc.tcl
# Factor on the extracted resistance and capacitances of each corner, for
# sign-off's maximum RC at the slow corner and minimum at the fast one
# (flow/extraction.tcl). On route-r6's routed database sign-off read setup
# -0.803 ns; the flow read -0.587 ns at 1.0, -0.774 at 1.06, -0.805 at 1.07
# and -0.932 at 1.11.
RC_SCALE          = slow 1.07 fast 0.93
GRT_ITERATIONS    = 10
DRT_END_ITERATION = 64
ANTENNA_ROUNDS    = 3
# Repair on the global routes: on (1) or off (0), its setup margin in ns and
# the options of its setup repair
GRT_REPAIR        = 1
GRT_SETUP_MARGIN  = 0.1
GRT_SETUP_OPTIONS = -max_buffer_percent 5
# Chains of at least this many repair buffers that drive one another are
# removed after the setup repair on the global routes; 0 keeps them
GRT_CHAIN_LIMIT  ?= 0
export GRT_REPAIR GRT_SETUP_MARGIN GRT_SETUP_OPTIONS GRT_CHAIN_LIMIT
# Timing repair on the extracted routed database: the number of rounds, the
# setup and hold margins in ns below which a round runs and that it aims at,
# the setup repair's options, and its passes. On the slow corner's RC the
# repair with sizing and pin swaps and a margin of 0.2 ns changed 3 times
# the cells of route-r5 (Rev B 808), more than the incremental global route
# could place without overflow (GRT-0116), and with no margin Rev A's
# detailed route stayed above 130 violations after 40 minutes (route-r6).
# Sizing alone, no margin, routed on Rev B (route-revb-r4e); resizes that
# have no room where they stand are undone after each pass (flow/eco.tcl),
# and the next pass repairs around them.
ECO_ROUNDS        = 3
ECO_SETUP_MARGIN  = 0.0
ECO_HOLD_MARGIN   = 0.02
ECO_SETUP_OPTIONS = -sequence sizeup
ECO_REPAIR_PASSES = 3
# The furthest that a cell is pushed aside to make room for a resized
# neighbour, in um (ten sites)
ECO_MAX_SHIFT     = 4.8
# Macro outputs whose net exceeds this capacitance in fF at the slow corner
# get a buffer at the pin (the macros' limit is 64 fF), and its cell
ECO_MACRO_OUTPUT_CAP    = 54
ECO_MACRO_OUTPUT_BUFFER = sg13g2_buf_8
export ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SETUP_OPTIONS ECO_REPAIR_PASSES ECO_MAX_SHIFT ECO_MACRO_OUTPUT_CAP ECO_MACRO_OUTPUT_BUFFER RC_SCALE
export ROUTE_ADJUSTMENTS GRT_TOP_LAYER WAY_ROUTE_ADJUSTMENTS RCX_RULES GRT_ITERATIONS DRT_END_ITERATION ANTENNA_ROUNDS

# Clock arrival ECO on the routed database (flow/skew_plan.tcl and
# flow/skew.tcl), in ns at the slow corner. SRAMs and registers clocked
# more than SKEW_SRAM_LEAD before the registers' mean are clocked later
# (the specification's SRAM lead is 0.3 ns at most), each by buffers of
# SKEW_BUFFERS (fastest first), the slowest that passes the delay wanted by
# no more than SKEW_OVERSHOOT (entries under SKEW_MIN_DELAY are left out).
# Then SKEW_PASSES passes clock the endpoints of the worst SKEW_MAX_PATHS
# paths under SKEW_SETUP_MARGIN later and their startpoints earlier,
# wherever that raises the worse of the slacks in and out of the sink,
# within SKEW_WINDOW above the earliest sink (the specification's skew is
# 0.6 ns at every corner), with hold kept at SKEW_HOLD_MARGIN at the fast
# corner and at most SKEW_MAX_STAGES buffers in front of a sink. The stage
# times its new nets without wires: with a window of 0.54 ns, Rev A's
# routed skew at the slow corner read 0.624 ns (run route-r10).
SKEW_CLOCK        = clk_mem
SKEW_SRAM_LEAD    = 0.27
# An SRAM's move stops once it is within this of its planned delay, so that
# its lead ends at most SKEW_SRAM_LEAD plus this at the plan (0.29 ns)
SKEW_SRAM_TOLERANCE = 0.02
SKEW_WINDOW       = 0.48
SKEW_SETUP_MARGIN = 0.03
SKEW_HOLD_MARGIN  = 0.05
SKEW_MIN_DELAY    = 0.04
SKEW_MAX_STAGES   = 4
SKEW_BUFFERS      = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 \
                    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
SKEW_OVERSHOOT    = 0.05
SKEW_PASSES       = 3
SKEW_MAX_PATHS    = 200
# A move of clock pins up the tree (a retap) is kept only where each moved
# pin lies within SKEW_RETAP_BRANCH um of a pin that stays on the net that
# takes it, and that net's pins within a half-perimeter of SKEW_RETAP_SPAN
# um (flow/skew.tcl says why): at global routing of run route-r35, 84% of
# the registers lay within 60 um of a pin of the net ahead of their leaf
# net, and for 75% that net spanned 400 um or less with the register on it.
SKEW_RETAP_BRANCH = 60
SKEW_RETAP_SPAN   = 400
# The cells' fanout limit (Liberty max_fanout), which the stage restores on
# any clock tree net over it before its other edits
CLOCK_FANOUT_LIMIT = 8
# The sign-off command's limit on a clock pin's slew at the typical corner,
# in ns, and the part of it that the skew stage and the closing hold back
# for the wire that routing adds to a pin that they move (flow/clock_slew.tcl,
# which says how far this holds).
CLOCK_SLEW_LIMIT  = 0.150
CLOCK_SLEW_MARGIN = 0.015
# The round number that the sizing round after the skew stage takes, and
# its setup margin: with none, route-r11 read -0.002 ns in the flow's
# extraction and -0.0008 ns at sign-off on one endpoint.
RESIZE_ROUND      = 4
RESIZE_SETUP_MARGIN = 0.03
# The furthest that the sizing round pushes a neighbour aside, in um
# (ECO_MAX_SHIFT unless set): Rev B's ECO rounds push none, and its sizing
# round then undid every resize on its worst path, a control register's
# fanout tree of sg13g2_buf_1 into the lanes, for want of room (run
# revb-r23, -0.121 ns before and after the round)
RESIZE_MAX_SHIFT ?= $(ECO_MAX_SHIFT)
export RESIZE_MAX_SHIFT
# The clock arrival closing after the sizing round (flow/skew_close.tcl),
# on where SKEW_CLOSE is non-empty, as on both levels since the RTL mends of
# design review rows D1 to D5 left Rev A at -0.330 ns at global routing
# (run grt-r23), against -0.132 ns for release 1.2: it extracts as ECO
# round CLOSE_ROUND, takes the skew stage's margins, stages, passes and
# window, the narrow cells of CLOSE_BUFFERS (fastest first), and keeps each
# new cell within CLOSE_MAX_DISTANCE um of the pins that it drives. A
# register's data input is padded for hold only where its setup slack
# exceeds CLOSE_PAD_SETUP ns.
SKEW_CLOSE         ?= 1
CLOSE_ROUND         = 5
CLOSE_BUFFERS       = sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 \
                      sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
CLOSE_MAX_DISTANCE  = 50
CLOSE_PAD_SETUP     = 1.0
export CLOSE_ROUND CLOSE_BUFFERS CLOSE_MAX_DISTANCE CLOSE_PAD_SETUP
export STDCELL_TYP_LIB SRAM_TYP_LIBS CLOCK_SLEW_LIMIT CLOCK_SLEW_MARGIN
export SKEW_RETAP_BRANCH SKEW_RETAP_SPAN CLOCK_FANOUT_LIMIT SKEW_CLOCK SKEW_SRAM_LEAD SKEW_SRAM_TOLERANCE SKEW_WINDOW SKEW_SETUP_MARGIN SKEW_HOLD_MARGIN SKEW_MIN_DELAY SKEW_MAX_STAGES SKEW_BUFFERS SKEW_OVERSHOOT SKEW_PASSES SKEW_MAX_PATHS

# ----------------------------------------------------------------------------
# Fill and GDS
# ----------------------------------------------------------------------------

# The kit's decap cells break rule M1.b, so fill uses plain fill cells.
FILL_CELLS        = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
GDS_ALLOW_EMPTY   = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
export FILL_CELLS
