# Floorplan and scan check

# read the settings of the flow
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "the flow configuration sets no $name"
  }
  return [dict get $::settings $name]
}

# read the layout
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(CHECK_KIT)/*.lef] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set misses 0
proc check {what ok detail} {
  if {$ok} {
    puts "PASS  $what: $detail"
  } else {
    puts "MISS  $what: $detail"
    incr ::misses
  }
}
proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# settings
check "utilization setting" [expr {[setting CORE_UTILIZATION_FREE] == 45}] "[setting CORE_UTILIZATION_FREE]% of the free core area"
check "outline setting" [expr {[setting OUTLINE_ASPECT] == 1.5}] "aspect [setting OUTLINE_ASPECT]"
check "core margin setting" [expr {[setting CORE_MARGIN_UM] >= 10}] "[setting CORE_MARGIN_UM] um"
check "channel A setting" [expr {[setting CHANNEL_A_UM] >= 25}] "[setting CHANNEL_A_UM] um"
check "fence setting" [expr {[setting CAPTURE_FENCE_UM] <= 50}] "[setting CAPTURE_FENCE_UM] um"
check "routing layers" [expr {[setting MIN_ROUTING_LAYER] eq "met1" && [setting MAX_ROUTING_LAYER] eq "met5"}] \
  "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
check "scan chain setting" [expr {[setting SCAN_CORE_CHAINS] == 6}] "[setting SCAN_CORE_CHAINS] core_clk chains"

# outline and core
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check "outline" [near [expr {$die_width / $die_height}] 1.5 0.015] [format "%.1f by %.1f um, %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set least [tcl::mathfunc::min {*}$margins]
# The rows snap the core's top and bottom to the grid alignment, which takes up to five rows more.
check "core margin" [expr {$least >= 10.0 && [tcl::mathfunc::max {*}$margins] <= 10.0 + 5 * 2.72}] "west, south, east, north [lmap m $margins {format %.2f $m}] um"
set outside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
check "rows in the core" [expr {$outside == 0}] "$outside rows reach into the margin"

# macros
set expected {u_hist_lb0 {MY top west} u_hist_lb1 {R0 top middle} u_tab_rx {R0 top east}
  u_hist_rx0 {R180 bottom west} u_hist_rx1 {MX bottom middle} u_tab_tx {MX bottom east}}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name [dict keys $expected] {
      if {[string match *.$name.* [$inst getName]]} {
        dict set macros $name $inst
      }
    }
  }
}
check "macro count" [expr {[dict size $macros] == 6}] "[dict size $macros] of the six SRAMs found by name"
dict for {name inst} $macros {
  lassign [dict get $expected $name] orient row column
  set box [$inst getBBox]
  set flush [expr {$row eq "top" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
  if {$column eq "west"} {
    set flush [expr {$flush && [$box xMin] == [$core xMin]}]
  } elseif {$column eq "east"} {
    set flush [expr {$flush && [$box xMax] == [$core xMax]}]
  }
  check "macro $name" [expr {[$inst getOrient] eq $orient && $flush && [$inst isFixed]}] \
    "[$inst getOrient] at [um [$box xMin]] [um [$box yMin]], $row $column edge, [$inst getPlacementStatus]"
}

# channels and keep-outs
if {[dict size $macros] == 6} {
  set channel_a [um [expr {[[[dict get $macros u_hist_lb1] getBBox] xMin] - [[[dict get $macros u_hist_lb0] getBBox] xMax]}]]
  check "channel A" [expr {$channel_a >= 25.0}] [format "%.1f um" $channel_a]
  set channel_c [um [expr {[[[dict get $macros u_tab_rx] getBBox] xMin] - [[[dict get $macros u_hist_lb1] getBBox] xMax]}]]
  check "channel C" [expr {$channel_c >= 2 * [setting MACRO_HALO_UM]}] [format "%.1f um" $channel_c]
  set halo [expr {int([setting MACRO_HALO_UM] * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict for {name macro} $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        incr intruders
      }
    }
  }
  check "macro halos" [expr {$intruders == 0}] "$intruders cells within [setting MACRO_HALO_UM] um of a macro"
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  check "channel blockages" [expr {$soft == 3}] "$soft soft blockages over channels A (top and bottom) and C (bottom)"
}

# macro legality and supplies
set overlaps 0
set off_grid 0
set macro_list [dict values $macros]
foreach inst $macro_list {
  set box [$inst getBBox]
  if {[$box xMin] % 5 || [$box yMin] % 5 || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr off_grid
  }
  foreach other $macro_list {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
      incr overlaps
    }
  }
}
check "macro legality" [expr {$off_grid == 0 && $overlaps == 0}] "$off_grid outside the core or off the 5 nm grid, $overlaps overlaps"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
check "supplies" [expr {$unconnected == 0}] "$unconnected supply pins without a net"

# SRAM edges against the global-route grid
dict for {name inst} $macros {
  set box [$inst getBBox]
  set edge [expr {[string match *top* [dict get $expected $name]] ? [$box yMin] : [$box yMax]}]
  puts [format "INFO  macro %s: inner edge %.2f um above a 6.9 um grid line" $name [expr {fmod([um $edge], 6.9)}]]
}

# pins
proc pin_side {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {missing none}
  }
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list west $layer] }
      if {[$box xMax] >= [$die xMax]} { return [list east $layer] }
      if {[$box yMin] <= [$die yMin]} { return [list south $layer] }
      if {[$box yMax] >= [$die yMax]} { return [list north $layer] }
    }
  }
  return {inside none}
}
proc check_pins {what names side layer} {
  set wrong {}
  foreach name $names {
    lassign [pin_side $name] found found_layer
    if {$found ne $side || ($layer ne "" && $found_layer ne $layer)} {
      lappend wrong "$name ($found $found_layer)"
    }
  }
  check $what [expr {[llength $wrong] == 0}] "[llength $names] pins on the $side edge[expr {$layer ne {} ? " on $layer" : {}}][expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : {}}]"
}
proc bus {name width} {
  return [lmap bit [lsort -integer [lmap b [lrange [list 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31] 0 [expr {$width - 1}]] {set b}]] {set b "$name\[$bit\]"}]
}
set ahb [concat hclk hresetn hsel [bus haddr 16] [bus htrans 2] hwrite [bus hsize 3] hready [bus hwdata 32] [bus hrdata 32] hreadyout hresp irq]
check_pins "AHB pins" $ahb north met2
check_pins "south pins" [concat core_clk core_rst_n scan_en scan_mode [bus scan_in 8] [bus scan_out 8]] south met2
check_pins "east pins" {mod_epoch mod_chip pps_in} east ""
check_pins "loopback request pin" {lb_adc_en} west ""
if {[dict size $macros] == 6} {
  set low [[[dict get $macros u_hist_lb1] getBBox] xMax]
  set high [[[dict get $macros u_tab_rx] getBBox] xMin]
  set spread [expr {[llength $ahb] * [setting SIDE_PIN_PITCH_UM] * $dbu / 2.0}]
  set centre [expr {($low + $high) / 2.0}]
  set away 0
  foreach name $ahb {
    set box [[$block findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {abs($x - $centre) > max(($high - $low) / 2.0, $spread) + $dbu} {
      incr away
    }
  }
  check "AHB pins over channel C" [expr {$away == 0}] "$away of [llength $ahb] pins outside the span over channel C"
}
foreach port {rx lb} {
  set lanes [concat [bus ${port}_i 10] [bus ${port}_q 10] ${port}_ovr]
  check_pins "$port ADC pins" [concat $lanes ${port}_fclk ${port}_rst_n] west [setting ADC_PIN_LAYER]
  set clock [[$block findBTerm ${port}_fclk] getBBox]
  set clock_y [expr {([$clock yMin] + [$clock yMax]) / 2.0}]
  set sum 0.0
  foreach name $lanes {
    set box [[$block findBTerm $name] getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set offset [um [expr {$sum / [llength $lanes] - $clock_y}]]
  check "$port lanes centred" [expr {abs($offset) <= [setting ADC_PIN_PITCH_UM]}] [format "lane centre %.2f um from ${port}_fclk" $offset]

  # fence
  set region [$block findRegion ${port}_capture]
  if {$region eq "NULL"} {
    check "$port fence" 0 "no region ${port}_capture"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set low [$die yMax]
  set high [$die yMin]
  foreach name [concat $lanes ${port}_fclk ${port}_rst_n] {
    set pin [[$block findBTerm $name] getBBox]
    set low [expr {min($low, [$pin yMin])}]
    set high [expr {max($high, [$pin yMax])}]
  }
  set reach [um [expr {max([$box xMax] - [$die xMin], [$box yMax] - $high, $low - [$box yMin])}]]
  check "$port fence reach" [expr {$reach <= [setting CAPTURE_FENCE_UM] + 0.01}] [format "fence reaches %.1f um from its pins" $reach]
  set members 0
  set astray 0
  set loose 0
  set group [$block findGroup ${port}_capture]
  set grouped [expr {$group eq "NULL" ? {} : [$group getInsts]}]
  foreach inst $grouped {
    incr members
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      incr astray
    }
  }
  foreach inst [$block getInsts] {
    if {[string match u_${port}_cap.* [$inst getName]] && [lsearch -exact $grouped $inst] < 0} {
      incr loose
    }
  }
  check "$port fence" [expr {$members > 0 && $astray == 0 && $loose == 0}] "$members members, $astray outside the fence, $loose capture cells left out"
}

# scan chains, with the spare flops left out, since each stays tied off until an ECO uses it
set flops 0
set plain 0
set spare_flops 0
set spares_chained 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(s|sc)?e?df} $master_name]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_tie_lo [$net getName]]} {
        incr spares_chained
      }
    }
    continue
  }
  incr flops
  if {[regexp {^sky130_fd_sc_hd__e?df} $master_name]} {
    incr plain
  }
}
check "spare flops" [expr {$spares_chained == 0}] "$spare_flops spare flops, $spares_chained of their inputs off the tie"
check "scan flops" [expr {$plain == 0}] "$plain flops without scan among $flops"

# Follow a net back through buffers and inverters to the cell output that drives it.
proc driver_of {net} {
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|dlygate|dlymetal)_} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list cell $inst]
  }
  return {none {}}
}
proc clock_port {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set hops 0} {$hops < 32} {incr hops} {
    lassign [driver_of $net] kind what
    if {$kind ne "cell"} {
      return $what
    }
    set next [$what findITerm CLK]
    if {$next eq "NULL"} {
      set next [$what findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set chained 0
set expected_domains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 hclk 7 {rx_fclk lb_fclk}}
for {set chain 0} {$chain < 8} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  set net [$out getNet]
  set length 0
  set domains {}
  set latches 0
  set end ""
  set reached ""
  for {set hops 0} {$hops < 100000} {incr hops} {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} {
      set reached $what
      break
    }
    if {$kind ne "cell"} {
      set reached "a net without driver"
      break
    }
    set master [[$what getMaster] getName]
    if {[string match *dlxtn* $master]} {
      incr latches
      set net [[$what findITerm D] getNet]
      continue
    }
    if {[$what findITerm SCD] eq "NULL"} {
      set reached "[$what getName] ($master)"
      break
    }
    if {$end eq ""} {
      set end $what
    }
    incr length
    set domain [clock_port $what CLK]
    if {[lindex $domains end] ne $domain} {
      lappend domains $domain
    }
    set net [[$what findITerm SCD] getNet]
  }
  incr chained $length
  set domains [lreverse $domains]
  set want [dict get $expected_domains $chain]
  set ok [expr {$reached eq "scan_in\[$chain\]" && $domains eq $want && $latches == ($chain == 7 ? 1 : 0)}]

  # The last flop must not be a synchronizer's first stage, whose data comes straight from another clock.
  set first_stage 0
  if {$end ne ""} {
    lassign [driver_of [[$end findITerm D] getNet]] kind source
    if {$kind eq "port"} {
      set first_stage 1
    } elseif {$kind eq "cell" && [$source findITerm CLK] ne "NULL" && [clock_port $source CLK] ne [clock_port $end CLK]} {
      set first_stage 1
    }
  }
  check "scan chain $chain" [expr {$ok && !$first_stage}] \
    "$length flops from $reached, clocks $domains, $latches lockup latches, ends on [expr {$end eq {} ? {nothing} : [$end getName]}][expr {$first_stage ? { (a synchronizer first stage)} : {}}]"
}
check "scan membership" [expr {$chained == $flops}] "$chained of $flops flops in the eight chains"

# placed utilization
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set added 0.0
set spares 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(rebuffer|load_slew|max_cap|max_length|input|output|split|clone|hold|place|wire|clkbuf|clkload|cts)\d} [$inst getName]]} {
    set added [expr {$added + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spares [expr {$spares + $area}]
  }
}
set floorplan_share [expr {100.0 * ($cell_area - $added - $spares) / $row_area}]
check "utilization" [expr {$floorplan_share >= 44.0 && $floorplan_share <= 46.5}] \
  [format "%.1f%% from synthesis, scan and taps, at their placed sizes, over the free core area of %.0f um2; %.1f%% with the %.0f um2 of spares and %.1f%% with the %.0f um2 that placement added" \
  $floorplan_share [expr {$row_area / $dbu / $dbu}] [expr {100.0 * ($cell_area - $added) / $row_area}] [expr {$spares / $dbu / $dbu}] \
  [expr {100.0 * $cell_area / $row_area}] [expr {$added / $dbu / $dbu}]]

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all checks pass"
