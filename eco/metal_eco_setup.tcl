# the eco routes on M2 to M4 only, so M5 to M9 and their vias stay as the base has them
set eco_route_layers {M2 M4}

# metal revision of the base, from and to; each bit that changes moves its M2 bridge to the other tie
set eco_revision {3 3}

# spare connections, each a cell, its pin and what the pin joins: pin:CELL/PIN is that pin's net in
# the base (a tap), net:NAME a net that the eco makes
set eco_connections {}
