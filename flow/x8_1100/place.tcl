# Placement settings: the derivative's, with the scalar unit's logic padded by two sites on each side
source flow/x8/place.tcl

# With the derivative's one free site, global routing at 0.909 ns still ran a track short on two or three
# gcell edges where the scalar unit's multiplier array and its long result wires share mid-height.
if {![info exists scalar_logic] || [llength $scalar_logic] < 1000} {
  error "the derivative's lane script gave no list of the scalar unit's logic"
}
set_placement_padding -instances $scalar_logic -left 2 -right 2
puts "Grade: [llength $scalar_logic] cells of the scalar unit's logic padded by two sites on each side"
