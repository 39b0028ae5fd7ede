#!/usr/bin/env python3
"""List a revision's hand-off views with their corner, size and checksum."""

import hashlib
import re
import sys
from pathlib import Path

KINDS = [
    (r"\.gds$", "layout, standard cells merged, SRAMs as empty cells", "-"),
    (r"\.odb$", "routed database, fill included", "-"),
    (r"\.def$", "routed DEF, fill included", "-"),
    (r"\.lef$", "abstract, routing layers M1 to M7 blocked over the outline", "-"),
    (r"\.pg\.v$", "netlist with taps, fill, decap and supplies", "-"),
    (r"\.v$", "netlist, logic only", "-"),
    (r"_shift_(SS|TT|FF)\.lib$", "timing model, shift mode, SRAMs typical only", None),
    (r"_(SS|TT|FF)\.lib$", "timing model, func mode, SRAMs typical only", None),
    (r"_(SS|TT|FF)\.spef$", "parasitics, the platform's one RC corner", None),
    (r"\.spef$", "parasitics, the platform's one RC corner", "all"),
    (r"\.func\.sdc$", "constraints, func mode, no clock-port driver", "-"),
    (r"\.shift\.sdc$", "constraints, shift mode, no clock-port driver", "-"),
    (r"\.pins\.txt$", "pin table, centre and box in um", "-"),
    (r"^sram_hold\.txt$", "hold buffers at the SRAM inputs, SS slack", "SS"),
]


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_manifest.py REVISION FOLDER")
    revision, folder = sys.argv[1], Path(sys.argv[2])
    print(f"srv6_gateway hand-off views, revision {revision}, from the routed database of the layout flow")
    print(f"{'file':<28} {'corner':<6} {'bytes':>11}  {'sha256':<64}  view")
    for path in sorted(folder.iterdir()):
        if not path.is_file() or path.name.startswith("MANIFEST") or path.suffix in (".raw", ".new"):
            continue
        for pattern, view, corner in KINDS:
            match = re.search(pattern, path.name)
            if match:
                corner = corner or match.group(1)
                break
        else:
            view, corner = "other", "-"
        print(f"{path.name:<28} {corner:<6} {path.stat().st_size:>11}  {checksum(path)}  {view}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
