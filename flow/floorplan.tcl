# Floorplan of kpf_top
source flow/setup.tcl
source flow/checks.tcl

read_verilog $build/synth.v
link_design $design
set_barred_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Swap every DFFHQN for its scan twin
# swapMaster refuses masters with other pins, so each flop is rebuilt under its
# own name. SE and SI stay open until the chains are stitched after global
# placement, which keeps the scan enable, with a pin on every flop, out of
# timing-driven placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "floorplan: $swapped flops swapped to SDFH"

read_constraints $::env(FUNC_SDC)

# Sum the areas that the outline must hold
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep the core frozen at RTL freeze
# The outline was sized at 48% utilization and 1.2:1 from the frozen RTL's
# netlist, taps included, and is fixed since. Later RTL moves the starting
# utilization instead, which the floorplan check holds to 47 to 49%.
set core_width 303.696
set core_height 252.720
set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

# Find the macros by master and pair them by bank
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc shared_prefix {a b} {
  set length 0
  while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
    incr length
  }
  return $length
}

set tags [macros_of fakeram7_128x64]
set datas [macros_of fakeram_256x128]
set xlats [macros_of fakeram_256x64]
set holds [macros_of fakeram7_64x256]
if {[llength $tags] != 4 || [llength $datas] != 4 || [llength $xlats] != 2 || [llength $holds] != 4} {
  error "floorplan: expected 4 tag, 4 data, 2 translation and 4 hold macros"
}

# Give each tag macro the data macro with the longest common name
set banks {}
set unpaired $datas
foreach tag $tags {
  set best ""
  set best_length -1
  foreach data $unpaired {
    set length [shared_prefix [$tag getName] [$data getName]]
    if {$length > $best_length} {
      set best $data
      set best_length $length
    }
  }
  lappend banks [list $tag $best]
  set unpaired [lsearch -all -inline -not -exact $unpaired $best]
}

# Pair the hold macros of one half by their shared write data nets
# The same half of both banks takes the same write data, and its two read
# words meet in the same bits of the read select.
proc write_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match wd_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort $nets]
}
set first_hold [lindex $holds 0]
set hold_halves {}
foreach other [lrange $holds 1 end] {
  if {[write_nets $other] eq [write_nets $first_hold]} {
    set rest [lsearch -all -inline -not -exact [lrange $holds 1 end] $other]
    set hold_halves [list [list $first_hold $other] $rest]
  }
}
if {[llength $hold_halves] != 2} {
  error "floorplan: hold macros do not pair by write data"
}

