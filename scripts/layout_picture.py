"""Picture of a routed layout: the GDS drawn by KLayout with its default layer colours.

Usage: $PYTHON_EXE scripts/layout_picture.py build/reva/results/6_final.gds runs/reva_routed.png
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py GDS PNG")
    view = lay.LayoutView()
    view.load_layout(sys.argv[1], True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.zoom_fit()
    view.save_image(sys.argv[2], 1400, 880)


if __name__ == "__main__":
    main()
