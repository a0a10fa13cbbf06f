# Hand-off timing against the sign-off

import argparse
import concurrent.futures
import os
import subprocess
import sys

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MACRO_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SRAMS = ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")


def libraries(corner, mode, handoff, block):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    found = [os.path.join(platform, "lib", f"sg13g2_stdcell_{SIGNOFF_CORNERS[corner]}.lib")]
    found += [os.path.join(kit, "sg13g2_sram", "lib", f"{sram}_{MACRO_CORNERS[corner]}.lib") for sram in SRAMS]
    if block:
        found.append(os.path.join(handoff, block, f"{block}_{'' if mode == 'func' else 'shift_'}{corner}.lib"))
    return found


# Setup at the slow corner, hold at the fast one, both at the typical one
SIDES = {"slow": ("max",), "typ": ("max", "min"), "fast": ("min",)}


def session(top, block, handoff, work, mode, corner):
    out = os.path.join(work, f"{mode}_{corner}.tsv")
    environment = dict(os.environ)
    environment.update({
        "TRIAL_LIBS": " ".join(libraries(corner, mode, handoff, block)),
        "TRIAL_TOP": top,
        "TRIAL_NETLIST": os.path.join(handoff, top, f"{top}.v"),
        "TRIAL_SPEF": os.path.join(handoff, top, f"{top}_{corner}.spef"),
        "TRIAL_SDC": os.path.join(handoff, top, f"{top}_{mode}.sdc"),
        "TRIAL_OUT": out,
    })
    for name in ("TRIAL_NETLIST", "TRIAL_SPEF", "TRIAL_SDC"):
        if not os.path.exists(environment[name]):
            raise RuntimeError(f"{environment[name]} is missing")
    if os.path.exists(out):
        os.remove(out)
    with open(os.path.join(work, f"{mode}_{corner}.log"), "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-exit", "checks/handoff_timing.tcl"], env=environment,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(out):
        raise RuntimeError(f"the {mode} session at {corner} failed (exit {result.returncode})")
    return read_trial(out)


# An endpoint has a path in each path group: keep the worst
def keep(found, key, slack, startpoint):
    if key not in found or slack < found[key][0]:
        found[key] = (slack, startpoint)


# {(side, endpoint): (slack, startpoint)}
def read_trial(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            side, slack, endpoint, startpoint = line.rstrip("\n").split("\t")
            keep(found, (side, endpoint), float(slack), startpoint)
    return found


def read_signoff(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                keep(found, (fields[1], fields[5]), float(fields[4]), fields[6])
    if not found:
        raise RuntimeError(f"{path} holds no slack")
    return found


# Endpoints of a group: from an input port, to an output port, or inside
def group_of(endpoint, startpoint):
    if "/" not in endpoint:
        return "outputs"
    if "/" not in startpoint:
        return "inputs"
    return "internal"


def worst(paths, side, group):
    slacks = [(slack, endpoint) for (path_side, endpoint), (slack, start) in paths.items()
              if path_side == side and (group == "all" or group_of(endpoint, start) == group)]
    return min(slacks) if slacks else (None, None)


def main():
    parser = argparse.ArgumentParser(description="Time a level's hand-off views and compare with its sign-off run")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--top", default="rrf_core")
    parser.add_argument("--block", default="rrf_partition", help="the hardened block inside, or none")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    block = "" if arguments.block == "none" else arguments.block

    runs = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "typ", "fast")]
    signoff = {}
    for mode, corner in runs:
        path = os.path.join(arguments.signoff, "timing", mode, SIGNOFF_CORNERS[corner], "sta.tsv")
        if not os.path.exists(path):
            print(f"trial: {path} is missing")
            return 1
        signoff[(mode, corner)] = read_signoff(path)

    print(f"trial: {len(runs)} sessions of sta on {arguments.handoff}/{arguments.top}, {arguments.jobs} at a time")
    trial = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(session, arguments.top, block, arguments.handoff, arguments.work, *run): run
                   for run in runs}
        for future in concurrent.futures.as_completed(futures):
            try:
                trial[futures[future]] = future.result()
            except RuntimeError as error:
                print(f"trial: {error}")
                return 1
            print(f"trial: {' '.join(futures[future])} done")

    lines = ["mode   corner  check  group      hand-off    sign-off  difference  endpoint (hand-off's worst)"]
    for mode, corner in runs:
        for side in SIDES[corner]:
            for group in ("all", "inputs", "outputs", "internal"):
                mine, endpoint = worst(trial[(mode, corner)], side, group)
                theirs, _ = worst(signoff[(mode, corner)], side, group)
                if mine is None or theirs is None:
                    lines.append(f"{mode:6} {corner:7} {'setup' if side == 'max' else 'hold':6} {group:9}  no paths")
                    continue
                lines.append(f"{mode:6} {corner:7} {'setup' if side == 'max' else 'hold':6} {group:9} {mine:+9.3f} "
                             f"{theirs:+11.3f} {mine - theirs:+11.3f}  {endpoint}")
    lines.append("")
    lines.append("mode   corner  side  endpoints  only one side  largest difference at one endpoint")
    for mode, corner in runs:
        mine = trial[(mode, corner)]
        theirs = signoff[(mode, corner)]
        for side in ("max", "min"):
            shared = [key for key in mine if key[0] == side and key in theirs]
            alone = len({key for key in mine if key[0] == side} ^ {key for key in theirs if key[0] == side})
            largest = max(shared, key=lambda key: abs(mine[key][0] - theirs[key][0]))
            difference = mine[largest][0] - theirs[largest][0]
            lines.append(f"{mode:6} {corner:7} {side:5} {len(shared):9} {alone:14}  {difference:+.3f} ns at {largest[1]} "
                         f"({mine[largest][0]:+.3f} against {theirs[largest][0]:+.3f})")
    report = os.path.join(arguments.work, "timing.rpt")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"trial: wrote {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
