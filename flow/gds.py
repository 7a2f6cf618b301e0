# ============================================================================
# gds.py    Stream of a routed level with its cells' layouts
# ============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TECH_LEF = os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = sorted(glob.glob(os.path.join(KIT, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
CELL_GDS = sorted(glob.glob(os.path.join(KIT, "gds", "asap7sc7p5t_28_*_220121a.gds")))
LAYER_TECH = os.path.join(KIT, "KLayout", "asap7.lyt")

# Memories of the kit come with LEF and Liberty only
EMPTY_ALLOWED = re.compile(r"fake.*")


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def def_masters(def_path):
    masters = set()
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    return masters


def macro_views(masters, build):
    lefs, blocks = [], []
    for master in sorted(masters):
        kit_lef = os.path.join(KIT, "lef", f"{master}.lef")
        block_lef = os.path.join(build, master, "abstract", f"{master}.lef")
        if os.path.exists(kit_lef):
            lefs.append(kit_lef)
        elif os.path.exists(block_lef):
            lefs.append(block_lef)
            blocks.append(master)
    return lefs, blocks


# Layers by number and datatype, since a stream read back has no names
def shape_signature(cell, layout):
    signature = []
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.size():
            info = layout.get_info(layer)
            signature.append((info.layer, info.datatype, shapes.size(), str(cell.bbox_per_layer(layer))))
    return tuple(sorted(signature))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    # The technology's reader options and layer map, with the LEFs given by
    # their full paths, so nothing depends on the folder of the run
    technology = db.Technology()
    technology.load(LAYER_TECH)
    options = technology.load_layout_options
    masters = def_masters(args.def_path)
    lefs, blocks = macro_views(masters, args.build)
    options.lefdef_config.lef_files = [TECH_LEF] + CELL_LEFS + lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.def_path}")

    # Cells keep their names and lose the LEF shapes; the kit's and the
    # partitions' GDS fill them again below
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    for path in CELL_GDS:
        layout.read(path)

    # A partition's stream overwrites its empty cell. Its vias and cells
    # must match those of this level where they share a name.
    for block in blocks:
        stream = os.path.join(args.build, block, "final.gds")
        if not os.path.exists(stream):
            fail(f"no stream for partition {block}: {stream}")
        part = db.Layout()
        part.read(stream)
        for cell in part.each_cell():
            mine = layout.cell(cell.name)
            if mine is not None and cell.name.startswith("VIA") and not mine.is_empty():
                if shape_signature(mine, layout) != shape_signature(cell, part):
                    fail(f"via cell {cell.name} differs between {args.top} and {block}")
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(stream, block_options)

    # Only the tree under the top goes into the stream
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not cell.name.startswith("VIA"):
            if EMPTY_ALLOWED.match(cell.name):
                print(f"gds: {cell.name} has no layout of its own and stays an empty cell")
            else:
                print(f"gds: {cell.name} has no layout", file=sys.stderr)
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}", file=sys.stderr)
            errors += 1

    # A DEF read without its technology LEF loses every via quietly
    via_instances = sum(1 for inst in result_top.each_inst() if inst.cell.name.startswith("VIA"))
    if via_instances == 0:
        print("gds: the top cell holds no via", file=sys.stderr)
        errors += 1
    print(f"gds: {via_instances} via instances and {result_top.child_instances()} instances in {args.top}")

    if errors:
        fail(f"{errors} faults, no stream written")
    # Without time stamps the same layout always streams to the same bytes,
    # so that a rebuild can be matched to the stream that was judged
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    result.write(args.out, save_options)
    print(f"gds: wrote {args.out}, {result.cells()} cells")


if __name__ == "__main__":
    main()
