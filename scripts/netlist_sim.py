import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = [
    os.path.join(ROOT, "models/fakeram7_256x256.sv"),
    os.path.join(ROOT, "models/fakeregfile_128x64.sv"),
]
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(?:R|L|SL)\b")
DELAYED = re.compile(r"^(SDF|DFF|DHL|DLL)")


class Failure(Exception):
    pass


def run(command, log=None, timeout=None):
    print("+ " + " ".join(command), flush=True)
    with open(log, "w") if log else open(os.devnull, "w") as out:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        out.write(result.stdout)
    return result


def kit_ports():
    """Port directions of every kit cell, by name."""
    ports = {}
    for name in KIT_FILES:
        text = open(os.path.join(KIT_MODELS, name)).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            cell, body = match.group(1), match.group(3)
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports[cell] = directions
    return ports


def write_delayed_flops(cells, ports, path):
    # Flop and latch outputs change 10 ps after the edge. The kit's models have no delay, so a register
    # behind a clock buffer or clock gate would otherwise see its neighbor's new value at the same edge.
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for cell in sorted(cells):
            directions = ports[cell + "_ASAP7_75t_R"]
            outputs = [port for port, direction in directions.items() if direction == "output"]
            names = list(directions)
            out.write("module %s_delayed (%s);\n" % (cell, ", ".join(names)))
            for port in names:
                out.write("  %s %s;\n" % (directions[port], port))
            for port in outputs:
                out.write("  wire %s_now;\n" % port)
            connections = ", ".join(".%s(%s)" % (port, port + "_now" if port in outputs else port) for port in names)
            out.write("  %s_ASAP7_75t_R model (%s);\n" % (cell, connections))
            for port in outputs:
                out.write("  assign #0.01 %s = %s_now;\n" % (port, port))
            out.write("endmodule\n")


def prepare_netlist(source, target, flops_path):
    """Map every Vt to the kit's RVT model and every register to its delayed twin."""
    ports = kit_ports()
    text = open(source).read()
    used = set()

    def rename(match):
        base = match.group(1)
        if base + "_ASAP7_75t_R" not in ports:
            raise Failure("no kit model for %s" % match.group(0))
        used.add(base)
        return base + ("_delayed" if DELAYED.match(base) else "_ASAP7_75t_R")

    text = CELL.sub(rename, text)

    # An instance that shares its name with a net is legal in the database but not in Verilog.
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M))
    instance = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
    text = instance.sub(lambda match: match.group(1) + (match.group(2) + "_instance" if match.group(2) in wires
                                                        else match.group(2)) + match.group(3), text)
    with open(target, "w") as out:
        out.write(text)
    write_delayed_flops({base for base in used if DELAYED.match(base)}, ports, flops_path)
    return used


def library_arguments():
    arguments = []
    for name in KIT_FILES:
        arguments += ["-l", os.path.join(KIT_MODELS, name)]
    return arguments


def write_netlist_from_db(database, target, log):
    if os.path.exists(target):
        os.remove(target)
    script = target + ".tcl"
    with open(script, "w") as out:
        out.write("read_db {%s}\n" % database)
        out.write("write_verilog {%s}\n" % target)
    result = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script], log)
    if result.returncode != 0 or not os.path.exists(target):
        raise Failure("openroad could not write a netlist from %s (see %s)" % (database, log))


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def join_reference(tokens, start):
    """A net reference at tokens[start]: a name, a bit of a bus or a constant."""
    name = tokens[start]
    position = start + 1
    if position < len(tokens) and tokens[position] == "[" and not name.startswith("\\"):
        end = tokens.index("]", position)
        name += "[" + "".join(tokens[position + 1:end]) + "]"
        position = end + 1
    return name, position


