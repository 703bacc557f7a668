# ============================================================================
# scale_image.py
# Layout picture scaled down for the documents
# ============================================================================

# Run in KLayout (klayout -zz -rd source=... -rd target=... -rd width=...).
# The layout viewer skips cells under a few pixels, so the picture is drawn
# large and scaled down here, where each cell still shades its pixel.
import pya

image = pya.QImage(source)
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target):
    raise SystemExit(f"cannot write {target}")
print(f"scale_image: {target} is {small.width()} x {small.height()}")
