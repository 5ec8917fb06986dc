# ============================================================================
# layout_image.tcl   boxes of a placed level for its picture
# ============================================================================

# Writes one line per object (class and box in nm) for layout_image.py.
read_db $::env(KUDU_IMAGE_DB)
set block [ord::get_db_block]
set handle [open $::env(KUDU_IMAGE_BOXES) w]

proc box_line {class box} {
  return "$class [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $handle [box_line die [$block getDieArea]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  switch -glob $name {
    kudu_quad*                        { set class block }
    fakeram*                          { set class sram }
    TAPCELL*                          { continue }
    SDF* - DFF* - DHL* - DLL*         { set class flop }
    ICG*                              { set class gate }
    BUF* - HB* - INVx*                { set class buffer }
    default                           { set class logic }
  }
  puts $handle [box_line $class [$inst getBBox]]
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    puts $handle [box_line pin [$pin getBBox]]
  }
}
close $handle
