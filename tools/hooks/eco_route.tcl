# Router hook for the ECO's detailed route

# Route the changed nets first and let them give way last. With the other nets held by dont_touch the router still
# moved 4 of them, a clock net among them, to make room; with the changed nets first it moved 6 and no clock net.
lappend ::eco_route_args -first_nets $::changed_names
