source $::env(FLOW_DIR)/sabie_c2c/setup.tcl

# synthesis at the grade's core period
set synth_delay_target_ps 800
