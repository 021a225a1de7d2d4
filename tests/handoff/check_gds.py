import sys

import klayout.db as kdb

# ASAP7 GDS layer numbers, named as in the platform's KLayout layer table. The level orders the metal
# stack, with 0 for front-end, marker and outline layers, and nothing may sit above M9.
LAYERS = {
    1: ("well", 0), 2: ("fin", 0), 3: ("P_SUB", 0), 7: ("Gate", 0), 8: ("Dummy", 0), 10: ("GCut", 0),
    11: ("Active", 0), 12: ("Nselect", 0), 13: ("Pselect", 0), 16: ("LIG", 0), 17: ("LISD", 0),
    18: ("V0", 0.5), 29: ("V0 label", 0.5),
    19: ("M1", 1), 21: ("V1", 1.5), 20: ("M2", 2), 25: ("V2", 2.5), 30: ("M3", 3), 35: ("V3", 3.5),
    40: ("M4", 4), 45: ("V4", 4.5), 50: ("M5", 5), 55: ("V5", 5.5), 60: ("M6", 6), 65: ("V6", 6.5),
    70: ("M7", 7), 75: ("V7", 7.5), 80: ("M8", 8), 85: ("V8", 8.5), 90: ("M9", 9),
    95: ("V9", 9.5),
    88: ("SDT", 0), 97: ("SLVT", 0), 98: ("LVT", 0), 99: ("SRAMDRC", 0), 100: ("BOUNDARY", 0),
    101: ("TEXT", 0), 110: ("SRAMVT", 0), 235: ("DIEAREA", 0),
}
TOP_LEVEL = 9
BAND_LAYERS = (65, 70, 75)


def fail(reason):
    print(f"VIEWS CHECK FAIL: gds: {reason}")
    sys.exit(1)


def read_floorplan(path):
    die = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["die_um"] and len(words) == 3:
            die = (float(words[1]), float(words[2]))
        elif words[:1] not in (["die_estimate_um"], ["core_um"], ["core_size_um"], ["cell_area_um2"], ["macro_area_um2"],
                               ["utilization_pct"], ["macro"]):
            fail(f"{path}: line not understood: {line.strip()}")
    if die is None:
        fail(f"{path} gives no die")
    return die


def read_bands(path):
    bands = []
    for line in open(path):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2:
            fail(f"{path}: line not understood: {line.strip()}")
        bands.append((float(words[0]), float(words[1])))
    if not bands:
        fail(f"{path} lists no band")
    return bands


gds_path, floorplan_path, bands_path, design_name = sys.argv[1:5]
die_width, die_height = read_floorplan(floorplan_path)
bands = read_bands(bands_path)

layout = kdb.Layout()
layout.read(gds_path)
dbu = layout.dbu
failures = []

# top cell and outline
tops = layout.top_cells()
names = [cell.name for cell in tops]
print(f"gds top cells: {' '.join(names)}")
if names != [design_name]:
    fail(f"top cells {names}, expected {design_name} alone")
top = tops[0]
box = top.bbox()
expected = kdb.Box(0, 0, round(die_width / dbu), round(die_height / dbu))
print(f"gds bounding box: {box.to_dtype(dbu)}, die {die_width:.3f} x {die_height:.3f} um")
if box != expected:
    failures.append(f"bounding box {box.to_dtype(dbu)} is not the die 0 0 {die_width:.3f} {die_height:.3f}")

# layers in use
used = {}
for index in layout.layer_indexes():
    if not top.bbox_per_layer(index).empty():
        info = layout.get_info(index)
        used.setdefault(info.layer, []).append(info.datatype)
for number in sorted(used):
    name, level = LAYERS.get(number, ("unknown", None))
    print(f"  layer {number} {name}, datatypes {' '.join(str(datatype) for datatype in sorted(used[number]))}")
    if level is None:
        failures.append(f"layer {number} is not in the ASAP7 layer table")
    elif level > TOP_LEVEL:
        failures.append(f"layer {number} ({name}) lies above M9")
stack = sorted((LAYERS[number][1], LAYERS[number][0]) for number in used if number in LAYERS and LAYERS[number][1] >= 1)
print(f"gds metal stack: {' '.join(name for _, name in stack)}")

# reserved M7 bands: the M7 power straps and their via stacks stand in the gaps, so a band holds
# no M7, V6 or V7 shape of the block, signal or supply
hit_bands = set()
for number in BAND_LAYERS:
    region = kdb.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            region.insert(kdb.Region(top.begin_shapes_rec(index)))
    for band_index, (x0, x1) in enumerate(bands):
        band = kdb.Box(round(x0 / dbu), expected.bottom, round(x1 / dbu), expected.top)
        inside = region & kdb.Region(band)
        if not inside.is_empty():
            hit_bands.add(band_index)
            failures.append(f"{inside.count()} {LAYERS[number][0]} shapes in band {band_index} "
                            f"({x0:.3f} to {x1:.3f} um), the first at {inside.bbox().to_dtype(dbu)}")
print(f"gds bands: {len(bands) - len(hit_bands)} of {len(bands)} reserved bands free of M7, V6 and V7 shapes")

if failures:
    fail(", ".join(failures))
print("gds view: pass")
