#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py: hand-off folder of one revision, with manifest
# ============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# Folder under construction, removed on failure
partial = None


def fail(message):
    if partial:
        shutil.rmtree(partial, ignore_errors=True)
    print(f"HANDOFF FAIL: {message}")
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def columns(rows, indent="  "):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    return [indent + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in rows]


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--revision", required=True)
parser.add_argument("--period", required=True, help="core clock period of the revision, ps")
parser.add_argument("--runs", required=True, help="table of recorded runs")
parser.add_argument("--out", required=True)
parser.add_argument("views", nargs="+", help="LEVEL:SOURCE:DESTINATION")
options = parser.parse_args()

views = []
for view in options.views:
    parts = view.split(":")
    if len(parts) != 3 or not all(parts):
        fail(f"'{view}' is not LEVEL:SOURCE:DESTINATION")
    views.append(dict(level=parts[0], source=parts[1], destination=parts[2]))

missing = [view["source"] for view in views if not os.path.isfile(view["source"])]
if missing:
    fail("missing " + ", ".join(missing))

# ----------------------------------------------------------------------------
# Commit
# ----------------------------------------------------------------------------

status, head = git("rev-parse", "HEAD")
if status != 0:
    fail("not a git checkout")
head = head.strip()
_, changes = git("status", "--porcelain", "--untracked-files=no")
changes = changes.splitlines()
tree = "working tree clean" if not changes else \
    "working tree with uncommitted changes: " + ", ".join(line.strip() for line in changes)

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

# The folder is built beside its final place and moved there at the end, so
# a failed hand-off never leaves a folder that looks complete.
handoff_root = os.path.abspath(os.path.join("build", "handoff"))
if not os.path.abspath(options.out).startswith(handoff_root + os.sep):
    fail(f"the output folder {options.out} must lie in build/handoff")
partial = options.out.rstrip("/") + ".partial"
shutil.rmtree(partial, ignore_errors=True)

for view in views:
    before = os.stat(view["source"])
    target = os.path.join(partial, view["destination"])
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copy2(view["source"], target)
    after = os.stat(view["source"])
    copied = os.stat(target)

    # A flow run that finishes during the copy rewrites the source
    if (before.st_size, before.st_mtime_ns) != (after.st_size, after.st_mtime_ns) \
            or copied.st_size != after.st_size:
        fail(f"{view['source']} changed while it was copied; run the hand-off again")

    view["copy"] = target
    view["bytes"] = copied.st_size
    view["sha256"] = sha256(target)

    tracked, _ = git("ls-files", "--error-unmatch", view["source"])
    view["tracked"] = tracked == 0
    if view["tracked"]:
        modified, _ = git("diff", "--quiet", "HEAD", "--", view["source"])
        view["made"] = f"commit {head[:7]}" + (", modified" if modified else "")

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

if not os.path.isfile(options.runs):
    fail(f"missing {options.runs}")
