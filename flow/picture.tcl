# Picture of a layout stage, drawn by OpenROAD from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 2.0 $::env(PICTURE_PNG)
