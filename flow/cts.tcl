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
# default clock wire estimate. An M4 estimate, closer to the leaf nets, gave
# a later and wider tree at the same placement (runs record r13).
set_wire_rc -clock -layer M6

# Split the registers of a clock gate into groups by location
proc split_by_location {pins max_pins} {
  if {[llength $pins] <= $max_pins} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [[$pin getInst] getLocation] $index] $pin]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set groups [expr {int(ceil([llength $pins] / double($max_pins)))}]
  set cut [expr {int(ceil($groups / 2.0)) * [llength $pins] / $groups}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $max_pins] \
                 [split_by_location [lrange $sorted $cut end] $max_pins]]
}

proc centroid {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Clone each clock gate whose registers fill more than one leaf cluster
# A gate feeding hundreds of registers hung on the tree as one sink with a
# deep subtree below it, and its registers arrived 70 to 90 ps after the
# ungated ones (runs record r10). Each clone takes the same clock, enable and
# test enable and drives at most CLOCK_GATE_REGISTERS registers beside it.
set gate_registers 36
if {[info exists ::env(CLOCK_GATE_REGISTERS)]} {
  set gate_registers $::env(CLOCK_GATE_REGISTERS)
}
set row_height [expr {round(0.27 * $dbu)}]
set split_gates 0
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  set groups [split_by_location $pins $gate_registers]
  if {[llength $groups] < 2} {
    continue
  }
  incr split_gates
  set clock_net [[$inst findITerm CLK] getNet]
  set enable_net [[$inst findITerm ENA] getNet]
  set test_net [[$inst findITerm SE] getNet]
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      $net setSigType CLOCK
      [$gate findITerm CLK] connect $clock_net
      [$gate findITerm ENA] connect $enable_net
      [$gate findITerm SE] connect $test_net
      [$gate findITerm GCLK] connect $net
      foreach pin $group {
        $pin disconnect
        $pin connect $net
      }
      incr clones
    }
    $gate setLocation $x [expr {$y - $y % $row_height}]
    $gate setPlacementStatus PLACED
    incr index
  }
}
puts "cts: $split_gates clock gates split by location, $clones clones added"

# Buffer the enable nets that now reach the clones
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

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
# Settings judged at the tree stage on the same placement at SS with
# placement parasitics, before hold repair (runs records r10 and r13):
# - Obstruction-aware buffering moved branch buffers whose branch point fell
#   on the macro banks out to the banks' south-west corner, up to 120 um
#   from their leaf buffers in the bank channels (441 ps transition at a
#   leaf buffer input). Without it the legalizer keeps them in the channels.
# - The clock gates hang on a tree of their own (the builder's macro tree),
#   clustered two a leaf within 50 um. The builder stops splitting a branch
#   below 15 sinks, and four a leaf gave the 436 gates of r32 only 112
#   sinks, so the gate tree ended at level 3, each last branch net fanning
#   out unbuffered over an eighth of the block (up to 160 um, runs record
#   r34). Two a leaf doubles the sinks and adds a level. One a leaf finds
#   no clustering and leaves the tree without sinks. At the default 176 um
#   diameter the leaf nets crossed the block.
# - Leaf clusters of 12 registers within 30 um, down from 16 within 40 um,
#   which the gated trees of the output stage broke (leaf nets of 200 um).
# - Long clock wires are buffered by the tree builder, ahead of its
#   balancing, with buffers at most 40 um apart. Buffering them after the
#   tree (the earlier flow) made some branches 60 ps later than the rest.
#   The register arrival spread fell from 510 to 79 ps together with the
#   gate clones and without the early taps of the earlier flow.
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
  -macro_clustering_size 2 \
  -macro_clustering_max_diameter 50 \
  -no_obstruction_aware \
  -repair_clock_nets \
  -distance_between_buffers 40 \
  -apply_ndr none
write_db $build/4_cts_tree.odb

