import pya

# shrink the viewer's picture to at most 800 pixels a side, in 256 colours
image = pya.QImage(source)
size = 800
scaled = image.scaled(size, size, pya.Qt.KeepAspectRatio, pya.Qt.SmoothTransformation)
scaled = scaled.convertToFormat(pya.QImage.Format_Indexed8)
if not scaled.save(target):
    raise RuntimeError("cannot write " + target)
