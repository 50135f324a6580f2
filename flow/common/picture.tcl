foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# fill and taps hide the logic at this scale
save_image -width $::env(PICTURE_WIDTH) -display_option {Instances/Physical/* false} $::env(PICTURE)
