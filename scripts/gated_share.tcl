# Share of flops behind clock gates

set check_name gated_share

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

set limit [setting GATED_SHARE_MIN_PCT]

# Read the routed database, or a netlist on the kit's LEFs.
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  read_db [input_file $::env(CHECK_ODB)]
} else {
  set platform [setting CHECK_PLATFORM]
  read_lef [input_file $platform/lef/sky130_fd_sc_hd.tlef]
  read_lef [input_file $platform/lef/sky130_fd_sc_hd_merged.lef]
  foreach lef [glob -nocomplain [setting CHECK_KIT]/*.lef] {
    read_lef [input_file $lef]
  }
  read_verilog [input_file [setting CHECK_NETLIST]]
  link_design [setting CHECK_TOP]
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design was read"
}
puts "$check_name: design [$block getName], [llength [$block getInsts]] instances"

# Trace a clock pin back through buffers and inverters to what drives the tree.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0 ? "port" : "none"}]
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[regexp {__s?dlclkp_} $name]} {
      return "gate"
    }
    if {[regexp {__conb_} $name]} {
      return "tied"
    }
    if {![regexp {__(clkbuf|clkinv|clkinvlp|buf|bufinv|inv|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_\d+$} $name]} {
      return "logic"
    }
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        set input $term
      }
    }
    if {$input eq ""} {
      return "none"
    }
    set net [$input getNet]
  }
  return "deep"
}

# Sort every flop by the source of its clock. Flops are told by their cell names, since the
# database may carry no Liberty.
set counts [dict create gate 0 port 0 logic 0 none 0 deep 0]
set tied 0
set ungated [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(s|e|se)?df\w+_\d+$} [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  if {$clock_pin eq "NULL"} {
    fail "no clock pin on [$inst getName] ([$master getName])"
  }
  set source [clock_source $clock_pin]
  if {$source eq "tied"} {
    incr tied
    continue
  }
  dict incr counts $source
  if {$source ne "gate"} {
    regexp {^[^.]+} [$inst getName] unit
    dict incr ungated $unit
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  fail "no flops found"
}

# report the ungated flops by unit, and the spare flops, whose clock pins are tied and which are left out
puts "$check_name: $tied flops with a tied clock pin (spares), left out of the share"
dict for {source count} $counts {
  puts "$check_name: $count flops clocked from $source"
}
foreach {unit count} [lsort -integer -decreasing -stride 2 -index 1 $ungated] {
  puts [format "%-24s %6d ungated" $unit $count]
}

# judge the share
set gated [dict get $counts gate]
set share [expr {100.0 * $gated / $total}]
puts [format "$check_name: %d of %d flops behind clock gates (%.1f%%)" $gated $total $share]
puts [format "FIGURE gated_flop_pct %.1f" $share]
if {$share < $limit} {
  fail [format "%.1f%% is below %s%%" $share $limit]
}
puts "$check_name: PASS"
