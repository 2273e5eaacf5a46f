# scan_en is held by case analysis in the functional modes, and its net is buffered
# only when repair is told to buffer such ports too.
proc hook_repair_design_args {} {
  return {-case_ports}
}

# Long nets that cross the partitions keep to the layers above them, in estimates,
# repairs and routes alike.
proc hook_route_layers {nets layers} {
  if {[llength $nets]} {
    set_net_routing -layers $layers $nets
  }
}
