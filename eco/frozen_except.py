#!/usr/bin/env python3
"""Write the [frozen] exceptions of the ECO's sign-off from the ECO stage's summary.

The cells that the ECO removed are the old logic of the ring node's changed registers and
the repair buffers that fed only it. They are named here, with the reason, so that sign-off
holds every other cell of release 1.0 in place.
"""
import sys

summary_path, output_path = sys.argv[1], sys.argv[2]
removed = None
with open(summary_path) as summary:
    for line in summary:
        if line.startswith("removed:"):
            removed = line.split()[1:]
if removed is None:
    sys.exit(f"{summary_path}: no line 'removed:'")
if not removed:
    sys.exit(f"{summary_path}: the ECO removed no cell, which a logic change cannot do")

with open(output_path, "w") as output:
    output.write("# Written by eco/frozen_except.py from the ECO stage's summary; do not edit.\n")
    output.write("[frozen]\n")
    output.write("except = [\n")
    for name in removed:
        output.write(f'  "{name}",\n')
    output.write("]\n")
    output.write('reason = "the ECO replaces the logic in front of the ring node\'s ring_link registers: '
                 f'these {len(removed)} cells are the old gates of those cones and the repair buffers '
                 'that fed only them, removed by the ECO stage; every other cell keeps its place"\n')
print(f"{len(removed)} removed cells written to {output_path}")
