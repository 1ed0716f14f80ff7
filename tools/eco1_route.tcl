# Release 1.1: the ECO's edits placed and routed with follow_edits, laypnr's own command, which
# legalizes the changed cells and routes the changed nets, detailed routing and extraction included.
proc open_edits { } {
  follow_edits
}

proc route_edits { } {
  puts "eco1: [follow_edits -detailed -extract_args $::extraction]"
}
