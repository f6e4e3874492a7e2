# Picture of the layout

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
puts "Read $::env(IMAGE_DEF)"

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
puts "Wrote $::env(IMAGE_PNG)"
