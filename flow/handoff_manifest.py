# Hand-off check and manifest

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pg.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_shift_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_func.sdc", f"{level}_shift.sdc"]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, size=1 << 16):
    with open(path, "rb") as stream:
        return stream.read(size).decode("latin-1")


def text(path):
    with open(path, encoding="latin-1") as stream:
        return stream.read()


# Pins of the DEF: name, layers, and whether it is a supply
def def_pins(path):
    pins = {}
    units = 1000.0
    name = None
    inside = False
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = tuple(number / units for number in numbers[:4])
            elif words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[0] == "-":
                name = words[1].replace("\\", "")
                pins[name] = {"layers": set(), "supply": "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"), "shapes": 0}
            elif inside and name and "LAYER" in words:
                pins[name]["layers"].add(words[words.index("LAYER") + 1])
                pins[name]["shapes"] += 1
            if inside and name and "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                pins[name]["supply"] = True
    return die, pins


def lef_macro(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": set()}
    pin = None
    section = None
    layer = None
    for line in text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"layers": set(), "use": "SIGNAL", "shapes": 0}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "pin":
                macro["pins"][pin]["layers"].add(layer)
            elif section == "obs":
                macro["obstructions"].add(layer)
        elif words[0] in ("RECT", "POLYGON") and section == "pin":
            macro["pins"][pin]["shapes"] += 1
    return macro


def check_level(level, folder, def_path):
    misses = []
    for name in expected_files(level):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            misses.append(f"{level}: {name} is missing")
        elif os.path.getsize(path) == 0:
            misses.append(f"{level}: {name} is empty")
    if misses:
        return misses

    # Abstract: outline, and every pin of the layout on its layers, supplies included
    die, pins = def_pins(def_path)
    macro = lef_macro(os.path.join(folder, f"{level}.lef"))
    size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    if macro["name"] != level:
        misses.append(f"{level}: the LEF's macro is {macro['name']}")
    if macro["size"] != size:
        misses.append(f"{level}: the LEF's size {macro['size']} is not the die's {size}")
    for name, pin in sorted(pins.items()):
        found = macro["pins"].get(name)
        if found is None:
            misses.append(f"{level}: pin {name} of the layout is not in the LEF")
        elif not pin["layers"] <= found["layers"]:
            misses.append(f"{level}: pin {name} is on {sorted(pin['layers'])} in the layout, {sorted(found['layers'])} in the LEF")
    for name in sorted(set(macro["pins"]) - set(pins)):
        misses.append(f"{level}: LEF pin {name} is not in the layout")
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name, pin in sorted(pins.items()):
        if pin["supply"] and (name not in supplies or supplies[name]["shapes"] < pin["shapes"]):
            misses.append(f"{level}: supply pin {name} lacks shapes in the LEF")
    if not supplies:
        misses.append(f"{level}: the LEF has no supply pins")
    print(f"handoff: {level}.lef {size[0]} by {size[1]} um, {len(macro['pins'])} pins of which "
          f"{len(supplies)} supplies ({sum(pin['shapes'] for pin in supplies.values())} shapes), "
          f"obstructions on {' '.join(sorted(macro['obstructions']))}")

    # Timing views: the cell, its insertion delay, arcs, and every signal pin
    signals = {name for name, pin in pins.items() if not pin["supply"]}
    for corner in CORNERS:
        for prefix in ("", "shift_"):
            name = f"{level}_{prefix}{corner}.lib"
            library = text(os.path.join(folder, name))
            if not re.search(rf'\bcell\s*\(\s*"?{level}"?\s*\)', library):
                misses.append(f"{level}: {name} has no cell {level}")
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in library:
                    misses.append(f"{level}: {name} has no {kind}")
            if "timing()" not in library:
                misses.append(f"{level}: {name} has no arcs")
            listed = set(re.findall(r'\b(?:pin|bus)\s*\(\s*"?([^"\)]+)"?\s*\)', library))
            absent = sorted(signal for signal in signals
                            if signal not in listed and re.sub(r"\[\d+\]$", "", signal) not in listed)
            if absent:
                misses.append(f"{level}: {name} lacks {len(absent)} pins, {' '.join(absent[:5])}")

    # Parasitics, netlists and constraints name the level
    for corner in CORNERS:
        name = f"{level}_{corner}.spef"
        if f'*DESIGN "{level}"' not in head(os.path.join(folder, name)):
            misses.append(f"{level}: {name} is not of {level}")
    for name, word in ((f"{level}.v", f"module {level}"), (f"{level}_pg.v", "VDD")):
        if word not in head(os.path.join(folder, name), 1 << 22):
            misses.append(f"{level}: {name} lacks {word}")
    for mode in ("func", "shift"):
        name = f"{level}_{mode}.sdc"
        constraints = text(os.path.join(folder, name))
        if "create_clock" not in constraints or "source " in constraints:
            misses.append(f"{level}: {name} is not a stand-alone file with clocks")
    return misses


# The flow's last stage of the level in the run log, and the sign-off runs that read its DEF
def origin(level, def_path, run_log, signoff_folder):
    finished = None
    if os.path.exists(run_log):
        for line in text(run_log).splitlines():
            if line.endswith(f"done fill {level}"):
                finished = line[:19]
    digest = sha256(def_path)
    runs = []
    if os.path.isdir(signoff_folder):
        for run in sorted(os.listdir(signoff_folder)):
            report = os.path.join(signoff_folder, run, "report.json")
            if not os.path.exists(report):
                continue
            with open(report) as stream:
                content = json.load(stream)
            if content.get("inputs", {}).get(def_path) == digest:
                runs.append(f"{run} ({content.get('verdict', 'no verdict')})")
    return finished, digest, runs


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views and write their manifest")
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER=FINAL_DEF")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--run-log", default="build/flow/run.log")
    parser.add_argument("--signoff", default="build/signoff")
    arguments = parser.parse_args()

    levels = [entry.split("=") for entry in arguments.level]
    misses = []
    for level, folder, def_path in levels:
        print(f"handoff: checking {folder} against {def_path}")
        if not os.path.exists(def_path):
            misses.append(f"{level}: the final DEF {def_path} is missing")
            continue
        misses += check_level(level, folder, def_path)
    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        print(f"HANDOFF FAIL: {len(misses)} misses, no manifest written")
        if os.path.exists(arguments.manifest):
            os.remove(arguments.manifest)
        return 1

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.strip()
    lines = [
        "# Ashuelot-RRF hand-off manifest",
        f"# written {datetime.datetime.now().strftime('%Y-%m-%d %H:%M:%S')} by flow/handoff_manifest.py",
        f"commit {commit} ({'clean' if not changes else 'with uncommitted changes'})",
    ]
    for level, folder, def_path in levels:
        finished, digest, runs = origin(level, def_path, arguments.run_log, arguments.signoff)
        lines.append(f"layout {level} {def_path} sha256 {digest}")
        lines.append(f"run {level} final stage done {finished or 'not in the run log'}; "
                     f"sign-off runs of this layout: {', '.join(runs) or 'none'}")
    lines.append("# size in bytes, sha256, file")
    for level, folder, def_path in levels:
        for name in expected_files(level):
            path = os.path.join(folder, name)
            lines.append(f"{os.path.getsize(path):>11} {sha256(path)} {path}")
    with open(arguments.manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("#")))
    print(f"HANDOFF PASS: {sum(len(expected_files(level)) for level, _, _ in levels)} views, manifest {arguments.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
