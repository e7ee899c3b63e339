# SRAM clock edges against chip selects

set check_name sram_edges
set failed 0

proc fail {message} {
  global check_name failed
  puts "$check_name: MISS $message"
  set failed 1
}

# open the dump
set vcd_file $::env(SRAM_EDGES_VCD)
puts "$check_name: reading $vcd_file"
if {![file exists $vcd_file] || [file size $vcd_file] == 0} {
  puts "$check_name: FAIL: no dump, or an empty one, at $vcd_file"
  exit 1
}
set vcd [open $vcd_file r]

# map each signal code to a macro port or its wrapper, from the header
set scope {}
set macros {}
set epoch_code ""
set timescale ""
array set role {}
while {[gets $vcd line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {$timescale eq "..."} {
    set timescale [join $words ""]
    regsub {\$end$} $timescale "" timescale
    continue
  }
  switch -- [lindex $words 0] {
    {$timescale} {
      set timescale [expr {[llength $words] > 1 ? [join [lrange $words 1 end] ""] : "..."}]
      regsub {\$end$} $timescale "" timescale
    }
    {$scope} {
      lappend scope [lindex $words 2]
    }
    {$upscope} {
      set scope [lrange $scope 0 end-1]
    }
    {$var} {
      set code [lindex $words 3]
      set name [lindex $words 4]
      if {$name eq "mod_epoch"} {
        set epoch_code $code
      } elseif {[lindex $scope end] eq "u_sram" && $name in {clk0 csb0 clk1 csb1}} {
        set macro [string range [lindex $scope end-1] 2 end]
        if {$macro ni $macros} {
          lappend macros $macro
        }
        lappend role($code) $macro $name
      } elseif {[string match u_* [lindex $scope end]] && $name in {clk rst_n}} {
        lappend role($code) [string range [lindex $scope end] 2 end] $name
      }
    }
    {$enddefinitions} {
      break
    }
  }
}
if {[llength $macros] == 0} {
  puts "$check_name: FAIL: the dump names no macro clock or chip select"
  exit 1
}
if {$epoch_code eq ""} {
  puts "$check_name: FAIL: the dump has no mod_epoch, which counts the epochs"
  exit 1
}
foreach macro $macros {
  foreach name {clk0 csb0 clk1 csb1 clk rst_n} {
    set value($macro,$name) x
    set before($macro,$name) x
  }
  set cycles($macro) 0
  set cycle_open($macro) 0
  set in_reset($macro) x
  set reset_seen($macro) 0
  foreach port {0 1} {
    set edges($macro,$port) 0
    set selected($macro,$port) 0
    set deselect($macro,$port) 0
    set other($macro,$port) 0
    set missed($macro,$port) 0
    set held($macro,$port) 0
    set unknown($macro,$port) 0
    set late_unknown($macro,$port) 0
    set cycle_edges($macro,$port) 0
    set cycle_select($macro,$port) x
    set owed($macro,$port) 0
    set allowed($macro,$port) 1
  }
}
foreach code [array names role] {
  foreach {macro name} $role($code) {
    if {$name in {clk rst_n} && $macro ni $macros} {
      puts "$check_name: FAIL: the dump has a $name for $macro, which has no macro in it"
      exit 1
    }
  }
}
foreach macro $macros {
  foreach name {clk rst_n} {
    set found 0
    foreach code [array names role] {
      if {[lsearch -exact $role($code) $name] >= 0 && [lsearch -exact $role($code) $macro] >= 0} {
        set found 1
      }
    }
    if {!$found} {
      puts "$check_name: FAIL: the dump has no wrapper $name for $macro"
      exit 1
    }
  }
}
puts "$check_name: [llength $macros] macros in the dump: [join $macros {, }]"

# read times in microseconds
set units {s 1e6 ms 1e3 us 1.0 ns 1e-3 ps 1e-6 fs 1e-9}
if {![regexp {^(1|10|100)(s|ms|us|ns|ps|fs)$} $timescale -> scale unit]} {
  puts "$check_name: FAIL: timescale '$timescale' not understood"
  exit 1
}
set us_per_tick [expr {$scale * [dict get $units $unit]}]

# Judge each cycle of a wrapper's clock at its falling edge. A cycle runs from one falling edge to
# the next and holds the rising edge at which the macro latches the select, so the select is taken
# before that edge's time step. A selected cycle must pass exactly one macro edge. The cycle after
# a selected cycle must pass one edge, to latch the select high again. Any other cycle may pass an
# edge only after a cycle in reset. The selects and the gate's enable are unknown until the first
# wrapper edge in reset, so those cycles are not judged, and unknown macro clock edges are counted
# apart until then.
proc judge {macro} {
  global cycle_edges cycle_select owed allowed in_reset edges selected deselect other missed held
  foreach port {0 1} {
    set count $cycle_edges($macro,$port)
    set cycle_edges($macro,$port) 0
    incr edges($macro,$port) $count
    if {$cycle_select($macro,$port) eq "0"} {
      if {$count == 0} {
        incr missed($macro,$port)
      } else {
        incr selected($macro,$port)
        incr other($macro,$port) [expr {$count - 1}]
      }
      set owed($macro,$port) 1
    } elseif {$cycle_select($macro,$port) eq "1"} {
      if {$count > 0 && ($owed($macro,$port) || $allowed($macro,$port))} {
        incr deselect($macro,$port)
        incr other($macro,$port) [expr {$count - 1}]
      } elseif {$count > 0} {
        incr other($macro,$port) $count
      } elseif {$owed($macro,$port)} {
        incr held($macro,$port)
      }
      set owed($macro,$port) 0
    } else {
      set owed($macro,$port) 0
    }
    set allowed($macro,$port) [expr {$in_reset($macro) ne "0" || $cycle_select($macro,$port) ni {0 1}}]
  }
}

set epochs 0
set epoch_value x
set time 0
set changes 0
set next_report 500
while {[gets $vcd line] >= 0} {
  set first [string index $line 0]
  if {$first eq "#"} {
    set time [string range $line 1 end]
    if {$time * $us_per_tick >= $next_report} {
      puts "$check_name: at $next_report us, $changes changes and $epochs epoch starts read"
      set next_report [expr {$next_report + 500}]
    }
    foreach macro $macros {
      foreach name {csb0 csb1 rst_n} {
        set before($macro,$name) $value($macro,$name)
      }
    }
    continue
  }
  if {$first ni {0 1 x z X Z}} {
    continue
  }
  set level [string tolower $first]
  set code [string range $line 1 end]
  incr changes
  if {$code eq $epoch_code} {
    if {$level eq "1" && $epoch_value ne "1"} {
      incr epochs
    }
    set epoch_value $level
    continue
  }
  if {![info exists role($code)]} {
    continue
  }
  foreach {macro name} $role($code) {
    set previous $value($macro,$name)
    set value($macro,$name) $level
    switch -- $name {
      clk {
        if {$level eq "1" && $previous ne "1"} {
          incr cycles($macro)
          set cycle_open($macro) 1
          set in_reset($macro) [expr {$before($macro,rst_n) eq "1" ? 0 : 1}]
          if {$before($macro,rst_n) eq "0"} {
            set reset_seen($macro) 1
          }
          foreach port {0 1} {
            set cycle_select($macro,$port) $before($macro,csb$port)
          }
        } elseif {$level eq "0" && $previous eq "1" && $cycle_open($macro)} {
          judge $macro
          set cycle_open($macro) 0
        }
      }
      clk0 -
      clk1 {
        set port [string index $name 3]
        if {$level eq "1" && $previous ne "1"} {
          incr cycle_edges($macro,$port)
        } elseif {$level in {x z} && $previous eq "0"} {
          incr unknown($macro,$port)
          if {$reset_seen($macro)} {
            incr late_unknown($macro,$port)
          }
        }
      }
    }
  }
}
close $vcd
foreach macro $macros {
  if {$cycle_open($macro)} {
    judge $macro
  }
}
puts [format "%s: %d changes read to %.0f us, %d epoch starts" $check_name $changes [expr {$time * $us_per_tick}] $epochs]
if {$epochs == 0} {
  puts "$check_name: FAIL: no epoch start in the dump"
  exit 1
}

# report and judge each macro
proc total {name macro} {
  upvar #0 $name count
  return [expr {$count($macro,0) + $count($macro,1)}]
}
foreach macro $macros {
  if {$cycles($macro) == 0} {
    fail "$macro: its wrapper's clock never rose"
    continue
  }
  set macro_edges [total edges $macro]
  set macro_selected [total selected $macro]
  set macro_deselect [total deselect $macro]
  set macro_other [total other $macro]
  set macro_missed [total missed $macro]
  set macro_held [total held $macro]
  set macro_unknown [total unknown $macro]
  set macro_late [total late_unknown $macro]
  puts [format "%s: %-8s %8d wrapper cycles, %6d edges: %6d selected, %6d deselecting, %d other, %d unknown at power-up" \
    $check_name $macro $cycles($macro) $macro_edges $macro_selected $macro_deselect $macro_other [expr {$macro_unknown - $macro_late}]]
  puts "FIGURE sram_edges_$macro $macro_edges"
  puts "FIGURE sram_selected_edges_$macro $macro_selected"
  puts "FIGURE sram_deselect_edges_$macro $macro_deselect"
  puts [format "FIGURE sram_edges_per_epoch_%s %.1f" $macro [expr {double($macro_edges) / $epochs}]]
  if {$macro_other > 0} {
    fail "$macro: $macro_other clock edges neither selected nor deselecting"
  }
  if {$macro_missed > 0} {
    fail "$macro: $macro_missed selected cycles without a macro clock edge"
  }
  if {$macro_held > 0} {
    fail "$macro: $macro_held selected runs with no deselecting edge after them"
  }
  if {$macro_late > 0} {
    fail "$macro: $macro_late unknown clock edges after its wrapper was reset"
  }
}

if {$failed} {
  puts "$check_name: FAIL"
  exit 1
}
puts "$check_name: PASS: every selected cycle reaches its macro, and every other macro edge deselects"
