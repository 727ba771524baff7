#!/usr/bin/env python3
# Streams a routed or final DEF to GDS with the kit's cell layouts placed as instances.
import argparse
import collections
import os
import re
import subprocess
import sys
import time

import klayout.db as db

ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")


def fail(message):
    print("def2gds: error: " + message, file=sys.stderr)
    sys.exit(1)


def read_settings(path):
    names = ("platform", "design", "vt_flavours", "tech_lef", "cell_lefs", "sram_lefs")
    script = "source {%s}\n" % os.path.abspath(path)
    script += "".join('puts "%s\\t[set %s]"\n' % (name, name) for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    return settings


def lef_macros(path):
    with open(path) as handle:
        return re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M)


def lef_vias(path):
    with open(path) as handle:
        return re.findall(r"^\s*VIA\s+(\S+)", handle.read(), re.M)


class DefSummary:
    """What the DEF asks for: masters, via counts, routed layers and pin names."""

    def __init__(self, path, tech_vias):
        self.masters = collections.Counter()
        self.vias = collections.Counter()
        self.layers = set()
        self.pins = set()
        self.design = None
        known_vias = set(tech_vias)
        section = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                if section == "VIAS" and words[0] == "-":
                    known_vias.add(words[1])
                elif section == "COMPONENTS" and words[0] == "-":
                    self.masters[words[2]] += 1
                elif section == "PINS" and words[0] == "-":
                    self.pins.add(words[1].replace("\\", ""))
                elif section in ("NETS", "SPECIALNETS"):
                    self.scan_route(words, known_vias)

    def scan_route(self, words, known_vias):
        for i, word in enumerate(words):
            if word in ROUTE_KEYWORDS and i + 1 < len(words) and words[i + 1] not in ("(", "+"):
                self.layers.add(words[i + 1])
            if word not in known_vias or i == 0:
                continue
            before = words[i - 1]
            if before != ")" and not (i >= 2 and words[i - 2] == "MASK"):
                continue
            count = 1
            if i + 4 < len(words) and words[i + 1] == "DO" and words[i + 3] == "BY":
                count = int(words[i + 2]) * int(words[i + 4])
            self.vias[word] += count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    # KIT FILES
    settings = read_settings(args.settings)
    platform = settings["platform"][0]
    top_name = settings["design"][0]
    tech_lef = settings["tech_lef"][0]
    cell_lefs = settings["cell_lefs"]
    sram_lefs = settings["sram_lefs"]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in settings["vt_flavours"]]
    layer_tech = os.path.join(platform, "KLayout", "asap7.lyt")
    for path in [tech_lef, *cell_lefs, *sram_lefs, *cell_gds, layer_tech, args.def_file]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # CELL LAYOUTS
    library = db.Layout()
    for path in cell_gds:
        library.read(path)
    drawn = {cell.name for cell in library.each_cell()}
    srams = {name for path in sram_lefs for name in lef_macros(path)}

    # MASTERS OF THE DEF
    summary = DefSummary(args.def_file, lef_vias(tech_lef))
    if summary.design != top_name:
        fail(f"{args.def_file} holds design {summary.design}, not {top_name}")
    undrawn = sorted(set(summary.masters) - drawn - srams)
    if undrawn:
        for master in undrawn:
            print(f"def2gds: error: {master} ({summary.masters[master]} placed) has no layout in the kit's GDS",
                  file=sys.stderr)
        sys.exit(1)
    black_boxes = sorted(set(summary.masters) & srams)

    # READ THE DEF
    # The LEF paths of the .lyt count from the DEF's folder and a miss only warns, dropping every
    # tech LEF via, so they are replaced by absolute paths from the settings.
    technology = db.Technology()
    technology.load(layer_tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [tech_lef, *cell_lefs, *sram_lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1

    # Unmapped layers would get made-up numbers (placement blockages land on 31/0), which can
    # collide with the kit's own layers.
    config.read_all_layers = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(top_name):
        fail(f"no cell {top_name} after reading {args.def_file}")
    top = layout.cell(top_name)

    # HOLD TO THE DEF
    placed = collections.Counter()
    for instance in top.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[instance.cell.name] += count
    problems = []
    for master, count in sorted(summary.masters.items()):
        if placed[master] != count:
            problems.append(f"{master}: {count} in the DEF, {placed[master]} in the layout")
    for via, count in sorted(summary.vias.items()):
        if placed["VIA_" + via] != count:
            problems.append(f"via {via}: {count} in the DEF, {placed['VIA_' + via]} in the layout")
        elif layout.cell("VIA_" + via).bbox().empty():
            problems.append(f"via {via} has no shapes")
    for name in layout.layer_indexes():
        info = layout.get_info(name)
        if info.name in summary.layers:
            summary.layers.discard(info.name)
    problems += [f"routed layer {layer} has no layer in the map" for layer in sorted(summary.layers)]
    labels = {text.string.replace("\\", "") for index in layout.layer_indexes()
              for text in db.Texts(top.shapes(index)).each()}
    problems += [f"pin {pin} has no label" for pin in sorted(summary.pins - labels)]
    if problems:
        for problem in problems:
            print("def2gds: error: " + problem, file=sys.stderr)
        sys.exit(1)

    # CELL LAYOUTS IN PLACE OF THE LEF VIEWS
    # Shapes are copied layer by layer, because Cell.copy_tree takes about 0.4 s a cell in a
    # layout of this size.
    targets = {index: layout.layer(library.get_info(index)) for index in library.layer_indexes()}
    for master in sorted(summary.masters):
        if master in black_boxes:
            continue
        source = library.cell(master)
        if not source.is_leaf():
            fail(f"the kit's layout of {master} holds other cells")
        cell = layout.cell(master)
        cell.clear()
        for index, target in targets.items():
            cell.shapes(target).insert(source.shapes(index))

    # BLACK BOXES
    # A macro keeps its outline and pin labels but no pin metal. Drawn pins would make sign-off
    # judge the abstract as layout, and the fakeram abstracts put signal pins 24 nm from their
    # M4 supply stripes (M4.S.2).
    metal = [index for index in layout.layer_indexes() if re.fullmatch(r"[MV]\d+(\.PIN)?", layout.get_info(index).name)]
    for master in black_boxes:
        cell = layout.cell(master)
        for index in metal:
            cell.shapes(index).clear()
        labels = sum(1 for index in layout.layer_indexes() for _ in cell.each_shape(index) if _.is_text())
        print(f"def2gds: {master} has no layout in the kit and stays a black box"
              f" (LEF outline and {labels} pin labels, {summary.masters[master]} placed)")

    # WRITE
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.clear_cells()
    save.select_cell(top.cell_index())
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out + ".part", save)
    os.replace(args.out + ".part", args.out)

    vias = sum(summary.vias.values())
    cells = sum(summary.masters.values())
    print(f"def2gds: wrote {args.out}: top {top_name}, {cells} cells of {len(summary.masters)} masters,"
          f" {vias} vias, {len(summary.pins)} pins, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
