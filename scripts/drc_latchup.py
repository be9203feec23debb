# The platform deck's latch-up rule (ACTIVE.LUP.1: every MOS active within 30 um of a substrate or well
# contact in its own well) on the whole die at once. Judged on a window clip, the rule sees only the clip
# and its margin, and a clip with no tap inside it is one marker from edge to edge; judged on the whole GDS
# it sees every tap. The rule's lines and the layers that they read are taken from the deck when the check
# runs, and nothing else of the deck is run.
# drc_latchup.py --gds GDS --work DIR [--deck LYDRC] [--threads N]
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


def stop(reason):
    checklib.finish(NAME, False, "n/a", reason)


# The rule's lines, and the input lines of every layer that they name
def rule_deck():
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
    # Layer names are the words of the rule that the deck defines by input(); the rest are DSL methods
    layers = sorted({word for rule in rules for word in WORD.findall(rule.split(".output(")[0]) if word in inputs})
    for needed in ("active", "gate", "nselect", "pselect", "nwell"):
        if needed not in layers:
            stop(f"the deck's {RULE} lines read no layer {needed}; the check does not know this deck")
    body = [
        "source($in_gds)",
        f'report("{RULE} on the whole die", $report_file)',
        "deep",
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


def check():
    if not os.path.isfile(args.gds):
        stop(f"no GDS at {args.gds}")
    klayout = shutil.which("klayout")
    if klayout is None:
        stop("no klayout on PATH")
    deck, layers = rule_deck()
    os.makedirs(args.work, exist_ok=True)
    deck_path = os.path.join(args.work, "latchup.drc")
    report = os.path.join(args.work, "latchup.lyrdb")
    log = os.path.join(args.work, "latchup.log")
    with open(deck_path, "w") as handle:
        handle.write(deck)
    if os.path.exists(report):
        os.remove(report)
    print(f"{RULE} from {args.deck}, on layers {' '.join(layers)}, whole die of {args.gds}", flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run([klayout, "-b", "-r", deck_path, "-rd", f"in_gds={os.path.abspath(args.gds)}",
                                     "-rd", f"report_file={report}"], stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            stop(f"timed out after {args.timeout:.0f} s ({log})")
    seconds = time.monotonic() - start
    if status != 0:
        stop(f"klayout exited with {status} ({log})")
    if not os.path.isfile(report):
        stop(f"no report ({log})")
    places = count_markers(report)
    print(f"deck time {seconds:.0f} s")
    for box in places[:20]:
        print(f"marker: ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um")
    checklib.finish(NAME, not places, f"{len(places)} {RULE} markers on the whole die", f"({len(places)} markers)")


checklib.run(NAME, check)
