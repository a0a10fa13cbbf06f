#!/usr/bin/env python3
# Equivalence proof of one mutant

import argparse
import json
import os
import shutil
import subprocess
import sys
import time


def fail(message):
    print("mutant_proof: %s" % message, flush=True)
    sys.exit(3)


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        code = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if code != 0:
        with open(log) as stream:
            print("".join(stream.readlines()[-15:]), end="")
        fail("%s exited with %d (%s)" % (command[0], code, log))


# Word-level reference of the design in rtl, as gatesyn writes it for the checker
def reference(args, design, rtl, output):
    command = ["gatesyn", "ref", "--top", design["top"], "--threads", str(args.threads),
               "--findings", output + ".findings", "-o", output]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.join(rtl, name) for name in design["files"]]
    run(command, output + ".log")


# The checker reads word-level cells on the golden side only, so the mutant's reference is
# lowered to Yosys's gate cells. Constant x becomes 0 there, which the golden's free x covers.
def lower(args, top, source, output):
    script = output + ".ys"
    with open(script, "w") as stream:
        for lib in args.lib:
            stream.write("read_liberty -lib %s\n" % lib)
        stream.write("read_verilog -icells %s\n" % source)
        stream.write("hierarchy -top %s\n" % top)
        stream.write("techmap\nsetundef -zero\nopt_clean\n")
        stream.write("write_verilog -noattr -noexpr %s\n" % output)
    run(["yosys", "-q", "-s", script], output + ".log")


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--reset", help="the reset for the second mode, as rst_n: 0")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--expect", choices=["any", "difference"], default="any")
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for tool in ("gatesyn", "yosys", "eqcheck", "patch"):
        if not shutil.which(tool):
            fail("%s is not on PATH" % tool)
    work = os.path.realpath(args.work)
    if work != os.path.abspath(args.work):
        fail("%s passes through a symbolic link" % args.work)
    with open(args.design) as stream:
        design = json.load(stream)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # Copy the sources and apply the patch
    shutil.rmtree(work, ignore_errors=True)
    for side in ("original", "mutant"):
        for name in design["files"]:
            os.makedirs(os.path.join(work, side, os.path.dirname(name)), exist_ok=True)
            shutil.copy(name, os.path.join(work, side, name))
    print("mutant_proof: %s: applying %s" % (args.name, args.patch), flush=True)
    with open(args.patch) as stream:
        code = subprocess.call(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                "-d", os.path.join(work, "mutant")], stdin=stream,
                               stdout=open(os.path.join(work, "patch.log"), "w"), stderr=subprocess.STDOUT)
    if code != 0:
        print(open(os.path.join(work, "patch.log")).read(), end="")
        fail("%s does not apply" % args.patch)
    if subprocess.call(["diff", "-rq", os.path.join(work, "original"), os.path.join(work, "mutant")],
                       stdout=subprocess.DEVNULL) == 0:
        fail("%s changes nothing" % args.patch)

    # References of both sides, the mutant's lowered to gates
    check = os.path.join(work, "check")
    os.makedirs(os.path.join(check, "in"))
    print("mutant_proof: %s: references of %s" % (args.name, top), flush=True)
    reference(args, design, os.path.join(work, "original"), os.path.join(check, "in", "reference.v"))
    reference(args, design, os.path.join(work, "mutant"), os.path.join(work, "mutant.v"))
    lower(args, top, os.path.join(work, "mutant.v"), os.path.join(check, "in", "mutant.v"))

    # Mode replace first, which holds without a reset. Where it gives no proof, the designs are
    # compared again after the reset, with the registers that no reset sets powering up alike.
    results = [check_once(args, check, top, clocks, "replace", ["mode: replace"])]
    if results[0][1] != 0 and args.reset and args.expect == "any":
        results.append(check_once(args, check, top, clocks, "reset",
                                  ["mode: reset", "reset: {%s}" % args.reset,
                                   "reset_cycles: %d" % args.reset_cycles, "unset_registers: coupled"]))
    codes = [code for _, code, _, _ in results]
    word = "proved" if 0 in codes else "difference" if 1 in codes else "undecided"
    stages = "; ".join("%s exit %d %.0f s%s" % (mode, code, seconds, ", " + where if where else "")
                       for mode, code, seconds, where in results)
    result = "%-14s %-10s eqcheck  %s" % (args.name, word, stages)
    print(result, flush=True)
    with open(os.path.join(work, "result.txt"), "w") as stream:
        stream.write(result + "\n")

    if args.expect == "difference" and word != "difference":
        print("mutant_proof: %s: %s, where a difference was expected" % (args.name, word))
        sys.exit(1)


# One run of the checker in its own folder below check, with the inputs one folder down
def check_once(args, check, top, clocks, mode, job):
    folder = os.path.join(check, mode)
    os.makedirs(folder)
    shutil.copytree(os.path.join(check, "in"), os.path.join(folder, "in"))
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/mutant.v', 'in/reference.v.boxes']",
        "verilog_design1_top: '%s'" % top,
        "verilog_design2_top: '%s'" % top,
        "liberty_files: %s" % quoted(os.path.realpath(lib) for lib in args.lib),
        "golden_x: free",
        "coarse_cells: true",
        "fine_cells: both",
        "clock: %s" % quoted(clocks),
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: 'report.json'",
        "trace_vcd: 'difference.vcd'",
        "log_file: 'eqcheck.log'",
    ] + job
    if len(clocks) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(folder, "job.yaml"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Proof, with an outer limit in case the checker overstays its budget
    print("mutant_proof: %s: mode %s (budget %d s, %d threads)" % (args.name, mode, args.wall, args.threads),
          flush=True)
    start = time.time()
    with open(os.path.join(folder, "eqcheck.out"), "w") as stream:
        try:
            code = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=stream,
                                   stderr=subprocess.STDOUT, timeout=args.wall + 120)
        except subprocess.TimeoutExpired:
            code = 124
    seconds = time.time() - start
    with open(os.path.join(folder, "eqcheck.out")) as stream:
        output = stream.read()
    if code in (3, 4, 5):
        print(output[-2000:], end="")
        fail("the checker refused the job or could not run (exit %d, %s)" % (code, folder))
    for line in output.splitlines():
        if "Verdict" in line:
            print("    %s: %s" % (mode, line.split("] ", 3)[-1][:400]), flush=True)

    # Where a difference shows, and after how many frames
    where = ""
    try:
        with open(os.path.join(folder, "report.json")) as stream:
            differences = json.load(stream)["comparison"]["differences"]
        if code == 1 and differences:
            where = "at %s, frame %d" % (differences[0]["golden"], differences[0]["frames"])
    except (OSError, ValueError, KeyError):
        pass
    return mode, code, seconds, where

if __name__ == "__main__":
    main()
