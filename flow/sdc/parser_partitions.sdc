# the lanes tie the reserved metadata bits 63:52 low, and their timing views
# have no arcs for a constant, so the merge's pins for these bits are held at 0
set reserved_meta {}
for {set bit 52} {$bit < 64} {incr bit} {
  lappend reserved_meta "u_lane*/vec_meta\[$bit\]"
}
set_case_analysis 0 [get_pins $reserved_meta]
