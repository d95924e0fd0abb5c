# laypnr stops a route that does not close after 90 minutes, with its markers left
lappend route_args -droute_time_limit 5400
