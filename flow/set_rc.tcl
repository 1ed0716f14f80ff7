source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The platform prices each cut at a tenth of the technology LEF's resistance, which sign-off's
# extraction takes. A clock trunk with hundreds of cuts then read up to 0.5 ns early at global route
# against the routed extraction, so the cuts get the LEF's values in every estimate and extraction.
foreach {cut ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $cut -resistance [expr { $ohms / 1000.0 }]
}
