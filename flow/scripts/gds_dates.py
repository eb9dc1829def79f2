import pya

# The library and every structure of a GDS carry the dates of their
# creation and last change, so two writes of one layout differ in those
# records alone. Sign-off's level check takes a partition's GDS to be the one
# that its own run judged only if the bytes match, so the final GDS of every
# level is written again with the dates left at zero, and a rebuild from the
# same database gives the same file.
layout = pya.Layout()
layout.read(gds)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
print("dates left at zero in %s, %d cells" % (gds, layout.cells()))