# Legalize the tree before its gate branches are regrouped
detailed_placement

# Hang each gate leaf on the nearest last branch of the gate tree
# The builder splits a branch's sinks with at most 60 % on either side, so a
# group of leaves can go to the farther branch. On r32 six leaf buffers next
# to clkbuf_3_4_0_core_clk went to clkbuf_3_5_0_core_clk, whose branch point
# fell on the hold group and was legalized into the east strip, 85 to 103 um
# from them (336 ps at their inputs at global route). A leaf is a buffer
# that drives clock gates, or a gate on a branch net itself. Branches behind
# a delay buffer of the builder keep their leaves, and so do leaf nets.
proc is_gate_pin {iterm} {
  return [expr {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]}]
}

proc drives_gates {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[is_gate_pin $iterm]} {
      return 1
    }
  }
  return 0
}

set branch_nets [dict create]
foreach inst [$block getInsts] {
  if {![drives_gates $inst]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_name [[$driver getInst] getName]
  if {[string match clkbuf_* $driver_name] && ![string match clkbuf_leaf_* $driver_name]} {
    dict set branch_nets [$net getName] $net
  }
}
set leaves {}
dict for {name net} $branch_nets {
  foreach iterm [$net getITerms] {
    if {[is_gate_pin $iterm] || ([$iterm isInputSignal] && [drives_gates [$iterm getInst]])} {
      lappend leaves $iterm
    }
  }
}
set min_gain [expr {10 * $dbu}]
set moved 0
foreach iterm $leaves {
  lassign [[$iterm getInst] getLocation] x y
  set current [$iterm getNet]
  lassign [[[$current getFirstOutput] getInst] getLocation] cx cy
  set best $current
  set best_distance [expr {abs($cx - $x) + abs($cy - $y)}]
  dict for {name net} $branch_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$d + $min_gain < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best ne $current} {
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
puts "cts: [llength $leaves] gate leaves on [dict size $branch_nets] last branches, $moved moved to a nearer branch"

# Split the branch nets that drive many buffers
# On r36n the 101 clock pins over 45 ps at SS hung on seven branch buffers
# that drive 21 to 28 leaf buffers each, and r37's tree had ten branch nets
# with 17 to 27 loads. A copy of the branch buffer beside it, on the same
# input net, takes the loads on one side, so every leaf keeps its depth in
# the tree. Copies placed at the centre of their half (r38) stretched the
# shared input net, and the register arrival spread at the tree stage grew
# from 102.3 to 143.9 ps.
set branch_loads 16
set branch_splits 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $branch_loads} {
    continue
  }
  set halves [split_by_location $loads [expr {([llength $loads] + 1) / 2}]]
  set copy [odb::dbInst_create $block [$inst getMaster] "${name}_split"]
  set net [odb::dbNet_create $block "[$output getName]_split"]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach iterm [lindex $halves 1] {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  incr branch_splits
}
puts "cts: $branch_splits branch nets with more than $branch_loads loads split in two"
detailed_placement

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

proc leaf_buffers {root_net {registers_only 0}} {
  set leaves {}
  set frontier [list $root_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set is_leaf 0
      foreach iterm [$net getITerms] {
        if {[clock_pin_of_register $iterm] &&
            !($registers_only && [string match ICG* [[[$iterm getInst] getMaster] getName]])} {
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

# The point of a net's pin box nearest to (x, y)
# A buffer added on a clock net and placed inside the net's existing pin box
# does not lengthen that net.
proc clamp_to_net {net x y {skip NULL}} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    lassign [[$iterm getInst] getLocation] px py
    lappend xs $px
    lappend ys $py
  }
  if {![llength $xs]} {
    return [list $x $y]
  }
  set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  return [list $x $y]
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
# net has to reach into a channel. Every macro takes its buffer from a copy
# of the branch buffer above the nearest leaf buffer of registers, placed
# beside that branch buffer, so the macro sits at the leaf level. Tapped
# from the branch net itself, the macros stretched those nets to 60 to
# 103 um, their slew reached 93 ps at placement, and on r23 one such branch
# took 107 ps at global route and launched its registers late. A leaf
# buffer of clock gates sits a gate and a subtree above the registers behind
# it, so it is passed over. The hold macros were once tapped one level
# higher, to cut hold buffers on their inputs, but that clocked them early
# against their setup paths from P1 (-118.9 ps at global route in r15) and
# stretched upper tree nets out to the macros.
# The macro buffer is a BUFx12: a BUFx4 beside the pin gave 85 ps at SS
# into the macro clock pin's load.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_taps 0
set feeds [dict create]
foreach entry $macro_clocks {
  lassign $entry inst root_net
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [nearest [leaf_buffers $root_net 1] $x $y]
  set branch [[[$leaf findITerm A] getNet] getFirstOutput]
  set branch [$branch getInst]
  if {[dict exists $feeds [$branch getName]]} {
    set feed [dict get $feeds [$branch getName]]
  } else {
    set feed [odb::dbInst_create $block [$branch getMaster] clkbuf_macro_feed_$macro_taps]
    set feed_net [odb::dbNet_create $block clknet_macro_feed_$macro_taps]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect [[$branch findITerm A] getNet]
    [$feed findITerm Y] connect $feed_net
    lassign [$branch getLocation] branch_x branch_y
    $feed setLocation $branch_x $branch_y
    $feed setPlacementStatus PLACED
    dict set feeds [$branch getName] $feed
  }
  set tap_net [[$feed findITerm Y] getNet]
  set tap [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_taps]
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_taps]
  $macro_net setSigType CLOCK
  [$tap findITerm A] connect $tap_net
  [$tap findITerm Y] connect $macro_net
  $pin connect $macro_net
  $tap setLocation [expr {$x - 2 * $dbu}] [expr {$y - $y % round(0.27 * $dbu)}]
  $tap setPlacementStatus PLACED
  puts "cts: [$inst getName] on [$macro_net getName], through [$feed getName] beside [$branch getName]"
  incr macro_taps
}

# Move each feed toward its macro buffers, within the pin box of the net
# that feeds it
# Left beside its branch buffer, a feed drove wires of up to 86 um to the
# macro buffers of r24; its input net already spans the branch, so moving
# it inside that net's box shortens its output and lengthens nothing.
dict for {name feed} $feeds {
  set loads {}
  foreach iterm [[[$feed findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [centroid $loads] x y
  lassign [clamp_to_net [[$feed findITerm A] getNet] $x $y $feed] x y
  $feed setLocation $x [expr {$y - $y % $row_height}]
}

# Drive each clock port's wire to its tree roots through a buffer chain
# The roots stand near the middle of the block, about 130 um from the pins,
# and the port's driving cell alone gave 145 ps at their inputs at SS.
proc buffer_clock_port {port_name master_name spacing_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $master_name]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set sinks [$net getITerms]
  lassign [centroid $sinks] sink_x sink_y
  set distance [expr {abs($sink_x - $port_x) + abs($sink_y - $port_y)}]
  set count [expr {max(1, int(ceil($distance / ($spacing_um * $dbu))))}]
  set core [$block getCoreArea]
  set driven $net
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set x [expr {round($port_x + $fraction * ($sink_x - $port_x))}]
    set y [expr {round($port_y + $fraction * ($sink_y - $port_y))}]
    set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
    set buffer [odb::dbInst_create $block $master clkbuf_port_${port_name}_$index]
    set output [odb::dbNet_create $block ${port_name}_port_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr {$y - $y % round(0.27 * $dbu)}]
    $buffer setPlacementStatus PLACED
    set driven $output
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driven
  }
  puts "cts: $port_name drives its [llength $sinks] tree roots through $count buffers"
}

buffer_clock_port core_clk BUFx24_ASAP7_75t_L 45
buffer_clock_port pcie_clk BUFx24_ASAP7_75t_L 45

# Keep the tree on LVT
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

# Copy the drivers of long clock nets with many loads
# The upper levels of the clock-gate tree drive up to 12 leaf buffers spread
# over an eighth of the block (nets of up to 132 um), which kept 92 ps at
# the leaf inputs even behind a BUFx24. The far half of such a net's loads
# moves to a copy of its driver, fed from the same net and placed at their
# centre, so that no branch gains a level. A buffer added in series instead
# made those branches 35 ps late and widened the spread from 57 to 124 ps.
# The copy stands at the point of the feeding net's pin box nearest to that
# centre. Placed at the centre itself, one copy of r24 stretched its feeding
# net from 38.5 to 129.9 um (418 ps at global route, the worst hold path of
# that run). Halfway between the two points, the copies of r29 split the
# stretch but left setup 26 ps worse at global route than r30.
# A driver behind a clock gate keeps its load, since a copy would double
# the load on the gate's weak output.
set cloned_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set feeding [[[$driver findITerm A] getNet] getFirstOutput]
  if {$feeding eq "NULL" || ![string match BUF* [[[$feeding getInst] getMaster] getName]]} {
    continue
  }
  set box [$net getTermBBox]
  set length [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$length <= 80 || [llength $loads] < 4} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set groups [split_by_location $loads [expr {([llength $loads] + 1) / 2}]]
  lassign [centroid [lindex $groups 0]] x0 y0
  lassign [centroid [lindex $groups 1]] x1 y1
  if {abs($x0 - $driver_x) + abs($y0 - $driver_y) > abs($x1 - $driver_x) + abs($y1 - $driver_y)} {
    set far [lindex $groups 0]
    set x $x0
    set y $y0
  } else {
    set far [lindex $groups 1]
    set x $x1
    set y $y1
  }
  lassign [clamp_to_net [[$driver findITerm A] getNet] $x $y] x y
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_copy"]
  set output [odb::dbNet_create $block "[$net getName]_copy"]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  $copy setLocation $x [expr {$y - $y % $row_height}]
  $copy setPlacementStatus PLACED
  incr cloned_drivers
}
puts "cts: $cloned_drivers drivers of clock nets longer than 80 um copied"

# Upsize the drivers of long clock nets
# The copies above lengthen the nets that feed them, so this step follows.
# With global-route parasitics, 34 clock nets of r15's tree had a load over
# the 45 ps limit. Nearly all were upper nets of 65 to 135 um behind a
# BUFx12, bound by the wire's resistance more than by its load.
set large_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {![string match BUF* $master] || $master eq [$large_buffer getName]} {
    continue
  }
  set box [$net getTermBBox]
  set length [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu}]
  if {$length > 60} {
    $driver swapMaster $large_buffer
    incr upsized
  }
}
puts "cts: $upsized drivers of clock nets longer than 60 um upsized to [$large_buffer getName]"
global_connect
detailed_placement

# Reorder the chains by leaf cluster
# The chains were stitched by location after global placement, before the
# tree existed, so neighbours on a chain often hang on different leaf nets,
# and each such hop carries the skew between two leaves into a hold check.
# On r15's tree 19,505 chain hops crossed leaf nets, and the hold
# buffers already on those hops fell unloaded once regrouped. Members that
# share a leaf net are pulled together in the chain's own order. The first
# and last members stay, so the scan ports and the rule on synchronizer
# stages at a chain's end still hold.
source flow/scan_order.tcl

# Continue in a session of its own
# The resizer's repair_design right after the reorder's cell removals
# crashed twice on r37 (signal 11 in dbNetwork::findFlatDbNet), so the
# database is written here and flow/cts_repair.tcl reads it again.
write_db $build/4_cts_order.odb
