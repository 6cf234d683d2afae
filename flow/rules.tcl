# PLACEMENT PADDING
# The padding lives only in the session, so every placement and
# legalization step sources this file. It is set by master, so that cells
# that repair adds or resizes are covered too.
set padded {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { ![$master isCore] } {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    set name [$master getName]
    if { [string match SDF* $name] || [string match ICG* $name] || $signals >= 5 } {
      lappend padded $name
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 940 "Placement padding of one site on [llength $padded] masters"

# The detailed placer's improver honours no padding: at 96,635 cells it left
# one padding and one edge spacing violation, and the placement check then
# stopped the stage (run 12). The improver is left out.
set ::env(ENABLE_DPO) 0
