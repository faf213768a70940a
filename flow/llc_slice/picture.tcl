set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/llc_slice/3_place.odb"}]
set image [file rootname $database].png
read_db $database

# placed cells and pins over the banks, without wires and taps
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "picture: $image"
