# Drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).def
save_image -width 1600 $::env(IMAGE_FILE)
