# Die and core from the netlist

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# sum standard cells at their scan size
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $name -> prefix flop]} {
    set twin [[ord::get_db] findMaster "${prefix}s$flop"]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# size the macros
set macro_2k [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set macro_1k [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set w2 [expr {double([$macro_2k getWidth]) / $dbu}]
set h2 [expr {double([$macro_2k getHeight]) / $dbu}]
set w1 [expr {double([$macro_1k getWidth]) / $dbu}]
set h1 [expr {double([$macro_1k getHeight]) / $dbu}]
set halo $::env(MACRO_HALO_UM)
set channel_a $::env(CHANNEL_A_UM)

# Count the halos only on the sides that face the core, since every macro sits on the core's edge.
set macro_area [expr {2 * ($w2 + $halo) * ($h2 + $halo) + 2 * ($w2 + 2 * $halo) * ($h2 + $halo) + 2 * ($w1 + $halo) * ($h1 + $halo)}]

# Reserve the taps (one 0.46 um cell every 28 um of row) in the free area.
set tap_share [expr {0.46 / 28.0}]
set utilization [expr {$::env(CORE_UTILIZATION_FREE) / 100.0}]
set free_area [expr {$cell_area / ($utilization - $tap_share)}]
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(CORE_MARGIN_UM)

# Solve for the core width that gives the outline its aspect, margins included.
set a [expr {1.0 / $aspect}]
set b [expr {2.0 * $margin * (1.0 / $aspect - 1.0)}]
set core_width [expr {(-$b + sqrt($b * $b + 4.0 * $a * ($free_area + $macro_area))) / (2.0 * $a)}]

# Keep channel C at least as wide as its halos.
set least_width [expr {2 * $w2 + $w1 + $channel_a + 2 * $halo + $::env(CHANNEL_C_MIN_UM)}]
if {$core_width < $least_width} {
  utl::warn FLW 901 "core width [format %.1f $core_width] raised to [format %.1f $least_width] to fit the macros"
  set core_width $least_width
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_llx [expr {ceil($margin / $site_width) * $site_width}]

# Put each macro edge that faces the band about 0.8 um above a global-route grid line. Channels beside
# such edges routed, where edges higher up the grid cell overflowed.
proc grid_miss {edge} {
  set pitch $::env(GRT_GRID_UM)
  set offset [expr {fmod($edge, $pitch)}]
  if {$offset > $pitch / 2} {
    set offset [expr {$offset - $pitch}]
  }
  return [expr {abs($offset - $::env(SRAM_EDGE_ABOVE_GRID_UM))}]
}

# pick the bottom margin on the row grid
# Five rows step through the grid pitch at about 1.3 um. The pick takes the worse of the two macro heights'
# misses, which can exceed 1 um.
set best_miss 1e9
set first_row [expr {int(ceil($margin / $row_height))}]
for {set rows $first_row} {$rows < $first_row + 5} {incr rows} {
  set lly [expr {$rows * $row_height}]
  set miss [expr {max([grid_miss [expr {$lly + $h2}]], [grid_miss [expr {$lly + $h1}]])}]
  if {$miss < $best_miss} {
    set best_miss $miss
    set core_lly $lly
  }
}

# Widen the core a site at a time until the rows below the aligned top hold the free area.
# The die keeps the exact aspect, and the top row is searched downwards within the margin, so the
# alignment costs core area and never the outline.
while {1} {
  set core_urx [expr {$core_llx + $core_width}]
  set die_urx [expr {$core_urx + $margin}]
  set die_ury [expr {ceil($die_urx / $aspect * 100.0) / 100.0}]
  set rows [expr {int(floor(($die_ury - $margin - $core_lly) / $row_height + 1e-6))}]
  set best_miss 1e9
  for {set fewer 0} {$fewer <= 4} {incr fewer} {
    set ury [expr {$core_lly + ($rows - $fewer) * $row_height}]
    set miss [expr {max([grid_miss [expr {$ury - $h2}]], [grid_miss [expr {$ury - $h1}]])}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set core_ury $ury
    }
  }
  if {$core_width * ($core_ury - $core_lly) - $macro_area >= $free_area} {
    break
  }
  set core_width [expr {$core_width + $site_width}]
}

if {$core_ury - $core_lly < 2 * $h2 + $::env(BAND_MIN_UM)} {
  utl::error FLW 902 "core height [format %.1f [expr {$core_ury - $core_lly}]] leaves the logic band under $::env(BAND_MIN_UM) um"
}
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_llx $core_lly $core_urx $core_ury]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 $die_urx $die_ury]

puts "Floorplan: standard cells [format %.0f $cell_area] um2 at scan size, macros with halos [format %.0f $macro_area] um2"
puts "Floorplan: free area [format %.0f $free_area] um2 for $::env(CORE_UTILIZATION_FREE)% with taps, [format %.0f [expr {$core_width * ($core_ury - $core_lly) - $macro_area}]] um2 in the core"
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
