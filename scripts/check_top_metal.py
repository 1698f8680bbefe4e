import os
import re
import sys
from pathlib import Path

import klayout.db as db

PROJECT = Path(__file__).resolve().parent.parent
DEFAULT_GDS = PROJECT / "build/segfind/results/ihp-sg13g2/segfind/base/6_final.gds"
METAL = re.compile(r"^(Metal\d|TopMetal\d)$")


def figure(name, value):
    print(f"{name:<34} {value}")


def purpose_of(kind, types):
    if kind == "NAME":
        return "text"
    if "NET" in types:
        return "drawing"
    if "PIN" in types:
        return "pin"
    if "FILL" in types:
        return "fill"
    if "LEFOBS" in types:
        return "obstruction"
    return ",".join(types).lower()


def read_layer_map(path):
    """Metal layers in stack order, each with its GDS layer number and purposes by datatype."""
    metals = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, types, number, datatype = fields
        kind = name
        if name == "NAME":
            name = types.split("/")[0]
        if not METAL.match(name) or not number.isdigit() or not datatype.isdigit():
            continue
        metal = metals.setdefault(name, {"number": int(number), "purposes": {}})
        if metal["number"] != int(number):
            raise ValueError(f"{name} has two GDS layer numbers in {path}")
        metal["purposes"].setdefault(int(datatype), purpose_of(kind, types.split(",")))
    return metals


def count_shapes(tops, layer_index, limit=None):
    count = 0
    for top in tops:
        shapes = top.begin_shapes_rec(layer_index)
        while not shapes.at_end():
            count += 1
            if limit and count >= limit:
                return count
            shapes.next()
    return count


def main():
    failures = []

    def fail(message):
        print(f"FAIL {message}")
        failures.append(message)

    # LAYER MAP
    pdk_root = os.environ.get("PDK_ROOT", "")
    map_path = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    if not pdk_root or not map_path.is_file():
        print(f"FAIL no layer map at '{map_path}': set PDK_ROOT to the kit")
        return 1
    try:
        metals = read_layer_map(map_path)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the layer map: {error}")
        return 1
    figure("layer_map", map_path)
    top_metal = metals.get("TopMetal2")
    missing = {"drawing", "pin", "text"} - set(top_metal["purposes"].values() if top_metal else [])
    if missing:
        print(f"FAIL the layer map gives no TopMetal2 {', '.join(sorted(missing))}")
        return 1
    number = top_metal["number"]
    figure("topmetal2_layer", ", ".join(f"{number}/{datatype} {purpose}"
                                        for datatype, purpose in sorted(top_metal["purposes"].items())))

    # LAYOUT
    gds = Path(os.environ.get("GDS") or DEFAULT_GDS)
    figure("gds", gds)
    if not gds.is_file():
        print(f"FAIL cannot read the GDS '{gds}': no such file")
        return 1
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except Exception as error:
        print(f"FAIL cannot read the GDS '{gds}': {error}")
        return 1
    tops = list(layout.top_cells())
    if not tops or all(top.bbox().empty() for top in tops):
        print(f"FAIL the layout in '{gds}' is empty")
        return 1
    figure("top_cells", " ".join(top.name for top in tops))
    box = max(tops, key=lambda top: top.bbox().area()).dbbox()
    figure("top_cell_um", f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

    # TOPMETAL2
    # Every datatype on the layer counts, those the map names and any other, because the chip's
    # TopMetal2 grid is laid over the block.
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer != number:
            continue
        purpose = top_metal["purposes"].get(info.datatype, f"datatype {info.datatype}")
        counts[purpose] = counts.get(purpose, 0) + count_shapes(tops, layer_index)
    others = set(top_metal["purposes"].values()) | set(counts)
    for purpose in ["drawing", "pin", "text"] + sorted(others - {"drawing", "pin", "text"}):
        figure(f"topmetal2_{purpose.replace(' ', '_')}_shapes", counts.get(purpose, 0))
        if counts.get(purpose, 0) > 0:
            fail(f"TopMetal2 {purpose} has {counts[purpose]} shape(s) in the flattened top cell")

    # HIGHEST METAL
    highest = "none"
    for name, metal in metals.items():
        for layer_index in layout.layer_indexes():
            if layout.get_info(layer_index).layer == metal["number"] and count_shapes(tops, layer_index, 1):
                highest = name
                break
    figure("highest_metal_with_shapes", f"{highest} (not judged)")

    # VERDICT
    if failures:
        print(f"TOP METAL CHECK FAILED: {len(failures)} failure(s)")
        return 1
    print("TOP METAL CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
