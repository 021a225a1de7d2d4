import re
import pya

# base and eco gds, xor on every layer of either: polygons and area that differ
base = pya.Layout()
base.read(base_gds)
eco = pya.Layout()
eco.read(eco_gds)

layers = {}
for layout in (base, eco):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = info

names = {}
with open(layer_properties) as properties:
    for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]+)</name>", properties.read()):
        names[(int(number), int(datatype))] = name.strip()

with open(report, "w") as output:
    output.write("%-8s %-14s %10s %10s %8s %13s\n" % ("layer", "name", "base", "eco", "xor", "xor_area_um2"))
    for key in sorted(layers):
        regions = []
        for layout in (base, eco):
            index = layout.find_layer(layers[key])
            if index is None:
                regions.append(pya.Region())
            else:
                regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        output.write("%-8s %-14s %10d %10d %8d %13.4f\n" % ("%d/%d" % key, names.get(key, "-").replace(" ", "_"), regions[0].count(),
                                                           regions[1].count(), difference.count(), area))
        output.flush()