recorded = []
with open(options.runs) as handle:
    for number, line in enumerate(handle, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{options.runs}:{number}: expected revision, level, run, flow and sha256")
        recorded.append(dict(zip(("revision", "level", "run", "flow", "sha256"), fields)))

# A level's run is the recorded run whose final netlist this is
runs = {}
for level in sorted({view["level"] for view in views if not view["tracked"]}):
    netlists = [view for view in views
                if view["level"] == level and not view["tracked"] and view["source"].endswith(".v")]
    if len(netlists) != 1:
        fail(f"level {level} needs exactly one final netlist among the views")
    netlist = netlists[0]
    rows = [row for row in recorded if row["revision"] == options.revision
            and row["level"] == level and row["sha256"] == netlist["sha256"]]
    if not rows:
        fail(f"{netlist['source']} (sha256 {netlist['sha256']}) is not a recorded run of "
             f"{level}, {options.revision} revision; record the run and add its row to {options.runs}")
    # A rebuild with the same netlist (a lane rebuilt on a new machine, or
    # the ECO lane with new views) is recorded as a run of its own: the last
    # recorded row names the build
    runs[level] = rows[-1] | dict(netlist=netlist["source"])

for view in views:
    if not view["tracked"]:
        run = runs[view["level"]]
        view["made"] = f"run {run['run']}"

# ----------------------------------------------------------------------------
# Constraints and what they source
# ----------------------------------------------------------------------------

sibling = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")
delivered = {view["destination"] for view in views}
sources = []
for view in views:
    if not view["destination"].endswith(".sdc"):
        continue
    with open(view["copy"]) as handle:
        for line in handle:
            found = re.match(r"^\s*source\s+(.+?)\s*$", line)
            if not found:
                continue
            argument = found.group(1)
            name = sibling.match(argument)
            if name:
                inside = os.path.join(os.path.dirname(view["destination"]), name.group(1))
                if inside not in delivered:
                    fail(f"{view['source']} sources {name.group(1)}, which is not in the hand-off")
                sources.append((view["destination"], inside, "delivered"))
            elif os.path.isabs(argument):
                if not os.path.isfile(argument):
                    fail(f"{view['source']} sources {argument}, which does not exist")
                sources.append((view["destination"], argument,
                                f"not delivered, sha256 {sha256(argument)}"))
            else:
                fail(f"{view['source']}: cannot resolve 'source {argument}'")

# ----------------------------------------------------------------------------
# Lane layout in the top's GDS
# ----------------------------------------------------------------------------

try:
    import klayout.db as db
except ImportError:
    fail("the klayout Python module is needed to read the GDS files")


def layout_of(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def signature(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        fail(f"{path} has no cell {name}")
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return dict(shapes=shapes, children=cell.child_instances(),
                box=cell.bbox().to_dtype(layout.dbu))


gds = {view["level"]: view for view in views
       if not view["tracked"] and view["source"].endswith(".gds")}
if set(gds) != {"sfb", "sfb_lane"}:
    fail("the views need one GDS of sfb and one of sfb_lane")

top_layout = layout_of(gds["sfb"]["copy"])
lane_layout = layout_of(gds["sfb_lane"]["copy"])
tops = [cell.name for cell in top_layout.top_cells()]
if tops != ["sfb"]:
    fail(f"{gds['sfb']['source']} has top cells {tops}, not sfb alone")
merged = signature(top_layout, "sfb_lane", gds["sfb"]["source"])
alone = signature(lane_layout, "sfb_lane", gds["sfb_lane"]["source"])

# The top's GDS must carry the lane exactly as the lane's own GDS has it
if merged != alone:
    fail(f"the sfb_lane cell in {gds['sfb']['source']} differs from {gds['sfb_lane']['source']} "
         f"({sum(merged['shapes'].values())} against {sum(alone['shapes'].values())} shapes); "
         "the top's GDS was streamed from another lane")

lane_index = top_layout.cell("sfb_lane").cell_index()
placed = sum(instance.size() for instance in top_layout.cell("sfb").each_inst()
             if instance.cell_index == lane_index)
empty = [name for name in ("fakeram_256x128",)
         if top_layout.cell(name) is not None
         and all(top_layout.cell(name).shapes(index).size() == 0 for index in top_layout.layer_indexes())]

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

lines = [
    "# Generated by scripts/handoff_manifest.py (make handoff); do not edit",
    f"Yarrow-SFB hand-off, {options.revision} revision, clk {options.period} ps",
    f"Assembled at commit {head}, {tree}",
    "",
    "Runs",
    "  Each level's run is found by the sha256 of its final netlist, and its other files are read",
    "  from the same build folder.",
]
lines += columns([("level", "run", "flow commit", "final netlist")] +
                 [(level, run["run"], run["flow"], run["netlist"]) for level, run in runs.items()])

lines += ["", "Files"]
lines += columns([("file", "bytes", "sha256", "made by", "from")] +
                 [(view["destination"], str(view["bytes"]), view["sha256"], view["made"], view["source"])
                  for view in views])

lines += ["", "Constraints"]
lines += columns([("file", "sources", "note")] + sources)
if options.period == "937":
    lines.append("  The functional files give clk 937 ps when CLOCK_PERIOD is not set in the environment.")
else:
    lines.append(f"  The functional files are read with CLOCK_PERIOD={options.period} in the environment.")

box = merged["box"]
lines += ["", "Layout",
          f"  The sfb_lane cell in gds/sfb.gds equals gds/sfb_lane.gds: "
          f"{sum(merged['shapes'].values()):,} shapes on {len(merged['shapes'])} layers, "
          f"{merged['children']:,} child instances, {box.width():.3f} x {box.height():.3f} um, "
          f"placed {placed} times in sfb."]
for name in empty:
    lines.append(f"  {name} is an empty cell: the kit has no layout of the SRAM.")

os.makedirs(partial, exist_ok=True)
with open(os.path.join(partial, "MANIFEST"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

shutil.rmtree(options.out, ignore_errors=True)
os.rename(partial, options.out)
print("\n".join(lines))
print(f"HANDOFF PASS: {len(views)} files in {options.out}")
