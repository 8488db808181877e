#!/usr/bin/env python3
"""Manifest of one level's hand-off views, written once every view has been read back."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--level", required=True)
parser.add_argument("--folder", required=True, help="the level's hand-off folder")
parser.add_argument("--build", required=True, help="the level's build folder, with the views' constraint copies")
parser.add_argument("--read-summary", required=True, help="summary.txt of the read-back")
args = parser.parse_args()

level = args.level
folder = Path(args.folder)


def fail(reason):
    sys.exit(f"handoff_manifest {level}: {reason}")


def git(*words):
    try:
        return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(words)}: {error}")


# Only a read-back that passed as a whole, with every session of this level, gives a manifest.
try:
    summary = Path(args.read_summary).read_text().splitlines()
except OSError as error:
    fail(str(error))
if not summary or not re.fullmatch(r"handoff read-back: \d+ passed, 0 failed", summary[-1]):
    fail(f"the read-back in {args.read_summary} did not pass")
read_lines = [line for line in summary if line.startswith(f"read {level} ")]
passes = {line[5:-6] for line in read_lines if line.endswith(": pass")}
expected = {f"{level} {corner} {mode}" for corner in ("SS", "TT", "FF") for mode in ("func", "shift")}
expected |= {f"{level} lef", f"{level} gds"}
if passes != expected:
    fail(f"the read-back lacks {', '.join(sorted(expected - passes))}")

# The timing views are made from constraints without set_driving_cell, which name the slow library.
# Each mode's views have their own copies: views_CORNER.sdc for func and views_shift_CORNER.sdc for shift.
conditions = {}
for corner in ("SS", "TT", "FF"):
    for mode, stem in (("func", ""), ("shift", "shift_")):
        copy = Path(args.build) / f"views_{stem}{corner}.sdc"
        view = f"{level}_{stem}{corner}.lib"
        try:
            if re.search(r"^\s*set_driving_cell\b", copy.read_text(), re.M):
                fail(f"{copy} has set_driving_cell, so {view} counts a driver into its arcs")
            liberty = (folder / view).read_text()
        except OSError as error:
            fail(str(error))
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", liberty, re.M)
        temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", liberty, re.M)
        if not voltage or not temperature:
            fail(f"{view} gives no nominal voltage and temperature")
        condition = f"{corner}, {float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C"
        if mode == "func":
            conditions[corner] = condition
        elif condition != conditions[corner]:
            fail(f"{view} is at {condition} and {level}_{corner}.lib at {conditions[corner]}")

# Reference registers and their arrivals from the headers of the constraints
arrivals = []
for mode in ("func", "shift"):
    text = (folder / f"{level}_{mode}.sdc").read_text()
    found = re.findall(r"^#\s+(\w+)\s+(\S+): late at SS ([\d.]+), early at FF ([\d.]+)$", text, re.M)
    if not found:
        fail(f"{level}_{mode}.sdc gives no clock arrivals")
    arrivals += [(mode, row[0], f"``{row[1]}``", row[2], row[3]) for row in found]

# Views
views = [(f"{level}.gds", "GDS", ""), (f"{level}.lef", "LEF abstract", ""), (f"{level}.v", "netlist", "")]
views += [(f"{level}_{corner}.lib", "Liberty", f"{conditions[corner]}, func") for corner in ("SS", "TT", "FF")]
views += [(f"{level}_shift_{corner}.lib", "Liberty", f"{conditions[corner]}, shift") for corner in ("SS", "TT", "FF")]
views += [(f"{level}_{corner}.spef", "SPEF", conditions[corner]) for corner in ("SS", "TT", "FF")]
views += [(f"{level}_{mode}.sdc", "SDC", mode) for mode in ("func", "shift")]
rows = []
for name, kind, condition in views:
    path = folder / name
    if not path.is_file():
        fail(f"no {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    rows.append((name, kind, condition, f"{path.stat().st_size:,}", digest.hexdigest()))
listed = {row[0] for row in rows} | {"manifest.rst"}
unlisted = sorted(path.name for path in folder.iterdir() if path.name not in listed)
if unlisted:
    fail(f"files in {folder} that no view names: {', '.join(unlisted)}")

commit = git("rev-parse", "HEAD").strip()
changed = git("status", "--porcelain").strip()
source = f"commit {commit}" + (", with uncommitted changes" if changed else "")


def table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header, *body]:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


title = f"{level} hand-off views"
text = [title, "=" * len(title), ""]
text += [f"These views of {level} were written by make handoff from the routed layout of {source}.", ""]
text += table(("File", "View", "Corner or mode", "Bytes", "SHA-256"), rows)
text += ["Layout", "------", ""]
text += ["The GDS contains the standard cells with the filler and tap cells"
         + (", and the sixteen mlse_tile instances from the tile's own GDS" if level == "mlse_top" else "")
         + ". No metal fill is drawn, because the flow runs no density fill, so fill is left to the chip.", ""]
text += ["The netlist is the routed one without filler and tap cells."
         + (" It instantiates mlse_tile as a cell and contains no module of it." if level == "mlse_top" else ""), ""]
if len({row[4] for row in rows if row[1] == "SPEF"}) == 1:
    text += ["The three SPEF files hold the same extraction, because the kit has one set of RC rules.", ""]
text += ["Timing", "------", ""]
text += ["Each Liberty view was written in a session of its own corner and mode, from a copy of the constraints "
         "without set_driving_cell, whose cell names the slow library."
         + (" The top's views of each mode read the tile's views of that mode." if level == "mlse_top" else ""), ""]
text += ["The shift views hold the scan flops' SE pins at 1 in place of scan_en, because OpenSTA passes no "
         "rising clock edge through the kit's clock gate while its SE pin is held at 1, and the registers behind "
         "the gates would lose their arcs. scan_en keeps the setup and hold arcs of the clock gates' SE pins, "
         "which do not bind while the chip holds it at 1 through the shift.", ""]
text += ["The SDC files stand alone: they source no file and read no variable. The constraints count each port "
         "budget from the clock at a reference register near the mean clock arrival of the registers that a "
         "timing session loads: in the block's own sign-off and in these views, the block's own registers"
         + (" (the top's, without the tiles')" if level == "mlse_top" else "")
         + ". Flat timing of the whole partition counts from the mean of every register, the tiles' included "
         "(integration notes, section Clocks). Here each delay counts from the clock at its port instead. An input delay is the budget plus the "
         "register's arrival and an output delay the budget less it, with its late arrival at SS for the -max "
         "delays (setup) and its early arrival at FF for the -min delays (hold), derates included, as sign-off "
         "times them. The arrivals, in ps, are:", ""]
text += table(("Mode", "Clock", "Reference register", "Late at SS", "Early at FF"), arrivals)
if any("clock gates, which scan_en alone reaches" in line for line in read_lines):
    text += ["The read-back of the shift mode holds the scan flops' SE pins at 1 in place of scan_en, as the shift "
             "views were written. The clock gates' SE pins, which scan_en alone reaches, then have no required "
             "time, and the read-back accepts exactly those.", ""]
text += ["Read-back", "---------", ""]
text += ["Every view was read back by scripts/read_handoff.py in OpenSTA, OpenROAD and KLayout:", "", "::", ""]
text += [f"   {line}" for line in read_lines] + [""]
(folder / "manifest.rst").write_text("\n".join(text))
print(f"handoff manifest {level}: {len(rows)} views from {source}")