class Netlist:
    """A flat gate-level netlist: ports, instances with their pin nets, and assigns as aliases."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.alias = {}
        modules = 0
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                modules += 1
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                self.declare(token, tokens[position + 1:end])
                position = end + 1
            elif token == "assign":
                equals = tokens.index("=", position)
                end = tokens.index(";", position)
                left, _ = join_reference(tokens, position + 1)
                right, _ = join_reference(tokens, equals + 1)
                self.union(left, right)
                position = end + 1
            elif token == "endmodule":
                position += 1
            else:
                position = self.instance(tokens, position)
        if modules != 1:
            raise Failure("%s holds %d modules, a flat netlist was expected" % (path, modules))

    def declare(self, kind, tokens):
        width = None
        if tokens and tokens[0] == "[":
            end = tokens.index("]")
            msb, lsb = int(tokens[1]), int(tokens[3])
            width = (msb, lsb)
            tokens = tokens[end + 1:]
        names = [token for token in tokens if token != ","]
        if kind not in ("input", "output"):
            return
        for name in names:
            if width:
                low, high = min(width), max(width)
                bits = ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).extend(bits)

    def instance(self, tokens, position):
        cell = tokens[position]
        name = tokens[position + 1]
        if tokens[position + 2] != "(":
            raise Failure("cannot read the netlist near '%s %s %s'" % (cell, name, tokens[position + 2]))
        pins = {}
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise Failure("cannot read the pins of %s near '%s'" % (name, tokens[position]))
            pin = tokens[position + 1]
            depth = 0
            position += 2
            start = position
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            inner = tokens[start + 1:position]
            if inner and inner[0] != "{":
                pins[pin], _ = join_reference(inner, 0)
            position += 1
        if tokens[position + 1] != ";":
            raise Failure("cannot read the end of instance %s" % name)
        self.instances.append((cell, name.lstrip("\\") if not re.search(r"\s", name) else name, pins))
        return position + 2

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right


CHAINS = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["pclk"]
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF[HL]x")


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


class Chains:
    def __init__(self, netlist):
        self.netlist = netlist
        ports = kit_ports()
        self.loads = {}
        self.driver = {}
        self.ports = {}
        for port in netlist.inputs + netlist.outputs:
            self.ports.setdefault(netlist.find(port), []).append(port)
        for index, (cell, name, pins) in enumerate(netlist.instances):
            directions = ports.get(base_cell(cell) + "_ASAP7_75t_R")
            for pin, net in pins.items():
                net = netlist.find(net)
                if directions and directions.get(pin) == "output":
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.scan_flops = [index for index, (cell, _, _) in enumerate(netlist.instances) if SCAN_FLOPS.match(cell)]

    def cell(self, index):
        return base_cell(self.netlist.instances[index][0])

    def name(self, index):
        return self.netlist.instances[index][1]

    def pin_net(self, index, pin):
        net = self.netlist.instances[index][2].get(pin)
        return None if net is None else self.netlist.find(net)

    def successors(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversions."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for index, pin in self.loads.get(net, []):
                cell = self.cell(index)
                if SCAN_FLOPS.match(cell) and pin == "SI":
                    found.append(("flop", index, inverted))
                elif (BUFFERS.match(cell) or INVERTERS.match(cell)) and pin == "A":
                    output = self.pin_net(index, "Y")
                    if output is not None:
                        pending.append((output, inverted ^ (1 if INVERTERS.match(cell) else 0)))
        return found

    def clock_root(self, index):
        net = self.pin_net(index, "CLK")
        for _ in range(64):
            if net is None:
                return None
            for port in self.ports.get(net, []):
                if port in self.netlist.inputs:
                    return port
            if net not in self.driver:
                return None
            driver, _ = self.driver[net]
            cell = self.cell(driver)
            if BUFFERS.match(cell) or INVERTERS.match(cell):
                net = self.pin_net(driver, "A")
            elif cell.startswith("ICG"):
                net = self.pin_net(driver, "CLK")
            else:
                return None
        return None

    def trace(self, chain):
        """Flops of one chain in shift order and its inversion parity from scan_in to scan_out."""
        start = "scan_in[%d]" % chain
        if start not in self.netlist.inputs:
            raise Failure("the netlist has no port %s" % start)
        net = self.netlist.find(start)
        flops = []
        on_chain = set()
        inversions = 0
        while True:
            found = self.successors(net)
            flop_steps = [step for step in found if step[0] == "flop"]
            port_steps = [step for step in found if step[0] == "port"]
            where = "scan_in[%d]" % chain if not flops else "flop %d (%s)" % (len(flops), self.name(flops[-1]))
            if len(flop_steps) > 1:
                raise Failure("%s drives %d scan inputs" % (where, len(flop_steps)))
            if flop_steps and port_steps:
                raise Failure("%s drives both a scan input and %s" % (where, port_steps[0][1]))
            if not found:
                raise Failure("%s reaches no scan flop and no scan output" % where)
            if port_steps:
                if len(port_steps) > 1 or port_steps[0][1] != "scan_out[%d]" % chain:
                    raise Failure("%s ends at %s" % (where, ", ".join(step[1] for step in port_steps)))
                if not flops:
                    raise Failure("scan_in[%d] reaches scan_out[%d] without a flop" % (chain, chain))
                return flops, (inversions + port_steps[0][2]) % 2
            _, index, inverted = flop_steps[0]
            if index in on_chain:
                raise Failure("the chain loops back to %s" % self.name(index))
            on_chain.add(index)
            flops.append(index)
            inversions += inverted + 1
            net = self.pin_net(index, "QN")
            if net is None:
                raise Failure("flop %d (%s) has no QN net" % (len(flops), self.name(index)))
