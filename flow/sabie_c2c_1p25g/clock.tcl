source $::env(FLOW_DIR)/sabie_c2c/clock.tcl
