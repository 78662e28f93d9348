# ----------------------------------------------------------------------------
# image.tcl  Picture of a placed or routed checkpoint
# ----------------------------------------------------------------------------

# Rendered without a display: openroad -gui fails to write the file offscreen.
set out   $::env(FLOW_DIR)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "4_place"}]

read_db $out/$stage.odb
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible [expr {$stage ne "4_place"}]
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 2.5 [file normalize $out/$stage.png]
