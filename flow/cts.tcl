# Clock trees of kpf_top
source flow/setup.tcl
source flow/checks.tcl
file mkdir $build/reports

read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_barred_cells
read_constraints $::env(FUNC_SDC)
set_parasitics

# Estimate trunk wires on M6
# The trunks route on M6 and M7, whose resistance is a quarter of the kit's
# default clock wire estimate.
set_wire_rc -clock -layer M6

# Take the macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops, so they are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# Build one tree for each clock
# Settings judged on the frozen RTL's placement at SS with placement
# parasitics, before hold repair (runs record r10):
# - Obstruction-aware buffering moved branch buffers whose branch point fell
#   on the macro banks out to the banks' south-west corner, up to 120 um
#   from their leaf buffers in the bank channels (441 ps transition at a
#   leaf buffer input). Without it the legalizer keeps them in the channels.
# - The clock gates hang on a tree of their own, clustered four a leaf; at
#   the default 176 um diameter their leaf nets crossed the block.
# - Leaf clusters of 12 registers within 30 um, down from 16 within 40 um,
#   which the gated trees of the output stage broke (leaf nets of 200 um).
# - Clock wires longer than 40 um are buffered after the tree and its taps
#   (below). The tree builder's own long-wire repair, ahead of its
#   balancing, gave a narrower register arrival spread (59.1 against
#   132.6 ps from the 1st to the 99th percentile) and hold WNS -56.9 against
#   -97.7 ps after the stage's hold repair, but setup WNS -86.4 against
#   -77.8 ps and TNS -135.9 against -57.8 ns, and 316 pins over 45 ps
#   against 80. Setup is the harder miss to repair, so the wires are
#   buffered afterwards.
# The resizer picks SLVT cells for wire buffers and dummy loads; they are
# swapped to their LVT twins, the threshold voltage of the rest of the tree.
set before_tree [dict create]
foreach inst [$block getInsts] {
  dict set before_tree [$inst getName] 1
}
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 \
  -macro_clustering_max_diameter 50 \
  -no_obstruction_aware \
  -apply_ndr none
write_db $build/4_cts_tree.odb

# Find the leaf buffers of each clock
# A leaf buffer drives a register or clock-gate clock pin directly.
proc clock_pin_of_register {iterm} {
  set mterm [$iterm getMTerm]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match BUF* [$master getName]]} {
    return 0
  }
  return [expr {[$mterm getSigType] eq "CLOCK" && [$iterm isInputSignal]}]
}

