# Layout picture

# Draw the layout without the supply nets, so that macros and cells stay visible
proc draw_layout {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
}

read_db $::env(PICTURE_DB)
puts "Writing $::env(PICTURE_FILE) from $::env(PICTURE_DB)"
gui::show "draw_layout" false
if {![file exists $::env(PICTURE_FILE)]} {
  puts "Error: no picture was written"
  exit 1
}
exit