# Place a macro by its lower-left corner in core coordinates
proc place_fixed {inst x y orient} {
  global dbu core_left core_bottom
  $inst setOrient $orient
  $inst setLocation [expr {round(($core_left + $x) * $dbu)}] [expr {round(($core_bottom + $y) * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc micron {inst dimension} {
  global dbu
  return [expr {[[$inst getMaster] get$dimension] / double($dbu)}]
}

# Context banks: four columns in the north, tag above data, pins west
set west_strip 12.0
set bank_channel 12.0
set column_width [micron [lindex $tags 0] Width]
set tag_height [micron [lindex $tags 0] Height]
set data_height [micron [lindex $datas 0] Height]
# Stacked macros stand 0.576 um apart. Abutted, the router left the wire of
# the pin nearest the shared edge too close to the other macro's obstruction
# (M4 spacing, six violations at every bank and two hold macros). The gap is
# a whole number of M4 tracks (12 x 0.048 um), because the macro pins sit on
# M4 tracks only when the macro does. A gap of two rows (0.54 um) put 1,000
# pins off track and the detailed router found no path to 22 of them (r20).
# MACRO_STACK_GAP (um) overrides it; 0 abuts them as the first layouts did.
set stack_gap 0.576
if {[info exists ::env(MACRO_STACK_GAP)]} {
  set stack_gap $::env(MACRO_STACK_GAP)
}
set x [expr {$west_strip + $bank_channel}]
foreach bank $banks {
  lassign $bank tag data
  place_fixed $tag $x [expr {$core_height - $tag_height}] R0
  place_fixed $data $x [expr {$core_height - $tag_height - $stack_gap - $data_height}] R0
  set x [expr {$x + $column_width + $bank_channel}]
}
set banks_east [expr {$x - $bank_channel}]
set banks_south [expr {$core_height - $tag_height - $stack_gap - $data_height}]

# Translation banks: north-east under the fch_ pins, pins west
set xlat_channel 12.0
set xlat_height [micron [lindex $xlats 0] Height]
set x [expr {$banks_east + $xlat_channel}]
foreach xlat $xlats {
  place_fixed $xlat $x [expr {$core_height - $xlat_height}] R0
  set x [expr {$x + $column_width + $xlat_channel}]
}
set xlat_east [expr {$x - $xlat_channel}]

# Hold group: one column in the south-east, pins east into the east strip
# The four macros stand one above the other against the east strip, the two
# of each half next to each other, so that their read data leaves into the
# strip that holds the read select and the output stage. Only the write data
# crosses a macro, 33 um over its width, spread over the column's height.
# With bank 0 facing west and bank 1 facing east back to back (up to r36),
# the write data of bank 1 and the read data of bank 0 crossed the whole
# group (66 um) in a band 40 um high, and 1,268 pins missed the 75 ps
# transition limit on r36n (runs record r37).
set east_strip 24.0
set hold_channel 22.0
set hold_width [micron [lindex $holds 0] Width]
set hold_height [micron [lindex $holds 0] Height]
set hold_east [expr {$core_width - $east_strip}]
set hold_west [expr {$hold_east - $hold_width}]
set y 0.0
foreach pair $hold_halves {
  foreach inst $pair {
    place_fixed $inst $hold_west $y MY
    set y [expr {$y + $hold_height + $stack_gap}]
  }
}
set hold_north [expr {$y - $stack_gap}]

# Stop on a plan that the outline cannot hold
if {$hold_west - $hold_channel < $banks_east} {
  error "floorplan: hold channel at x [format %.1f [expr {$hold_west - $hold_channel}]] reaches into the bank columns (east edge [format %.1f $banks_east])"
}
if {$xlat_east > $core_width - 14.0} {
  error "floorplan: translation macros pass the east keep-off"
}
if {$xlat_east + $hold_channel > $hold_west && $core_height - $xlat_height - $hold_north < $bank_channel} {
  error "floorplan: no channel between the translation and hold macros"
}
if {$core_height - $hold_north < $bank_channel} {
  error "floorplan: hold column reaches the north edge"
}
puts [format "floorplan: bank columns x %.2f to %.2f, y %.2f to %.2f" \
  [expr {$west_strip + $bank_channel}] $banks_east $banks_south $core_height]
puts [format "floorplan: translation macros x %.2f to %.2f, hold group x %.2f to %.2f, y 0 to %.2f" \
  [expr {$banks_east + $xlat_channel}] $xlat_east $hold_west $hold_east $hold_north]

# Keep cells 2 um off every macro
set halo 2.0
foreach inst [concat $tags $datas $xlats $holds] {
  set gap [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $gap $gap $gap $gap
}
check_macros

# Place pins along an edge, evenly and on the layer's tracks
proc place_edge_pins {ports edge layer from to} {
  global core_top core_right margin
  set step [expr {($to - $from) / [llength $ports]}]
  set along [expr {$from + $step / 2}]
  foreach port $ports {
    set track [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west {set location [list 0.1 $track]}
      east {set location [list [expr {$core_right + $margin - 0.1}] $track]}
      north {set location [list $track [expr {$core_top + $margin - 0.1}]]}
      south {set location [list $track 0.1]}
    }
    set size [expr {$layer eq "M4" ? {0.2 0.024} : {0.024 0.2}}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Descriptors in on the west, released descriptors out on the east
place_edge_pins [port_names {din_valid din_data* din_ready}] west M4 \
  [expr {$core_bottom + 4}] [expr {$core_top - 4}]
place_edge_pins [port_names {dout_valid dout_data* dout_ready}] east M4 \
  [expr {$core_bottom + 4}] [expr {$core_top - 4}]

# Fetch pair on the north, over the translation macros and fetch unit
place_edge_pins [port_names {fch_req_valid fch_req_data* fch_req_ready fch_rsp_valid fch_rsp_data* fch_rsp_ready}] \
  north M5 [expr {$core_left + $banks_east}] [expr {$core_right - 4}]

# Doorbell, clocks, resets and scan on the south-west
set south_ports [port_names {db_valid db_data* db_ready pcie_clk pcie_rst_n core_rst_n core_clk scan_en test_mode}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $south_ports south M5 [expr {$core_left + 4}] [expr {$core_left + $hold_west - $hold_channel}]

# Reserve one third of the M7 tracks for the top level
# Stripes of 32 tracks in every 96 sit midway between the M5 strap pairs, so that
# the grid's stacked vias never land in them.
set m7 [[$db getTech] findLayer M7]
set stripe [expr {32 * 0.064}]
set centre [expr {$core_left + $m5_offset + $m5_pair_width / 2 + $m5_pitch / 2}]
set left [expr {$centre - $stripe / 2}]
set left [expr {$left - floor($left / $m5_pitch) * $m5_pitch}]
set left [expr {0.016 - 0.032 + round(($left - 0.016 + 0.032) / 0.064) * 0.064}]
set die_right [expr {$core_right + $margin}]
set die_top [expr {round(($core_top + $margin) * $dbu)}]
set stripes 0
for {} {$left < $die_right} {set left [expr {$left + $m5_pitch}]} {
  set right [expr {min($left + $stripe, $die_right)}]
  odb::dbObstruction_create $block $m7 [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] $die_top
  incr stripes
}
puts "floorplan: $stripes M7 stripes reserved"

# Insert taps and end caps, cutting rows around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Record the starting utilization for the placed-design check
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr used [expr {[$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]
odb::dbDoubleProperty_create $block floorplan_utilization [expr {double($used) / ([$core dx] * double([$core dy]))}]

report_design_area
write_db $build/1_floorplan.odb
