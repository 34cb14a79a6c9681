"""Flat gate-level netlist reader and the settings shared by the gate-level simulations."""

import glob
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("GATE_BUILD_DIR", "/var/cache/evaporite/gate")
FLOW_DIR = os.path.join(ROOT, "build", "flow")
SIM_THREADS = int(os.environ.get("GATE_SIM_THREADS", "4"))

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
]
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
]


def latest_netlist():
    """The netlist of the furthest layout stage built, taken as the newest build/flow/STAGE/*.v after synthesis."""
    found = []
    for path in glob.glob(os.path.join(FLOW_DIR, "*", "*.v")):
        if os.path.basename(os.path.dirname(path)) != "synth":
            found.append((os.path.getmtime(path), path))
    if not found:
        sys.exit(f"no layout netlist under {FLOW_DIR}: run make scan first")
    return max(found)[1]


def netlist_argument(value):
    path = value or latest_netlist()
    if not os.path.isfile(path):
        sys.exit(f"netlist {path} not found")
    return os.path.abspath(path)


# cell pin directions, from the kit's models
def model_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as text:
            content = text.read()
        for found in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", content, re.M | re.S):
            names = set()
            for declared in re.finditer(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", found.group(2),
                                        re.M):
                names.update(name.strip() for name in declared.group(1).split(","))
            outputs[found.group(1)] = names
    return outputs


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path, top="evaporite"):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = model_outputs(CELL_MODELS + SRAM_MODELS[1:])
        with open(path) as text:
            content = text.read()
        start = re.search(r"^module\s+" + re.escape(top) + r"\b", content, re.M)
        if not start:
            sys.exit(f"{path}: no module {top}")
        end = content.index("endmodule", start.end())
        self.parse(content[start.end():end])

    def parse(self, text):
        tokens = [token.rstrip() if token.startswith("\\") else token for token in TOKEN.findall(text)]
        position = tokens.index(";") + 1
        while position < len(tokens):
            statement_end = tokens.index(";", position)
            statement = tokens[position:statement_end]
            position = statement_end + 1
            if not statement:
                continue
            if statement[0] in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif statement[0] == "assign":
                self.alias(statement)
            else:
                self.instance(statement)

    def declare(self, statement):
        bounds = None
        rest = statement[1:]
        if rest and rest[0] == "[":
            bounds = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in (token for token in rest if token != ","):
            if bounds:
                self.widths[name] = bounds
            if statement[0] != "wire":
                self.ports[name] = statement[0]

    def bits(self, tokens):
        """Net names, most significant first, of a connection expression."""
        if not tokens:
            return []
        if tokens[0] == "{":
            result, item = [], []
            for token in tokens[1:-1]:
                if token == ",":
                    result += self.bits(item)
                    item = []
                else:
                    item.append(token)
            return result + self.bits(item)
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{tokens[0]}[{tokens[2]}]"]
        if len(tokens) == 1:
            name = tokens[0]
            if re.match(r"\d+'", name):
                digits = name.split("'")[1]
                return [f"1'b{bit}" for bit in bin(int(digits[1:].replace("_", ""), 2 if digits[0] in "bB" else
                                                       16 if digits[0] in "hH" else 10))[2:]]
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        sys.exit(f"{self.path}: connection {' '.join(tokens)} not understood")

    def alias(self, statement):
        """An assign statement, kept as a buffer named after the net that it drives."""
        equals = statement.index("=")
        targets, sources = self.bits(statement[1:equals]), self.bits(statement[equals + 1:])
        if len(targets) != len(sources):
            sys.exit(f"{self.path}: assign {' '.join(statement[1:])} not understood")
        for target, source in zip(targets, sources):
            name = f"assign {target}"
            self.instances[name] = ("assign", {"A": [source], "X": [target]})
            self.driver[target] = (name, "X")
            self.loads[source].append((name, "A"))

    def instance(self, statement):
        cell, name = statement[0], statement[1]
        if statement[2] != "(":
            sys.exit(f"{self.path}: instance {name} not understood")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != ".":
                sys.exit(f"{self.path}: instance {name} not understood")
            pin = statement[index + 1]
            depth, close = 0, index + 2
            for close in range(index + 2, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[close], 0)
                if depth == 0:
                    break
            pins[pin] = self.bits(statement[index + 3:close])
            index = close + 1
        self.instances[name] = (cell, pins)
        outputs = self.outputs.get(cell)
        if outputs is None:
            sys.exit(f"{self.path}: cell {cell} of {name} has no model")
        for pin, nets in pins.items():
            for bit, net in enumerate(nets):
                terminal = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]")
                if pin in outputs:
                    self.driver[net] = terminal
                else:
                    self.loads[net].append(terminal)

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        return nets[0] if nets else None


def simulation(top, bench, netlist, out, plusargs=()):
    """Simulator command for a bench around a netlist, with the kit's cell and SRAM models and no timing."""
    command = [os.path.join(ROOT, "tools", "gate_sim.sh"), top, os.path.join(out, "cache"), str(SIM_THREADS)]
    return command + CELL_MODELS + SRAM_MODELS + [netlist, os.path.join(ROOT, bench)] + list(plusargs)


def run(command, log_path, timeout):
    """Runs a simulation, keeps its output in log_path and returns (exit code, output, seconds)."""
    started = time.time()
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    with open(log_path + ".cmd", "w") as text:
        text.write(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=ROOT)
        output, code = result.stdout, result.returncode
    except FileNotFoundError:
        output, code = f"{command[0]} not found\n", 127
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
        code = 124
    with open(log_path, "w") as text:
        text.write(output)
    return code, output, time.time() - started
