# Floorplan and scan check

set failures 0
set passes 0
proc result {ok name detail} {
  if {$ok} {
    incr ::passes
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "$::passes checks passed, $::failures failed"
  exit [expr {$::failures > 0 ? 1 : 0}]
}

# Targets of the floorplan and scan plan
set plan_utilization 0.53
set plan_utilization_tolerance 0.02
set plan_aspect [expr {4.0 / 3.0}]
set plan_aspect_tolerance 0.01
set plan_macro_count 12
set plan_west {{u_rx2 u_rx3} {u_rx0 u_rx1} {u_tone u_var}}
set plan_east {{u_pend2 u_pend3} {u_pend0 u_pend1} {u_est0 u_est1}}
set plan_west_orient R90
set plan_east_orient R270
set plan_min_channel 29.5
set plan_mid_channel {165.0 200.0}
set plan_min_center 1000.0
set plan_min_halo 1.0
set plan_sides {
  west {fft_* dec_*}
  east {eq_*}
  south {tm_* apb_* clk rst_n pclk presetn scan_*}
}
set plan_clock_port clk
set plan_clock_tolerance 25.0
set plan_pin_layers {Metal2 Metal3 Metal4 Metal5}
set plan_routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set plan_chains {clk {0 1 2 3 4 5 6} pclk {7}}
set plan_chain_balance 0.10
set plan_sync_first_stage {*u_stage1}
set plan_scan_in scan_in
set plan_scan_out scan_out
set plan_scan_enable scan_en

# Read the settings and the placed design
set root [file normalize [file join [file dirname [info script]] ..]]
set settings_file [expr {[info exists env(CHECK_SETTINGS)] ? $env(CHECK_SETTINGS) : [file join $root flow settings.tcl]}]
puts "Reading settings $settings_file"
if {[catch {source $settings_file} message]} {
  result 0 settings "cannot read $settings_file: $message"
  finish
}
set def_file [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : [file join $build_dir place_detail.def]}]
puts "Reading $def_file"
if {![file readable $def_file]} {
  result 0 design "cannot read $def_file"
  finish
}
if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  read_def $def_file
} message]} {
  result 0 design "cannot read the layout: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  result 0 design "$def_file holds no placed design"
  finish
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc box {object} {
  set b [expr {[catch {$object getBBox} bbox] ? $object : $bbox}]
  return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

puts "Checking the settings"
result [expr {abs($target_utilization - $plan_utilization) < 1e-6}] settings_utilization \
  "target $target_utilization"
result [expr {abs($aspect_ratio - $plan_aspect) < 1e-6}] settings_aspect "aspect $aspect_ratio"
result [expr {abs($die_margin_x / $die_margin_y - $plan_aspect) < 1e-3}] settings_margins \
  "die margins $die_margin_x x $die_margin_y"
result [expr {$cell_growth >= 1.0}] settings_growth "cell growth $cell_growth"
foreach group {west east} {
  set same [expr {[llength [set ${group}_columns]] == 3}]
  foreach column [set ${group}_columns] plan [set plan_$group] {
    if {[lsort $column] ne [lsort $plan]} {
      set same 0
    }
  }
  result $same settings_$group "$group columns, outer to inner: [set ${group}_columns]"
}
result [expr {$west_orient eq $plan_west_orient && $east_orient eq $plan_east_orient}] \
  settings_orient "west $west_orient, east $east_orient"
result [expr {$macro_halo >= $plan_min_halo}] settings_halo "halo $macro_halo um"
set layers [split $signal_layers -]
result [expr {$layers eq {Metal1 Metal5}}] settings_layers "signal layers $signal_layers"
set pin_layers_ok 1
foreach layer [concat $pin_layers_horizontal $pin_layers_vertical] {
  if {$layer ni $plan_pin_layers} {
    set pin_layers_ok 0
  }
}
result $pin_layers_ok settings_pin_layers "pins on $pin_layers_horizontal $pin_layers_vertical"
result [expr {$scan_chains eq $plan_chains}] settings_chains "chains $scan_chains"
result [expr {$sync_first_stage eq $plan_sync_first_stage}] settings_sync "first stage $sync_first_stage"
set sides_ok [expr {[lsort $west_pins] eq [lsort [dict get $plan_sides west]] \
  && [lsort $east_pins] eq [lsort [dict get $plan_sides east]] \
  && [lsort [concat $south_pins $clock_pin]] eq [lsort [dict get $plan_sides south]]}]
result $sides_ok settings_sides "west $west_pins, east $east_pins, south $south_pins $clock_pin"

puts "Checking the outline"
lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
set core_aspect [expr {$core_width / $core_height}]
result [expr {abs($core_aspect / $plan_aspect - 1.0) <= $plan_aspect_tolerance}] core_aspect \
  [format "core %.2f x %.2f um, ratio %.4f" $core_width $core_height $core_aspect]
result [expr {abs($die_aspect / $plan_aspect - 1.0) <= $plan_aspect_tolerance}] die_aspect \
  [format "die %.2f x %.2f um, ratio %.4f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_aspect]
result [expr {$core_width > $core_height}] outline_wide "wider east-west"

set cell_area 0.0
set macro_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[regexp $macro_name_pattern [$inst getName] -> name]} {
      dict set macros $name $inst
    }
  } elseif {![string match {*fill*} [$master getName]] && ![string match {*decap*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {abs($utilization - $plan_utilization) <= $plan_utilization_tolerance}] utilization \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2), target %.0f%% within %.0f points" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $plan_utilization}] \
    [expr {100 * $plan_utilization_tolerance}]]

puts "Checking the macros"
result [expr {[dict size $macros] == $plan_macro_count}] macro_count "[dict size $macros] of $macro_master"
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
set center_y [expr {($core_y0 + $core_y1) / 2.0}]
set column_boxes [dict create]
foreach group {west east} plan [list $plan_west $plan_east] orient [list $plan_west_orient $plan_east_orient] {
  foreach column $plan label {outer middle inner} {
    set present 1
    foreach name $column {
      if {![dict exists $macros $name]} {
        set present 0
      }
    }
    if {!$present} {
      result 0 column_${group}_$label "missing one of $column"
      continue
    }
    lassign $column first second
    lassign [box [dict get $macros $first]] ax0 ay0 ax1 ay1
    lassign [box [dict get $macros $second]] bx0 by0 bx1 by1
    set stacked [expr {abs($ax0 - $bx0) < 0.01 && abs($ax1 - $bx1) < 0.01 \
      && (($ay1 <= $center_y && $by0 >= $center_y) || ($by1 <= $center_y && $ay0 >= $center_y))}]
    set gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
    result [expr {$stacked && $gap >= [lindex $plan_mid_channel 0] && $gap <= [lindex $plan_mid_channel 1]}] \
      column_${group}_$label [format "%s at x %.2f, mid-height channel %.2f um" $column $ax0 $gap]
    dict set column_boxes $group $label [list $ax0 $ax1]
    foreach name $column {
      set inst [dict get $macros $name]
      lassign [box $inst] mx0 - mx1 -
      set sum 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
          lassign [box $iterm] px0 - px1 -
          set sum [expr {$sum + ($px0 + $px1) / 2.0}]
          incr count
        }
      }
      set pin_x [expr {$count ? $sum / $count : 0}]
      set facing [expr {$group eq "west" ? $mx1 : $mx0}]
      result [expr {[$inst getOrient] eq $orient && abs($pin_x - $facing) <= 1.0}] macro_$name \
        [format "%s, pins at x %.2f on the edge at %.2f toward the center" [$inst getOrient] $pin_x $facing]
    }
  }
}

