# Spare cells

# The flow sources this hook inside a procedure, so the state that the procedures below share is global.
global block kit tie_master site_width half_span rows_by_y rows_at row_height dbu cluster_count spare_area taken
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
set half_span [expr {$::env(SPARE_SPAN_UM) * $dbu / 2}]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "spare cell $name is not in the library"
  }
  return $master
}

set kit {}
foreach name $::env(SPARE_CELLS) {
  lappend kit [master_of $name]
}
set tie_master [master_of $::env(SPARE_TIE_CELL)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Split the rows into the band, whose rows are wider than two reaches, and the channels beside
# the macros.
set band_low 1e12
set band_high -1e12
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] > 2 * $reach} {
    set band_low [expr {min($band_low, [$box yMin])}]
    set band_high [expr {max($band_high, [$box yMax])}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_low || [$box yMin] >= $band_high} {
    lappend channel_rows $row
  }
}

# Keep spares off fixed cells, fences and each other.
array set taken {}
proc take {row_name x_low x_high} {
  lappend ::taken($row_name) [list $x_low $x_high]
}
proc free_intervals {row window_low window_high} {
  set box [$row getBBox]
  set low [expr {max([$box xMin], $window_low)}]
  set high [expr {min([$box xMax], $window_high)}]
  set busy [lsort -integer -index 0 [expr {[info exists ::taken([$row getName])] ? $::taken([$row getName]) : {}}]]
  set free {}
  foreach interval $busy {
    lassign $interval busy_low busy_high
    if {$busy_high <= $low || $busy_low >= $high} {
      continue
    }
    if {$busy_low > $low} {
      lappend free [list $low $busy_low]
    }
    set low [expr {max($low, $busy_high)}]
  }
  if {$high > $low} {
    lappend free [list $low $high]
  }
  return $free
}

set rows_by_y {}
array set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_by_y [list [$box yMin] [$box yMax] $row]
  lappend rows_at([$box yMin]) $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc take_box {box} {
  foreach y [array names ::rows_at] {
    if {$y < [$box yMax] && $y + $::row_height > [$box yMin]} {
      foreach row $::rows_at($y) {
        take [$row getName] [$box xMin] [$box xMax]
      }
    }
  }
}
set fixed_count 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set y [$box yMin]
    if {[info exists rows_at($y)]} {
      foreach row $rows_at($y) {
        take [$row getName] [$box xMin] [$box xMax]
      }
    }
    incr fixed_count
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    take_box $box
  }
}

