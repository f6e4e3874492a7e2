# Router hook for the ECO's detailed route

# Route the unchanged nets around the new cells first and let them give way last. The router otherwise moved 23
# of them to make room for the new wires, and 14 with this option (run r21).
lappend ::eco_route_args -first_nets $::held
