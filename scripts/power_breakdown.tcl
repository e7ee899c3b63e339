# Power by group, unit and clock cell

set check_name power_breakdown
source [file join [file dirname [info script]] routed_design.tcl]
package require json
set scope [setting POWER_VCD_SCOPE]
set tolerance_pct [setting POWER_SUM_TOLERANCE_PCT]
set table_dir [setting POWER_TABLE_DIR]
file mkdir $table_dir
set design_pins [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]

# unit of a named instance
proc unit_prefix {name} {
  if {[regexp {^\\?([^.\\]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# Give an unnamed cell the unit that most of its loads belong to. Synthesis names its logic cells by
# number (_123_), so the unit of such a cell is found through the registers and named cells that it
# feeds, through the repair buffers on the way.
proc load_unit {inst} {
  set name [$inst getName]
  if {[info exists ::traced($name)]} {
    return $::traced($name)
  }
  set unit [unit_prefix $name]
  if {$unit ne ""} {
    set ::traced($name) $unit
    return $unit
  }
  set ::traced($name) ""
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set load_unit [load_unit [$load getInst]]
        if {$load_unit ne ""} {
          dict incr votes $load_unit
        }
      }
    }
  }

  # Fall back on the drivers for a cell that feeds only ports.
  if {[dict size $votes] == 0} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set driver_unit [unit_prefix [[$driver getInst] getName]]
          if {$driver_unit ne ""} {
            dict incr votes $driver_unit
          }
        }
      }
    }
  }
  if {[dict size $votes] > 1} {
    set ::split_votes($name) 1
  }
  if {[dict size $votes] > 0} {
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
  }
  set ::traced($name) $unit
  return $unit
}

# Attribute every cell once. Named cells keep their prefix, numbered synthesis cells and inferred
# clock gates are traced, and the cells that the layout added stay at the top level.
interp recursionlimit {} 50000
set block [ord::get_db_block]
set top_row "top level"
set traced_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [unit_prefix $name]
  if {$unit eq "" && [regexp {^(_\d+_|clockgate\$_\d+)$} $name]} {
    set unit [load_unit $inst]
    if {$unit ne ""} {
      incr traced_cells
    }
  }
  if {$unit eq ""} {
    set unit $top_row
  }
  # The database escapes the brackets of bus names, which the timer does not.
  set timer_name [string map {\\ {}} $name]
  set cell_unit($timer_name) $unit
  set is_traced($timer_name) [expr {[unit_prefix $name] eq "" && $unit ne $top_row}]
}
set split_cells 0
foreach name [array names split_votes] {
  if {[regexp {^(_\d+_|clockgate\$_\d+)$} $name]} {
    incr split_cells
  }
}
puts "$check_name: $traced_cells unnamed synthesis cells and clock gates traced to a unit, $split_cells of them feeding several units"

# sort registers and library cells
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set library_cells [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[dict exists $library_cells $master]} {
    continue
  }
  set lib_cell [get_lib_cells -quiet */$master]
  if {$lib_cell eq ""} {
    dict set library_cells $master none
  } elseif {[get_property $lib_cell is_memory]} {
    dict set library_cells $master memory
  } elseif {[regexp {dlclkp} $master]} {
    dict set library_cells $master gate
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    dict set library_cells $master buffer
  } else {
    dict set library_cells $master logic
  }
}

# Read one window's activity as the idle-power check does.
proc read_window {name vcd} {
  sta::redirect_string_begin
  read_vcd -scope $::scope [input_file $vcd]
  set log [sta::redirect_string_end]
  puts [string trim $log]
  if {[regexp {vcd period \S+ differs} $log]} {
    fail "a clock in $vcd does not run at its constrained period"
  }

  # Drop a clock that the window leaves stopped and read again, so that its network is taken from the dump.
  set stopped {}
  foreach {match clock} [regexp -all -inline {clock (\S+) pin \S+ has no vcd transitions} $log] {
    lappend stopped $clock
  }
  if {[llength $stopped] > 0} {
    puts "$::check_name: $name window: [join $stopped {, }] stopped, so its network is taken from the dump"
    delete_clock [get_clocks $stopped]
    sta::redirect_string_begin
    read_vcd -scope $::scope $vcd
    set log [sta::redirect_string_end]
    puts [string trim $log]
  }
  if {![regexp {Annotated (\d+) pin activities} $log -> annotated]} {
    fail "cannot read the annotation count of $vcd"
  }
  set coverage [expr {100.0 * $annotated / $::design_pins}]
  puts [format "$::check_name: %s window, %d of %d pins annotated (%.1f%%)" $name $annotated $::design_pins $coverage]
  if {$coverage < 90.0} {
    fail [format "the %s window annotates only %.1f%% of the pins" $name $coverage]
  }
}

