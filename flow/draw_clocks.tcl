# Shapes of the clock tree picture
read_db $::env(CLOCK_PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(CLOCK_PICTURE_SHAPES) w]

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![$iterm isInputSignal]} {
    return 0
  }
  if {[$master isBlock]} {
    return [expr {[[$iterm getMTerm] getName] eq "clk"}]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
    return 0
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# Outline and macros
puts $out "die [box_text [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [box_text [$inst getBBox]]"
  }
}

# Trace the clock network back from the sinks
set clock_nets [dict create]
set frontier {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [is_clock_sink $iterm]} {
      lappend frontier [$iterm getNet]
    }
  }
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $clock_nets $net]} {
      continue
    }
    dict set clock_nets $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set input [$inst findITerm CLK]
    } else {
      continue
    }
    if {[$input getNet] ne "NULL"} {
      lappend next [$input getNet]
    }
  }
  set frontier $next
}

# Write each clock net's wires as trunk or leaf, and the leaf drivers
set decoder [odb::dbWireDecoder]
set counts [dict create trunk 0 leaf 0]
foreach net [dict keys $clock_nets] {
  set kind trunk
  foreach iterm [$net getITerms] {
    if {[is_clock_sink $iterm]} {
      set kind leaf
      break
    }
  }
  dict incr counts $kind
  if {$kind eq "leaf"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      puts $out "driver [box_text [[$driver getInst] getBBox]]"
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set layer ""
  set point {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set point {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set next_point [lrange [$decoder getPoint] 0 1]
      if {[llength $point]} {
        puts $out "$kind $layer [join $point] [join $next_point]"
      }
      set point $next_point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
}
close $out
puts "draw_clocks: [dict get $counts trunk] trunk nets and [dict get $counts leaf] leaf nets written"
