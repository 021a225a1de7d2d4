import sys

import klayout.db as kdb

# one M7 wire (GDS layer 70) of a track's width, 1 um long, at half height in one reserved band
gds_path, bands_path, band_index, out_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

with open(bands_path) as bands_file:
    bands = [line.split() for line in bands_file if line.strip() and not line.startswith("#")]
x0, x1 = (float(value) for value in bands[band_index])

layout = kdb.Layout()
layout.read(gds_path)
top = layout.top_cell()
center = (x0 + x1) / 2.0
middle = top.dbbox().center().y
wire = kdb.DBox(center - 0.016, middle - 0.5, center + 0.016, middle + 0.5)
top.shapes(layout.layer(70, 0)).insert(wire)
layout.write(out_path)
print(f"M7 shape {wire} in band {band_index} ({x0:.3f} to {x1:.3f} um) written to {out_path}")
