import sys

# an M7 obstruction across one reserved band, over the full height of the die
lef_path, bands_path, band_index, out_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

with open(bands_path) as bands_file:
    bands = [line.split() for line in bands_file if line.strip() and not line.startswith("#")]
x0, x1 = bands[band_index]

lines = open(lef_path).read().split("\n")
height = next(line.split()[3] for line in lines if line.split()[:1] == ["SIZE"])
start = lines.index("  OBS")
layer = next(index for index in range(start, len(lines)) if lines[index].split() == ["LAYER", "M7", ";"])
lines.insert(layer + 1, f"      RECT {x0} 0 {x1} {height} ;")

with open(out_path, "w") as out_file:
    out_file.write("\n".join(lines))
print(f"band {band_index} at {x0} to {x1} um obstructed on M7 in {out_path}")
