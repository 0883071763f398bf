# r2m_top first global route, to judge congestion on the placed design
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/top/settings.tcl

read_kit_lefs
read_db $::env(STAGE_INPUT)
set stage_dir [file dirname $::env(STAGE_OUTPUT)]

# The platform's own derating of 0.25 on every layer is kept, so that the
# overflow reads as it would in the stock flow.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# The route is kept where it overflows, because the overflow is what this
# stage measures. A few rounds of rip-up are enough to show whether it
# clears, and each round takes one to two minutes here.
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file $stage_dir/congestion.rpt

write_db $::env(STAGE_OUTPUT)

# Congestion pictures
# The heat map needs the router's data and the GUI, so the pictures are
# taken in a GUI session opened on this one.
set pictures {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution 0.2 $stage_dir/r2m_top_congestion.png
  gui::set_heatmap Routing Layer M6
  gui::set_heatmap Routing rebuild
  save_image -resolution 0.2 $stage_dir/r2m_top_congestion_m6.png
}
gui::show [string map [list \$stage_dir $stage_dir] $pictures] false
