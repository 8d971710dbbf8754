# Rewrites a GDS file without the write time stamps, so that a rebuilt layout has the same sums
import pya

path = globals().get("gds_file")
if not path:
    raise SystemExit("gds_file is not given (-rd gds_file=...)")
layout = pya.Layout()
layout.read(path)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(path, options)
print(f"stamps cleared: {path}, {layout.cells()} cells")
