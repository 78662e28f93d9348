# ----------------------------------------------------------------------------
# targets.mk  Specification limits that sign-off leaves to the project
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Area and outline (Directory slice specification, sections 13.1 to 14.3)
# ----------------------------------------------------------------------------

UTILIZATION_PCT           ?= 50.0
# Rounding the core to the site and row grid moves the figure by a few tenths.
UTILIZATION_TOLERANCE     = 1.0
ASPECT_RATIO              = 1.5
ASPECT_TOLERANCE_PCT      = 5
# The cell count is an estimate of about 31,000; within 10% is taken as about.
LOGIC_CELLS               ?= 31000
LOGIC_CELLS_TOLERANCE_PCT = 10
MACROS                    = 10
REGION_DENSITY_PCT        = 65

# ----------------------------------------------------------------------------
# Pins (section 13.1)
# ----------------------------------------------------------------------------

PINS_WEST                 = clk_mem rst_mem_n l2_req_* l2_grant_*
PINS_EAST                 = net_probe_* net_reply_*
PINS_NORTH                = clk_ring rst_ring_n ring_* scan_*
PINS_SOUTH                =
PIN_COUNT_WEST            = 118
PIN_COUNT_EAST            = 84
PIN_COUNT_NORTH           = 38
PIN_COUNT_SOUTH           = 0
# clk_mem and rst_mem_n enter the west edge within the bar's height.
CLOCK_PINS                = clk_mem rst_mem_n

# ----------------------------------------------------------------------------
# Power grid (section 13.4)
# ----------------------------------------------------------------------------

GRID_LAYERS               = Metal1 Metal5 TopMetal1
SUPPLY_PIN_LAYER          = TopMetal1

# ----------------------------------------------------------------------------
# Clock tree (sections 2 and 13.3)
# ----------------------------------------------------------------------------

CLOCK                     = clk_mem
CLOCK_SDC                 = constraints/func.sdc
CORNERS                   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
INSERTION_DELAY_NS        = 3.0
CLOCK_SKEW_NS             = 0.6
SRAM_CLOCK_LEAD_NS        = 0.3
CORNER_TIMEOUT_S          = 3600

# Keys of this level's rows in signoff/pending: MEASURE_KEY and the figure
MEASURE_KEY               = measure-a
