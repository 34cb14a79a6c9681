#!/usr/bin/env python3
"""Sequential equivalence job of one module: side a (the earlier release) against side b (the later one).

Writes, into --out, a Yosys script for each side (the module flattened, its SRAM macros and the modules
named by --box left as boxes whose pins become ports of the module), a miter that drives both sides
with the same inputs and compares their outputs at every step, and a SymbiYosys job that proves it.
Run the job with ``sby -f OUT/proof.sby``.

- The clock gate's kit cell is read as its function (--kit-cells): a latch that is open while the
  clock is low and holds GATE | SCE while it is high, ANDed with the clock. The job runs with
  multiclock on, so every clock is an input that may change at any step, latches are latches and
  each register takes its data at the rising edge of its own clock.
- A macro is a box: both sides read its outputs from one free input of the miter, and its inputs are
  compared as the macro reads them: the enables, clocks and BIST select always, the address in a
  read or write, the data and mask in a write (functional pins while A_BIST_EN is low, BIST pins
  while it is high). Two designs that pass the same accesses to a macro at every step read the same
  data from it, whatever it holds.
- A box of --box is compared at every pin, except an input that only side b has and whose name
  ends in scan_en, which is then held low as the job holds scan_en. Its outputs are free inputs of
  the miter, shared by both sides; with --box-model TYPE=MODULE (or INSTANCE=MODULE) they come from
  one MODULE for each such box, fed from side a's pins, and a port of MODULE that is no pin of the
  box is a free input of the miter.
- An input of --split is free on each side and the same on both only where its condition holds (an
  input that the earlier and later producers may set apart while it is not valid); an output of
  --when is compared only where its condition holds (a_X there is side a's output X).
- Held inputs (--hold, scan_en=0 by default) are constants on both sides; each reset of --reset and
  each clock of --clock is low in the first step, so that every latch of a clock gate is open then
  and the gated clocks start low on both sides (a latch has no reset). Files of --assume are put into the miter as they are (assumptions on the
  inputs, or assertions on the sides' outputs, which the job then proves too); a line
  'foreach TYPE: TEXT' is written once for each box of TYPE, with {a:PIN} and {b:PIN} standing for
  that box's pin on side a or b. A wire of --probe becomes the outputs a_NAME and b_NAME, which only
  such files read (an invariant that the job proves with the rest).
"""
import argparse
import json
import os
import re
import subprocess
import sys

MACROS = {
    "RM_IHPSG13_1P_512x32_c2_bm_bist": 32,
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 64,
}


def macro_stubs():
    text = ["// Empty modules of the SRAM macros: their pins only, read as boxes."]
    for name, w in MACROS.items():
        text.append(
            f"module {name} (\n"
            f"  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [{w-1}:0] A_DIN,\n"
            f"  input A_DLY, output [{w-1}:0] A_DOUT, input [{w-1}:0] A_BM, input A_BIST_CLK, input A_BIST_EN,\n"
            f"  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR,\n"
            f"  input [{w-1}:0] A_BIST_DIN, input [{w-1}:0] A_BIST_BM);\nendmodule")
    return "\n".join(text) + "\n"


