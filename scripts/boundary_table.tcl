# Boundary model against netlist

set check_name boundary_model

proc fail {message} {
  puts "$::check_name: FAIL: $message"
  exit 1
}

# Read one session's figures as a dict of {group check} to {clock timed ports figure port}.
proc read_figures {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty result $path"
  }
  set figures {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[catch {llength $line} count] || $count != 7} {
      close $file
      fail "cannot parse [file tail $path]: $line"
    }
    lassign $line group clock check timed ports figure port
    if {![string is integer -strict $timed] || ($figure ne "none" && ![string is double -strict $figure])} {
      close $file
      fail "cannot parse [file tail $path]: $line"
    }
    dict set figures [list $group $check] [list $clock $timed $ports $figure $port]
  }
  close $file
  if {[dict size $figures] == 0} {
    fail "no figures in [file tail $path]"
  }
  return $figures
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set work [setting CHECK_WORK]
set floor_ps [setting BOUNDARY_TOLERANCE_PS]
set share_pct [setting BOUNDARY_TOLERANCE_PCT]
puts "$check_name: tolerance the larger of $floor_ps ps and $share_pct% of the netlist's arc"
puts "$check_name: scan groups in both modes, because the functional case analysis leaves the scan data checks timed"

# Print one row for each group and check of each corner and mode.
set format "%-14s %-5s %-31s %-5s %9s %9s %8s %8s  %-12s %s"
puts [format $format group check corner mode model netlist "diff ps" "tol ps" "worst port" result]
set misses 0
set rows 0
set worst_ps 0.0
foreach pair [setting BOUNDARY_PAIRS] {
  lassign [split $pair :] corner model_corner
  if {$corner eq "" || $model_corner eq ""} {
    fail "cannot parse the corner pair $pair"
  }
  set corner_name [expr {$corner eq $model_corner ? $corner : "$corner/model $model_corner"}]
  foreach mode [setting BOUNDARY_MODES] {
    set netlist [read_figures [file join $work boundary_model.netlist.$corner.$mode.txt]]
    set model [read_figures [file join $work boundary_model.model.$corner.$mode.txt]]
    if {[lsort [dict keys $netlist]] ne [lsort [dict keys $model]]} {
      fail "the $mode sessions at $corner timed different groups"
    }
    set mode_worst 0.0
    dict for {key netlist_row} $netlist {
      lassign $key group check
      lassign $netlist_row clock netlist_timed ports netlist_figure netlist_port
      lassign [dict get $model $key] - model_timed - model_figure
      incr rows

      # Judge the paths found, then the count of timed ports, then the figures.
      set difference ""
      set tolerance ""
      if {$netlist_figure eq "none" && $model_figure eq "none"} {
        set result "MISS no path on either side"
      } elseif {$netlist_figure eq "none" || $model_figure eq "none"} {
        set result "MISS a path on one side only"
      } elseif {$netlist_timed != $model_timed} {
        set result "MISS $model_timed ports timed in the model, $netlist_timed in the netlist"
      } else {
        set difference [expr {1000.0 * ($model_figure - $netlist_figure)}]
        set tolerance [expr {max($floor_ps, 10.0 * $share_pct * abs($netlist_figure))}]
        set mode_worst [expr {max($mode_worst, abs($difference))}]
        set result [expr {abs($difference) <= $tolerance ? "pass" : "MISS"}]
      }
      if {[string match MISS* $result]} {
        incr misses
      }
      puts [format $format $group $check $corner_name $mode $model_figure $netlist_figure \
        [expr {$difference eq "" ? "-" : [format %.1f $difference]}] \
        [expr {$tolerance eq "" ? "-" : [format %.1f $tolerance]}] $netlist_port $result]
    }
    puts [format "FIGURE boundary_model_%s_%s_worst_ps %.1f" [string range $corner 0 1] $mode $mode_worst]
    set worst_ps [expr {max($worst_ps, $mode_worst)}]
  }
}

# Give the verdict.
puts [format "FIGURE boundary_model_worst_ps %.1f" $worst_ps]
if {$misses > 0} {
  fail "$misses of $rows group figures miss"
}
puts "$check_name: PASS, $rows group figures within tolerance"
