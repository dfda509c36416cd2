# options that the router takes beyond OpenROAD's own; flow/setup.tcl reads this file when the
# make include names it, and the flow adds each list to its command

# extraction goes on past opens and shorts that the router left, so a layout with some is still timed
set extract_options {-allow_connection_faults}

# repair on a routed database keeps every existing cell where it stands
set routed_repair_options {-skip_cell_moves -skip_placing_again}

# the router's mender of the markers that a call leaves, run between the calls of detailed_route
set route_mend_command {finish_route}

# Before detailed routing the router's repair sizes every cell of the design together whenever an
# endpoint misses, most of them on paths that meet. -few_cells keeps the global route stage's
# repair to the cells of the failing paths.
set global_route_repair_options {-few_cells}
