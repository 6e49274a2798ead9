#!/usr/bin/env python3
"""Check that a level's GDS holds its top cell, and each hardened block with the block's own geometry."""
import argparse
import collections
import sys

import klayout.db as db


class CheckError(Exception):
    pass


def geometry(layout, cell):
    """Merged shapes of the cell itself on each layer, without what lies below it."""
    found = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found["%d/%d" % (info.layer, info.datatype)] = db.Region(cell.shapes(index)).merged()
    return found


def placements(layout, cell):
    return collections.Counter((layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.size())
                               for instance in cell.each_inst())


def differences(here, here_cell, there, there_cell):
    """Cells below the block that differ from the block's own GDS, by name.

    A merged GDS can hold a standard cell's shapes twice, where the kit's cell
    and the block's copy of it meet, so geometry is compared merged."""
    differing = []
    names = [here_cell.name] + [here.cell(index).name for index in here_cell.called_cells()]
    for name in names:
        ours = here.cell(name)
        theirs = there.cell(name)
        if theirs is None:
            differing.append(name + " (not in the block's GDS)")
            continue
        if placements(here, ours) != placements(there, theirs):
            differing.append(name + " (placements)")
            continue
        mine, other = geometry(here, ours), geometry(there, theirs)
        if set(mine) != set(other) or any(not (mine[layer] ^ other[layer]).is_empty() for layer in mine):
            differing.append(name)
    expected = {there_cell.name} | {there.cell(index).name for index in there_cell.called_cells()}
    differing += [name + " (missing)" for name in sorted(expected - set(names))]
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS:COUNT",
                        help="a hardened block placed COUNT times, to compare with its own GDS")
    arguments = parser.parse_args()
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        raise CheckError("%s: top cells %s, expected %s" % (arguments.gds, tops, arguments.top))
    top = layout.cell(arguments.top)
    total = sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())
    print("%s: top cell %s, %d cells, %d shapes before flattening, box %s um"
          % (arguments.gds, arguments.top, layout.cells(), total, top.dbbox()))
    if not total:
        raise CheckError("%s holds no geometry" % arguments.gds)
    placed = collections.Counter(layout.cell(instance.cell_index).name for instance in top.each_inst()
                                 for _ in range(instance.size()))
    failures = 0
    for item in arguments.block:
        name, _, rest = item.partition("=")
        path, _, count = rest.rpartition(":")
        cell = layout.cell(name)
        if cell is None:
            print("FAIL: no cell %s in %s" % (name, arguments.gds))
            failures += 1
            continue
        own = db.Layout()
        own.read(path)
        own_tops = own.top_cells()
        if len(own_tops) != 1 or own_tops[0].name != name:
            raise CheckError("%s: top cells %s, expected %s" % (path, [c.name for c in own_tops], name))
        differing = differences(layout, cell, own, own_tops[0])
        same = not differing
        print("%s: placed %d times, %d cells below it, %s its own GDS %s"
              % (name, placed[name], len(cell.called_cells()), "as in" if same else "FAIL: not as in", path))
        if differing:
            print("  cells that differ: %s" % " ".join(differing[:20]))
        if placed[name] != int(count):
            print("FAIL: %s placed %d times, expected %s" % (name, placed[name], count))
        failures += (not same) + (placed[name] != int(count))
    if failures:
        return 1
    print("%s: geometry complete" % arguments.gds)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, RuntimeError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
