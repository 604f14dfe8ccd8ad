import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def via_stack(technology_file):
    # (lower metal, via, upper metal) as GDS (layer, datatype), from the technology's connectivity
    root = ElementTree.parse(technology_file).getroot()
    symbols = {}
    for symbol in root.iter("symbols"):
        name, value = symbol.text.split("=", 1)
        match = re.fullmatch(r"'(\d+)/(\d+)'", value.strip())
        if match:
            symbols[name.strip()] = (int(match.group(1)), int(match.group(2)))
    stack = []
    for connection in root.iter("connection"):
        names = [name.strip() for name in connection.text.split(",")]
        if all(name in symbols for name in names) and names[0].startswith("M") and names[2].startswith("M"):
            stack.append(tuple(symbols[name] for name in names) + (names[1],))
    return stack


def component_count(def_file):
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    return 0


def used_vias(def_file):
    # a via name follows a point, after an optional mask, or follows "+ VIA"
    keywords = {"NEW", "RECT", "VIRTUAL", "(", "+", ";"}
    used = set()
    section = None
    pending = None
    previous = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section is None:
                continue
            for word in words:
                if pending == "mask":
                    pending = "point"
                    continue
                if pending == "point" and word == "MASK":
                    pending = "mask"
                    continue
                if pending in ("point", "via") and word not in keywords:
                    used.add(word)
                if word == ")":
                    pending = "point"
                elif previous == "+" and word == "VIA":
                    pending = "via"
                else:
                    pending = None
                previous = word
    return used


def main():
    arguments = parse_arguments()
    errors = []

    # LEF paths in the .lyt count from the DEF's folder, and a missing technology LEF costs
    # every via with only a warning, so the LEFs are given here with full paths.
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    lef_files = [os.path.abspath(path) for path in arguments.lef]
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    options.lefdef_config = config
    for path in [arguments.def_file] + lef_files + arguments.gds:
        if not os.path.isfile(path):
            sys.exit(f"ERROR: {path} does not exist")
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    # placed design
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    design = layout.cell(arguments.top)
    if design is None:
        sys.exit(f"ERROR: {arguments.def_file} has no design {arguments.top}")
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # cell layouts
    for path in arguments.gds:
        print(f"reading {path}")
        layout.read(path)

    # top cell tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(arguments.top)
    top.copy_tree(layout.cell(arguments.top))

    # cells without layout
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    placements = {}
    for instance in top.each_inst():
        placements[instance.cell.name] = placements.get(instance.cell.name, 0) + instance.size()
    left_empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                left_empty.append(cell.name)
            else:
                errors.append(f"cell {cell.name} has no layout ({placements.get(cell.name, 0)} placed)")
        if cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed in {arguments.top}")
    for name in sorted(left_empty):
        print(f"left empty: {name}, {placements.get(name, 0)} placed")

    # every component placed
    components = component_count(arguments.def_file)
    placed = sum(count for name, count in placements.items() if not name.startswith("VIA_"))
    print(f"components: {components} in the DEF, {placed} placed in the GDS")
    if components == 0 or placed != components:
        errors.append(f"{placed} cells placed for {components} components")

    # every via of the DEF placed with its cuts
    vias = used_vias(arguments.def_file)
    for name in sorted(vias):
        cell = merged.cell(f"VIA_{name}")
        if cell is None or cell.is_empty() or not placements.get(cell.name):
            errors.append(f"via {name} of the DEF is missing")
    print(f"vias: {len(vias)} kinds in the DEF")

    # Every via layer between the lowest and highest metal wired in the top cell must have cuts,
    # since those wires join only through them.
    def shape_count(layer):
        index = merged.find_layer(*layer)
        if index is None:
            return 0
        count = top.shapes(index).size()
        for name, instances in placements.items():
            if name.startswith("VIA_"):
                count += merged.cell(name).shapes(index).size() * instances
        return count

    stack = via_stack(arguments.technology)
    metals = [stack[0][0]] + [upper for lower, via, upper, name in stack]
    wired = [position for position, metal in enumerate(metals) if shape_count(metal)]
    if not wired:
        errors.append(f"{arguments.top} has no wires")
    else:
        for lower, via, upper, name in stack[min(wired):max(wired)]:
            cuts = shape_count(via)
            print(f"via layer {name}: {cuts} cuts")
            if cuts == 0:
                errors.append(f"via layer {name} has no cuts")
    if top.child_instances() == 0 or top.is_empty():
        errors.append(f"{arguments.top} is empty")

    for error in errors:
        print(f"ERROR: {error}")
    if errors:
        sys.exit(1)
    merged.write(arguments.out)
    print(f"wrote {arguments.out}: {merged.cells()} cells, top {arguments.top}")


if __name__ == "__main__":
    main()
