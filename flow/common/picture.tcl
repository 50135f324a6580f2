foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# fill and taps hide the logic at this scale, and the top's M8 and M9 mesh all below it
save_image -width $::env(PICTURE_WIDTH) -display_option {Instances/Physical/* false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V7 false} -display_option {Layers/V8 false} $::env(PICTURE)
