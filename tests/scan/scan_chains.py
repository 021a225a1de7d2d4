#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
DOMAINS = {"core_clk": 0, "link_clk": 1, "rx_clk": 2, "ring_clk": 3}
SHIFT_CLOCK = "scan_clk"
CONTROLLERS = {"core_clk": "u_occ_a", "link_clk": "u_occ_b"}
SCAN_CLOCK_CAPTURE = {"rx_clk", "ring_clk"}
NONSCAN_STATE = ("DFF", "DHL", "DLL", "ICG")


class ParseError(Exception):
    pass


def plain(token):
    return token[1:] if token.startswith("\\") else token


def escaped(name):
    return "\\" + name + " "


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.drivers = {}
        with open(path) as handle:
            tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
        self.tokens = tokens
        self.position = 0
        self.parse()
        self.find_drivers()

    def next(self):
        if self.position >= len(self.tokens):
            raise ParseError("netlist ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, text):
        token = self.next()
        if token != text:
            raise ParseError(f"expected '{text}', found '{token}' at token {self.position}")

    def skip_statement(self):
        while self.next() != ";":
            pass

    def net(self):
        token = self.next()
        if token == ")":
            self.position -= 1
            return None
        if token == "{":
            parts = [self.net()]
            while self.next() == ",":
                parts.append(self.net())
            self.position -= 1
            self.expect("}")
            return parts
        if "'" in token:
            return token
        name = plain(token)
        if self.peek() == "[":
            self.next()
            bit = self.next()
            self.expect("]")
            name = f"{name}[{bit}]"
        return name

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            width = (low, high) if low <= high else (high, low)
        while True:
            name = plain(self.next())
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise ParseError(f"unexpected '{token}' in a {kind} declaration")

    def parse(self):
        while self.peek() and self.peek() != "module":
            self.next()
        self.expect("module")
        self.next()
        self.skip_statement()
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                target = self.net()
                self.expect("=")
                source = self.net()
                self.expect(";")
                self.alias[target] = source
            else:
                self.instance(token)

    def instance(self, cell):
        name = plain(self.next())
        if name in self.cells:
            raise ParseError(f"instance {name} appears twice")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            net = self.net()
            self.expect(")")
            if isinstance(net, list):
                for offset, part in enumerate(net):
                    pins[f"{pin}[{len(net) - 1 - offset}]"] = part
            elif net is not None:
                pins[pin] = net
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.cells[name] = cell
        self.pins[name] = pins

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def find_drivers(self):
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    net = self.resolve(net)
                    if net in self.drivers:
                        raise ParseError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)

    def trace(self, net, through_gates=False):
        # back through buffers and inverters (and clock gates on request) to the real source
        inversions = 0
        gated = False
        for _ in range(1000):
            net = self.resolve(net)
            if "'" in net:
                return ("constant", net, None, inversions, gated)
            if net in self.inputs:
                return ("port", net, None, inversions, gated)
            if net not in self.drivers:
                return ("undriven", net, None, inversions, gated)
            name, pin = self.drivers[net]
            cell = self.cells[name]
            if cell.startswith(("BUF", "HB")) and "A" in self.pins[name]:
                net = self.pins[name]["A"]
            elif cell.startswith("INV") and "A" in self.pins[name]:
                inversions += 1
                net = self.pins[name]["A"]
            elif through_gates and cell.startswith("ICG") and "CLK" in self.pins[name]:
                gated = True
                net = self.pins[name]["CLK"]
            else:
                return ("cell", name, pin, inversions, gated)
        raise ParseError(f"buffer loop at {net}")


