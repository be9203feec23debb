# Which 10 um windows of the die the sign-off DRC runs judged, from the window GDS files each run leaves
# in its drc folder. With --check, the platform's DRC deck judges the windows that no run judged.
# drc_windows.py --die W H RUN_FOLDER...  or  drc_windows.py --check GDS --work DIR --jobs N [--only COLUMN,ROW] RUN_FOLDER...
import argparse
import collections
import concurrent.futures
import glob
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib

NAME = "drc_windows"

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float)
parser.add_argument("--window", type=float, default=10.0)
parser.add_argument("--check", metavar="GDS")
parser.add_argument("--work")
parser.add_argument("--jobs", type=int, default=2, choices=range(1, 65), metavar="N")
parser.add_argument("--timeout", type=float, default=900.0)
parser.add_argument("--margin", type=float, default=1.0)
parser.add_argument("--top", default="colusa_bpd")
parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                   "platforms/asap7/drc/asap7.lydrc"))
parser.add_argument("--only", action="append", metavar="COLUMN,ROW")
parser.add_argument("runs", nargs="+")
args = parser.parse_args()
if args.check and not args.work:
    parser.error("--check needs --work")
if not args.check and not args.die:
    parser.error("--die is needed without --check")


def stop(message):
    if args.check:
        checklib.finish(NAME, False, "n/a", message)
    sys.exit(message)


def set_grid(die):
    global columns, rows, width, height
    columns = math.ceil(die[0] / args.window)
    rows = math.ceil(die[1] / args.window)
    width = die[0] / columns
    height = die[1] / rows


