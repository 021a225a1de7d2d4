# 100 ps hold uncertainty at every sram clock pin and 150 ps setup uncertainty at the return buffers'
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*" *] -filter "direction == input && is_clock"]
set_clock_uncertainty -hold 100 $sram_clock_pins
set_clock_uncertainty -setup 150 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*" *u_retbuf_*] -filter "direction == input && is_clock"]
