import argparse
import fnmatch
import gzip
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(prog="merge_gds.py")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--gds", nargs="+", action="extend", required=True)
    parser.add_argument("--allow-empty", nargs="+", action="extend", default=[], metavar="PATTERN")
    parser.add_argument("--tech", default=os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")
                        if flow_home else None)
    arguments = parser.parse_args()
    if arguments.tech is None:
        fail("FLOW_HOME is not set and no --tech was given")
    return arguments


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# design name, components, ports and routed nets, read from the DEF text
def scan_def(path):
    design = None
    components = Counter()
    pins = set()
    routed_nets = 0
    sections = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}
    section = None
    statement = []
    routed = False
    previous = None
    with open_text(path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if section is None:
                if tokens[0] == "DESIGN" and len(tokens) > 1 and design is None:
                    design = tokens[1]
                elif tokens[0] in sections:
                    section = tokens[0]
                continue
            for token in tokens:
                if not statement:
                    if token == "-":
                        statement = [token]
                        routed = False
                    elif token == section and previous == "END":
                        section = None
                        break
                    previous = token
                    continue
                statement.append(token)
                if section == "COMPONENTS" and len(statement) == 3:
                    components[token] += 1
                elif section == "PINS" and len(statement) == 2:
                    pins.add(token)
                elif section in ("NETS", "SPECIALNETS") and not routed \
                        and token in ("ROUTED", "FIXED", "COVER") and statement[-2] == "+":
                    routed = True
                    routed_nets += 1
                if token == ";":
                    statement = []
                previous = token
    if design is None:
        fail(f"{path} has no DESIGN statement")
    return design, components, pins, routed_nets


def lef_macros(paths):
    names = set()
    pattern = re.compile(r"^\s*MACRO\s+(\S+)")
    for path in paths:
        with open_text(path) as stream:
            for line in stream:
                match = pattern.match(line)
                if match:
                    names.add(match.group(1))
    return names


def cell_signature(layout, cell):
    content = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            content.append((info.layer, info.datatype, str(shape)))
    for instance in cell.each_inst():
        content.append((instance.cell.name, str(instance.trans), str(instance.cplx_trans)))
    return sorted(content)


# macro layouts, one library so that a cell shared by a block and the kit is placed once
def load_library(paths):
    sources = {}
    layouts = []
    dbu = None
    for path in paths:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        if dbu is not None and abs(layout.dbu - dbu) > 1e-12:
            fail(f"{path} has a database unit of {layout.dbu} um, the others {dbu} um")
        dbu = layout.dbu
        for cell in layout.each_cell():
            if cell.name in sources:
                other_path, other = sources[cell.name]
                if cell_signature(layout, cell) != cell_signature(other.layout(), other):
                    fail(f"cell {cell.name} differs between {other_path} and {path}")
            else:
                sources[cell.name] = (path, cell)
        layouts.append(layout)

    # a cell already read is kept and a later copy of it is skipped, having been compared above
    library = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in paths:
        library.read(path, options)
    return library, set(sources)


def main():
    start = time.time()
    arguments = parse_arguments()

    for path in [arguments.def_file, arguments.tech] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            fail(f"no such file: {path}")

    design, components, pins, routed_nets = scan_def(arguments.def_file)
    macros = lef_macros(arguments.lef)
    library, layout_names = load_library(arguments.gds)

    # every placed cell needs a LEF macro, and a layout unless it may stay empty
    missing_lef = sorted(name for name in components if name not in macros)
    if missing_lef:
        fail("no LEF macro for " + " ".join(missing_lef))
    allowed = [name for name in components
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.allow_empty)]
    missing_layout = sorted(name for name in components
                            if name not in layout_names and name not in allowed)
    if missing_layout:
        fail("no layout in the GDS files for " + " ".join(missing_layout))

    # reader set-up from the platform's technology
    # the technology names its LEF relative to the DEF's folder, so the LEF list is replaced with
    # absolute paths, and LEF files lying beside the DEF are not picked up
    technology = db.Technology()
    technology.load(os.path.abspath(arguments.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map.dup()
    config.paths_relative_to_cwd = True
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = [library]
    config.create_other_layers = True
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True

    # via cells carry the design's name, or a block's vias would clash with the level's own
    via_prefix = f"{design}_VIA_"
    config.via_cellname_prefix = via_prefix
    options.lefdef_config = config

    layout = db.Layout()
    try:
        layout.read(os.path.abspath(arguments.def_file), options)
    except RuntimeError as error:
        fail(f"cannot read {arguments.def_file}: {error}")

    # a layer missing from the map is not dropped but given a free number, which can belong to a
    # mask layer (M4 left out came in on 18/0, which is V0), so every named layer is checked
    unknown = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.name:
            continue
        source = db.LayerInfo(info.name)
        target = layer_map.mapping(layer_map.logical(source)) if layer_map.is_mapped(source) else None
        if target is None or (target.layer, target.datatype) != (info.layer, info.datatype):
            unknown.add(info.name)
    if unknown:
        fail("layers missing from the layer map: " + " ".join(sorted(unknown)))

    if layout.cell(design) is None:
        fail(f"no cell {design} after reading {arguments.def_file}")
    top = layout.cell(design)

    saving = technology.save_layout_options
    saving.format = "GDS2"
    saving.gds2_write_timestamps = False
    saving.select_cell(top.cell_index())
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    partial = arguments.out + ".partial"
    try:
        layout.write(partial, saving)
    except RuntimeError as error:
        if os.path.exists(partial):
            os.remove(partial)
        fail(f"cannot write {partial}: {error}")

    # checks on the written file
    written = db.Layout()
    written.read(partial)
    tops = [cell.name for cell in written.top_cells()]
    if tops != [design]:
        os.remove(partial)
        fail(f"the written top cells are {' '.join(tops)}, not {design}")
    top = written.cell(design)
    placed = Counter()
    vias = 0
    for instance in top.each_inst():
        name = instance.cell.name
        count = instance.size()
        if name.startswith(via_prefix):
            vias += count
        else:
            placed[name] += count
    problems = []
    if placed != components:
        difference = (placed - components) + (components - placed)
        problems.append("placed cells differ from the DEF's components: "
                        + " ".join(sorted(difference)[:10]))
    if routed_nets and vias == 0:
        problems.append(f"no vias in the output, though the DEF has {routed_nets} routed nets")
    empty = sorted(cell.name for cell in written.each_cell() if cell.is_empty() and cell.name != design)
    unexpected = [name for name in empty
                  if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.allow_empty)]
    if unexpected:
        problems.append("cells without layout: " + " ".join(unexpected))
    labels = set()
    for index in written.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    unlabeled = sorted(pins - labels)
    if unlabeled:
        problems.append(f"{len(unlabeled)} ports have no label, first {' '.join(unlabeled[:5])}")
    if problems:
        os.remove(partial)
        fail("; ".join(problems))
    os.replace(partial, arguments.out)

    print(f"merge_gds: {design} written to {arguments.out} in {time.time() - start:.1f} s")
    print(f"merge_gds: {sum(placed.values())} instances of {len(placed)} cells, "
          f"{written.cells()} cells in all, {vias} vias, {len(pins)} ports labeled, "
          f"{len(labels)} label names")
    if empty:
        print("merge_gds: left empty: " + " ".join(empty))


if __name__ == "__main__":
    main()
