# The platform deck's latch-up rule (ACTIVE.LUP.1: every MOS active within 30 um of a substrate or well
# contact in its own well) on the whole die at once. Judged on a window clip, the rule sees only the clip
# and its margin, and a clip with no tap inside it is one marker from edge to edge; judged on the whole GDS
# it sees every tap. The rule's lines and the layers that they read are taken from the deck when the check
# runs, and nothing else of the deck is run.
#
# The deck's form, (DEVICES).sized(30.um).not_interacting(CONTACTS).size(-30.um), merges the grown devices
# of the whole die into a few large polygons, and took over 40 minutes on one thread at this size. The check
# therefore runs first the coverage form, (DEVICES).interacting(DIE - (CONTACTS).sized(30.um)): each device
# that reaches a part of the die with no contact within 30 um. If that finds none, every device touches a
# grown contact, so every merged polygon of the deck's form touches a contact and the deck's rule has no
# marker either; the check passes. Otherwise the deck's form decides. Both run flat, since in the deck's
# hierarchical mode the contacts come out as one flat layer and their interaction with the devices of every
# cell instance did not end in 10 minutes.
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib

NAME = "drc_latchup"
RULE = "ACTIVE.LUP.1"

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                   "platforms/asap7/drc/asap7.lydrc"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=float, default=3600.0)
args = checklib.parse(parser)

INPUT = re.compile(r"^\s*(\w+)\s*=\s*input\(\s*\d+\s*,\s*\d+\s*\)\s*$")
WORD = re.compile(r"[A-Za-z_]\w*")
DECK_FORM = re.compile(r"^(\(.*\))\.sized\(30\.um\)\.not_interacting\((.*)\)\.size\(-30\.um\)\.output(\(.*\))$")


def stop(reason):
    checklib.finish(NAME, False, "n/a", reason)


# The rule's lines, and the input lines of every layer that they name
def rule_deck(coverage_form):
    if not os.path.isfile(args.deck):
        stop(f"no DRC deck at {args.deck}")
    try:
        text = ElementTree.parse(args.deck).getroot().findtext("text")
    except ElementTree.ParseError as error:
        stop(f"deck not read: {error}")
    if not text:
        stop(f"{args.deck} holds no DRC text")
    lines = text.splitlines()
    inputs = {}
    for line in lines:
        match = INPUT.match(line)
        if match:
            inputs[match.group(1)] = line.strip()
    rules = [line.strip() for line in lines if f'"{RULE}"' in line and ".output(" in line]
    if len(rules) != 2:
        stop(f"{len(rules)} lines of {RULE} in {args.deck}, not the 2 that this check was written for")
    if coverage_form:
        rewritten = []
        for rule in rules:
            match = DECK_FORM.match(rule)
            if not match:
                stop(f"a line of {RULE} is not of the form (DEVICES).sized(30.um).not_interacting(CONTACTS)"
                     f".size(-30.um).output(...): {rule}")
            rewritten.append(f"{match.group(1)}.interacting(die - ({match.group(2)}).sized(30.um)).output{match.group(3)}")
        rules = rewritten
    # Layer names are the words of the rule that the deck defines by input(); the rest are DSL methods
    layers = sorted({word for rule in rules for word in WORD.findall(rule.split(".output(")[0]) if word in inputs})
    for needed in ("active", "gate", "nselect", "pselect", "nwell"):
        if needed not in layers:
            stop(f"the deck's {RULE} lines read no layer {needed}; the check does not know this deck")
    body = [
        "source($in_gds)",
        f'report("{RULE} on the whole die", $report_file)',
        "flat",
    ] + ([
        # The die: the top cell's bounding box
        "die = polygon_layer",
        "die.data.insert(source.cell_obj.bbox)",
    ] if coverage_form else []) + [
        f"threads({args.threads})",
        "verbose(true)",
    ] + [inputs[name] for name in layers] + rules
    return "\n".join(body) + "\n", layers


def count_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as error:
        stop(f"report not read: {error}")
    names = {}
    for category in root.findall("./categories/category"):
        name = category.findtext("name", "")
        names[name.strip("'")] = (name.strip("'") + " " + category.findtext("description", "")).strip()
    places = []
    for item in root.findall("./items/item"):
        category = item.findtext("category", "").strip("'")
        if category not in names or RULE not in names[category]:
            stop(f"marker in category {category!r}, which is not {RULE}")
        value = item.findtext("./values/value", "")
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.partition(":")[2])]
        if len(numbers) < 2 or len(numbers) % 2:
            stop(f"unparsed marker {value!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        places.append((min(xs), min(ys), max(xs), max(ys)))
    return places


def run_form(klayout, form, coverage_form):
    deck, layers = rule_deck(coverage_form)
    deck_path = os.path.join(args.work, f"{form}.drc")
    report = os.path.join(args.work, f"{form}.lyrdb")
    log = os.path.join(args.work, f"{form}.log")
    with open(deck_path, "w") as handle:
        handle.write(deck)
    if os.path.exists(report):
        os.remove(report)
    print(f"{RULE} from {args.deck} in its {form} form, on layers {' '.join(layers)}, whole die of {args.gds}",
          flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run([klayout, "-b", "-r", deck_path, "-rd", f"in_gds={os.path.abspath(args.gds)}",
                                     "-rd", f"report_file={report}"], stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            stop(f"{form} form timed out after {args.timeout:.0f} s ({log})")
    seconds = time.monotonic() - start
    if status != 0:
        stop(f"klayout exited with {status} in the {form} form ({log})")
    if not os.path.isfile(report):
        stop(f"no report of the {form} form ({log})")
    places = count_markers(report)
    print(f"{form} form: {len(places)} markers, {seconds:.0f} s")
    for box in places[:20]:
        print(f"marker: ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um")
    return places


def check():
    if not os.path.isfile(args.gds):
        stop(f"no GDS at {args.gds}")
    klayout = shutil.which("klayout")
    if klayout is None:
        stop("no klayout on PATH")
    os.makedirs(args.work, exist_ok=True)
    devices = run_form(klayout, "coverage", True)
    if not devices:
        checklib.finish(NAME, True, f"0 {RULE} markers on the whole die (no device reaches a place without a contact within 30 um)")
    places = run_form(klayout, "deck", False)
    checklib.finish(NAME, not places, f"{len(places)} {RULE} markers on the whole die ({len(devices)} devices "
                    f"reach a place without a contact within 30 um)", f"({len(places)} markers)")


checklib.run(NAME, check)