# Place a cell in the clock network as the power report does. A cell without outputs, such as an
# antenna diode, counts as part of it.
proc in_clock_network {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input" && ![sta::is_clock $pin]} {
      return 0
    }
  }
  return 1
}

proc add_power {table key power} {
  upvar $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0 0 0 0}
  }
  set sum $sums($key)
  set sums($key) [list [expr {[lindex $sum 0] + 1}] {*}[lmap a [lrange $sum 1 end] b $power {expr {$a + $b}}]]
}

# Print a table in mW and write it as TSV. The last four figures of a row are in watts.
proc write_table {title file columns rows} {
  set label_format "%-24s[string repeat { %7s} [expr {[llength $columns] - 5}]]"
  set row_format "$label_format %9s %9s %9s %9s"
  puts "\n$title"
  puts [format $row_format {*}$columns]
  set channel [open [file join $::table_dir $file] w]
  puts $channel [join $columns "\t"]
  foreach row $rows {
    set labels [lrange $row 0 end-4]
    set figures [lmap watts [lrange $row end-3 end] {format %.4f [expr {abs($watts) < 5e-8 ? 0.0 : $watts * 1e3}]}]
    puts [format $row_format {*}$labels {*}$figures]
    puts $channel [join [concat $labels $figures] "\t"]
  }
  close $channel
  puts "$::check_name: wrote [file join $::table_dir $file]"
}

# Add up the figures of several rows, after their label.
proc total_row {rows} {
  set sum [lrepeat [expr {[llength [lindex $rows 0]] - 1}] 0]
  foreach row $rows {
    set sum [lmap a $sum b [lrange $row 1 end] {expr {$a + $b}}]
  }
  return [list total {*}$sum]
}

