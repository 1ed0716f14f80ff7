read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros, clock nets and the TopMetal1 straps; signal wiring, rails and the TopMetal2 straps,
# which cover the whole die, off
set options {}
foreach control {Nets/Signal Layers/TopMetal2 Layers/Metal1 Layers/TopVia2 Layers/TopVia1 Layers/Via1} {
  lappend options -display_option [list $control false]
}
foreach control {Nets/Clock Nets/Power Nets/Ground} {
  lappend options -display_option [list $control true]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
