#!/usr/bin/env python3
"""Print the absolute paths of a design description's RTL files.

With --without OTHER.json, the files that only OTHER's design needs are left
out, for a level that reads OTHER as a hardened block.
"""
import argparse
import json
import pathlib


def files(description):
    description = description.resolve()
    root = description.parent.parent if description.parent.name == "designs" else description.parent
    return [root / name for name in json.loads(description.read_text())["files"]], root


parser = argparse.ArgumentParser()
parser.add_argument("description", type=pathlib.Path)
parser.add_argument("--without", type=pathlib.Path, action="append", default=[])
arguments = parser.parse_args()

own, root = files(arguments.description)
shared = set()
for other in arguments.without:
    block_files, _ = files(other)
    top_module = json.loads(other.read_text())["top"]
    sources = {path for path in own if path not in block_files}
    text = " ".join(path.read_text() for path in sources)
    for path in block_files:
        if path.stem != top_module and path.stem in text:
            shared.add(path)
    own = [path for path in own if path not in block_files or path in shared]
print(" ".join(str(path) for path in own))
