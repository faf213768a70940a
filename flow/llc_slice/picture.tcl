set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db build/llc_slice/$stage.odb
file mkdir build/llc_slice/reports

# placed cells and pins over the banks, without wires and taps
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/llc_slice/reports/$stage.png
