import pya

# a clip of the gds around the revision bits, for the kit's drc deck
layout = pya.Layout()
layout.read(gds)
x0, y0, x1, y1 = [float(value) for value in box.split()]
clip = layout.clip(layout.top_cell().cell_index(), pya.DBox(x0, y0, x1, y1))
layout.cell(clip).name = "revision_clip"
options = pya.SaveLayoutOptions()
options.select_cell(clip)
layout.write(clip_gds, options)
