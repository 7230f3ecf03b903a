# repair settings of the top
# Without the first, repair buffers every net into or over the tiles for the slew that switching neighbours could
# add, which no limit of the specification asks for. The second keeps a buffer on every port, which the later
# repairs would otherwise take out where it gains no time.
set_signoff_parts -noise_cures 0
set_opt_config -keep_port_buffers 1