# Order the columns and measure the channels between them
foreach group {west east} {
  if {[dict exists $column_boxes $group] && [dict size [dict get $column_boxes $group]] == 3} {
    set spans [dict get $column_boxes $group]
    set order [lsort -real -index 1 [lmap label {outer middle inner} {list $label {*}[dict get $spans $label]}]]
    set expected [expr {$group eq "west" ? {outer middle inner} : {inner middle outer}}]
    result [expr {[lmap entry $order {lindex $entry 0}] eq $expected}] order_$group \
      "[lmap entry $order {lindex $entry 0}] from west to east"
    for {set i 0} {$i < 2} {incr i} {
      set width [expr {[lindex $order [expr {$i + 1}] 1] - [lindex $order $i 2]}]
      result [expr {$width >= $plan_min_channel}] channel_${group}_$i [format "%.2f um" $width]
    }
  }
}
if {[dict exists $column_boxes west inner] && [dict exists $column_boxes east inner]} {
  set center_width [expr {[lindex [dict get $column_boxes east inner] 0] - [lindex [dict get $column_boxes west inner] 1]}]
  result [expr {$center_width >= $plan_min_center}] center [format "%.2f um wide" $center_width]
}

puts "Checking halos and keep-outs"
set short_halos 0
dict for {name inst} $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $plan_min_halo * $dbu} {
    incr short_halos
  }
}
result [expr {$short_halos == 0}] halo_macros "$short_halos macros without a halo of $plan_min_halo um"
set keepouts {}
dict for {name inst} $macros {
  lassign [box $inst] x0 y0 x1 y1
  lappend keepouts [list $name [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box $inst] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout name kx0 ky0 kx1 ky1
    if {$x0 < $kx1 - 0.001 && $x1 > $kx0 + 0.001 && $y0 < $ky1 - 0.001 && $y1 > $ky0 + 0.001} {
      if {$intruders < 5} {
        puts "  [$inst getName] lies in the halo of $name"
      }
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] halo_cells "$intruders cells within $macro_halo um of a macro"
set row_hits 0
foreach row [$block getRows] {
  lassign [box $row] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout name kx0 ky0 kx1 ky1
    if {$x0 < $kx1 - 0.001 && $x1 > $kx0 + 0.001 && $y0 < $ky1 - 0.001 && $y1 > $ky0 + 0.001} {
      incr row_hits
      break
    }
  }
}
result [expr {$row_hits == 0}] halo_rows "$row_hits rows run into a halo"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result [expr {$soft >= 4}] channel_blockages "$soft soft blockages over the channels"

puts "Checking the pins"
proc side_of {x0 y0 x1 y1} {
  if {$x0 <= $::die_x0 + 0.001} { return west }
  if {$x1 >= $::die_x1 - 0.001} { return east }
  if {$y0 <= $::die_y0 + 0.001} { return south }
  if {$y1 >= $::die_y1 - 0.001} { return north }
  return inside
}
set west_band [list [expr {$center_y - 1e9}] [expr {$center_y + 1e9}]]
if {[dict exists $column_boxes west inner]} {
  set lows {}
  set highs {}
  dict for {name inst} $macros {
    lassign [box $inst] - y0 - y1
    if {$y1 <= $center_y} { lappend lows $y1 } else { lappend highs $y0 }
  }
  set west_band [list [tcl::mathfunc::max {*}$lows] [tcl::mathfunc::min {*}$highs]]
}
set misplaced 0
set north 0
set bad_layers 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    result 0 pin_$name "not placed"
    continue
  }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      lassign [box $shape] x0 y0 x1 y1
      set side [side_of $x0 $y0 $x1 $y1]
      set layer [[$shape getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1" || $side ni {north south}} {
          result 0 supply_pin_$name "$layer on the $side edge"
        }
        continue
      }
      incr signal_pins
      if {$side eq "north"} {
        incr north
      }
      if {$layer ni $plan_pin_layers} {
        incr bad_layers
        puts "  $name is on $layer"
      }
      set expected {}
      dict for {plan_side patterns} $plan_sides {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set expected $plan_side
          }
        }
      }
      set ok [expr {$side eq $expected}]
      if {$ok && $expected eq "west"} {
        set ok [expr {$y0 >= [lindex $west_band 0] && $y1 <= [lindex $west_band 1]}]
      }
      if {!$ok} {
        if {$misplaced < 5} {
          puts "  $name is on the $side edge at [format %.2f,%.2f $x0 $y0], not $expected"
        }
        incr misplaced
      }
    }
  }
}
result [expr {$misplaced == 0}] pin_sides "$misplaced of $signal_pins signal pins off their side"
result [expr {$north == 0}] pin_north "$north signal pins on the north edge"
result [expr {$bad_layers == 0}] pin_layers "$bad_layers signal pins off $plan_pin_layers"
set clock_bterm [$block findBTerm $plan_clock_port]
if {$clock_bterm ne "NULL" && [llength [$clock_bterm getBPins]] > 0} {
  lassign [box [lindex [$clock_bterm getBPins] 0]] x0 y0 x1 y1
  set offset [expr {($x0 + $x1) / 2.0 - ($die_x0 + $die_x1) / 2.0}]
  result [expr {[side_of $x0 $y0 $x1 $y1] eq "south" && abs($offset) <= $plan_clock_tolerance}] pin_clock \
    [format "%s %.2f um from the middle of the south edge" $plan_clock_port $offset]
} else {
  result 0 pin_clock "$plan_clock_port has no pin"
}

