# the eco routes on M2 to M4 only, so M5 to M9 and their vias stay as the base has them
set eco_route_layers {M2 M4}

# revision bit that the metal revision flips (0 to 1 makes the id register's revision 0x3)
set eco_revision_bit 1

# status bit 4 shows a link flush in progress: the response flop's d is ored with
# select[STATUS] & flush_request & ~access_write, built from one spare cluster
set eco_response_flop {csr_response_data[4]_reg}
set eco_select_flop {u_csr.select[2]_reg}
set eco_flush_flop flush_request_reg
set eco_write_flop {u_csr.access_write_reg}
