# GDS without time stamps

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="stream file, rewritten in place")
    args = parser.parse_args()
    path = Path(args.gds)

    # Read the whole library
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"untimed_gds: FAIL {len(tops)} top cells in {path}, not one")
        return 1

    # Write it again with zero dates
    # KLayout otherwise stamps the library and every structure with the time of writing, so two
    # streams of the same layout would differ by checksum.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    written = path.with_name(path.name + ".untimed")
    layout.write(str(written), options)
    written.replace(path)
    print(f"untimed_gds: wrote {path} with {layout.cells()} cells and no time stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
