# Synthesis of the block

set threads $::env(NUM_CORES)
set_thread_count $threads

# libraries, slow corner first and the macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources
set parameters {}
foreach {name value} $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $name=$value
}
# Name the reset ports. Without them synthesis did not follow the core reset through its
# synchronizer, and turned 630 fewer register bits
# into clock gates (523 gates for 3,958 bits, against 625 for 4,581).
set_reset_inputs {core_rst_n rx_rst_n lb_rst_n hresetn}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)

# Keep every register of the source, flattened under dotted names, so that sign-off can pair them.
set_flatten_separator .
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Turn register enables into latch-based clock gates. Their test enable is tied low here and moved
# to scan_en when the scan flops are swapped in.
if {$::env(SYNTH_CLOCK_GATING)} {
  set gating [list -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)]
  if {$::env(SYNTH_CLOCK_GATE_EXCEPT) ne ""} {
    lappend gating -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
  }
  set_clock_gating {*}$gating
}

# constraints
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(FUNC_SDC)] $::env(SYNTH_SDC)

# Write the inner stages, which guide the equivalence checker and leave the netlist as it is.
file delete -force $::env(SYNTH_STAGES)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# Write the hints that let the equivalence checker follow the clock gates, with the stages inside.
set hints [file join [file dirname $::env(SYNTH_STAGES)] hints]
file delete -force $hints
write_hints $hints

report_results
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_stat.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_netlist -flat $::env(SYNTH_NETLIST)
