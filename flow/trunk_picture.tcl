# core_clk trunk picture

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

# Turn a point in database units into picture coordinates, with y upwards.
proc point {x y} {
  return [format "%.1f,%.1f" [expr {$x * $::scale}] [expr {$::height - $y * $::scale}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Draw each trunk net as lines from its driver to its loads, the upper levels last and widest.
set levels {
  {clk_*_tap_*_net  "rgb(40,150,40)"  1}
  {clk_*_spine_*_net "rgb(30,80,200)" 2}
  {clk_*_riser_net  "rgb(210,30,30)"  3}
}
set drawn 0
foreach level $levels {
  lassign $level pattern colour width
  puts $draw "stroke $colour stroke-width $width fill none"
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [centre [$iterm getInst]]
      } else {
        lappend loads [centre [$iterm getInst]]
      }
    }
    foreach load $loads {
      puts $draw "line $driver $load"
    }
    incr drawn
  }
}
close $draw
puts "trunk picture: $drawn trunk nets drawn"
if {$drawn == 0} {
  error "trunk picture: no trunk nets in $::env(PICTURE_DEF)"
}