# Place one cluster as close to its target as the rows allow, the tie cell one site clear of
# its neighbours, because conb_1 breaks npc.2 beside some cells.
set cluster_count 0
set spare_area 0
proc place_cluster {target_x target_y} {
  global block kit tie_master site_width half_span rows_by_y dbu cluster_count spare_area
  set label [format "spare_%02d" $cluster_count]
  incr cluster_count
  set queue [linsert $kit [expr {[llength $kit] / 2 + 2}] $tie_master]
  set tie_net [odb::dbNet_create $block ${label}_tie_lo]
  set inputs {}
  set kept {}

  set ranked {}
  foreach entry $rows_by_y {
    lassign $entry row_low row_high row
    lappend ranked [list [expr {abs(($row_low + $row_high) / 2 - $target_y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    if {[llength $queue] == 0} {
      break
    }
    set row [lindex $entry 1]
    set row_x [[$row getBBox] xMin]
    set intervals {}
    foreach interval [free_intervals $row [expr {$target_x - $half_span}] [expr {$target_x + $half_span}]] {
      lappend intervals [list [expr {abs(([lindex $interval 0] + [lindex $interval 1]) / 2 - $target_x)}] {*}$interval]
    }
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval distance low high
      set cursor [expr {$row_x + (($low - $row_x + $site_width - 1) / $site_width) * $site_width}]
      while {[llength $queue] > 0} {
        set master [lindex $queue 0]
        set is_tie [expr {$master eq $tie_master}]
        set start [expr {$cursor + ($is_tie ? $site_width : 0)}]
        set end [expr {$start + [$master getWidth] + ($is_tie ? $site_width : 0)}]
        if {$end > $high} {
          break
        }
        set short [string map {sky130_fd_sc_hd__ ""} [$master getName]]
        set inst [odb::dbInst_create $block $master ${label}_$short]
        $inst setOrient [$row getOrient]
        $inst setLocation $start [[$row getBBox] yMin]
        $inst setPlacementStatus LOCKED
        if {![string match *df* $short]} {
          lappend kept $inst
        }
        if {$is_tie} {
          [$inst findITerm LO] connect $tie_net
        } else {
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
              lappend inputs $iterm
            }
          }
        }
        take [$row getName] $cursor $end
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cursor $end
        set queue [lrange $queue 1 end]
      }
      if {[llength $queue] == 0} {
        break
      }
    }
  }
  if {[llength $queue] > 0} {
    utl::error FLW 941 "$label: no room for [llength $queue] cells near ([expr {$target_x / $dbu}], [expr {$target_y / $dbu}])"
  }

  # Tie every input, clock pins included, to the cluster's low output, and keep repair off all but
  # the flops, which the clock tree builder refuses to see kept.
  foreach iterm $inputs {
    $iterm connect $tie_net
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  puts [format "Spares: %s at (%.1f, %.1f) um, %d cells" $label [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] [expr {[llength $kit] + 1}]]
}

# Beside the clock trunk's head at core_clk's pin
set clock_pin [[$block findBTerm $::env(SPARE_HEAD_PIN)] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set head_y [expr {$pin_y < [$core yMin] ? [$core yMin] + $::env(SPARE_HEAD_CLEARANCE_UM) * $dbu : [$core yMax] - $::env(SPARE_HEAD_CLEARANCE_UM) * $dbu}]
place_cluster $pin_x $head_y

# A grid over the band, the fewest clusters whose cells' half-diagonal stays within reach
set band_width [expr {double([$core xMax] - [$core xMin])}]
set band_height [expr {double($band_high - $band_low)}]
set best {}
for {set band_rows 1} {$band_rows <= 8} {incr band_rows} {
  set half_height [expr {$band_height / $band_rows / 2}]
  if {$half_height >= $reach} {
    continue
  }
  set columns [expr {int(ceil($band_width / 2 / sqrt($reach * $reach - $half_height * $half_height)))}]
  if {$best eq "" || $band_rows * $columns < [lindex $best 0] * [lindex $best 1]} {
    set best [list $band_rows $columns]
  }
}
lassign $best band_rows columns
puts "Spares: band of [format %.0f [expr {$band_width / $dbu}]] by [format %.0f [expr {$band_height / $dbu}]] um, $band_rows rows of $columns clusters"
for {set row 0} {$row < $band_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    place_cluster [expr {int([$core xMin] + $band_width * (2 * $column + 1) / (2 * $columns))}] \
      [expr {int($band_low + $band_height * (2 * $row + 1) / (2 * $band_rows))}]
  }
}

# Clusters evenly along each channel, which is a stack of rows outside the band that overlap in x
set stacks {}
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $channel_rows] {
  set box [$row getBBox]
  set joined 0
  for {set index 0} {$index < [llength $stacks]} {incr index} {
    lassign [lindex $stacks $index] x_low x_high y_low y_high centres
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] <= $y_high} {
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      lset stacks $index [list [expr {min($x_low, [$box xMin])}] [expr {max($x_high, [$box xMax])}] $y_low [expr {max($y_high, [$box yMax])}] $centres]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend stacks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [list [expr {([$box xMin] + [$box xMax]) / 2}]]]
  }
}
# Space them so that the channel's far corners, beside the axis, stay within reach too.
foreach stack $stacks {
  lassign $stack x_low x_high y_low y_high centres
  set centres [lsort -integer $centres]
  set axis [lindex $centres [expr {[llength $centres] / 2}]]
  set length [expr {$y_high - $y_low}]
  set half_width [expr {double(max($axis - $x_low, $x_high - $axis))}]
  if {$half_width >= $reach} {
    utl::error FLW 942 [format "channel at x %.1f um is wider than twice the reach" [expr {double($axis) / $dbu}]]
  }
  set along [expr {sqrt(double($reach) * $reach - $half_width * $half_width)}]
  set count [expr {int(ceil(double($length) / (2 * $along)))}]
  puts [format "Spares: channel at x %.1f um, %.0f um long, %.0f um from its axis to the far side, %d clusters" \
    [expr {double($axis) / $dbu}] [expr {double($length) / $dbu}] [expr {$half_width / $dbu}] $count]
  for {set index 0} {$index < $count} {incr index} {
    place_cluster $axis [expr {int($y_low + double($length) * (2 * $index + 1) / (2 * $count))}]
  }
}

global_connect

# Hold the spares to their share of the standard-cell area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]] && ![string match *tap* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "Spares: %d clusters, %.0f um2, %.2f%% of %.0f um2 of standard cells" $cluster_count $spare_area $share $cell_area]
if {$share > $::env(SPARE_AREA_PCT)} {
  utl::error FLW 942 [format "spares take %.2f%% of the standard-cell area, above the %s%% allowed for them" $share $::env(SPARE_AREA_PCT)]
}
