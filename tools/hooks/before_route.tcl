# a route that does not close stops after the level's time limit
set ::flow::route_options [list -droute_time_limit $::route_time_limit]
