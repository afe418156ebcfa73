# Shapes of the placed database for the floorplan picture
read_db $::env(FLOW_DIR)/3_gpl.odb
set block [ord::get_db_block]
set out [open $::env(FLOW_DIR)/floorplan_shapes.txt w]

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Outline, M7 reservation, signal pins
puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"
foreach obstruction [$block getObstructions] {
  puts $out "reserved [box_text [$obstruction getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [box_text $box]"
    }
  }
}

# Macros with their pin edge, and every standard cell
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set edge [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
    puts $out "macro [box_text $box] $edge"
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    puts $out "cell [box_text $box]"
  }
}
close $out
puts "draw_floorplan: wrote $::env(FLOW_DIR)/floorplan_shapes.txt"
