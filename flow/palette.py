import pya

# eight-bit colour keeps the picture small enough for the repository
image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"palette: cannot read {source}")
if not image.convertToFormat(pya.QImage.Format_Indexed8).save(target, "PNG"):
    raise RuntimeError(f"palette: cannot write {target}")
