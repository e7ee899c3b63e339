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

# map each signal code to a macro port, from the header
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
  foreach name {clk0 csb0 clk1 csb1} {
    set value($macro,$name) x
    set before($macro,$name) x
  }
  foreach port {0 1} {
    set edges($macro,$port) 0
    set selected($macro,$port) 0
    set unknown($macro,$port) 0
    set late_unknown($macro,$port) 0
    set select_known($macro,$port) 0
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

# Count the rising edges of each macro clock and judge each by the chip select that the macro
# latches with it, which is the value before the edge's time step. The selects are unknown until
# the first reset edge, so unknown clock edges are counted apart until then.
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
      foreach name {csb0 csb1} port {0 1} {
        set before($macro,$name) $value($macro,$name)
        if {$before($macro,$name) in {0 1}} {
          set select_known($macro,$port) 1
        }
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
    if {$name ni {clk0 clk1}} {
      continue
    }
    set port [string index $name 3]
    if {$level eq "1" && $previous ne "1"} {
      incr edges($macro,$port)
      if {$before($macro,csb$port) eq "0"} {
        incr selected($macro,$port)
      }
    } elseif {$level in {x z} && $previous eq "0"} {
      incr unknown($macro,$port)
      if {$select_known($macro,$port)} {
        incr late_unknown($macro,$port)
      }
    }
  }
}
close $vcd
puts [format "%s: %d changes read to %.0f us, %d epoch starts" $check_name $changes [expr {$time * $us_per_tick}] $epochs]
if {$epochs == 0} {
  puts "$check_name: FAIL: no epoch start in the dump"
  exit 1
}

# report and judge each macro
foreach macro $macros {
  set macro_edges [expr {$edges($macro,0) + $edges($macro,1)}]
  set macro_selected [expr {$selected($macro,0) + $selected($macro,1)}]
  set macro_unknown [expr {$unknown($macro,0) + $unknown($macro,1)}]
  set macro_late [expr {$late_unknown($macro,0) + $late_unknown($macro,1)}]
  puts [format "%s: %-8s %8d edges, %8d selected, %d unknown at power-up" $check_name $macro $macro_edges $macro_selected \
    [expr {$macro_unknown - $macro_late}]]
  puts "FIGURE sram_edges_$macro $macro_edges"
  puts "FIGURE sram_selected_edges_$macro $macro_selected"
  puts [format "FIGURE sram_edges_per_epoch_%s %.1f" $macro [expr {double($macro_edges) / $epochs}]]
  if {$macro_edges > $macro_selected} {
    fail "$macro: [expr {$macro_edges - $macro_selected}] clock edges with no port selected"
  }
  if {$macro_late > 0} {
    fail "$macro: $macro_late unknown clock edges after its chip select was known"
  }
}

if {$failed} {
  puts "$check_name: FAIL"
  exit 1
}
puts "$check_name: PASS: every macro clock edge selects a port"
