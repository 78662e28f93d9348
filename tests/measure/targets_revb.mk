# ----------------------------------------------------------------------------
# targets_revb.mk  Rev B's own targets on top of Rev A's
# ----------------------------------------------------------------------------

# Rev B adds about 8% of logic in Rev A's outline (Directory slice
# specification, section 16).
UTILIZATION_PCT           = 54.0
LOGIC_CELLS               = 33500

# Keys of Rev B's rows in signoff/pending
MEASURE_KEY               = measure-b
