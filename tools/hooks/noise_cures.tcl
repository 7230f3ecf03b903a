# no repair against crosstalk
# Without this, repair buffers every net into or over the tiles for the slew that switching neighbours could add,
# which no limit of the specification asks for.
set_signoff_parts -noise_cures 0
