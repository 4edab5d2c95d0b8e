import pya

# eight-bit colour keeps the picture small enough for the repository
image = pya.QImage(source)
image.convertToFormat(pya.QImage.Format_Indexed8).save(target, "PNG")
