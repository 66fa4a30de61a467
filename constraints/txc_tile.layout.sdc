# layout flow only, read after the functional constraints

# overrun rule margin
# The second revision takes each buffer's overrun rule from its full adder through two spare gates, up to
# 100 um away, to the advance flags. The layout therefore gives the adder's sum the load of that way and
# brings the rule to the buffer's overrun flop 150 ps earlier than the period asks, for the two gates.
set_max_delay 791 -to [get_pins {g_buffer*u_deskew_buffer.overrun$_DFF_P_/D}]
foreach overrun [get_pins {g_buffer*u_deskew_buffer.overrun$_DFF_P_/D}] {
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $overrun] -filter "direction == output"]]
  foreach input [get_pins -of_objects $gate -filter "direction == input"] {
    set net [get_nets -of_objects $input]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [get_property $driver lib_pin_name] eq "SN"} {
      set_load 12 $net
    }
  }
}
