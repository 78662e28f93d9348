# ----------------------------------------------------------------------------
# floorplan_wrong_layer.mk  Bad settings: signals routed on TopMetal1
# ----------------------------------------------------------------------------

SIGNAL_LAYERS     = Metal2-TopMetal1
