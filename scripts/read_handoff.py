#!/usr/bin/env python3
"""Read-back of the hand-off views in OpenSTA, OpenROAD and KLayout, a few sessions at a time."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
LEVELS = ["mlse_tile", "mlse_top"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
VIEWS = ["timing", "lef", "gds"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--root", required=True, help="hand-off folder, with one folder for each level")
parser.add_argument("--logs", required=True, help="folder for the session logs and summary.txt")
parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
parser.add_argument("--views", nargs="+", default=VIEWS, choices=VIEWS)
parser.add_argument("--chains", nargs="+", default=[], metavar="LEVEL=FILE",
                    help="scan_chains.txt of each level, whose chain clocks the shift views are held to")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
args = parser.parse_args()

logs = Path(args.logs).resolve()
logs.mkdir(parents=True, exist_ok=True)
root = str(Path(args.root).resolve())
tools = {name: os.environ.get(name.upper(), name) for name in ("sta", "openroad", "klayout")}


def absolute(variable):
    return " ".join(os.path.abspath(path) for path in os.environ.get(variable, "").split())


# Clock of each scan port bit, from the chains' lines "chain PORT CLOCK LENGTH", and for a chain
# of a tile on the top's ports, "tile PORT INSTANCE CHAIN" with that chain's line of the tile
chain_lines = {}
for entry in args.chains:
    level, _, path = entry.partition("=")
    if level not in LEVELS or not path:
        sys.exit(f"read_handoff: --chains takes LEVEL=FILE, not {entry}")
    try:
        chain_lines[level] = [line.split() for line in Path(path).read_text().splitlines()
                              if line.startswith(("chain ", "tile "))]
    except OSError as error:
        sys.exit(f"read_handoff: {error}")


def scan_clocks(level):
    """Pairs of port bit and clock as one string, empty where the level's chains are not given."""
    clocks = {}
    for words in chain_lines.get(level, []):
        if words[0] == "chain":
            clocks[int(words[1])] = words[2]
        else:
            tile = {int(other[1]): other[2] for other in chain_lines.get("mlse_tile", []) if other[0] == "chain"}
            if int(words[3]) not in tile:
                sys.exit(f"read_handoff: the top's port {words[1]} carries tile chain {words[3]}, "
                         "which the tile's chains do not list")
            clocks[int(words[1])] = tile[int(words[3])]
    return " ".join(f"{bit} {clocks[bit]}" for bit in sorted(clocks))


# Each session runs in the log folder, without the mode variable of the
# constraints, so that a view that still leans on the repository fails.
environment = {name: value for name, value in os.environ.items() if name != "SIGNOFF_MODE"}

# Sessions as (name, command, environment)
sessions = []
for level in args.levels:
    base = {"READ_ROOT": root, "READ_LEVEL": level}
    if "timing" in args.views:
        for corner in args.corners:
            liberty = absolute(f"LIBERTY_{corner}")
            for mode in args.modes:
                sessions.append((f"{level} {corner} {mode}",
                                 [tools["sta"], "-no_init", "-no_splash", "-exit", str(SCRIPTS / "read_handoff.tcl")],
                                 dict(base, READ_CORNER=corner, READ_MODE=mode, READ_LIBERTY=liberty,
                                      READ_SCAN_CLOCKS=scan_clocks(level))))
    if "lef" in args.views:
        sessions.append((f"{level} lef",
                         [tools["openroad"], "-no_init", "-no_splash", "-exit", str(SCRIPTS / "read_handoff_lef.tcl")],
                         dict(base, KIT_LEFS=absolute("KIT_LEFS"))))
    if "gds" in args.views:
        sessions.append((f"{level} gds", [tools["klayout"], "-b", "-r", str(SCRIPTS / "read_handoff_gds.py")], base))


def run(session):
    """Returns the session's summary lines and whether it passed."""
    name, command, settings = session
    log = logs / (name.replace(" ", "_") + ".log")
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=logs,
                                    env=dict(environment, **settings), timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"read {name}: FAIL ({error})"], False
    lines = log.read_text(errors="replace").splitlines()
    summary = [line for line in lines if line.startswith(f"read {name}: ")]
    # OpenROAD reports to the log only, so any warning there fails the read.
    notes = [line for line in lines if re.match(r"\[(WARNING|ERROR) ", line)]
    passed = status == 0 and summary[-1:] == [f"read {name}: pass"] and not notes
    if not passed and not any(line.startswith(f"read {name}: FAIL") for line in summary):
        reasons = notes[:3] or [line for line in lines if line.startswith(("Error", "Traceback"))][:3]
        summary = [line for line in summary if line != f"read {name}: pass"]
        summary.append(f"read {name}: FAIL (exit {status}, {log}){''.join(' ' + line for line in reasons)}")
    return summary, passed


with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(run, sessions))

lines = [line for summary, _ in results for line in summary]
failed = [name for (name, _, _), (_, passed) in zip(sessions, results) if not passed]
lines.append(f"handoff read-back: {len(sessions) - len(failed)} passed, {len(failed)} failed")
(logs / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed or not sessions else 0)
