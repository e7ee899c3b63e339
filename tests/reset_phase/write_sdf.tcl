# Delays and gated clocks of one corner

set check_name reset_phase_sdf
source [file join [file dirname [info script]] .. .. scripts routed_design.tcl]

# Drop the sign-off derates, so that each arc carries the corner's own delay.
unset_timing_derate
report_parasitic_annotation -report_unannotated

# write the delays and timing checks
set sdf [setting SDF_OUT]
write_sdf -divider . -digits 4 $sdf
if {![file isfile $sdf] || [file size $sdf] == 0} {
  fail "no SDF written"
}
puts "$check_name: wrote [file tail $sdf] for $corner"

# Follow a gate's clock through buffers, inverters and the gates nested below it, to every clock pin
# that it reaches. A pin of any other kind is listed as well, so that the testbench can refuse it.
set block [ord::get_db_block]
set buffer_pattern {__(clkbuf|buf|bufbuf|clkinv|clkinvlp|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$}
proc follow_clock {gate_name out} {
  set gate [$::block findInst $gate_name]
  if {$gate eq "NULL"} {
    fail "no cell $gate_name in the layout"
  }
  if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} {
    fail "$gate_name is a [[$gate getMaster] getName], not a clock gate"
  }
  set pending [list [list $gate_name GCLK]]
  set sinks 0
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] driver pin
    set pending [lrange $pending 1 end]
    puts $out "net $gate_name $driver $pin"
    set net [[[$::block findInst $driver] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      fail "$driver/$pin drives no net"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set input [[$iterm getMTerm] getName]
      if {[string match *__sdlclkp_* $master] && $input eq "CLK"} {
        puts $out "gate $gate_name $name"
        lappend pending [list $name GCLK]
      } elseif {[regexp $::buffer_pattern $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [list $name [[$output getMTerm] getName]]
          }
        }
      } elseif {([[$inst getMaster] isSequential] && $input eq "CLK") || [regexp {^sky130_sram_.*} $master]} {
        puts $out "sink $gate_name $name $input $master"
        incr sinks
      } else {
        puts $out "other $gate_name $name $input $master"
      }
    }
  }
  puts "$::check_name: $gate_name reaches $sinks clock pins"
}

# list the clock pins behind each gate under test
set list_file [open [setting GATES_OUT] w]
foreach gate_name [setting RESET_PHASE_GATES] {
  follow_clock $gate_name $list_file
}
close $list_file
puts "$check_name: wrote [file tail [setting GATES_OUT]]"