# A window's file holds the shapes that touch it, and a long wire or the die's boundary reaches far
# beyond, so the window's place is the median centre of the layers that stay within two windows.
def window_centre(layout):
    xs, ys = [], []
    top = layout.top_cell()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 2 * width or box.height() > 2 * height:
            continue
        xs.append((box.left + box.right) / 2)
        ys.append((box.bottom + box.top) / 2)
    if not xs:
        return None
    xs.sort()
    ys.sort()
    return xs[len(xs) // 2], ys[len(ys) // 2]


# Windows the runs judged, and the others
def locate():
    covered = set()
    for run in args.runs:
        files = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not files:
            stop(f"no window GDS in {run}/drc")
        found = set()
        for path in files:
            layout = db.Layout()
            layout.read(path)
            centre = window_centre(layout)
            if centre is None:
                stop(f"{path} has no shape that stays within its window")
            found.add((int(centre[0] // width), int(centre[1] // height)))
        new = found - covered
        covered |= found
        print(f"{run}: {len(files)} windows, {len(new)} not judged before, {len(covered)} of {columns * rows} so far")
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - covered)
    print(f"covered {len(covered)} of {columns * rows} windows; not judged: {len(missing)}")
    sys.stdout.flush()
    return missing


# Rules the sign-off leaves unjudged: every rule with a marker in a run's violations.txt
def read_unjudged_rules():
    rules = set()
    for run in args.runs:
        path = os.path.join(run, "drc", "violations.txt")
        if not os.path.isfile(path):
            stop(f"no {path}")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    if len(fields) != 5:
                        raise ValueError
                    [float(field) for field in fields[1:]]
                except ValueError:
                    stop(f"{path}:{number} is not 'RULE X1 Y1 X2 Y2': {line.strip()}")
                rules.add(fields[0])
    return rules


def parse_windows(texts):
    windows = set()
    for text in texts:
        match = re.fullmatch(r"(\d+),(\d+)", text)
        if not match or int(match.group(1)) >= columns or int(match.group(2)) >= rows:
            stop(f"--only {text} is not a window COLUMN,ROW of the {columns} x {rows} grid")
        windows.add((int(match.group(1)), int(match.group(2))))
    return sorted(windows)


def window_of(x, y):
    column = min(max(math.floor(x / width), 0), columns - 1)
    row = min(max(math.floor(y / height), 0), rows - 1)
    return column, row


# Flat copy of the die around one window, under the design's own top cell name
clip_lock = threading.Lock()


def clip_window(layout, window, path):
    column, row = window
    box = db.DBox(column * width - args.margin, row * height - args.margin,
                  (column + 1) * width + args.margin, (row + 1) * height + args.margin)
    with clip_lock:
        before = {cell.cell_index() for cell in layout.each_cell()}
        clip = layout.clip(layout.cell(args.top), box)
        layout.flatten(clip.cell_index(), -1, True)
        clipped = db.Layout()
        clipped.dbu = layout.dbu
        clipped.create_cell(args.top).copy_tree(clip)
        clipped.write(path)

        # The clip stays in the source layout as a second top cell. A box that holds the whole layout
        # gives back the top cell itself, which must stay.
        leftover = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in before]
        if leftover:
            layout.delete_cells(leftover)


# One lyrdb value: "polygon: (x,y;x,y;...)", "edge-pair: (x,y;x,y)/(x,y;x,y)", "edge: ..." or "box: ..."
GEOMETRY_KINDS = ("polygon", "edge-pair", "edge", "box")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def marker_centre(text):
    kind, _, geometry = (text or "").partition(": ")
    numbers = NUMBER.findall(geometry)
    if kind not in GEOMETRY_KINDS or not numbers or len(numbers) % 2 or NUMBER.sub("", geometry).strip("();,/| "):
        return None
    xs = [float(number) for number in numbers[0::2]]
    ys = [float(number) for number in numbers[1::2]]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def unquote(name):
    return name[1:-1] if len(name) >= 2 and name[0] == name[-1] == "'" else name


# A few outputs of the deck name their category badly: M1.S.2 has a blank name, and a missing comma
# joins rule and description in others ("LIG.LISD.S.7LIG.LISD.S.7 : Min. ..."). The rule is taken from
# the text before " : ", halved when doubled, which is how the sign-off's violations.txt names them.
def rule_name(name, description):
    rule = (name.strip() or description).split(" : ")[0].strip()
    half = len(rule) // 2
    if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
        rule = rule[:half]
    return rule


# Markers by rule whose centre lies in the window proper, or the reason the report can't be read
def read_report(path, window):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        return None, f"report not read: {error}"
    rules = {}
    for category in root.findall("./categories/category"):
        name = category.findtext("name", "")
        description = category.findtext("description", "")
        rule = rule_name(name, description)
        if not rule:
            return None, f"category without a rule name in {path}"
        rules[name] = rule
    counts = collections.Counter()
    items = root.findall("./items/item")
    for item in items:
        name = unquote(item.findtext("category", ""))
        if name not in rules:
            return None, f"marker in unknown category {name!r} in {path}"
        values = item.findall("./values/value")
        centres = [marker_centre(value.text) for value in values]
        if not centres or None in centres:
            return None, f"unparsed marker {[value.text for value in values]} in {path}"
        x = sum(centre[0] for centre in centres) / len(centres)
        y = sum(centre[1] for centre in centres) / len(centres)
        if window_of(x, y) == window:
            counts[rules[name]] += 1
    return counts, None


def run_deck(layout, klayout, window):
    column, row = window
    stem = os.path.join(args.work, f"window_{column}_{row}")
    gds, report, log = stem + ".gds", stem + ".lyrdb", stem + ".log"
    clip_window(layout, window, gds)
    if os.path.exists(report):
        os.remove(report)
    command = [klayout, "-b", "-r", args.deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            return window, None, time.monotonic() - start, f"timed out after {args.timeout:.0f} s ({log})"
    seconds = time.monotonic() - start
    if status != 0:
        return window, None, seconds, f"klayout exited with {status} ({log})"
    if not os.path.isfile(report):
        return window, None, seconds, f"no report ({log})"
    counts, error = read_report(report, window)
    return window, counts, seconds, error


def listing(counts):
    return ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))


def places(windows):
    return " ".join(f"{column},{row}" for column, row in sorted(windows))


def check():
    if not os.path.isfile(args.check):
        stop(f"no GDS at {args.check}")
    design = db.Layout()
    design.read(args.check)
    if design.cell(args.top) is None:
        stop(f"{args.check} has no cell {args.top}")

    # Without --die the grid follows the GDS, whose top cell spans the die from the origin.
    die = args.die
    if not die:
        extent = design.cell(args.top).dbbox()
        if extent.empty() or extent.left != 0 or extent.bottom != 0:
            stop(f"{args.top} in {args.check} spans {extent}, not a die from the origin; give --die")
        die = [extent.right, extent.top]
    set_grid(die)

    missing = locate()
    unjudged = read_unjudged_rules()
    windows = parse_windows(args.only) if args.only else missing
    klayout = shutil.which("klayout")
    if klayout is None:
        stop("no klayout on PATH")
    if not os.path.isfile(args.deck):
        stop(f"no DRC deck at {args.deck}")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    print(f"rules the sign-off leaves unjudged ({len(unjudged)}): {' '.join(sorted(unjudged))}")

    # Deck runs, one window per process
    judged_total, unjudged_total = collections.Counter(), collections.Counter()
    failed, errors, seconds_all = [], [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_deck, design, klayout, window) for window in windows]
        for future in concurrent.futures.as_completed(futures):
            (column, row), counts, seconds, error = future.result()
            seconds_all.append(seconds)
            if error:
                errors.append((column, row))
                print(f"window {column},{row}: ERROR {error}, {seconds:.0f} s", flush=True)
                continue
            judged = collections.Counter({rule: n for rule, n in counts.items() if rule not in unjudged})
            other = collections.Counter({rule: n for rule, n in counts.items() if rule in unjudged})
            judged_total += judged
            unjudged_total += other
            verdict = "pass"
            if judged:
                failed.append((column, row))
                verdict = f"FAIL ({listing(judged)})"
            print(f"window {column},{row}: {sum(judged.values())} judged markers, {sum(other.values())} in unjudged "
                  f"rules ({listing(other) or 'none'}), {seconds:.0f} s, {verdict}", flush=True)

    # Summary
    print(f"windows run: {len(windows)}, with judged markers: {len(failed)}, not run: {len(errors)}")
    if seconds_all:
        print(f"deck time per window: {sum(seconds_all) / len(seconds_all):.0f} s mean, {max(seconds_all):.0f} s most")
    print(f"judged markers by rule: {listing(judged_total) or 'none'}")
    print(f"markers in unjudged rules: {listing(unjudged_total) or 'none'}")
    figure = f"{sum(judged_total.values())} judged markers in {len(windows)} window{'' if len(windows) == 1 else 's'}"
    reasons = []
    if failed:
        reasons.append(f"{listing(judged_total)} in {places(failed)}")
    if errors:
        reasons.append(f"not judged: {places(errors)}")
    checklib.finish(NAME, not reasons, figure, f"({'; '.join(reasons)})")


if args.check:
    checklib.run(NAME, check)
else:
    set_grid(args.die)
    locate()
