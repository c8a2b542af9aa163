# ------------------------------------------------------------------------------
# picture.tcl - layout picture of a saved stage
# ------------------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/query.tcl
source flow/dawson_acq/setup.tcl

set stage [stage::setting STAGE]
set view  [stage::setting VIEW]
set base  [file join [stage::dir $stage] $stage]

foreach file [kit::lef_files $flavours $memory_masters] {
  read_lef $file
}
read_def $base.def

# --- View ---------------------------------------------------------------------

switch $view {
  cells {
    # Cells, memories, pins and regions; the power grid would cover them.
    gui::set_display_controls "Layers/*" visible false
    set image $base.png
  }
  routing -
  small {
    # Signal wires on M1 to M7; the supply nets would cover them.
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    foreach layer {V7 M8 V8 M9} {
      gui::set_display_controls "Layers/$layer" visible false
    }
    set image ${base}_$view.png
  }
  congestion {
    # The viewer routes the nets globally to fill its heat map, which reads
    # the memories' blocked lower layers as full. Writing the map's values
    # also fills it in a session without a window.
    set_routing_layers -signal $signal_layers
    global_route -allow_congestion
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::dump_heatmap Routing ${base}_congestion.csv
    set image ${base}_congestion.png
  }
  default {
    error "no view $view"
  }
}

# Without an area the view has no size yet, and nothing is written.
# The small picture, for the front page, has four times the pixel size.
set die [query::box [[ord::get_db_block] getDieArea]]
set resolution [expr {$view eq "small" ? 0.4 : 0.1}]
save_image -area $die -resolution $resolution $image
if {![file exists $image]} {
  error "no picture written for $stage"
}
