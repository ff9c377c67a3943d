# Constraint and supply checks on a placed database, in HYACINTH_CF_MODE

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set mode $::env(HYACINTH_CF_MODE)

proc report_text {file command} {
  uplevel #0 $command > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Unconstrained paths
# check_setup also lists the asynchronous reset inputs, which have no input
# delay, and the registers that they reach. Those pass when a set_max_delay
# bounds the path, which shows as a max_delay line in its report.
set scratch $::env(REPORTS_DIR)/check_setup_$mode.rpt
set findings [report_text $scratch {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -no_clock -loops -generated_clocks -multiple_clock}]
set unbounded {}
set heading ""
foreach line [split $findings "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*input ports missing set_input_delay*" $heading]} {
    set path [report_text $scratch.path [list report_checks -from [get_ports $name] -format full]]
  } elseif {[string match "*unconstrained endpoints*" $heading]} {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }
    set path [report_text $scratch.path [list report_checks -to $endpoint -format full]]
  } else {
    set path ""
  }
  if {![string match "*max_delay*" $path]} {
    lappend unbounded "$heading: $name"
  }
}
file delete -force $scratch.path
if {[llength $unbounded] > 0} {
  puts [join $unbounded "\n"]
  error "Check setup ($mode): [llength $unbounded] items are untimed"
}
puts "Check setup ($mode): every endpoint is timed, the asynchronous inputs by set_max_delay"

# Supplies
# The grid alone is judged, because cells are not on their rows before
# detailed placement. It runs in the functional mode only.
if {$mode eq "func"} {
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/check_power_grid_$net.rpt
    puts "Check supply $net: the grid and every SRAM supply pin reach the block's pins"
  }
}
