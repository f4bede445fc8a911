# Layout picture

import argparse
import os
import sys

import openroad

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LEFS = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]


def main():
    parser = argparse.ArgumentParser(description="Draw a layout from its DEF as a PNG.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as a partition's")
    parser.add_argument("--width", type=int, default=0,
                        help="width of the picture in pixels; by default 3 um a pixel, the coarsest that still draws the cells")
    args = parser.parse_args()

    tech = openroad.Tech()
    for lef in LEFS + args.lef:
        if not os.path.exists(lef):
            raise SystemExit(f"picture: missing LEF {lef}")
        tech.readLef(lef)
    design = openroad.Design(tech)
    print(f"picture: reading {args.def_path}")
    design.readDef(args.def_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    width = args.width or round(block.getDieArea().dx() / dbu / 3.0)
    resolution = block.getDieArea().dx() / dbu / width

    # Show cell and macro outlines alone, without metal
    hidden = [layer.getName() for layer in tech.getTech().getLayers() if layer.getType() in ("ROUTING", "CUT")]
    options = " ".join(f"-display_option {{Layers/{name} false}}" for name in hidden)
    design.evalTclString(f"save_image -resolution {resolution:.4f} {options} {args.png}")
    print(f"picture: wrote {args.png}, {width} pixels wide")
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit as stop:
        print(stop.code)
        sys.stdout.flush()
        os._exit(1)
