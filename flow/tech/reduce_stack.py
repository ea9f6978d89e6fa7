#!/usr/bin/env python3
"""Derive the seven-layer ASAP7 technology from the installed kit."""

import argparse
import os
import re
import sys
from pathlib import Path

TOP_LAYER = "M7"
EXPECTED_REMOVED = ["V7", "M8", "V8", "M9"]
TECH_LEF = "lef/asap7_tech_1x_201209.lef"

BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|SPACING|PROPERTYDEFINITIONS|UNITS)\b\s*(\S*)")
LAYER_REFERENCE = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def fail(message):
    sys.exit(f"reduce_stack: error: {message}")


def split_lef(text):
    """Split a technology LEF into top-level items: ('text', lines) or (kind, name, lines)."""
    lines = text.splitlines(keepends=True)
    items = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = BLOCK_START.match(line)
        if match and not line.rstrip().endswith(";"):
            kind, name = match.group(1), match.group(2)
            end_name = name if kind in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE") else kind
            end = re.compile(r"^\s*END\s+" + re.escape(end_name) + r"\s*$")
            block = [line]
            index += 1
            while index < len(lines) and not end.match(lines[index]):
                block.append(lines[index])
                index += 1
            if index == len(lines):
                fail(f"{kind} {name} has no END line")
            block.append(lines[index])
            items.append((kind, name, block))
        else:
            items.append(("text", None, [line]))
        index += 1
    return items


def referenced_layers(block):
    return {m.group(1) for m in map(LAYER_REFERENCE.match, block[1:]) if m}


def reduce_lef(text):
    items = split_lef(text)
    layer_order = [name for kind, name, _ in items if kind == "LAYER"]
    if TOP_LAYER not in layer_order:
        fail(f"layer {TOP_LAYER} is not in the technology LEF")
    removed_layers = layer_order[layer_order.index(TOP_LAYER) + 1:]
    missing = [name for name in EXPECTED_REMOVED if name not in removed_layers]
    if missing:
        fail(f"expected layers above {TOP_LAYER} are missing: {' '.join(missing)}")

    kept = []
    removed = {"LAYER": [], "VIA": [], "VIARULE": [], "NONDEFAULTRULE": []}
    for kind, name, block in items:
        if kind == "LAYER" and name in removed_layers:
            removed["LAYER"].append(name)
            continue
        if kind in ("VIA", "VIARULE", "NONDEFAULTRULE") and referenced_layers(block) & set(removed_layers):
            removed[kind].append(name)
            continue
        kept.extend(block)

    # property strings of the kept layers must not point at a removed layer
    kept_text = "".join(kept)
    for kind, name, block in items:
        if kind == "LAYER" and name not in removed_layers:
            body = "".join(block[1:-1])
            for layer in removed_layers:
                if re.search(r"\b" + re.escape(layer) + r"\b", body):
                    fail(f"layer {name} still names removed layer {layer}")
    return kept_text, removed_layers, removed


def filter_lines(text, pattern):
    kept, dropped = [], []
    for line in text.splitlines(keepends=True):
        (dropped if pattern.search(line) else kept).append(line)
    return "".join(kept), dropped


def gds_numbers(layer_map, layers):
    numbers = set()
    for entry in layer_map:
        name, number = entry
        if name.split(".")[0] in layers:
            numbers.add(number)
    return numbers