# Break one window's power down and check the sums against the power report.
proc break_down {name} {
  global check_name corner tolerance_pct library_cells registers cell_unit is_traced top_row

  sta::redirect_string_begin
  report_power -format json -digits 9
  set report [sta::redirect_string_end]
  if {[catch {json::json2dict $report} groups]} {
    fail "cannot parse the power report of the $name window"
  }
  set report_names {Sequential Combinational Clock Macro Pad Total}
  foreach group $report_names {
    foreach part {internal switching leakage total} {
      if {![dict exists $groups $group $part] || ![string is double -strict [dict get $groups $group $part]]} {
        fail "no $group $part figure in the power report of the $name window"
      }
    }
  }

  # sum every instance into its group, unit and clock cell type
  set scene [sta::cmd_scene]
  array set group_sums {}
  array set unit_sums {}
  array set clock_sums {}
  array set traced_counts {}
  array set macro_sums {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set kind [dict get $library_cells $master]
    if {$kind eq "none"} {
      continue
    }
    set power [sta::instance_power $inst $scene]
    if {[llength $power] != 4} {
      fail "unexpected instance power '$power' for [get_full_name $inst]"
    }
    set instance_name [get_full_name $inst]
    set unit $cell_unit($instance_name)
    if {$kind eq "memory"} {
      set group Macro
      set unit "SRAM macros"
      add_power macro_sums $instance_name $power
    } elseif {[in_clock_network $inst]} {
      set group Clock
      add_power clock_sums $master $power
      if {$kind eq "buffer"} {
        set unit "clock tree"
      }
    } elseif {[dict exists $registers $instance_name]} {
      set group Sequential
    } else {
      set group Combinational
    }
    add_power group_sums $group $power
    add_power unit_sums $unit $power
    if {$is_traced($instance_name)} {
      incr traced_counts($unit)
    }
  }

  # Check the total and each group against the report.
  set group_rows {}
  set group_labels {Clock "clock network" Sequential sequential Combinational combinational Macro "macros (SRAM, estimate)" Pad pads}
  foreach {group label} $group_labels {
    if {![info exists group_sums($group)]} {
      set group_sums($group) {0 0 0 0 0}
    }
    lappend group_rows [list $label {*}$group_sums($group)]
  }
  set group_total [total_row $group_rows]
  set reported [dict get $groups Total total]
  set summed [lindex $group_total 5]
  if {!($reported > 0.0)} {
    fail "the power report of the $name window gives no total"
  }
  set report_groups [tcl::mathop::+ {*}[lmap group [lrange $report_names 0 end-1] {dict get $groups $group total}]]
  set difference_pct [expr {100.0 * abs($summed - $reported) / $reported}]
  puts [format "$check_name: %s window, instances sum to %.4f mW, report_power total %.4f mW (%.3f%%), its groups %.4f mW" \
    $name [expr {$summed * 1e3}] [expr {$reported * 1e3}] $difference_pct [expr {$report_groups * 1e3}]]
  if {$difference_pct > $tolerance_pct} {
    fail [format "the instances of the %s window sum to %.4f mW against %.4f mW in the report" \
      $name [expr {$summed * 1e3}] [expr {$reported * 1e3}]]
  }
  set differences {}
  foreach {group label} $group_labels {
    lappend differences [format "%s %+.4f" $label [expr {([lindex $group_sums($group) 4] - [dict get $groups $group total]) * 1e3}]]
  }
  puts "$check_name: $name window, groups less the report (mW): [join $differences {, }]"
  foreach {group label} $group_labels {
    set mine [lindex $group_sums($group) 4]
    set theirs [dict get $groups $group total]
    if {abs($mine - $theirs) > max(1e-9, $tolerance_pct / 100.0 * abs($theirs))} {
      fail [format "the %s group of the %s window sums to %.4f mW against %.4f mW in the report" \
        $group $name [expr {$mine * 1e3}] [expr {$theirs * 1e3}]]
    }
  }

  # group table
  set stem $corner.$name
  write_table "Power by group, $corner, $name window (mW)" groups.$stem.tsv \
    {group cells internal switching leakage total} [concat $group_rows [list $group_total]]

  # Order the units by power, between the clock tree and the cells outside every unit.
  set unit_rows {}
  foreach unit [array names unit_sums] {
    set traced [expr {[info exists traced_counts($unit)] ? $traced_counts($unit) : 0}]
    lappend unit_rows [list $unit [lindex $unit_sums($unit) 0] $traced {*}[lrange $unit_sums($unit) 1 end]]
  }
  set ends [list "clock tree" $top_row "SRAM macros"]
  set middle {}
  foreach row $unit_rows {
    if {[lindex $row 0] ni $ends} {
      lappend middle $row
    }
  }
  set ordered [lsort -real -decreasing -index end $middle]
  foreach label $ends position {0 end end} {
    set row [lsearch -inline -exact -index 0 $unit_rows $label]
    if {$row ne ""} {
      set ordered [linsert $ordered $position $row]
    }
  }
  write_table "Power by unit, $corner, $name window (mW)" units.$stem.tsv \
    {unit cells traced internal switching leakage total} [concat $ordered [list [total_row $ordered]]]

  # clock cell table
  set clock_rows {}
  foreach master [array names clock_sums] {
    lappend clock_rows [list $master {*}$clock_sums($master)]
  }
  set clock_rows [lsort -real -decreasing -index end $clock_rows]
  write_table "Clock network by cell type, $corner, $name window (mW)" clock_cells.$stem.tsv \
    {cell count internal switching leakage total} [concat $clock_rows [list [total_row $clock_rows]]]

  # macro table, by instance
  set macro_rows {}
  foreach macro [lsort [array names macro_sums]] {
    lappend macro_rows [list $macro {*}$macro_sums($macro)]
  }
  write_table "SRAM macros by instance (estimate), $corner, $name window (mW)" macros.$stem.tsv \
    {macro count internal switching leakage total} [concat $macro_rows [list [total_row $macro_rows]]]

  set ::figures($name) [list [expr {$reported - [dict get $groups Macro total] - [dict get $groups Pad total]}] \
    [dict get $groups Clock total]]
}

# both windows
read_window load [setting POWER_LOAD_VCD]
break_down load
read_window idle [setting POWER_IDLE_VCD]
break_down idle

foreach name {load idle} {
  lassign $figures($name) cells clock
  puts [format "FIGURE %s_cell_power_mw_%s %.3f" $name $corner_short [expr {$cells * 1e3}]]
  puts [format "FIGURE %s_clock_power_mw_%s %.3f" $name $corner_short [expr {$clock * 1e3}]]
}
puts "$check_name: PASS, every table sums to the power report within $tolerance_pct% at $corner"
