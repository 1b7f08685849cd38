import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "ihp-sg13g2", "geneseo_trk", "base")
TESTBENCH = os.path.join(ROOT, "tb", "gate")

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
PADS = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORES = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

# flop and latch outputs get this delay in ns
OUTPUT_DELAY = 0.1

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")

STATEMENT = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13|bondpad)\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*$")


class CheckError(Exception):
    pass


def finish(name, passed, message):
    print(f"{name}: {'PASS' if passed else 'FAIL'}, {message}")
    sys.exit(0 if passed else 1)


def need(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    return path


def plain(name):
    return name.strip().lstrip("\\")


# nets of a pin connection, most significant bit first
def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        parts, depth, current = [], 0, ""
        for char in text[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                depth += char == "{"
                depth -= char == "}"
                current += char
        parts.append(current)
        return [bit for part in parts for bit in split_bits(part)]
    return [plain(text)] if text else []


# escaped names may hold parentheses
def connections(body):
    pins = {}
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            return pins
        index = match.end()
        depth = 1
        start = index
        while depth:
            char = body[index]
            if char == "\\":
                while not body[index].isspace():
                    index += 1
                continue
            depth += char == "("
            depth -= char == ")"
            index += 1
        pins[match.group(1)] = body[start:index - 1]
        position = index


class Netlist:
    def __init__(self, path):
        with open(need(path, "netlist")) as handle:
            text = handle.read()
        module = re.search(r"^\s*module\s+geneseo_trk\b.*?;(.*?)^\s*endmodule", text, re.M | re.S)
        if not module:
            raise CheckError(f"{path} holds no module geneseo_trk")
        self.path = path
        self.instances = {}
        self.drivers = {}
        self.loads = {}

        # attributes, as the synthesized netlist carries them ahead of each cell
        body = re.sub(r"\(\*.*?\*\)", "", module.group(1))
        statements = body.split(";")

        # a net joined to another by an assignment takes that net's name
        alias = {}
        for statement in statements:
            match = ASSIGN.match(statement)
            if match:
                alias[plain(match.group(1))] = plain(match.group(2))

        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        for statement in statements:
            match = STATEMENT.match(statement)
            if not match:
                continue
            master, name, body = match.groups()
            name = plain(name)
            pins = {pin: [resolve(net) for net in split_bits(value)] for pin, value in connections(body).items()}
            self.instances[name] = (master, pins)
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def masters(self):
        return {master for master, _ in self.instances.values()}

    def of_master(self, pattern):
        return sorted(name for name, (master, _) in self.instances.items() if re.match(pattern, master))

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # the net that the core sees behind a port's pad
    def pad_net(self, port):
        for name, pin in self.loads.get(port, []) + [self.drivers.get(port, (None, None))]:
            if name and self.instances[name][0].startswith("sg13g2_IOPad"):
                pins = self.instances[name][1]
                for inner in ("p2c", "c2p"):
                    if inner in pins:
                        return pins[inner][0]
        raise CheckError(f"no pad found on port {port}")

    # loads of a net and of every buffer that it feeds
    def buffered_loads(self, net):
        found = []
        pending = [net]
        while pending:
            for name, pin in self.loads.get(pending.pop(), []):
                master = self.instances[name][0]
                if BUFFER.match(master):
                    pending.append(self.net(name, "X"))
                else:
                    found.append((name, pin))
        return found


# an instance pin below the testbench's dut
def reference(name, pin):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return f"dut.{name}.{pin}"
    return f"dut.\\{name} .{pin}"


# the kit's cell models with a delay on flop and latch outputs, written for this run only
def cell_library(work):
    with open(need(CELLS, "cell model")) as handle:
        text = handle.read()
    parts = re.split(r"(?=`timescale)", text)
    delayed = 0
    for index, part in enumerate(parts):
        # Without it, a flop whose clock passes a few more zero-delay gates (a clock gate,
        # a tree buffer) than its neighbour's takes the neighbour's new value in the same step.
        # The clock gate's own latch stays without, as its output is the gated clock.
        if re.search(r"\bihp_(dff|latch)\w*\s*\(", part) and "GCLK" not in part:
            parts[index], count = re.subn(r"\bbuf \((Q|Q_N),", rf"buf #({OUTPUT_DELAY}) (\1,", part)
            delayed += count
    if delayed == 0:
        raise CheckError(f"no flop output found to delay in {CELLS}")
    path = os.path.join(work, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as handle:
        handle.write("".join(parts))
    return path


def models(work, masters):
    files = [cell_library(work), need(PRIMITIVES, "cell primitive model"), need(PADS, "pad model"),
             need(os.path.join(TESTBENCH, "physical.v"), "physical cell model")]
    cores = set()
    for master in sorted(masters):
        if master.startswith("RM_IHPSG13_"):
            files.append(need(os.path.join(SRAM, master + ".v"), "memory model"))
            cores.add(SRAM_CORES[master[:13]])
    files += [need(os.path.join(SRAM, core), "memory model") for core in sorted(cores)]
    return files


def build(name, work, netlist, bench, includes=()):
    os.makedirs(work, exist_ok=True)
    sources = [need(os.path.join(TESTBENCH, bench), "testbench"), netlist.path,
               *models(work, netlist.masters())]
    output = os.path.join(work, name + ".vvp")
    if os.path.exists(output):
        os.remove(output)

    # FUNCTIONAL selects the memory models without timing checks
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", output]
    command += [f"-I{folder}" for folder in includes]
    result = subprocess.run(command + sources, capture_output=True, text=True)
    log = os.path.join(work, name + "_compile.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command + sources) + "\n" + result.stdout + result.stderr)
    # the kit's ifnone lines draw a "sorry" each, and specify blocks are not used
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if line.strip() and "sorry: ifnone" not in line]
    if result.returncode != 0 or not os.path.isfile(output):
        raise CheckError(f"Icarus could not compile the netlist ({'; '.join(errors[:3])}), see {log}")
    return output


def simulate(name, work, vvp, plusargs=(), timeout=600):
    log = os.path.join(work, name + "_sim.log")
    try:
        result = subprocess.run(["vvp", "-n", vvp, *plusargs], capture_output=True, text=True,
                                timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran past {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"simulation exited with {result.returncode}, see {log}")
    if "SIMULATION END" not in result.stdout:
        raise CheckError(f"simulation stopped early, see {log}")
    return result.stdout.splitlines()