proc leaf_buffers {root_net} {
  set leaves {}
  set frontier [list $root_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set is_leaf 0
      foreach iterm [$net getITerms] {
        if {[clock_pin_of_register $iterm]} {
          set is_leaf 1
        }
      }
      set driver [$net getFirstOutput]
      if {$is_leaf && $driver ne "NULL"} {
        lappend leaves [$driver getInst]
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $leaves
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

proc nearest {insts x y} {
  set best ""
  set best_distance 1e18
  foreach inst $insts {
    set d [distance $inst $x $y]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

# Hang the macros on the register tree
# Each macro gets a buffer of its own beside its clock pin, so that no leaf
# net has to reach into a channel. Tag, data and translation macros take
# their buffer from the net that feeds the nearest leaf buffer, which is the
# leaf level. Hold macros take it one level higher, which clocks them early
# and cuts hold buffers on their inputs.
# The macro buffer is a BUFx12: a BUFx4 beside the pin gave 85 ps at SS
# into the macro clock pin's load.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_taps 0
foreach entry $macro_clocks {
  lassign $entry inst root_net
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [nearest [leaf_buffers $root_net] $x $y]
  set tap_net [[$leaf findITerm A] getNet]
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set upper_driver [$tap_net getFirstOutput]
    if {$upper_driver ne "NULL"} {
      set tap_net [[[$upper_driver getInst] findITerm A] getNet]
    }
  }
  set tap [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_taps]
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_taps]
  $macro_net setSigType CLOCK
  [$tap findITerm A] connect $tap_net
  [$tap findITerm Y] connect $macro_net
  $pin connect $macro_net
  $tap setLocation [expr {$x - 2 * $dbu}] [expr {$y - $y % round(0.27 * $dbu)}]
  $tap setPlacementStatus PLACED
  puts "cts: [$inst getName] on [$macro_net getName], tapped from [$tap_net getName]"
  incr macro_taps
}

# Clock the lookup keys and queue readiness early
# The P1 key bits of the scanner head and the queues' head_ready registers
# launch almost every failing path after routing (the window lookup and the
# pick fan out across the block). Each group under one leaf buffer gets a
# buffer of its own, driven from EARLY_CLOCK_STAGES + 1 levels above its
# leaf net, which moves its edge that many buffer stages ahead.
proc upstream_net {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set early_stages 2
if {[info exists ::env(EARLY_CLOCK_STAGES)]} {
  set early_stages $::env(EARLY_CLOCK_STAGES)
}
proc is_early_register {name} {
  set plain [string map {\\ {}} $name]
  if {[string match {u_release.u_queues.head_ready\[*} $plain]} {
    return 1
  }
  if {[regexp {^u_scanner\.head_data\[(\d+)\]} $plain -> bit]} {
    return [expr {$bit % 128 >= 40 && $bit % 128 < 64 && $bit >= 128}]
  }
  return 0
}

set early_groups [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![is_early_register [$inst getName]]} {
    continue
  }
  dict lappend early_groups [[$clock_pin getNet] getName] $clock_pin
}
set early_taps 0
set early_pins 0
dict for {leaf_name pins} $early_groups {
  if {$early_stages == 0} {
    break
  }
  set tap_net [upstream_net [$block findNet $leaf_name] [expr {$early_stages + 1}]]
  if {$tap_net eq "NULL"} {
    puts "cts: $leaf_name keeps its [llength $pins] early registers, no buffer chain above it"
    continue
  }
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set tap [odb::dbInst_create $block $buffer_master clkbuf_early_$early_taps]
  set early_net [odb::dbNet_create $block clknet_early_$early_taps]
  $early_net setSigType CLOCK
  [$tap findITerm A] connect $tap_net
  [$tap findITerm Y] connect $early_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $early_net
  }
  $tap setLocation $x [expr {$y - $y % round(0.27 * $dbu)}]
  $tap setPlacementStatus PLACED
  incr early_taps
  incr early_pins [llength $pins]
}
puts "cts: $early_pins registers clocked early through $early_taps buffers, $early_stages stages ahead"

# Buffer clock wires longer than 40 um, then keep the tree on LVT
# The taps add wire to the nets they hang on, and some branches of the tree
# span more than a BUFx12 drives within 45 ps at SS.
repair_clock_nets -max_wire_length 40
set swapped 0
foreach inst [$block getInsts] {
  if {[dict exists $before_tree [$inst getName]]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    set twin [[ord::get_db] findMaster [string map {_75t_SL _75t_L} $name]]
    if {$twin eq "NULL"} {
      error "cts: no LVT twin of $name for [$inst getName]"
    }
    $inst swapMaster $twin
    incr swapped
  }
}
puts "cts: [expr {[llength [$block getInsts]] - [dict size $before_tree]}] cells added by the tree stage so far, $swapped swapped from SLVT to LVT"
global_connect
detailed_placement

# Time with the built tree
# The port budgets count from the mean register arrival, so the constraints
# are read again once the tree exists.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
puts [format "cts: before repair setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# Repair hold with room for the planned hold buffers
# Setup is repaired once the wires are routed globally, where the estimate is
# closer, because a full repair of the clock-gate enable paths here took over
# 40 minutes without finishing its first pass.
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Trunk nets on M6 and M7 at double width and spacing
# Every clock net that drives no register is a trunk net. The global router
# keeps such nets on the clock layers.
create_ndr -name clock_trunk \
  -width {M6:0.064 M7:0.064} \
  -spacing {M6:0.064 M7:0.064}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set is_trunk 1
  foreach iterm [$net getITerms] {
    if {[clock_pin_of_register $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
      set is_trunk 0
    }
  }
  if {$is_trunk && ([$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]])} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets"

estimate_parasitics -placement
report_clock_skew -setup -corner slow > $build/reports/4_cts_skew.rpt
report_clock_skew -hold -corner fast >> $build/reports/4_cts_skew.rpt
puts [format "4_cts: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min]]
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build/reports/4_cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $build/reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/4_cts_electrical.rpt
report_design_area
check_constrained
write_db $build/4_cts.odb