def ident(name):
    """A Verilog identifier for a name, escaped where it needs it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def run_yosys(script, log):
    with open(log, "w") as lf:
        rc = subprocess.call(["yosys", "-q", "-s", script], stdout=lf, stderr=subprocess.STDOUT)
    if rc != 0:
        sys.stdout.write(open(log).read()[-3000:])
        sys.exit(f"proof_miter: yosys failed ({log})")


def gates_to_enables(js_in, js_out, top):
    """Rewrite a flattened design whose clock_gate cells are boxes: each register clocked by a gate's
    output takes the gate's root clock and a data multiplexer that holds it unless every gate on the
    way is enabled (en | test_en); a gated clock that reaches anything but a register's clock (a box
    pin, a port) is replaced there by that enable. Gates fed by gated clocks (nested) are followed."""
    design = json.load(open(js_in))
    mod = design["modules"][top]
    cells = mod["cells"]
    nxt = [max([b for n in mod["netnames"].values() for b in n["bits"] if isinstance(b, int)] + [1]) + 1]

    def new_bit():
        nxt[0] += 1
        return nxt[0]

    gates = {n: c for n, c in cells.items() if c["type"] == "clock_gate"}
    by_gclk = {c["connections"]["gclk"][0]: n for n, c in gates.items()}
    resolved = {}

    def resolve(name):
        """(root clock bit, enable bit) of gate NAME."""
        if name in resolved:
            return resolved[name]
        c = gates[name]["connections"]
        en = new_bit()
        cells[f"$gate_en${name}"] = {"type": "$or", "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1,
                                     "B_WIDTH": 1, "Y_WIDTH": 1}, "port_directions": {"A": "input", "B": "input",
                                     "Y": "output"}, "connections": {"A": c["en"], "B": c["test_en"], "Y": [en]},
                                     "attributes": {}}
        clk = c["clk"][0]
        if clk in by_gclk:
            root, outer = resolve(by_gclk[clk])
            both = new_bit()
            cells[f"$gate_and${name}"] = {"type": "$and", "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1,
                                          "B_WIDTH": 1, "Y_WIDTH": 1}, "port_directions": {"A": "input",
                                          "B": "input", "Y": "output"},
                                          "connections": {"A": [outer], "B": [en], "Y": [both]}, "attributes": {}}
            en = both
        else:
            root = clk
        resolved[name] = (root, en)
        return resolved[name]

    for n in list(gates):
        resolve(n)
    converted = 0
    for n, c in list(cells.items()):
        if n in gates:
            continue
        conn = c["connections"]
        clkport = "CLK" if "CLK" in conn else None
        if clkport and len(conn[clkport]) == 1 and conn[clkport][0] in by_gclk:
            root, en = resolved[by_gclk[conn[clkport][0]]]
            if "D" not in conn or "Q" not in conn:
                sys.exit(f"proof_miter: {n} ({c['type']}) on a gated clock has no D and Q")
            d = [new_bit() for _ in conn["D"]]
            w = len(d)
            cells[f"$gate_hold${n}"] = {"type": "$mux", "parameters": {"WIDTH": w},
                                        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                                        "connections": {"A": conn["Q"], "B": conn["D"], "S": [en], "Y": d},
                                        "attributes": {}}
            conn["D"] = d
            conn[clkport] = [root]
            converted += 1
        # any other use of a gated clock takes its enable
        for port, bits in conn.items():
            if c.get("port_directions", {}).get(port) == "input" and not (n.startswith("$gate_")):
                conn[port] = [resolved[by_gclk[b]][1] if b in by_gclk else b for b in bits]
    for port in mod["ports"].values():
        if port["direction"] == "output":
            port["bits"] = [resolved[by_gclk[b]][1] if b in by_gclk else b for b in port["bits"]]
    for n in gates:
        del cells[n]
    json.dump(design, open(js_out, "w"))
    return len(gates), converted


def prepare(side, top, files, defines, out, kit_cells, boxes, enables=False, probes=(), cuts=(), inputs=()):
    """Flatten one side, turn its boxes into ports, rename it TOP_SIDE; return its ports and boxes."""
    stubs = os.path.join(out, "macros.sv")
    with open(stubs, "w") as f:
        f.write(macro_stubs())
    il = os.path.join(out, f"{side}.il")
    js = os.path.join(out, f"{side}.json")
    defs = " ".join(f"-D {d}" for d in defines)
    types = list(MACROS) + list(boxes)
    script = os.path.join(out, f"{side}.ys")
    with open(script, "w") as f:
        f.write(f"# side {side}: {top} flattened, its boxes made ports\n")
        bb = " ".join(f"--blackboxed-module {b}" for b in boxes + (["clock_gate"] if enables else []))
        f.write(f"read_slang -D FORMAL {defs} --empty-blackboxes {bb} --top {top} "
                f"{kit_cells} {stubs} {' '.join(files)}\n")
        f.write(f"hierarchy -top {top}\nproc\nflatten\n")
        if enables:
            pre = os.path.join(out, f"{side}_gates.json")
            f.write(f"opt_clean\nwrite_json {pre}\n")
        # the design's own assertions are not part of the claim
        f.write("@SPLIT@")
        f.write("chformal -remove\n")
        for p in probes:
            if p not in inputs:
                f.write(f"select -assert-count 1 w:{p}\nexpose w:{p}\n")
        for c in cuts:
            f.write(f"select -assert-count 1 w:{c}\ncutpoint w:{c}\n")
        for i in inputs:
            f.write(f"select -assert-count 1 w:{i}\nexpose -input w:{i}\n")
        for t in types:
            f.write(f"tee -q -o {out}/{side}.boxes.{t} select -list {top}/t:{t}\n")
        f.write("expose -evert " + " ".join(f"t:{t}" for t in types) + "\n")
        f.write("opt_clean\n")
        f.write(f"rename {top} {top}_{side}\n")
        f.write(f"hierarchy -top {top}_{side}\n")
        f.write(f"write_rtlil {il}\nwrite_json {js}\n")
    text = open(script).read()
    if enables:
        first, second = text.split("@SPLIT@")
        open(script, "w").write(first)
        run_yosys(script, os.path.join(out, f"{side}.log"))
        n_gates, n_regs = gates_to_enables(pre, os.path.join(out, f"{side}_enables.json"), top)
        script2 = os.path.join(out, f"{side}_2.ys")
        open(script2, "w").write(f"read_json {out}/{side}_enables.json\nhierarchy -top {top}\n" + second)
        run_yosys(script2, os.path.join(out, f"{side}_2.log"))
        print(f"proof_miter: side {side}: {n_gates} clock gates as enables of {n_regs} registers")
    else:
        open(script, "w").write(text.replace("@SPLIT@", ""))
        run_yosys(script, os.path.join(out, f"{side}.log"))
    mod = json.load(open(js))["modules"][f"{top}_{side}"]
    ports = {name: (p["direction"], len(p["bits"])) for name, p in mod["ports"].items()}
    cells = {}
    for t in types:
        for line in open(os.path.join(out, f"{side}.boxes.{t}")):
            line = line.strip()
            if "/" in line:
                cells[line.split("/", 1)[1]] = t
    return ports, cells


def model_ports(files, module, out):
    js = os.path.join(out, f"model_{module}.json")
    script = os.path.join(out, f"model_{module}.ys")
    with open(script, "w") as f:
        f.write(f"read_verilog -sv -formal {' '.join(files)}\nhierarchy -top {module}\nproc\nwrite_json {js}\n")
    run_yosys(script, os.path.join(out, f"model_{module}.log"))
    mod = json.load(open(js))["modules"][module]
    return {name: (p["direction"], len(p["bits"])) for name, p in mod["ports"].items()}


def width(w):
    return f"[{w - 1}:0] " if w > 1 else ""


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("--top", required=True)
    ap.add_argument("--a-files", nargs="+", required=True, help="sources of side a (the earlier release)")
    ap.add_argument("--b-files", nargs="+", required=True, help="sources of side b (the later release)")
    ap.add_argument("--a-define", nargs="*", default=[])
    ap.add_argument("--b-define", nargs="*", default=[])
    ap.add_argument("--kit-cells", required=True, help="formal model of the kit cells")
    ap.add_argument("--reset", nargs="+", default=["rst_n"], help="active-low resets, low in the first step")
    ap.add_argument("--clock", nargs="*", default=["clk"], help="clocks, low in the first step")
    ap.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held, NAME=VALUE")
    ap.add_argument("--box", nargs="*", default=[], help="modules read as boxes on both sides")
    ap.add_argument("--box-model", nargs="*", default=[],
                    help="TYPE=MODULE or INSTANCE=MODULE: each such box is driven by one MODULE, fed from side a's pins")
    ap.add_argument("--model-files", nargs="*", default=[], help="sources of the box models")
    ap.add_argument("--assume", nargs="*", default=[], help="files of SystemVerilog lines put into the miter")
    ap.add_argument("--split", nargs="*", default=[],
                    help="NAME=COND: input NAME is free on each side, and the same on both where COND holds")
    ap.add_argument("--when", nargs="*", default=[],
                    help="NAME=COND: output NAME is compared only where COND holds (a_X names side a's output X)")
    ap.add_argument("--probe", nargs="*", default=[],
                    help="internal wires made outputs a_NAME and b_NAME, not compared, for the --assume files")
    ap.add_argument("--cut", nargs="*", default=[],
                    help="internal wires driven by a free value in every step, on each side apart")
    ap.add_argument("--share", nargs="*", default=[],
                    help="internal wires of side b driven by side a's (a --probe each): an equality that another "
                         "job proves, put into the structure so that the logic behind it is one on both sides")
    ap.add_argument("--gates-as-enables", action="store_true",
                    help="read each clock gate as the enable of the registers behind it, one clock, no multiclock")
    ap.add_argument("--engine", default="abc pdr")
    ap.add_argument("--mode", default="prove")
    ap.add_argument("--depth", type=int, default=20)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    top = args.top
    kit = os.path.abspath(args.kit_cells)
    pa, ca = prepare("a", top, [os.path.abspath(f) for f in args.a_files], args.a_define, out, kit, args.box,
                     args.gates_as_enables, args.probe, args.cut)
    pb, cb = prepare("b", top, [os.path.abspath(f) for f in args.b_files], args.b_define, out, kit, args.box,
                     args.gates_as_enables, args.probe, args.cut, args.share)
    held = dict(h.split("=") for h in args.hold)
    if ca != cb:
        sys.exit(f"proof_miter: the sides' boxes differ: {sorted(set(ca.items()) ^ set(cb.items()))}")
    models = dict(m.split("=") for m in args.box_model)
    model_files = [os.path.abspath(f) for f in args.model_files]

    def box_of(name):
        for inst in ca:
            if name.startswith(inst + "."):
                return inst, name[len(inst) + 1:]
        return None, None

    errors, ignored = [], []
    for name in sorted(set(pa) | set(pb)):
        da, db = pa.get(name, (None, 0)), pb.get(name, (None, 0))
        if name in held:
            continue
        if name in args.share:
            if not (da[0] == "output" and db[0] == "input" and name in args.probe):
                errors.append(f"shared wire {name}: must be a probe, an output on side a and an input on side b")
            continue
        if da[0] is None and db[0] == "output" and box_of(name)[0] and name.endswith("scan_en"):
            ignored.append(name)
        elif da[0] is None or db[0] is None:
            errors.append(f"port {name} is only on side {'a' if db[0] is None else 'b'}")
        elif da != db:
            errors.append(f"port {name}: {da} on side a, {db} on side b")
    if errors:
        sys.exit("proof_miter: the sides differ in their ports:\n  " + "\n  ".join(errors))
    for r in args.reset + args.clock:
        if r not in pa:
            sys.exit(f"proof_miter: no input {r}")

    # box outputs driven by a model, and the models' own free inputs
    driven, model_inst, model_free = set(), [], []
    for inst, t in sorted(ca.items()):
        model = models.get(inst, models.get(t))
        if model is None:
            continue
        mp = model_ports(model_files, model, out)
        conns = []
        for port, (d, w) in sorted(mp.items()):
            pin = f"{inst}.{port}"
            if d == "input" and pa.get(pin, (None,))[0] == "output":
                conns.append(f".{port}({ident('a_' + pin)})")
            elif d == "output" and pa.get(pin, (None,))[0] == "input":
                driven.add(pin)
                conns.append(f".{port}({ident(pin)})")
            elif d == "input":
                model_free.append((pin, w))
                conns.append(f".{port}({ident(pin)})")
            else:
                sys.exit(f"proof_miter: model {model} port {port} has no pin on box {inst}")
        model_inst.append(f"  {model} {ident('m_' + inst)} (" + ", ".join(conns) + ");")

    split = dict(x.split("=", 1) for x in args.split)
    when = dict(x.split("=", 1) for x in args.when)
    for n in list(split) + list(when):
        if n not in pa:
            sys.exit(f"proof_miter: no port {n}")
    inputs = [n for n, (d, w) in sorted(pa.items()) if d == "input" and n not in held and n not in driven]
    inputs += [n + "__b" for n in sorted(split)]
    outputs = [n for n, (d, w) in sorted(pa.items()) if d == "output"]
    lines = ["// Miter written by scripts/proof_miter.py: both sides from reset, the same inputs, outputs compared",
             "module miter ("]
    decl = [f"  input wire {width(pa[n.removesuffix('__b')][1])}{ident(n)}" for n in inputs]
    decl += [f"  input wire {width(w)}{ident(n)}" for n, w in model_free]
    lines.append(",\n".join(decl))
    lines.append(");")
    for n in sorted(driven):
        lines.append(f"  wire {width(pa[n][1])}{ident(n)};")
    for side, ports in (("a", pa), ("b", pb)):
        for n, (d, w) in sorted(ports.items()):
            if d == "output":
                lines.append(f"  wire {width(w)}{ident(side + '_' + n)};")
    for side, ports in (("a", pa), ("b", pb)):
        conns = []
        for n, (d, w) in sorted(ports.items()):
            if n in held:
                conns.append(f".{ident(n)}({w}'d{held[n]})")
            elif d == "input" and side == "b" and n in args.share:
                conns.append(f".{ident(n)}({ident('a_' + n)})")
            elif d == "input" and side == "b" and n in split:
                conns.append(f".{ident(n)}({ident(n + '__b')})")
            elif d == "input":
                conns.append(f".{ident(n)}({ident(n)})")
            else:
                conns.append(f".{ident(n)}({ident(side + '_' + n)})")
        lines.append(f"  {top}_{side} u_{side} (\n    " + ",\n    ".join(conns) + "\n  );")
    lines += model_inst
    for n in ignored:
        lines.append(f"  // {n}: side b only, held low with scan_en")
        lines.append(f"  always @* assert ({ident('b_' + n)} == 1'b0);")
    lines.append("  reg init = 1'b1;")
    lines.append("  always @($global_clock) init <= 1'b0;")
    for n, cond in sorted(split.items()):
        lines.append(f"  // {n}: free on each side, the same where {cond}")
        lines.append(f"  always @* if ({cond}) assume ({ident(n)} == {ident(n + '__b')});")
    for r in args.reset + ([] if args.gates_as_enables else args.clock):
        lines.append(f"  always @* if (init) assume (!{ident(r)});")

    def eq(pin):
        return f"({ident('a_' + pin)} == {ident('b_' + pin)})"

    compared = 0
    for n in outputs:
        if n in args.probe:
            continue
        inst, pin = box_of(n)
        if inst and ca[inst] in MACROS:
            continue
        if n in when:
            lines.append(f"  always @* if ({when[n]}) assert {eq(n)};")
        else:
            lines.append(f"  always @* assert {eq(n)};")
        compared += 1
    for inst, t in sorted(ca.items()):
        if t not in MACROS:
            continue
        p = lambda pin: f"{inst}.{pin}"
        a = lambda pin: ident("a_" + p(pin))
        lines.append(f"  // {inst}: the pins as the macro reads them")
        for pin in ("A_CLK", "A_BIST_CLK", "A_DLY", "A_BIST_EN"):
            lines.append(f"  always @* assert {eq(p(pin))};")
        lines.append(f"  always @* if (!{a('A_BIST_EN')}) begin")
        lines.append(f"    assert {eq(p('A_MEN'))};")
        lines.append(f"    if ({a('A_MEN')}) assert ({eq(p('A_WEN'))} && {eq(p('A_REN'))});")
        lines.append(f"    if ({a('A_MEN')} && ({a('A_WEN')} || {a('A_REN')})) assert {eq(p('A_ADDR'))};")
        lines.append(f"    if ({a('A_MEN')} && {a('A_WEN')}) assert ({eq(p('A_DIN'))} && {eq(p('A_BM'))});")
        lines.append("  end else begin")
        lines.append(f"    assert {eq(p('A_BIST_MEN'))};")
        lines.append(f"    if ({a('A_BIST_MEN')}) assert ({eq(p('A_BIST_WEN'))} && {eq(p('A_BIST_REN'))});")
        lines.append(f"    if ({a('A_BIST_MEN')} && ({a('A_BIST_WEN')} || {a('A_BIST_REN')})) "
                     f"assert {eq(p('A_BIST_ADDR'))};")
        lines.append(f"    if ({a('A_BIST_MEN')} && {a('A_BIST_WEN')}) "
                     f"assert ({eq(p('A_BIST_DIN'))} && {eq(p('A_BIST_BM'))});")
        lines.append("  end")
        compared += 1
    for f in args.assume:
        lines.append(f"  // from {os.path.basename(f)}")
        for line in open(f):
            m = re.match(r"\s*foreach\s+(\S+):\s*(.*)$", line)
            if not m:
                lines.append("  " + line.rstrip())
                continue
            insts = [i for i, t in sorted(ca.items()) if t == m.group(1)]
            if not insts:
                sys.exit(f"proof_miter: {f}: no box of type {m.group(1)}")
            for inst in insts:
                lines.append("  " + re.sub(r"\{([ab]):([^}]+)\}",
                                           lambda x: ident(x.group(1) + "_" + inst + "." + x.group(2)),
                                           m.group(2)))
    lines.append("endmodule")
    with open(os.path.join(out, "miter.sv"), "w") as f:
        f.write("\n".join(lines) + "\n")

    with open(os.path.join(out, "proof.sby"), "w") as f:
        f.write(f"# {top}: side a against side b, written by scripts/proof_miter.py\n")
        f.write("[options]\n")
        f.write(f"mode {args.mode}\n" + ("" if args.gates_as_enables else "multiclock on\n"))
        if args.mode == "bmc" or "smtbmc" in args.engine:
            f.write(f"depth {args.depth}\n")
        f.write("\n[engines]\n" + args.engine + "\n\n")
        f.write("[script]\nread_rtlil a.il\nread_rtlil b.il\n")
        if model_files:
            f.write(f"read_verilog -sv -formal {' '.join(os.path.basename(m) for m in model_files)}\n")
        f.write("read_verilog -formal -sv miter.sv\nprep -flatten -top miter\n\n")
        f.write(f"[files]\n{out}/a.il\n{out}/b.il\n{out}/miter.sv\n")
        for m in model_files:
            f.write(m + "\n")
    print(f"proof_miter: {top}: {len(inputs) + len(model_free)} inputs, {compared} outputs and macros compared, "
          f"{len(ca)} boxes; {out}/proof.sby")


if __name__ == "__main__":
    main()