def reduce_klayout(lyt_text, lyp_text, removed_layers, lef_path):
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", lyt_text, re.S)
    if not match:
        fail("the KLayout technology has no LEF/DEF layer map")
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", match.group(1))
    layer_map = [(name, int(layer)) for name, layer, _ in entries]
    kept_entries = [f"'{n} : {l}/{d}'" for n, l, d in entries if n.split(".")[0] not in removed_layers]
    lyt_text = lyt_text[:match.start(1)] + ";".join(kept_entries) + lyt_text[match.end(1):]

    names = "|".join(map(re.escape, removed_layers))
    lyt_text, _ = filter_lines(lyt_text, re.compile(r"<connection>[^<]*\b(" + names + r")\b"))
    lyt_text, _ = filter_lines(lyt_text, re.compile(r"<symbols>(" + names + r")="))
    lyt_text, count = re.subn(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{lef_path}</lef-files>", lyt_text)
    if count != 1:
        fail("the KLayout technology does not name exactly one technology LEF")

    removed_numbers = gds_numbers(layer_map, removed_layers)
    blocks = re.findall(r" *<properties>.*?</properties>\n?", lyp_text, re.S)
    dropped = 0
    for block in blocks:
        source = re.search(r"<source>(\d+)/\d+@\d+</source>", block)
        if source and int(source.group(1)) in removed_numbers:
            lyp_text = lyp_text.replace(block, "", 1)
            dropped += 1
    map_lines = [f"{n} : {l}/{d}\n" for n, l, d in entries if n.split(".")[0] not in removed_layers]
    return lyt_text, lyp_text, "".join(map_lines), removed_numbers, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", default="build/flow/tech")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    sources = {
        "lef": platform / TECH_LEF,
        "rc": platform / "setRC.tcl",
        "tracks": platform / "openRoad" / "make_tracks.tcl",
        "lyt": platform / "KLayout" / "asap7.lyt",
        "lyp": platform / "KLayout" / "asap7.lyp",
    }
    for path in sources.values():
        if not path.is_file():
            fail(f"{path} not found")
    out.mkdir(parents=True, exist_ok=True)

    lef_text, removed_layers, removed = reduce_lef(sources["lef"].read_text())
    lef_out = out / "asap7_tech_m7.lef"
    lef_out.write_text(lef_text)

    names = "|".join(map(re.escape, removed_layers))
    rc_text, rc_dropped = filter_lines(sources["rc"].read_text(), re.compile(r"-(layer|via)\s+(" + names + r")\b"))
    (out / "setRC.tcl").write_text(rc_text)
    tracks_text, tracks_dropped = filter_lines(sources["tracks"].read_text(), re.compile(r"^\s*make_tracks\s+(" + names + r")\b"))
    (out / "make_tracks.tcl").write_text(tracks_text)
    for name, text in (("setRC.tcl", rc_text), ("make_tracks.tcl", tracks_text)):
        if re.search(r"\b(" + names + r")\b", text):
            fail(f"{name} still names a removed layer")

    lyt_text, lyp_text, map_text, gds_layers, lyp_dropped = reduce_klayout(
        sources["lyt"].read_text(), sources["lyp"].read_text(), removed_layers, lef_out.resolve())
    lyt_text = lyt_text.replace("<layer-properties_file>asap7.lyp</layer-properties_file>",
                                "<layer-properties_file>asap7_m7.lyp</layer-properties_file>")
    (out / "asap7_m7.lyt").write_text(lyt_text)
    (out / "asap7_m7.lyp").write_text(lyp_text)
    (out / "asap7_m7.layermap").write_text(map_text)

    print(f"technology LEF: {lef_out}")
    print(f"  layers removed:   {' '.join(removed['LAYER'])}")
    print(f"  vias removed:     {' '.join(removed['VIA']) or '-'}")
    print(f"  viarules removed: {' '.join(removed['VIARULE']) or '-'}")
    if removed["NONDEFAULTRULE"]:
        print(f"  rules removed:    {' '.join(removed['NONDEFAULTRULE'])}")
    print(f"RC settings: {len(rc_dropped)} lines dropped ({', '.join(l.split()[2] for l in rc_dropped)})")
    print(f"tracks: {len(tracks_dropped)} lines dropped ({', '.join(l.split()[1] for l in tracks_dropped)})")
    print(f"KLayout: GDS layers {' '.join(map(str, sorted(gds_layers)))} left out of the map, "
          f"{lyp_dropped} display entries dropped")


if __name__ == "__main__":
    main()
