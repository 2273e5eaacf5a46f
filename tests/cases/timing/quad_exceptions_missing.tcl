# Takes back quad 1's shift exceptions on its synchronizer first stages and reset
# pins, so that flat-timing must fail there in shift
set copy_flops [get_cells -filter {ref_name =~ DFFHQN*} u_quad1/*]
unset_path_exceptions -to [get_pins -of_objects $copy_flops -filter {lib_pin_name == D}]
foreach port {core_rst_n pipe_rst_n} {
  unset_path_exceptions -through [get_pins -of_objects [get_nets u_quad1/$port] -filter {direction == input}]
}
