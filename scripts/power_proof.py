#!/usr/bin/env python3
"""Release 1.4's clock gates against release 1.3: every proof job of a job file, each with its bad input.

Usage: power_proof.py --jobs FILE --earlier DIR --later DIR --out DIR --seq-equiv CMD [--jobs-parallel N]
                      [--only NAME..]

DIR are the two releases' source copies (rtl/ below each). A job is one of
- seq-equiv: the command given by --seq-equiv (the team's equivalence tool, see tools/), which prints
  'SEQ EQUIV TOP: EQUIVALENT|NOT EQUIVALENT|NO ANSWER ...' and exits 0, 1 or 2;
- miter: scripts/proof_miter.py and SymbiYosys on the miter it writes;
- property: a harness of assertions read after the later release's sources, proved by SymbiYosys;
- reach: scripts/input_reach.py on the later release's module as the miter reads it with its gates as
  enables: an input reaches only registers behind gates on a given enable (its bad input, with
  'fault_earlier', is the same check on the earlier release's module, which must fail).
A job's 'later' may name a mutant patch, applied to a copy of the later release before the job runs.
Every job states what it expects: 'equal' (proved, with an unbounded engine) or 'differs' (a
counterexample trace). Each job with a 'fault' patch runs again on a copy of the later release with
that patch, and must then give a counterexample. A job that ends otherwise (no answer, a time-out, an
error, a missing trace) fails the run. The table of results goes to OUT/results.txt.
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def sources(rtl):
    files = sorted(f for f in os.listdir(rtl) if f.endswith(".sv") and f not in ("evaporite_pkg.sv", "evaporite.sv"))
    return [os.path.join(rtl, "evaporite_pkg.sv")] + [os.path.join(rtl, f) for f in files]


def patched_copy(base, patch, dest):
    """A copy of the source tree BASE with PATCH applied exactly."""
    if os.path.exists(dest):
        shutil.rmtree(dest)
    shutil.copytree(os.path.join(base, "rtl"), os.path.join(dest, "rtl"))
    r = subprocess.run(["patch", "-d", dest, "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                        "-i", os.path.join(ROOT, patch)], capture_output=True, text=True)
    log = r.stdout + r.stderr
    if r.returncode != 0 or re.search(r"offset|fuzz|reversed|ignored|FAILED", log, re.I):
        raise RuntimeError(f"{patch} does not apply exactly: {log.strip()}")
    return dest


def run(cmd, cwd, log, timeout):
    """Run CMD in a session of its own; at the time-out the whole session is stopped."""
    start = time.time()
    with open(log, "w") as lf:
        proc = subprocess.Popen(cmd, cwd=cwd, stdout=lf, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            rc = proc.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(proc.pid, signal.SIGKILL)
            proc.wait()
            rc = "timeout"
            lf.write(f"\npower_proof: stopped after {timeout} s\n")
    return rc, time.time() - start


def sby_outcome(folder, rc):
    """(result, detail) of a SymbiYosys run in FOLDER."""
    status = os.path.join(folder, "status")
    text = open(status).read().split()[0] if os.path.exists(status) else "NONE"
    if rc == "timeout":
        return "undecided", "time-out"
    log = open(os.path.join(folder, "logfile.txt")).read() if os.path.exists(os.path.join(folder, "logfile.txt")) else ""
    if text == "PASS" and rc == 0:
        return "equal", ""
    if text == "FAIL" and rc == 2:
        fails = re.findall(r"failed assertion (\S+) at (\S+)(?: step (\d+))?", log)
        traces = [os.path.join(os.path.dirname(folder), t) for t in re.findall(r"counterexample trace: (\S+)", log)]
        traces = [t for t in traces if os.path.exists(t)]
        if not traces:
            return "undecided", "a failed assertion without a trace"
        where = fails[0][1] if fails else "?"
        step = fails[0][2] if fails and fails[0][2] else "?"
        m = re.match(r"(\S+?):(\d+)\.", where)
        src = os.path.join(os.path.dirname(folder), os.path.basename(m.group(1))) if m else ""
        if m and os.path.exists(src):
            text = open(src).read().splitlines()[int(m.group(2)) - 1].strip()
            names = re.findall(r"\\?a_(\S+?)\s*==", text)
            where += " (" + (", ".join(names) if names else text[:120]) + ")"
        return "differs", f"{where}, step {step}; trace {os.path.relpath(traces[0], ROOT)}"
    return "undecided", f"status {text}, exit {rc}"


def miter_args(job, earlier, later, out, fault=False):
    a = [sys.executable, os.path.join(ROOT, "scripts/proof_miter.py"), "--top", job["top"],
         "--a-files", *sources(os.path.join(earlier, "rtl")), *[os.path.join(ROOT, f) for f in job.get("extra", [])],
         "--b-files", *sources(os.path.join(later, "rtl")), *[os.path.join(ROOT, f) for f in job.get("extra", [])],
         "--kit-cells", os.path.join(ROOT, "tests/formal/kit_cells.sv"),
         "--reset", *job.get("resets", ["rst_n"]), "--clock", *job.get("clocks", ["clk"]),
         "--engine", job.get("fault_engine", job.get("engine", "abc pdr")) if fault else job.get("engine", "abc pdr"),
         "--mode", job.get("fault_mode", job.get("mode", "prove")) if fault else job.get("mode", "prove"),
         "--depth", str(job.get("fault_depth", job.get("depth", 20)) if fault else job.get("depth", 20)),
         "--out", out]
    if job.get("gates_as_enables"):
        a.append("--gates-as-enables")
    if job.get("b_define"):
        a += ["--b-define", *job["b_define"]]
    if job.get("a_define"):
        a += ["--a-define", *job["a_define"]]
    for key, opt in (("box", "--box"), ("box_model", "--box-model"), ("hold", "--hold"), ("split", "--split"),
                     ("when", "--when"), ("probe", "--probe"), ("cut", "--cut"), ("share", "--share")):
        if job.get(key):
            a += [opt, *job[key]]
    for key, opt in (("model_files", "--model-files"), ("assume", "--assume")):
        if job.get(key):
            a += [opt, *[os.path.join(ROOT, f) for f in job[key]]]
    return a


def check(job, earlier, later, out, seq_equiv, defines=(), fault=False, side="b"):
    """Run one check; return (result, detail, seconds)."""
    os.makedirs(out, exist_ok=True)
    timeout = job.get("timeout", 1800)
    kind = job["kind"]
    if kind == "seq-equiv":
        cmd = [*seq_equiv.split(), os.path.join(out, "equiv"), job["top"], ",".join(job.get("clocks", ["clk"])),
               ",".join(job.get("resets", ["rst_n"])), os.path.join(earlier, "rtl"), os.path.join(later, "rtl")]
        rc, secs = run(cmd, ROOT, os.path.join(out, "equiv.log"), timeout)
        line = open(os.path.join(out, "equiv.log")).read().strip().splitlines()
        line = line[-1] if line else ""
        if rc == 0 and "EQUIVALENT (" in line and "NOT" not in line:
            return "equal", "", secs
        if rc == 1:
            trace = os.path.join(out, "equiv", "seq.vcd")
            detail = re.sub(r"^SEQ EQUIV \S+: ", "", line)
            if not os.path.exists(trace):
                return "undecided", "a difference without a trace: " + detail, secs
            return "differs", f"{detail}; trace {os.path.relpath(trace, ROOT)}", secs
        return "undecided", line or f"exit {rc}", secs
    if kind == "miter":
        rc, secs0 = run(miter_args(job, earlier, later, out, fault), ROOT, os.path.join(out, "miter.log"), 600)
        if rc != 0:
            return "undecided", "the miter could not be built: " + open(os.path.join(out, "miter.log")).read()[-500:], secs0
        rc, secs = run(["sby", "-f", "-d", "proof", "proof.sby"], out, os.path.join(out, "sby.log"), timeout)
        result, detail = sby_outcome(os.path.join(out, "proof"), rc)
        return result, detail, secs0 + secs
    if kind == "reach":
        args = miter_args(dict(job, gates_as_enables=True), earlier, later, out)
        rc, secs0 = run(args, ROOT, os.path.join(out, "miter.log"), 600)
        if rc != 0:
            return "undecided", "the design could not be read: " + open(os.path.join(out, "miter.log")).read()[-500:], secs0
        rc, secs = run([sys.executable, os.path.join(ROOT, "scripts/input_reach.py"),
                        os.path.join(out, f"{side}_enables.json"), job["top"], job["input"], job["enable"]],
                       ROOT, os.path.join(out, "reach.log"), 600)
        line = open(os.path.join(out, "reach.log")).read().strip().splitlines()
        line = line[-1] if line else ""
        if rc == 0 and line.startswith("INPUT REACH PASS"):
            return "equal", line, secs0 + secs
        if rc == 1 and line.startswith("INPUT REACH FAIL"):
            return "differs", line, secs0 + secs
        return "undecided", line or f"exit {rc}", secs0 + secs
    if kind == "property":
        rtl = os.path.join(later, "rtl")
        files = [os.path.join(rtl, f) for f in job["sources"]]
        harness = os.path.join(ROOT, job["harness"])
        with open(os.path.join(out, "property.sby"), "w") as f:
            f.write("[options]\nmode prove\nmulticlock on\n\n[engines]\n" + job.get("engine", "abc pdr") + "\n\n")
            f.write("[script]\n")
            f.write(f"read_slang -D FORMAL {' '.join(os.path.basename(x) for x in files)} kit_cells.sv "
                    + " ".join(f"--top {t}" for t in job["tops"]) + "\n")
            f.write("chformal -remove\n")
            defs = "".join(f" -D{d}" for d in defines)
            f.write(f"read_verilog -formal -sv{defs} {os.path.basename(harness)}\nprep -top {job['top']}\n\n[files]\n")
            for x in files + [harness, os.path.join(ROOT, "tests/formal/kit_cells.sv")]:
                f.write(x + "\n")
        rc, secs = run(["sby", "-f", "-d", "proof", "property.sby"], out, os.path.join(out, "sby.log"), timeout)
        result, detail = sby_outcome(os.path.join(out, "proof"), rc)
        return result, detail, secs
    raise SystemExit(f"power_proof: job {job['name']}: unknown kind {kind}")


def do_job(job, args):
    name = job["name"]
    out = os.path.join(args.out, name)
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    earlier = args.earlier if job.get("earlier", "1.3") == "1.3" else args.later
    later = args.later
    try:
        if job.get("later_patch"):
            later = patched_copy(args.later, job["later_patch"], os.path.join(out, "later"))
        result, detail, secs = check(job, earlier, later, os.path.join(out, "check"), args.seq_equiv)
    except Exception as e:  # a patch that does not apply, a tool that did not start
        result, detail, secs = "undecided", f"{type(e).__name__}: {e}", 0.0
    row = {"name": name, "result": result, "detail": detail, "secs": secs, "expect": job["expect"]}
    if job.get("fault") or job.get("fault_define") or job.get("fault_earlier"):
        try:
            if job.get("fault_earlier"):
                fresult, fdetail, fsecs = check(job, earlier, later, os.path.join(out, "fault"), args.seq_equiv,
                                                side="a")
            elif job.get("fault"):
                bad = patched_copy(later, job["fault"], os.path.join(out, "fault_src"))
                fresult, fdetail, fsecs = check(job, earlier, bad, os.path.join(out, "fault"), args.seq_equiv,
                                                fault=True)
            else:
                fresult, fdetail, fsecs = check(job, earlier, later, os.path.join(out, "fault"), args.seq_equiv,
                                                [job["fault_define"]])
        except Exception as e:
            fresult, fdetail, fsecs = "undecided", f"{type(e).__name__}: {e}", 0.0
        row.update(fault=job.get("fault") or ("define " + job["fault_define"] if job.get("fault_define") else
                   "the earlier release's module"), fault_result=fresult,
                   fault_detail=fdetail, fault_secs=fsecs)
    return row


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("--jobs", required=True)
    ap.add_argument("--earlier", required=True)
    ap.add_argument("--later", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--seq-equiv", required=True)
    ap.add_argument("--jobs-parallel", type=int, default=4)
    ap.add_argument("--only", nargs="*", default=[])
    ap.add_argument("--skip", nargs="*", default=[])
    args = ap.parse_args()
    args.earlier, args.later, args.out = map(os.path.abspath, (args.earlier, args.later, args.out))
    jobs = tomllib.load(open(args.jobs, "rb"))["job"]
    unknown = set(args.skip) - {j["name"] for j in jobs}
    if unknown:
        sys.exit(f"power_proof: no job {sorted(unknown)}")
    jobs = [j for j in jobs if j["name"] not in args.skip]
    if args.only:
        unknown = set(args.only) - {j["name"] for j in jobs}
        if unknown:
            sys.exit(f"power_proof: no job {sorted(unknown)}")
        jobs = [j for j in jobs if j["name"] in args.only]
    for d in (args.earlier, args.later):
        if not os.path.exists(os.path.join(d, "rtl", "evaporite_pkg.sv")):
            sys.exit(f"PROOF FAIL: {d}/rtl is missing (make e64-src power-src)")
    os.makedirs(args.out, exist_ok=True)
    # the longest jobs first
    order = sorted(jobs, key=lambda j: -j.get("weight", 1))
    with concurrent.futures.ThreadPoolExecutor(args.jobs_parallel) as pool:
        rows = {r["name"]: r for r in pool.map(lambda j: do_job(j, args), order)}

    failed = []
    lines = ["Release 1.4 against release 1.3: proof jobs (scripts/power_proof.py)", ""]
    for job in jobs:
        r = rows[job["name"]]
        engine = job.get("engine", "abc pdr")
        if job["kind"] == "reach":
            bounded = "structural, every path from the input"
        elif job.get("mode") == "bmc":
            bounded = f"bounded: no difference within {job.get('depth', 20)} cycles ({engine}), not a proof"
        elif job["kind"] == "seq-equiv":
            bounded = "unbounded, the equivalence tool"
        elif engine.endswith("pdr"):
            bounded = f"unbounded, PDR ({engine})"
        elif engine.startswith("smtbmc"):
            bounded = f"unbounded, k-induction of depth {job.get('depth', 20)}"
        else:
            bounded = f"engine {engine}"
        ok = r["result"] == r["expect"]
        verdict = {"equal": (f"{bounded}" if job.get("mode") == "bmc" else
                             f"holds ({bounded})" if job["kind"] == "reach" else f"proved equal ({bounded})"),
                   "differs": "differs (counterexample)",
                   "undecided": "UNDECIDED"}[r["result"]]
        lines.append(f"{'PASS' if ok else 'FAIL'} {job['name']}: {verdict}, expected "
                     f"{'equal' if r['expect'] == 'equal' else 'a difference'}; {r['secs']:.0f} s"
                     + (f"; {r['detail']}" if r["detail"] else ""))
        lines.append(f"    covers: {', '.join(job.get('modules', []))}; {job.get('note', '')}".rstrip("; "))
        if not ok:
            failed.append(job["name"])
        if "fault" in r:
            fok = r["fault_result"] == "differs"
            lines.append(f"    {'PASS' if fok else 'FAIL'} bad input {os.path.basename(r['fault'])}: "
                         f"{r['fault_result']}; {r['fault_secs']:.0f} s; {r['fault_detail']}")
            if not fok:
                failed.append(job["name"] + " (bad input)")
    lines.append("")
    skipped = f"; not run: {', '.join(args.skip)}" if args.skip else ""
    lines.append(f"PROOF {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}: {len(jobs)} jobs{skipped}")
    text = "\n".join(lines) + "\n"
    open(os.path.join(args.out, "results.txt"), "w").write(text)
    sys.stdout.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
