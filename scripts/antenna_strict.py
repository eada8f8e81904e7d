# The kit's antenna deck treats a net as protected on every layer once a diffusion of 0.16 um2
# or more joins it, even where only a higher metal makes the join. This check runs a run-time
# copy of the deck in which a layer's ratio counts as zero only where such a diffusion is joined
# up to that layer. A cumulative metal ratio up to 220 against the rule's 200 may stand and is
# listed. Anything above, and any item of another antenna rule, fails.
#
# usage: antenna_strict.py GDS TOPCELL OUT_DIR THREADS
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

standing_ratio = 220.0
timeout_s = 3 * 3600

# cumulative metal ratio that each Ant.b and Ant.e category judges
cumulative = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}

# edits of the kit's deck, each of which must match exactly once
edits = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }"),
    ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ("  script_dir = File.expand_path(File.dirname(__FILE__))\n", None),
]


def fail(text):
    print(f"antenna-strict: FAIL {text}")
    sys.exit(1)


def write_deck(out_dir):
    deck_dir = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    text = (deck_dir / "antenna.drc").read_text()
    for old, new in edits:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck holds {text.count(old)} copies of {old.strip()!r}, not one")
        if new is None:
            new = f"  script_dir = '{deck_dir}'\n"
        text = text.replace(old, new)
    deck = out_dir / "strict.drc"
    deck.write_text(text)
    return deck


def item_ratio(category, values):
    if category.startswith(("Ant.b_", "Ant.e_")):
        layer = category.split("_", 1)[1]
        if layer in cumulative:
            return values.get(cumulative[layer])
    return None


def main():
    if len(sys.argv) != 5:
        fail("usage: antenna_strict.py GDS TOPCELL OUT_DIR THREADS")
    gds, topcell, threads = os.path.abspath(sys.argv[1]), sys.argv[2], sys.argv[4]
    out_dir = pathlib.Path(sys.argv[3]).resolve()
    if not os.path.isfile(gds):
        fail(f"no layout {gds}")
    out_dir.mkdir(parents=True, exist_ok=True)
    deck = write_deck(out_dir)
    report = out_dir / "antenna.lyrdb"
    log = out_dir / "antenna.log"
    report.unlink(missing_ok=True)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        fail(f"the deck did not end within {timeout_s} s (log {log})")
    if result.returncode != 0:
        fail(f"klayout ended with {result.returncode} (log {log})")
    if "Executing rule Ant.i" not in log.read_text():
        fail(f"the deck stopped before its last rule (log {log})")
    if not report.is_file():
        fail(f"the deck wrote no report {report}")

    # items
    root = ElementTree.parse(report).getroot()
    if root.find("categories") is None or root.find("items") is None:
        fail(f"{report} has no categories or no items section")
    names = [category.findtext("name") for category in root.iter("category")]
    if not any(name.startswith("Ant.b_") for name in names):
        fail(f"{report} names no Ant.b category")
    standing = []
    breaking = []
    for item in root.find("items").findall("item"):
        category = item.findtext("category", "").strip("'")
        values = {}
        place = "?"
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                corners = text.split("(", 1)[1].rstrip(")").split(";")
                points = [tuple(map(float, point.split(","))) for point in corners]
                place = "({:.2f}, {:.2f})".format(sum(x for x, y in points) / len(points),
                                                 sum(y for x, y in points) / len(points))
            elif text.startswith("[#") and "float:" in text:
                name, number = text[2:].split("]", 1)
                values[name] = float(number.split("float:", 1)[1])
        ratio = item_ratio(category, values)
        line = f"{category} gate at {place}" + (f" ratio {ratio:.1f}" if ratio is not None else "")
        if ratio is not None and ratio <= standing_ratio:
            standing.append(line)
        else:
            breaking.append(line)

    for line in standing:
        print(f"antenna-strict: stands {line}")
    for line in breaking:
        print(f"antenna-strict: breaks {line}")
    if breaking:
        fail(f"{len(breaking)} items over a ratio of {standing_ratio:.0f} or of another rule, "
             f"{len(standing)} standing (report {report})")
    print(f"antenna-strict: PASS no item over a ratio of {standing_ratio:.0f}, {len(standing)} standing (report {report})")


main()
