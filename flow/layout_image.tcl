# Layout picture for the run records

read_db $::env(IMAGE_ODB)
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
puts "layout_image: $::env(IMAGE_FILE) written"
