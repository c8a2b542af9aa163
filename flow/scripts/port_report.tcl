# ------------------------------------------------------------------------------
# port_report.tcl - setup and hold margin of each port group
# ------------------------------------------------------------------------------
# Reads the database of a stage behind the clock tree, extracts its routed wires
# (or estimates placed ones) and reports, for each group of ports, the worst
# setup slack at the slow corner and the worst hold slack at the fast one in
# functional mode, with the port that gives it. Each corner is timed in a
# session of its own, as sign-off does (CORNER names it), since the port
# budgets count from the mean clock arrival of the corner loaded. It fails
# when a group has no timed path or a slack is negative.

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/dawson_acq/setup.tcl

set stage [stage::setting STAGE]
set database [file join [stage::dir $stage] $stage.odb]
if {![file exists $database]} {
  error "no database for stage $stage"
}

# --- Design -------------------------------------------------------------------

foreach file [kit::lef_files $flavours $memory_masters] {
  read_lef $file
}
set corner [stage::setting CORNER]
if {$corner eq $setup_corner} {
  set delay max
  set kind  setup
} elseif {$corner eq $hold_corner} {
  set delay min
  set kind  hold
} else {
  error "corner $corner is neither $setup_corner nor $hold_corner"
}
set libraries [concat [kit::liberty_files $corner $flavours] [kit::macro_liberty_files $memory_masters]]
foreach file $libraries {
  read_liberty $file
}
# Port budgets count from the trees' mean arrival, as behind a built tree.
read_db $database
set ::clock_tree_built 1
read_sdc -mode func [stage::setting SDC_FILE]
set_propagated_clock [all_clocks]
define_scene func_$corner -mode func -liberty $libraries
source [kit::rc_file]
set_extraction_rules_file [kit::rcx_file]
set_routing_layers -signal $signal_layers -clock $trunk_layers
if {[design_is_routed]} {
  extract_parasitics -ext_model_file [kit::rcx_file] -for_timing
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# --- Port groups --------------------------------------------------------------

# group               direction  ports
set port_groups {
  res_ready           input      {res_ready}
  result_outputs      output     {res_valid res_data* res_last}
  axi_inputs          input      {s_axi_aw* s_axi_w* s_axi_bready s_axi_ar* s_axi_rready}
  axi_outputs         output     {s_axi_awready s_axi_wready s_axi_b* s_axi_arready s_axi_r* irq}
  front_end_inputs    input      {fe_*}
  scan_inputs         input      {scan_in*}
  scan_outputs        output     {scan_out*}
}

# Worst path of a kind from or to the ports, in one scene: slack and port.
proc worst_port_path {direction ports delay scene} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $ports] -path_delay $delay -scenes $scene \
      -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to [get_ports $ports] -path_delay $delay -scenes $scene \
      -group_path_count 1 -sort_by_slack]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      if {$direction eq "input"} {
        set pin [get_property $path startpoint]
      } else {
        set pin [get_property $path endpoint]
      }
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

set failures {}
set text [format "%-18s %-7s %-6s %-6s %10s  %s" group kind check corner "slack ps" port]
foreach {group direction ports} $port_groups {
  set worst [worst_port_path $direction $ports $delay func_$corner]
  if {$worst eq ""} {
    lappend failures "$group has no timed path"
    append text "\n" [format "%-18s %-7s %-6s %-6s %10s" $group $direction $kind $corner "no path"]
    continue
  }
  lassign $worst slack port
  append text "\n" [format "%-18s %-7s %-6s %-6s %10.1f  %s" $group $direction $kind $corner $slack $port]
  if {$slack < 0} {
    lappend failures "$group misses its budget"
  }
}
puts $text
puts "wires $wires"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "ports: [llength $failures] failures"
}
puts "ports: pass"
