# Output registers beside their pins

# Move the register that drives each listed output, with any buffers and inverters between them, to
# the core's edge in line with its pin, so that the port's clock-to-output delay does not follow
# wherever global placement put the logic behind it. Detailed placement legalises them there.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port $::env(LAUNCH_BESIDE_PINS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "place_launch: no port $port"
  }
  # Follow the port's net back through buffers and inverters to the register.
  set register ""
  set chain {}
  set net [$bterm getNet]
  while {$register eq "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {[string match *__*df* $cell]} {
      set register $driver
    } elseif {[regexp {__(clk)?(buf|inv)_[0-9]+$} $cell]} {
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$register eq ""} {
    error "place_launch: no register drives $port through buffers and inverters"
  }

  # step in from the pin by the register's own size
  set pin_box [$bterm getBBox]
  set master [$register getMaster]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$register getLocation] old_x old_y
  foreach inst [concat $register $chain] {
    $inst setLocation $x $y
  }
  puts [format "place_launch: %s and %d buffers moved from %.1f %.1f to %.1f %.1f um, beside %s" [$register getName] \
    [llength $chain] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $port]
}
