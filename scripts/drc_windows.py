#!/usr/bin/env python3
# DRC window count
#
# Counts the windows that one or more sign-off DRC runs checked, and how many
# distinct windows they covered together. A window is known by the bounding
# boxes of its clip on every layer, in database units, since the same window
# of the same GDS is cut alike in every run.
# Usage: drc_windows.py RUN_DRC_FOLDER...
import glob
import os
import sys

import klayout.db as db


def windows(folder):
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        sys.exit(f"drc windows: no window*.gds in {folder}")
    keys = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        key = []
        for layer in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
            box = top.bbox_per_layer(layer)
            if not box.empty():
                key.append((str(layout.get_info(layer)), box.left, box.bottom, box.right, box.top))
        if not key:
            sys.exit(f"drc windows: {clip} holds no shape")
        keys.add(tuple(key))
    return len(clips), keys


if len(sys.argv) < 2:
    sys.exit("usage: drc_windows.py RUN_DRC_FOLDER...")

covered = set()
for folder in sys.argv[1:]:
    count, keys = windows(folder)
    if len(keys) != count:
        print(f"{folder}: {count} windows, {len(keys)} distinct boxes")
    else:
        print(f"{folder}: {count} windows")
    covered |= keys
print(f"covered together: {len(covered)} windows")
