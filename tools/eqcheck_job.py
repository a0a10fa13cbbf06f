#!/usr/bin/env python3
# Equivalence job for one level

import argparse
import json
import os
import re
import shutil
import sys


# Output ports become plain wires, in the header and the declarations
def drop_ports(text, ports):
    end = text.index(");")
    header, body = text[:end], text[end:]
    for port in ports:
        header, count = re.subn(r",\s*%s\b" % re.escape(port), "", header, count=1)
        if not count:
            header, count = re.subn(r"\b%s\s*,\s*" % re.escape(port), "", header, count=1)
        body, declared = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+%s\s*;" % re.escape(port),
                                 r"\1wire\2 %s;" % port, body, count=1, flags=re.M)
        if not count or not declared:
            sys.exit("eqcheck_job: no output port %s in the netlist" % port)
    return header + body


# The buffer in front of the first output port, scan outputs aside, becomes an inverter. A gate
# changed inside the logic can leave the checker without a relation between the registers
# (exit 2), where this difference shows at a port with every register alike.
def change_one_gate(text):
    for match in re.finditer(r"^(\s*)sg13g2_buf_(\d+)(\s+)(\S+)\s*\((.*?)\);", text, re.M | re.S):
        output = re.search(r"\.X\(([^()\s]+)\s*\)", match.group(5))
        if not output or output.group(1).startswith("scan_out"):
            continue
        if not re.search(r"^\s*output\s+(\[\d+:\d+\]\s+)?%s\s*;" % re.escape(output.group(1).split("[")[0]),
                         text, re.M):
            continue
        print("eqcheck_job: %s (sg13g2_buf_%s) before port %s becomes sg13g2_inv_%s"
              % (match.group(4), match.group(2), output.group(1), match.group(2)))
        cell = match.group(0).replace("sg13g2_buf_", "sg13g2_inv_", 1).replace(".X(", ".Y(", 1)
        return text[:match.start()] + cell + text[match.end():]
    sys.exit("eqcheck_job: no buffer before an output port to change")


# Synthesis stages as hints. The netlists that hints.lec names hold the black boxes as
# instances, so each gets the reference's box modules appended. Stages that it does not name
# are left as they are, and the checker leaves them out of its ladder.
def copy_stages(source, work):
    stages = os.path.join(work, "in", "stages")
    shutil.rmtree(stages, ignore_errors=True)
    shutil.copytree(source, stages)
    with open(os.path.join(work, "in", "reference.v.boxes")) as stream:
        boxes = stream.read()
    with open(os.path.join(stages, "hints.lec")) as stream:
        middles = [line.split()[2] for line in stream if line.startswith("middle ")]
    if not middles:
        sys.exit("eqcheck_job: no middle netlist in %s/hints.lec" % source)
    for name in middles:
        with open(os.path.join(stages, name), "a") as stream:
            stream.write(boxes)
    print("eqcheck_job: hints from %s (%s)" % (source, " ".join(middles)))


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--change-gate", action="store_true")
    parser.add_argument("--hints")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # Candidate copy one folder below the work folder
    os.makedirs(os.path.join(args.work, "in"), exist_ok=True)
    with open(args.netlist) as stream:
        text = stream.read()
    text = drop_ports(text, args.drop_port)
    if args.change_gate:
        text = change_one_gate(text)
    with open(os.path.join(args.work, "in", "netlist.v"), "w") as stream:
        stream.write(text)

    # Job file
    held = ", ".join("%s: %s" % tuple(item.split("=")) for item in args.hold)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        "verilog_design1_top: '%s'" % top,
        "verilog_design2_top: '%s'" % top,
        "liberty_files: %s" % quoted(os.path.realpath(lib) for lib in args.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(clocks),
        "constants: {%s}" % held,
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]

    if args.hints:
        copy_stages(args.hints, args.work)
        lines.append("hints: ['in/stages']")

    # Clock crossings are left to the sign-off
    if len(clocks) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(args.work, "job.yaml"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("eqcheck_job: %s, clocks %s, netlist %s" % (top, " ".join(clocks), args.netlist))


if __name__ == "__main__":
    main()
