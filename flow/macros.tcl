# Macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]
set channel_a [expr {int($::env(CHANNEL_A_UM) * $dbu)}]

source $::env(FLOW_DIR)/queries.tcl

# Place a macro by the lower-left corner of its outline, then fix it.
proc put_macro {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "Macro: [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient"
}

set hist_rx0 [find_macro sky130_sram_2kbyte_* *u_hist_rx0*]
set hist_rx1 [find_macro sky130_sram_2kbyte_* *u_hist_rx1*]
set hist_lb0 [find_macro sky130_sram_2kbyte_* *u_hist_lb0*]
set hist_lb1 [find_macro sky130_sram_2kbyte_* *u_hist_lb1*]
set tab_tx [find_macro sky130_sram_1kbyte_* *u_tab_tx*]
set tab_rx [find_macro sky130_sram_1kbyte_* *u_tab_rx*]
set hist_width [[$hist_rx0 getMaster] getWidth]
set hist_height [[$hist_rx0 getMaster] getHeight]
set tab_width [[$tab_tx getMaster] getWidth]
set tab_height [[$tab_tx getMaster] getHeight]
set middle_x [expr {$core_llx + $hist_width + $channel_a}]
set east_x [expr {$core_urx - $tab_width}]

# Mirror the west history macros so that their port 0 control pins face channel A.
put_macro $hist_lb0 MY $core_llx [expr {$core_ury - $hist_height}]
put_macro $hist_lb1 R0 $middle_x [expr {$core_ury - $hist_height}]
put_macro $tab_rx R0 $east_x [expr {$core_ury - $tab_height}]
put_macro $hist_rx0 R180 $core_llx $core_lly
put_macro $hist_rx1 MX $middle_x $core_lly
put_macro $tab_tx MX $east_x $core_lly

# Keep logic out of the channels between macros but for channel C, which carries the AHB nets.
set channel_a_top [odb::dbBlockage_create $block [[$hist_lb0 getBBox] xMax] [[$hist_lb0 getBBox] yMin] [[$hist_lb1 getBBox] xMin] $core_ury]
$channel_a_top setSoft
set channel_a_bottom [odb::dbBlockage_create $block [[$hist_rx0 getBBox] xMax] $core_lly [[$hist_rx1 getBBox] xMin] [[$hist_rx0 getBBox] yMax]]
$channel_a_bottom setSoft
set channel_c_bottom [odb::dbBlockage_create $block [[$hist_rx1 getBBox] xMax] $core_lly [[$tab_tx getBBox] xMin] [[$tab_tx getBBox] yMax]]
$channel_c_bottom setSoft
