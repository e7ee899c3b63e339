# Spare cells by cluster and state

set check_name spares

proc fail {message} {
  puts "$::check_name: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
  puts "$::check_name: reading $path"
  return $path
}

# read the layout on the kit's LEFs
set platform [setting CHECK_PLATFORM]
read_lef [input_file $platform/lef/sky130_fd_sc_hd.tlef]
read_lef [input_file $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach lef [glob -nocomplain [setting CHECK_KIT]/*.lef] {
  read_lef [input_file $lef]
}
read_def [input_file [setting CHECK_DEF]]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design was read"
}
set dbu [$block getDefUnits]
set kit [lsort [concat [setting SPARE_CELLS] [setting SPARE_TIE_CELL]]]
set reach [setting SPARE_REACH_UM]

# Collect the spares by cluster.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> label]} {
    dict lappend clusters $label $inst
  }
}
if {[dict size $clusters] == 0} {
  fail "no spare cells (spare_*) in the layout"
}

proc pin_nets {inst io_type} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne $io_type || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    lappend nets [$mterm getName] [expr {$net eq "NULL" ? "" : $net}]
  }
  return $nets
}

proc is_tie_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Judge each spare: a free one has every input on a tie cell and every output open, and a used one
# drives a net that has other pins.
set errors 0
set free 0
set used 0
set area 0.0
set centres {}
puts [format "%-10s %-28s %9s %9s %-5s %s" cluster cell x_um y_um state nets]
foreach label [lsort -dictionary [dict keys $clusters]] {
  set members [dict get $clusters $label]
  set masters {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set master [$inst getMaster]
    lappend masters [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set place [format "%9.2f %9.2f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      puts "$check_name: ERROR $label [$inst getName] is [$inst getPlacementStatus], not fixed"
      incr errors
    }

    if {[string match *conb* [$master getName]]} {
      set loads 0
      foreach {pin net} [pin_nets $inst OUTPUT] {
        if {$net ne ""} {
          incr loads [expr {[llength [$net getITerms]] - 1}]
        }
      }
      puts [format "%-10s %-28s %s %-5s %d tied inputs" $label [$inst getName] $place tie $loads]
      continue
    }

    set driving {}
    foreach {pin net} [pin_nets $inst OUTPUT] {
      if {$net ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driving "$pin=[$net getName]"
      }
    }
    set inputs {}
    set untied {}
    foreach {pin net} [pin_nets $inst INPUT] {
      if {$net eq ""} {
        lappend untied "$pin=open"
      } elseif {![is_tie_output $net]} {
        lappend untied "$pin=[$net getName]"
      }
      lappend inputs "$pin=[expr {$net eq "" ? "open" : [$net getName]}]"
    }
    if {[llength $driving] == 0} {
      incr free
      puts [format "%-10s %-28s %s %-5s" $label [$inst getName] $place free]
      if {[llength $untied] > 0} {
        puts "$check_name: ERROR free spare [$inst getName] has inputs not tied: [join $untied {, }]"
        incr errors
      }
    } else {
      incr used
      puts [format "%-10s %-28s %s %-5s %s" $label [$inst getName] $place used [join [concat $inputs $driving] " "]]
      foreach input $inputs {
        if {[string match *=open $input]} {
          puts "$check_name: ERROR used spare [$inst getName] has an open input: $input"
          incr errors
        }
      }
    }
  }
  if {[lsort $masters] ne $kit} {
    puts "$check_name: ERROR $label holds [lsort $masters], not the kit"
    incr errors
  }
  lappend centres [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

# Measure the distance from each standard cell to its nearest cluster.
set farthest 0.0
set farthest_cell ""
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {__(fill|tapvpwrvgnd|decap)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  foreach {cx cy} $centres {
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}

set spare_count [expr {$free + $used}]
puts [format "$check_name: %d clusters, %d spares (%d free, %d used), %.0f um2, %.2f%% of %.0f um2 of other standard cells" \
  [dict size $clusters] $spare_count $free $used $area [expr {100.0 * $area / $cell_area}] $cell_area]
puts [format "$check_name: farthest cell from a cluster is %s at %.1f um (reach %s um)" $farthest_cell $farthest $reach]
puts "FIGURE spare_clusters [dict size $clusters]"
puts "FIGURE spares_used $used"
puts [format "FIGURE spare_area_pct %.2f" [expr {100.0 * $area / $cell_area}]]
puts [format "FIGURE spare_reach_um %.1f" $farthest]
if {$farthest > $reach} {
  puts [format "$check_name: ERROR %s is %.1f um from the nearest cluster, beyond %s um" $farthest_cell $farthest $reach]
  incr errors
}
if {$errors > 0} {
  fail "$errors errors"
}
puts "$check_name: PASS"
