# After detailed routing: the router's own clean-up pass, which returns the markers left
set markers [finish_route]
