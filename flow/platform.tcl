# ----------------------------------------------------------------------------
# platform.tcl  Kit views, parasitics and threads for each stage
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_THREADS)

# Slow corner only: placement repairs setup.
read_liberty $::env(STDCELL_SLOW_LIB)
foreach sram $::env(SRAM_SLOW_LIBS) { read_liberty $sram }

# Parasitics of the kit's flow and the signal layers, once a design is linked
proc flow_layers {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
}
