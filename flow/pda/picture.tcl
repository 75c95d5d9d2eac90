# Picture of the routed block, run in OpenROAD's viewer without a display

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1000 $::env(PICTURE_OUT)