def read_description(path):
    chains = {}
    cells = {}
    nonscan = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 10:
                index = int(fields[1])
                if index in chains:
                    problems.append(f"chain {index} is described twice")
                chains[index] = {
                    "scan_in": fields[2],
                    "scan_out": fields[3],
                    "shift_clock": fields[4],
                    "domain": fields[5],
                    "capture_clock": fields[6],
                    "controller": fields[7],
                    "length": int(fields[8]),
                    "inverted": int(fields[9]),
                }
            elif fields[0] == "flop" and len(fields) == 6:
                cells.setdefault(int(fields[1]), []).append((int(fields[2]), fields[3], fields[4], int(fields[5])))
            elif fields[0] == "nonscan" and len(fields) >= 6:
                if fields[1] in nonscan:
                    problems.append(f"{fields[1]} is listed twice as not scanned")
                nonscan[fields[1]] = {"cell": fields[2], "category": fields[4], "reason": " ".join(fields[5:])}
            else:
                raise ParseError(f"{path}:{number}: unparsed line: {line.strip()}")
    for index in chains:
        members = sorted(cells.get(index, []))
        if [member[0] for member in members] != list(range(len(members))):
            problems.append(f"chain {index}: positions are not 0 to {len(members) - 1} once each")
        if len(members) != chains[index]["length"]:
            problems.append(f"chain {index}: length {chains[index]['length']} but {len(members)} cells")
        chains[index]["cells"] = [member[1] for member in members]
        chains[index]["masters"] = [member[2] for member in members]
        chains[index]["polarities"] = [member[3] for member in members]
    for index in cells:
        if index not in chains:
            problems.append(f"cells of chain {index}, which has no chain line")
    return chains, nonscan, problems


def check(netlist, chains, nonscan, expected_chains):
    problems = []
    if sorted(chains) != list(range(expected_chains)):
        problems.append(f"chains described: {sorted(chains)}, expected 0 to {expected_chains - 1}")

    scan_flops = {name for name, cell in netlist.cells.items() if cell.startswith("SDF")}
    placed = {}
    for index, chain in sorted(chains.items()):
        if chain["domain"] not in DOMAINS:
            problems.append(f"chain {index}: unknown domain {chain['domain']}")
        if chain["scan_in"] not in netlist.inputs:
            problems.append(f"chain {index}: no input port {chain['scan_in']}")
        if chain["scan_out"] not in netlist.outputs:
            problems.append(f"chain {index}: no output port {chain['scan_out']}")
        inversions = 0
        previous = ("port", chain["scan_in"])
        for position, name in enumerate(chain["cells"]):
            where = f"chain {index} position {position} ({name})"
            if name in placed:
                problems.append(f"{where}: already on chain {placed[name][0]} position {placed[name][1]}")
            placed[name] = (index, position)
            if name not in scan_flops:
                problems.append(f"{where}: not a scan flop in the netlist")
                previous = None
                continue
            if netlist.cells[name] != chain["masters"][position]:
                problems.append(f"{where}: cell {netlist.cells[name]} in the netlist, {chain['masters'][position]} in the description")
            pins = netlist.pins[name]
            enable = netlist.trace(pins["SE"]) if "SE" in pins else ("undriven", "SE", None, 0, False)
            if enable[0] != "port" or enable[1] != "scan_en" or enable[3] % 2:
                problems.append(f"{where}: SE comes from {enable[0]} {enable[1]}, not scan_en")
            source = netlist.trace(pins["SI"]) if "SI" in pins else ("undriven", "SI", None, 0, False)
            if previous is None:
                pass
            elif previous[0] == "port" and source[:2] != ("port", previous[1]):
                problems.append(f"{where}: SI comes from {source[0]} {source[1]}, not {previous[1]}")
            elif previous[0] == "flop" and source[:3] != ("cell", previous[1], "QN"):
                problems.append(f"{where}: SI comes from {source[0]} {source[1]}, not {previous[1]} QN")
            inversions += source[3]
            if inversions % 2 != chain["polarities"][position]:
                problems.append(f"{where}: holds the bit from {chain['scan_in']} with {inversions} inversions, against {chain['polarities'][position]} in the description")
            inversions += 1
            previous = ("flop", name)
        end = netlist.trace(chain["scan_out"])
        if previous is not None and end[:3] != ("cell", previous[1], "QN"):
            problems.append(f"chain {index}: {chain['scan_out']} comes from {end[0]} {end[1]}, not the last cell's QN")
        inversions += end[3]
        if inversions % 2 != chain["inverted"]:
            problems.append(f"chain {index}: {inversions} inversions, so the polarity differs from the description")
        if chain["shift_clock"] != SHIFT_CLOCK:
            problems.append(f"chain {index}: shift clock {chain['shift_clock']}, not {SHIFT_CLOCK}")
        expected_capture = (SHIFT_CLOCK, "-") if chain["domain"] in SCAN_CLOCK_CAPTURE else (chain["domain"], CONTROLLERS.get(chain["domain"]))
        if (chain["capture_clock"], chain["controller"]) != expected_capture:
            problems.append(f"chain {index}: capture on {chain['capture_clock']} through {chain['controller']}, not {expected_capture[0]} through {expected_capture[1]}")

    for name in sorted(scan_flops - set(placed)):
        problems.append(f"scan flop {name} is on no chain")
    for name, entry in sorted(nonscan.items()):
        if name in scan_flops:
            problems.append(f"{name} is listed as not scanned but is a scan flop")
        elif name not in netlist.cells:
            problems.append(f"{name}, listed as not scanned, is not in the netlist")
        elif netlist.cells[name] != entry["cell"]:
            problems.append(f"{name}: cell {netlist.cells[name]} in the netlist, {entry['cell']} in the description")
    for name, cell in sorted(netlist.cells.items()):
        if cell.startswith(NONSCAN_STATE) and name not in nonscan:
            problems.append(f"{name} ({cell}) is neither on a chain nor listed as not scanned")
    return scan_flops, problems


