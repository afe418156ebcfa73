# Design queries shared by the stages

# Trace a clock pin back through gates and buffers to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Tell whether a register lies within three gates of another clock's register
# Such a register is the first stage of a synchronizer, and no chain may end on
# it, or the scan output would load the stage that settles the crossing.
proc crossing_stage {inst domain domains} {
  set frontier [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
          continue
        }
        set driver [$iterm getInst]
        if {[dict exists $domains $driver]} {
          if {[dict get $domains $driver] ne $domain} {
            return 1
          }
          continue
        }
        if {[[$driver getMaster] isSequential]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}
