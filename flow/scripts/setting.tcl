# ------------------------------------------------------------------------------
# setting.tcl - one flow setting for make, words one a line
# ------------------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/dawson_acq/setup.tcl

set name [lindex $argv 0]
if {$name eq "lef_files"} {
  puts [join [kit::lef_files $flavours $memory_masters] "\n"]
} elseif {$name eq "gds_files"} {
  puts [join [kit::gds_files $flavours] "\n"]
} elseif {$name eq "klayout_tech"} {
  puts [kit::klayout_tech]
} elseif {[info exists $name]} {
  puts [join [set $name] "\n"]
} else {
  puts stderr "setting.tcl: no setting $name"
  exit 1
}
