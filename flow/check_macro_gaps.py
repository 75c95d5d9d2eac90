# The kit's DRC decks on the space between macros that stand near each other, run in KLayout:
#
#   klayout -zz -r flow/check_macro_gaps.py -rd gds=G -rd macros="CELL ..." -rd out=DIR -rd main=DECK -rd extra=DECK
#     [-rd reach=20] [-rd threads=4]
#
# Sign-off reads a kit macro as a black box and counts no marker inside its outline, and where two macros meet
# their shared edge lies inside both. This check cuts the GDS round each pair of macro instances whose drawn
# extents come within reach of each other, runs the kit's main deck and its extra rules on those cuts (flat), and
# counts every marker that touches the space between the two, or their edges up to 0.5 um inside. A cut's own
# edges stand 6 um from that space, so the shapes that the cut truncates give no marker there. It prints one
# line, PASS or FAIL with the key macro_gaps, and exits non-zero unless it passes; a deck that does not run to
# its end fails the check.

import os
import re
import subprocess
import sys

import pya

KEY = "macro_gaps"
EDGE = 0.5
MARGIN = 6.0
DECK_DONE = {"main": r"tables '[\w ]+' completed", "extra": r"maximum ruleSet completed"}


def finish(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {KEY} {text}")
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def parameter(name, default=None):
    value = globals().get(name, default)
    if value is None:
        finish(False, f"no -rd {name} given")
    return value


# KLayout takes a deck's relative paths from the input's folder, so every path is made absolute.
gds_path, out = os.path.abspath(parameter("gds")), os.path.abspath(parameter("out"))
names = parameter("macros").split()
decks = {"main": os.path.abspath(parameter("main")), "extra": os.path.abspath(parameter("extra"))}
reach = float(parameter("reach", "20"))
threads = parameter("threads", "4")
os.makedirs(out, exist_ok=True)

layout = pya.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
macros = [(inst.cell.name, inst.dbbox()) for inst in top.each_inst() if inst.cell.name in names]
if not macros:
    finish(False, f"no instance of {' '.join(names)} in {gds_path}")

# Pairs whose drawn extents lie within reach, and the space between each pair: the box between the facing edges
# over the length that both share, with EDGE of each macro on either side.
pairs = []
for i, (_, a) in enumerate(macros):
    for _, b in macros[i + 1:]:
        dx = max(b.left - a.right, a.left - b.right)
        dy = max(b.bottom - a.top, a.bottom - b.top)
        if max(dx, dy) >= reach:
            continue
        if dy >= dx:
            low, high = (a, b) if a.bottom < b.bottom else (b, a)
            space = pya.DBox(max(a.left, b.left), low.top - EDGE, min(a.right, b.right), high.bottom + EDGE)
        else:
            left, right = (a, b) if a.left < b.left else (b, a)
            space = pya.DBox(left.right - EDGE, max(a.bottom, b.bottom), right.left + EDGE, min(a.top, b.top))
        pairs.append((max(dx, dy), space))
if not pairs:
    finish(True, f"no two of {len(macros)} macros within {reach:g} um of each other")

# One cell holding every cut, in the layout's own coordinates.
gaps = layout.create_cell("macro_gaps")
for _, space in pairs:
    cut = layout.clip(top.cell_index(), space.enlarged(MARGIN, MARGIN).to_itype(dbu))
    gaps.insert(pya.CellInstArray(cut, pya.Trans()))
cut_gds = os.path.join(out, "macro_gaps.gds")
options = pya.SaveLayoutOptions()
options.add_cell(gaps.cell_index())
layout.write(cut_gds, options)

spaces = pya.Region([pya.Box(space.to_itype(dbu)) for _, space in pairs])
found, rules_run, problems = {}, 0, []
for name, deck in decks.items():
    report, log = os.path.join(out, f"{name}.lyrdb"), os.path.join(out, f"{name}.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={cut_gds}", "-rd", "topcell=macro_gaps",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", "run_mode=flat", "-rd", f"threads={threads}"]
    with open(os.path.join(out, f"{name}.out"), "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = open(log).read() if os.path.exists(log) else ""
    if status != 0 or not re.search(DECK_DONE[name], text) or not os.path.exists(report):
        problems.append(f"the {name} deck did not run to its end (exit {status}, see {log})")
        continue
    database = pya.ReportDatabase("")
    database.load(report)
    rules_run += sum(1 for _ in database.each_category())
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            shape = None
            if value.is_box():
                shape = pya.Region(value.box().to_itype(dbu))
            elif value.is_polygon():
                shape = pya.Region(value.polygon().to_itype(dbu))
            elif value.is_edge_pair():
                shape = pya.Region(value.edge_pair().to_itype(dbu).bbox().enlarged(1, 1))
            elif value.is_edge():
                shape = pya.Region(value.edge().to_itype(dbu).bbox().enlarged(1, 1))
            if shape is not None and not (shape & spaces).is_empty():
                found.setdefault(rule, []).append(shape.bbox().to_dtype(dbu).center())
                break

narrowest = min(gap for gap, _ in pairs)
summary = f"{len(pairs)} pairs of macros within {reach:g} um, narrowest gap {narrowest:.2f} um"
if problems:
    finish(False, f"{summary}; {'; '.join(problems)}")
if rules_run == 0:
    finish(False, f"{summary}; the decks reported no rule")
if found:
    listed = ", ".join(f"{rule} {len(places)} (first at {places[0].x:.3f}, {places[0].y:.3f})" for rule, places in sorted(found.items()))
    finish(False, f"{summary}; markers between them: {listed}")
finish(True, f"{summary}; no marker of the kit's main deck or extra rules between them ({rules_run} rules ran)")
