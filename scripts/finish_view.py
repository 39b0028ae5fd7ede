#!/usr/bin/env python3
"""Write a hand-off view with a first line that names its generator, from the file that the script wrote."""

import argparse
import os
import re
import sys

# The router stamps its name and build into the first lines of what it writes. The stamp is dropped, so
# that a view names the project's script alone and a rebuild with the same layout gives the same bytes.
STAMP = re.compile(r"^\s*(#|/\*)\s*generated-by: .*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written", help="the file as the script wrote it, removed once the view is written")
    parser.add_argument("view", help="the view to write")
    parser.add_argument("script", help="the project's script that wrote it")
    parser.add_argument("revision")
    arguments = parser.parse_args()

    try:
        with open(arguments.written) as written:
            lines = written.read().splitlines(keepends=True)
    except OSError as error:
        sys.exit(f"FAIL {arguments.written}: {error.strerror}")
    if not lines:
        sys.exit(f"FAIL {arguments.written}: empty")

    text = f"Written by {arguments.script} for make views REV={arguments.revision}, and committed by make views-commit"
    first = f"/* {text} */\n" if arguments.view.endswith(".lib") else f"# {text}\n"
    kept = [line for number, line in enumerate(lines) if number >= 20 or not STAMP.match(line)]

    with open(arguments.view + ".tmp", "w") as view:
        view.write(first)
        view.writelines(kept)
    os.replace(arguments.view + ".tmp", arguments.view)
    os.remove(arguments.written)
    return 0


if __name__ == "__main__":
    sys.exit(main())