def clock_probe(netlist, name):
    kind, source, pin, _, gated = netlist.trace(netlist.pins[name]["CLK"], through_gates=True)
    if kind == "cell":
        root = f"dut.{escaped(source)}.{pin}"
    elif kind == "port":
        root = f"dut.{escaped(source)}"
    else:
        raise ParseError(f"clock of {name} comes from {kind} {source}")
    return root, gated


def write_bench_parameters(path, netlist, chains):
    indices = sorted(chains)
    lines = [
        f"localparam int CHAINS = {len(indices)};",
        f"localparam int MAX_LENGTH = {max(chains[index]['length'] for index in indices)};",
        "",
        "function automatic int chain_length(int chain);",
        "  case (chain)",
    ]
    lines += [f"    {index}: return {chains[index]['length']};" for index in indices]
    lines += ["    default: return 0;", "  endcase", "endfunction", "",
              "function automatic int chain_domain(int chain);", "  case (chain)"]
    lines += [f"    {index}: return {DOMAINS.get(chains[index]['domain'], -1)};" for index in indices]
    lines += ["    default: return -1;", "  endcase", "endfunction", "",
              "function automatic int capture_edges(int chain);", "  case (chain)"]
    lines += [f"    {index}: return {1 if chains[index]['controller'] == '-' else 2};" for index in indices]
    lines += ["    default: return 0;", "  endcase", "endfunction", "",
              "function automatic bit chain_inverted(int chain);", "  case (chain)"]
    lines += [f"    {index}: return 1'b{chains[index]['inverted']};" for index in indices]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction", ""]

    gated = {"first": [], "last": []}
    probes = []
    for index in indices:
        members = chains[index]["cells"]
        roots = set()
        for end, name in (("first", members[0]), ("last", members[-1])):
            root, is_gated = clock_probe(netlist, name)
            roots.add(root)
            gated[end].append("1" if is_gated else "0")
            probes.append(f"assign {end}_clock[{index}] = dut.{escaped(name)}.CLK;")
        if len(roots) != 1:
            raise ParseError(f"chain {index}: first and last cells have different clock roots {sorted(roots)}")
        probes.append(f"assign root_clock[{index}] = {roots.pop()};")

    lines += [
        "wire [CHAINS-1:0] root_clock;",
        "wire [CHAINS-1:0] first_clock;",
        "wire [CHAINS-1:0] last_clock;",
        f"localparam logic [CHAINS-1:0] FIRST_GATED = {len(indices)}'b{''.join(reversed(gated['first']))};",
        f"localparam logic [CHAINS-1:0] LAST_GATED = {len(indices)}'b{''.join(reversed(gated['last']))};",
        "",
    ]
    lines += probes
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("description")
    parser.add_argument("parameters")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        chains, nonscan, problems = read_description(arguments.description)
        scan_flops, found = check(netlist, chains, nonscan, arguments.chains)
        problems += found
        write_bench_parameters(arguments.parameters, netlist, chains)
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    for index, chain in sorted(chains.items()):
        print(f"chain {index:2d} {chain['domain']:9s} {chain['length']:5d} cells")
    for problem in problems[:40]:
        print(problem)
    if problems:
        print(f"SCAN CHAINS FAIL: {len(problems)} differences between the netlist and the description")
        return 1
    total = sum(chain["length"] for chain in chains.values())
    print(f"SCAN CHAINS PASS: {len(chains)} chains, {total} cells, every one of the netlist's {len(scan_flops)} scan flops on exactly one chain, "
          f"{len(nonscan)} registers, latches and clock gates listed as not scanned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
