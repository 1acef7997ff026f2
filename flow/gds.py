import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the kit's cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="smd_slice")
    parser.add_argument("--allow-empty", default=r"fakeram.*")
    args = parser.parse_args()

    platform = Path(args.platform)
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    lefs += [platform / "lef" / name for name in ("fakeram_256x128.lef", "fakeram7_256x32.lef")]
    libraries = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "SL", "R")]

    # the technology's reader settings with absolute LEF paths, since its
    # own paths count from the DEF's folder
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # cell views from LEF give way to the kit's layouts; vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for library in libraries:
        layout.read(str(library))

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty)
    empty = sorted({cell.name for cell in result.each_cell() if cell.is_empty()})
    for name in empty:
        if allowed.fullmatch(name):
            print(f"gds: {name} has no layout in the kit and stays empty")
        else:
            print(f"gds: ERROR {name} has no layout")
            errors += 1
    for cell in result.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}")
            errors += 1

    pins = sum(1 for layer in result.layer_indexes()
               if result.get_info(layer).datatype == 251
               for _ in result.top_cell().shapes(layer).each())
    print(f"gds: {sum(1 for _ in result.each_cell())} cells, {pins} pin shapes on datatype 251")
    if errors:
        sys.exit(f"gds: {errors} errors")
    result.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
