import pya

# markers of the kit's deck that touch the inner box, by rule
x0, y0, x1, y1 = [float(value) for value in box.split()]
inner = pya.DBox(x0, y0, x1, y1)
counts = {}
database = pya.ReportDatabase("")
database.load(lyrdb)
for item in database.each_item():
    name = database.category_by_id(item.category_id()).name()
    hit = False
    for value in item.each_value():
        if value.is_box():
            shape = value.box()
        elif value.is_edge_pair():
            shape = value.edge_pair().bbox()
        elif value.is_polygon():
            shape = value.polygon().bbox()
        elif value.is_edge():
            shape = value.edge().bbox()
        else:
            continue
        if shape.overlaps(inner) or shape.inside(inner):
            hit = True
    if hit:
        counts[name] = counts.get(name, 0) + 1
with open(report, "w") as output:
    output.write("markers %d\n" % sum(counts.values()))
    for name in sorted(counts):
        output.write("%s %d\n" % (name.strip() or "unnamed", counts[name]))
