foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -resolution 5.0 $::env(PICTURE)
