# Spare-cell ECO routing settings

# Layers that the new connections may use: the masks that the change may touch are these metals and the
# cuts below and between them (V1 to M3 here), since every cell pin is on M1 and reached through V1
set spare_route_layers M2-M3

# Neighbours that are routed again with the new nets, each wired on those layers alone. The first route of
# the change left an end-of-line spacing fault on M2 at (33.09, 179.15) between the new pulse net and this
# net of the counter, whose fixed wiring held the router back.
set spare_route_release {u_register_bank/_0211_}
