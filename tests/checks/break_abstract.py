#!/usr/bin/env python3
"""Write an abstract of a placed database, doctor copies of it, and expect check_abstract to pass only on the original.

Usage: python3 tests/checks/break_abstract.py [DATABASE]   (default build/ci/flow/ci_place.odb)
"""

import os
import re
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import negative  # noqa: E402

CHECK = os.path.join(negative.ROOT, "scripts", "check_abstract.py")

WRITE_ABSTRACT = """
read_db $::env(ABSTRACT_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
foreach layer {M4 M5} {
  puts "pitch $layer [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}]"
}
"""


def pin_moved(text, pitches):
    """First signal pin on M4 or M5 shifted one track along its edge."""
    match = re.search(r"PIN (\S+)\n(?:(?!\s*END).*\n)*?\s*LAYER (M[45]) ;\n\s*(RECT\s+(\S+) (\S+) (\S+) (\S+) ;)", text)
    if not match:
        return None, None
    height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
    x0, y0, x1, y1 = (float(value) for value in match.groups()[3:])
    step = pitches[match.group(2)]
    moved = (x0 + step, y0, x1 + step, y1) if y0 == 0 or y1 == height else (x0, y0 + step, x1, y1 + step)
    rect = "RECT " + " ".join(f"{value:.4f}" for value in moved) + " ;"
    return text[:match.start(3)] + rect + text[match.end(3):], f"pin {match.group(1)}: abstract"


def obstruction_dropped(text, layer):
    obs = text.index("\n  OBS\n")
    body = re.sub(rf"\n\s*LAYER {layer} ;(\n\s*RECT [^\n]*;)+", "", text[obs:], count=1)
    return text[:obs] + body if body != text[obs:] else None


def strap_dropped(text):
    """Every VDD shape on the first VDD strap left out."""
    start = text.index("PIN VDD\n")
    end = text.index("END VDD\n", start)
    first = re.search(r"RECT\s+(\S+) \S+ (\S+) \S+ ;", text[start:end])
    if not first:
        return None
    strap = rf"\n\s*RECT\s+{re.escape(first.group(1))} \S+ {re.escape(first.group(2))} \S+ ;"
    return text[:start] + re.sub(strap, "", text[start:end]) + text[end:]


def main():
    database = negative.database_argument("negative tests of check_abstract", "build/ci/flow/ci_place.odb",
                                          negative.ROOT)
    work = tempfile.mkdtemp(prefix="check_abstract_")
    try:
        return run_cases(database, work)
    finally:
        shutil.rmtree(work, ignore_errors=True)


def run_cases(database, work):
    good = os.path.join(work, "good.lef")
    script = os.path.join(work, "write_abstract.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_ABSTRACT)
    os.environ.update(ABSTRACT_DATABASE=database, ABSTRACT_LEF=good)
    threads = os.environ.get("NUM_THREADS", "4")
    code, output = negative.run(["openroad", "-exit", "-no_splash", "-threads", threads, script])
    pitches = {layer: float(value) for layer, value in re.findall(r"^pitch (M\d) (\S+)$", output, re.M)}
    if code != 0 or not os.path.isfile(good) or len(pitches) != 2:
        return negative.give_up("FAIL: openroad wrote no abstract of the placed database",
                                output.strip().splitlines()[-6:])
    with open(good) as handle:
        text = handle.read()

    moved, moved_message = pin_moved(text, pitches)
    cases = [
        ("abstract as written", None, text),
        ("signal pin one track along its edge", moved_message, moved),
        ("M2 obstruction dropped", "M2 shapes uncovered", obstruction_dropped(text, "M2")),
        ("M1 obstruction dropped", "M1 shapes uncovered", obstruction_dropped(text, "M1")),
        ("VDD strap left out", "is not in the abstract", strap_dropped(text)),
        ("VSS pin moved to M6", "is not on a M7 strap",
         text.replace("USE GROUND ;\n    PORT\n      LAYER M7 ;", "USE GROUND ;\n    PORT\n      LAYER M6 ;", 1)),
        ("line the parser does not know", "not parsed", text.replace("  OBS\n", "  OBS\n    LAYER M3 SPACING 0.1 ;\n", 1)),
        ("OBS section missing", "has no OBS", text[:text.index("\n  OBS\n")] + text[text.index("\nEND docdec"):]
         if "\nEND docdec" in text else None),
        ("missing abstract", "does not exist", ""),
    ]

    tally = negative.Tally()
    for index, (label, expected, lef) in enumerate(cases):
        if lef is None or (expected is not None and lef == text):
            tally.bad(f"{label}: the abstract could not be doctored")
            continue
        path = os.path.join(work, f"case{index}.lef")
        if lef:
            with open(path, "w") as handle:
                handle.write(lef)
        code, output = negative.run(["openroad", "-python", "-exit", "-no_splash", "-threads", threads,
                                     CHECK, "--lef", path, "--db", database])
        verdict = "fails" if code else "passes"
        # a failing case counts only when the check names the planted fault
        if (code == 0 and expected is None) or (code != 0 and expected and expected in output):
            tally.good(f"{label}: check {verdict} as it should")
        else:
            tally.bad(f"{label}: check {verdict}, expected {'a pass' if expected is None else repr(expected)}",
                      [line for line in output.splitlines() if "FAIL" in line or "differs" in line][-6:])
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
