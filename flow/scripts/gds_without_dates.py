# merged GDS written again without dates
# The merge stamps the time into the library and every cell header, so an unchanged layout would give another
# file on each rebuild, while the top's sign-off asks for the very GDS that passed the tile's run.
import pya

layout = pya.Layout()
layout.read(source)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