puts "Checking routing layers"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $plan_routing_layers} {
      incr high
      break
    }
  }
}
result [expr {$high == 0}] routing_layers "$high signal nets wired outside $plan_routing_layers"

puts "Checking the scan chains"
proc has_pins {master pins} {
  foreach pin $pins {
    if {[$master findMTerm $pin] eq "NULL"} {
      return 0
    }
  }
  return 1
}
proc kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return block }
  if {[has_pins $master {SCD SCE CLK Q}]} { return scan_flop }
  if {[has_pins $master {GCLK CLK}]} { return clock_gate }
  if {[has_pins $master {CLK D}]} { return flop }
  return logic
}
proc outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
proc is_buffer {inst} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [kind $inst] eq "logic"}]
}

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  switch [kind $inst] {
    flop { lappend plain [$inst getName] }
    scan_flop { lappend scan_flops $inst }
  }
}
result [expr {[llength $plain] == 0}] scan_flops \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops[expr {[llength $plain] ? ", such as [lindex $plain 0]" : ""}]"

# Check that scan enable reaches every scan flop and clock gate through buffers alone
set enabled [dict create]
set bterm [$block findBTerm $plan_scan_enable]
set queue [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL" ? [list [$bterm getNet]] : {}}]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      dict set enabled [$inst getName] 1
    } elseif {[is_buffer $inst]} {
      lappend queue {*}[outputs $inst]
    }
  }
}
set unenabled 0
set gates 0
foreach inst [$block getInsts] {
  if {[kind $inst] ni {scan_flop clock_gate}} continue
  if {[kind $inst] eq "clock_gate"} {
    incr gates
  }
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && ![dict exists $enabled [$inst getName]]} {
    incr unenabled
    if {$unenabled <= 3} {
      puts "  [$inst getName] has its SCE off $plan_scan_enable"
    }
  }
}
result [expr {$unenabled == 0}] scan_enable "$unenabled of [llength $scan_flops] scan flops and $gates clock gates off $plan_scan_enable"

