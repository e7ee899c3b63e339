# Upper gate test enables

set check_name upper_gate_test_enable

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
  return $path
}

# read the layout on the kit's LEFs
set platform [setting CHECK_PLATFORM]
read_lef [input_file $platform/lef/sky130_fd_sc_hd.tlef]
read_lef [input_file $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach lef [glob -nocomplain [setting CHECK_KIT]/*.lef] {
  read_lef [input_file $lef]
}
puts "$check_name: reading [setting CHECK_DEF]"
read_def [input_file [setting CHECK_DEF]]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design was read"
}
set expected [expr {[info exists ::env(UPPER_GATE_COUNT)] ? $::env(UPPER_GATE_COUNT) : 64}]

# Follow a net back through buffers and inverters to a port, and return the port and the parity.
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "undriven [$net getName]" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master -> kind]} {
      return [list "[$inst getName] ($master)" $inverted]
    }
    if {[string match *inv $kind]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list "open input of [$inst getName]" $inverted]
    }
  }
  return [list "a chain deeper than 64 cells" $inverted]
}

# Trace the test enable of every upper gate.
set gates 0
set wrong 0
foreach inst [$block getInsts] {
  if {![string match u_corr.*u_gate_high_* [$inst getName]] || ![string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    puts "$check_name: ERROR [$inst getName] has an open test enable"
    incr wrong
    continue
  }
  lassign [source_of $net] source inverted
  if {$source ne "scan_en" || $inverted} {
    puts "$check_name: ERROR [$inst getName] takes its test enable from [expr {$inverted ? "the complement of " : ""}]$source"
    incr wrong
  }
}
puts "$check_name: $gates upper gates, $wrong not on scan_en"
if {$gates != $expected} {
  fail "$gates upper gates found, not $expected"
}
if {$wrong > 0} {
  fail "$wrong upper gates do not take scan_en as their test enable"
}
puts "$check_name: PASS"
