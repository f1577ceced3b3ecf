import os

import pya

# Read only the merge that def2stream.py wrote. The writer orders the cells by the order it read them
# in, so a GDS saved twice gives other bytes than one saved once.
layout = pya.Layout()
layout.read(merged)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_libname = layout.meta_info_value("libname")
options.gds2_write_timestamps = False

# Write beside the final name and rename, so that a failed write leaves no GDS that make takes as built.
layout.write(gds + ".new", options)
os.replace(gds + ".new", gds)
os.remove(merged)
