add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the lower straps, the same at every level. The M5 straps stand
# 2.7 um apart: at 5.4 um the lane's cells between them read 1.3% of drop
# on their M1 and M2 rails, over the 1% that a partition may take.
proc cell_grid {grid} {
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing $::env(M6_STRAP_SPACING) \
    -pitch $::env(M6_STRAP_PITCH) -offset $::env(M6_STRAP_OFFSET)
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

if {$::env(DESIGN_NAME) ne "parser"} {
  # partition: the M6 straps are its supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  cell_grid core
} else {
  # Top: M7 straps join the partitions' M6 pins to an M8 and M9 mesh over
  # the whole die, whose M9 straps are the supply pins. At an M8 and M9
  # pitch of 21.6 um the merge's current ran up to 8 um along M8 to the
  # nearest M9 strap and dropped 8.9% there; with M9 every 10.8 um VSS still
  # dropped 2.0% at the merge.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  cell_grid core
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
  # M8 stands 1.26 um south of the M9 offset, so that a VDD and a VSS strap
  # both cross the port rows north of the merge. At the M9 offset only VSS
  # did, and the VDD rails of those rows reached M8 over up to 100 um of M6
  # (12.9 mV at the vector output buffers).
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 3.74
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.0

  # V6 cuts at the default pitch break the via spacing rule, and so do V8
  # cuts in the gds check
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The core straps on M5 and M6 stop 2.16 um short of the partitions: ending
  # at the merge's side edges, among its pins, they left 14 router faults.
  # The M7 straps over a partition run on past its edge: trimmed to the last
  # via, the VSS straps ended on the lane's northmost M6 pin and left 124
  # markers of M6.AUX.3 there.
  # Sign-off draws a partition's current from the middle of each M6 pin
  # strap. So the M7 straps stand as close as M7's spacing allows and are set
  # out from the partition's middle, with a VSS and a VDD strap 0.308 um
  # either side of it. At 1.8 um from the partition's edge, the merge's
  # middle lay halfway between two VDD straps, and the last 0.87 um of each
  # M6 pin took 7.5 mV of the top's 13.7 mV.
  foreach partition $::env(PARTITIONS) {
    set master [[ord::get_db] findMaster $partition]
    set middle [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] / 2}]
    define_pdn_grid -name $partition -voltage_domains CORE -macro -cells $partition -halo 2.16
    add_pdn_stripe -grid $partition -layer M7 -width 0.544 -spacing 0.072 -pitch 1.232 \
      -offset [expr {fmod($middle - 0.308, 1.232)}] -extend_to_boundary
    add_pdn_connect -grid $partition -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $partition -layers {M7 M8}
  }
}

# Memories: M5 straps at a fifth of the core pitch cross each macro. With the
# core straps alone, one or two via stacks fed each memory, and the lane's
# first sign-off run read 2.4% of drop at its vector memories.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match fake* $name] && [lsearch -exact $memories $name] < 0} {
    lappend memories $name
  }
}
# The grid's halo is one row narrower than the rows' own, so that the core's
# M5 straps reach the outer rail of the row beside each memory. With equal
# halos that rail had no via up along the memory (PDN-0257).
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo [expr {$::env(MACRO_HALO) - 0.27}]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
