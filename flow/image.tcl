# ----------------------------------------------------------------------------
# image.tcl  Picture of the placed design
# ----------------------------------------------------------------------------

# Rendered without a display: openroad -gui fails to write the file offscreen.
set out $::env(FLOW_DIR)

read_db $out/4_place.odb
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 2.5 [file normalize $out/4_place.png]
