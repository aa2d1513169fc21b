# repairs after the tree keep the port buffers, which laypnr would
# otherwise take out where the constraints give the outside of a port
set_opt_config -keep_port_buffers 1

# laypnr spends skew on timing unless a limit bounds it
set ::flow::tree_options [list -max_skew $::clock_max_skew]
