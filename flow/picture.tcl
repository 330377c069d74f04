set build $::env(BUILD)
set stage $::env(STAGE)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $build/$stage.def

# cells, macros and pins without the supply wiring
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/$stage.png
