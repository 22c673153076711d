#!/usr/bin/env python3
# =============================================================================
# view_header.py : generator note at the head of a hand-off view
# =============================================================================
# The views recipe of flow/flow.mk calls this on each view that a top level
# reads as text, so that a committed copy says which recipe and run wrote it.
# The note holds no date or path outside the project, so that a rebuild of
# the same layout gives the same file.

import argparse
import sys

COMMENTS = {".lef": ("# ", ""), ".sdc": ("# ", ""), ".lib": ("/* ", " */")}


def main():
    parser = argparse.ArgumentParser(description="Prepend the generator note to a view.")
    parser.add_argument("view", help="view file (.lef, .lib or .sdc)")
    parser.add_argument("--layout", required=True, help="database the view was written from, relative to the project")
    parser.add_argument("--run", required=True, help="run that wrote the view")
    args = parser.parse_args()

    suffix = next((s for s in COMMENTS if args.view.endswith(s)), None)
    if suffix is None:
        print("ERROR %s: no comment syntax for this kind of view" % args.view)
        return 1
    start, end = COMMENTS[suffix]
    lines = [
        "Generated file: written by %s with the views recipe of flow/flow.mk" % args.run,
        "(flow/hooks/views.tcl, each corner in an OpenROAD session of its own, and",
        "scripts/early_model.py for the early timing models) from",
        "%s. Not edited by hand." % args.layout,
    ]
    with open(args.view) as source:
        body = source.read()
    if body.startswith(start + lines[0]):
        print("ERROR %s: already has a generator note" % args.view)
        return 1
    with open(args.view, "w") as out:
        for line in lines:
            out.write(start + line + end + "\n")
        out.write(body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
