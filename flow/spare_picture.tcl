# Spare cluster picture

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(PICTURE_KIT)/*.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double($::env(PICTURE_WIDTH)) / [$die dx]}]
set height [expr {int([$die dy] * $scale)}]
set reach [expr {$::env(SPARE_REACH_UM) * [$block getDefUnits] * $scale}]

# Turn a point in database units into picture coordinates, with y upwards.
proc point {x y} {
  return [format "%.1f,%.1f" [expr {$x * $::scale}] [expr {$::height - $y * $::scale}]]
}

set draw [open $::env(PICTURE_DRAW) w]
puts $draw "viewbox 0 0 $::env(PICTURE_WIDTH) $height"
puts $draw "stroke gray40 fill gray92 rectangle [point [$die xMin] [$die yMin]] [point [$die xMax] [$die yMax]]"

# macros
puts $draw "stroke gray30 fill gray75"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $draw "rectangle [point [$box xMin] [$box yMin]] [point [$box xMax] [$box yMax]]"
  }
}

# Draw each cluster with its reach, red where an ECO drives a net from one of its cells.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> label]} {
    dict lappend clusters $label $inst
  }
}
dict for {label members} $clusters {
  set sum_x 0
  set sum_y 0
  set used 0
  foreach inst $members {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1 && ![string match *conb* [[$inst getMaster] getName]]} {
        set used 1
      }
    }
  }
  lassign [split [point [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] ,] x y
  set colour [expr {$used ? "rgb(210,30,30)" : "rgb(30,80,200)"}]
  puts $draw "stroke $colour stroke-width 1 fill none circle $x,$y [format %.1f [expr {$x + $reach}]],$y"
  puts $draw "stroke none fill $colour circle $x,$y [format %.1f [expr {$x + 3}]],$y"
}
close $draw
puts "spare picture: [dict size $clusters] clusters drawn"
if {[dict size $clusters] == 0} {
  error "spare picture: no spare clusters in $::env(PICTURE_DEF)"
}
