import sys

# the spef without the section of its first net that a cell drives into at least one load
spef_path, out_path = sys.argv[1], sys.argv[2]

names = {}
section = []
dropped = None
in_map = False
with open(spef_path) as spef, open(out_path, "w") as out:
    for line in spef:
        words = line.split()
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1]
        elif in_map and words:
            in_map = False

        if line.startswith("*D_NET") and dropped is None:
            section = [line]
            continue
        if section:
            section.append(line)
            if not line.startswith("*END"):
                continue
            connections = [entry.split() for entry in section if entry.startswith("*I ")]
            driven = any(entry[2] == "O" for entry in connections) and any(entry[2] == "I" for entry in connections)
            if driven:
                dropped = section[0].split()[1]
            else:
                out.writelines(section)
            section = []
            continue
        out.write(line)

if dropped is None:
    sys.exit(f"no driven net in {spef_path}")
print(f"net {names.get(dropped, dropped)} ({dropped}) left out of {out_path}")