# Trace each flop's clock from the clock ports
set domain [dict create]
set mixed 0
foreach {clock -} $plan_chains {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 clock_$clock "no port or net"
    continue
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [kind $inst] {
        scan_flop - flop {
          if {$pin eq "CLK"} {
            set name [$inst getName]
            if {[dict exists $domain $name] && [dict get $domain $name] ne $clock} {
              incr mixed
            }
            dict set domain $name $clock
          }
        }
        clock_gate {
          if {$pin eq "CLK"} {
            lappend queue {*}[outputs $inst]
          }
        }
        logic {
          lappend queue {*}[outputs $inst]
        }
      }
    }
  }
}
result [expr {$mixed == 0}] clock_domains "$mixed flops reached from two clocks"

# Follow a scan path from a net through buffers to the next scan input or scan output
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "$::plan_scan_out\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[kind $inst] eq "scan_flop" && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        lappend queue {*}[outputs $inst]
      }
    }
  }
  return $found
}

set chained [dict create]
set lengths [dict create]
set chain_count 0
set index 0
while {[$block findBTerm "$plan_scan_in\[$index\]"] ne "NULL"} {
  set bterm [$block findBTerm "$plan_scan_in\[$index\]"]
  set net [$bterm getNet]
  set flops {}
  set end {}
  set error {}
  while {$net ne "NULL" && $error eq {}} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set error "[llength $loads] scan loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] type target
    if {$type eq "port"} {
      set end $target
      break
    }
    if {[dict exists $chained [$target getName]]} {
      set error "[$target getName] is in two chains"
      break
    }
    dict set chained [$target getName] $index
    lappend flops $target
    set net [[$target findITerm Q] getNet]
  }
  if {$net eq "NULL" && $error eq {}} {
    set error "the chain stops after [llength $flops] flops"
  }
  if {$error eq {} && $end ne "$plan_scan_out\[$index\]"} {
    set error "it ends on $end"
  }
  set clocks [lsort -unique [lmap inst $flops {
    expr {[dict exists $domain [$inst getName]] ? [dict get $domain [$inst getName]] : "none"}
  }]]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "nothing"}]
  result [expr {$error eq {}}] chain_$index [expr {$error eq {} ? "[llength $flops] flops on $clocks, last $last" : $error}]
  result [expr {![string match $plan_sync_first_stage $last]}] chain_${index}_end "ends on $last"
  dict set lengths $index [list [llength $flops] $clocks]
  incr chain_count
  incr index
}
result [expr {$chain_count == 8}] chain_count "$chain_count chains"
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
result [expr {$unchained == 0}] chain_cover "$unchained scan flops in no chain"

foreach {clock indexes} $plan_chains {
  set counts {}
  set alone 1
  foreach index $indexes {
    if {![dict exists $lengths $index]} {
      set alone 0
      continue
    }
    lassign [dict get $lengths $index] count clocks
    lappend counts $count
    if {$clocks ne [list $clock]} {
      set alone 0
    }
  }
  result $alone chains_$clock "chains $indexes carry $clock alone"
  if {[llength $counts] > 1} {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    result [expr {$shortest > 0 && $longest <= (1.0 + $plan_chain_balance) * $shortest}] balance_$clock \
      "chains of $shortest to $longest flops"
  }
}

finish
