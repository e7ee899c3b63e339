# Routed design at one corner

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

# pick the corner's library and extraction rules
set corner [setting CHECK_CORNER]
set rc_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $rc_rules $corner]} {
  fail "unknown corner $corner (one of [dict keys $rc_rules])"
}
set corner_short [string range $corner 0 1]
set cell_lib [input_file [setting CHECK_LIBS]/sky130_fd_sc_hd__$corner.lib]
puts "$::check_name: corner $corner, [dict get $rc_rules $corner] RC"
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 1}]

# read the cells, the SRAM views and the layout
set platform [setting CHECK_PLATFORM]
read_lef [input_file $platform/lef/sky130_fd_sc_hd.tlef]
read_lef [input_file $platform/lef/sky130_fd_sc_hd_merged.lef]
set macro_lefs [glob -nocomplain [setting CHECK_KIT]/*.lef]
set macro_libs [glob -nocomplain [setting CHECK_KIT]/*.lib]
if {[llength $macro_lefs] == 0 || [llength $macro_libs] == 0} {
  fail "no SRAM views in [setting CHECK_KIT]"
}
foreach lef $macro_lefs {
  read_lef [input_file $lef]
}
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty [input_file $lib]
}
read_def [input_file [setting CHECK_DEF]]
if {[ord::get_db_block] eq "NULL"} {
  fail "the DEF holds no design"
}

# Read the constraints before the parasitics, because a load set after them is timed wrongly.
foreach sdc [setting CHECK_SDC] {
  read_sdc [input_file $sdc]
}

# Extract with the corner's rules unless a SPEF is given. The timer sees extracted parasitics only
# once they are written out and read back.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef [input_file $::env(CHECK_SPEF)]
} else {
  set rules [input_file [setting CHECK_RC_DIR]/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  file mkdir [setting CHECK_WORK]
  set spef [file join [setting CHECK_WORK] $::check_name.$corner.spef]
  write_spef $spef
  read_spef [input_file $spef]
}
set_propagated_clock [all_clocks]

# count the drivers left without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation report"
}
puts "$::check_name: $unannotated drivers without parasitics"
