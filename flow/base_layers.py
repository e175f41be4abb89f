"""Every layer but the interconnect, in an ECO's GDS against its base GDS: any difference fails."""

import argparse
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Interconnect from Metal1 up. A metal-only ECO may change these and nothing else, so every other
# layer is compared: the front-end layers and Cont, and markers such as prBoundary too.
INTERCONNECT = {
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
}


def interconnect_numbers(properties_file):
    """GDS layer numbers that the kit's layer properties give to the interconnect."""
    numbers = set()
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if "/" not in source or "." not in name:
            continue
        if name.split(".")[0] in INTERCONNECT:
            numbers.add(int(source.split("/")[0].split("@")[0]))
    if len(numbers) != len(INTERCONNECT):
        sys.exit(f"base_layers: {properties_file} names {len(numbers)} of the {len(INTERCONNECT)} interconnect layers")
    return numbers


class Side:
    """One GDS, with the base layers and the cells that hold base shapes somewhere below them."""

    def __init__(self, path, top_name, interconnect):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            sys.exit(f"base_layers: no cell {top_name} in {path}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer not in interconnect:
                self.layers[(info.layer, info.datatype)] = index
        self.holds_base = {}

    def base_below(self, cell_index):
        known = self.holds_base.get(cell_index)
        if known is not None:
            return known
        cell = self.layout.cell(cell_index)
        found = any(not cell.shapes(index).is_empty() for index in self.layers.values())
        if not found:
            found = any(self.base_below(child) for child in cell.each_child_cell())
        self.holds_base[cell_index] = found
        return found

    def shapes(self, cell, key):
        """Merged polygons and the texts of one layer in one cell, without its children."""
        index = self.layers.get(key)
        if index is None:
            return db.Region(), []
        shapes = cell.shapes(index)
        texts = sorted(f"{shape.text_string} {shape.text_trans}" for shape in shapes.each(db.Shapes.STexts))
        return db.Region(shapes), texts

    def placements(self, cell):
        """Child instances that carry base shapes, as sorted cell name and placement."""
        found = []
        for inst in cell.each_inst():
            if self.base_below(inst.cell_index):
                array = f"{inst.a} {inst.b} {inst.na} {inst.nb}" if inst.is_regular_array() else ""
                found.append(f"{self.layout.cell(inst.cell_index).name} {inst.cplx_trans} {array}")
        return sorted(found)

    def base_cells(self):
        names = {self.top.name: self.top}
        for cell_index in self.top.called_cells():
            if self.base_below(cell_index):
                cell = self.layout.cell(cell_index)
                names[cell.name] = cell
        return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    args = parser.parse_args()

    start = time.time()
    interconnect = interconnect_numbers(args.layers)
    base = Side(args.base, args.top, interconnect)
    eco = Side(args.eco, args.top, interconnect)
    if base.layout.dbu != eco.layout.dbu:
        sys.exit(f"base_layers: database units differ ({base.layout.dbu} and {eco.layout.dbu})")

    faults = []
    base_cells = base.base_cells()
    eco_cells = eco.base_cells()
    for name in sorted(set(base_cells) ^ set(eco_cells)):
        faults.append(f"cell {name} holds base shapes in only one of the two")
    keys = sorted(set(base.layers) | set(eco.layers))

    # Top cell placements first, then every cell's own base shapes
    instances = 0
    shape_cells = 0
    for name in sorted(set(base_cells) & set(eco_cells)):
        base_cell = base_cells[name]
        eco_cell = eco_cells[name]
        base_placements = base.placements(base_cell)
        eco_placements = eco.placements(eco_cell)
        instances += len(base_placements)
        if base_placements != eco_placements:
            gone = sorted(set(base_placements) - set(eco_placements))
            new = sorted(set(eco_placements) - set(base_placements))
            faults.append(f"cell {name}: {len(gone)} placements only in the base, {len(new)} only in the ECO")
            faults.extend(f"  base: {line}" for line in gone[:10])
            faults.extend(f"  eco:  {line}" for line in new[:10])
        shape_cells += 1
        for key in keys:
            base_region, base_texts = base.shapes(base_cell, key)
            eco_region, eco_texts = eco.shapes(eco_cell, key)
            difference = base_region ^ eco_region
            if not difference.is_empty():
                faults.append(f"cell {name}, layer {key[0]}/{key[1]}: shapes differ over {difference.area()} dbu2, "
                              f"near {difference.bbox()}")
            if base_texts != eco_texts:
                faults.append(f"cell {name}, layer {key[0]}/{key[1]}: texts differ")

    # A comparison with nothing in it would pass any pair of files.
    if len(base_cells) < 2 or instances == 0:
        faults.append(f"nothing to compare: {len(base_cells)} cells with base shapes, {instances} placements")

    elapsed = time.time() - start
    layer_names = " ".join(f"{layer}/{datatype}" for layer, datatype in keys)
    print(f"base_layers: base layers {layer_names}")
    print(f"base_layers: {len(keys)} base layers, {shape_cells} cells, "
          f"{instances} placements compared in {elapsed:.1f} s")
    if faults:
        for fault in faults[:60]:
            print(f"base_layers: {fault}")
        count = sum(1 for fault in faults if not fault.startswith(" "))
        sys.exit(f"base_layers: FAIL, {count} differences between {args.base} and {args.eco}")
    print(f"base_layers: PASS, {args.eco} has the base layers of {args.base}")


if __name__ == "__main__":
    main()
