# Final report settings

# The platform gives M8 and M9 no resistance, which stops the drop analysis. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The report reads the SPEF once, which leaves the fast corner off by a few ps of hold. Each corner
# reads it here instead.
if {[info commands read_spef_one_corner] eq ""} {
  rename read_spef read_spef_one_corner
  proc read_spef {args} {
    if {"-corner" in $args} { return [read_spef_one_corner {*}$args] }
    foreach corner $::env(CORNERS) {
      read_spef_one_corner -corner $corner {*}$args
    }
  }
}
