#!/usr/bin/env python3
"""Print a design JSON's "files" (or "inc") array as absolute paths, one line, space separated.

usage: design_files.py DESIGN_JSON [files|inc]
Paths in the JSON count from the folder that holds design.json (the repository root); for
designs/NAME.json that is its parent folder.
"""
import json, os, sys

path = sys.argv[1]
key = sys.argv[2] if len(sys.argv) > 2 else "files"
root = os.path.dirname(os.path.abspath(path))
if os.path.basename(root) == "designs":
    root = os.path.dirname(root)
data = json.load(open(path))
print(" ".join(os.path.normpath(os.path.join(root, f)) for f in data.get(key, [])))
