#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# signoff_config.py : files that a sign-off configuration names
# -----------------------------------------------------------------------------
#
# flow/signoff_config.py CONFIG sdc MODE   the mode's SDC files, in reading order
# flow/signoff_config.py CONFIG gds        the layout that sign-off checks

import sys
import tomllib


def tables(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    found = [config]
    for name in included:
        found += tables(name)
    return found


def main():
    path, key = sys.argv[1], sys.argv[2]
    configs = tables(path)

    if key == "gds":
        names = [config["files"]["gds"] for config in configs if "gds" in config.get("files", {})]
    elif key == "sdc" and len(sys.argv) == 4:
        mode = sys.argv[3]
        names = [sdc for config in configs for entry in config.get("mode", [])
                 if entry.get("name") == mode for sdc in entry["sdc"]]
    else:
        sys.exit(f"signoff_config: unknown request {' '.join(sys.argv[2:])}")

    if not names:
        sys.exit(f"signoff_config: {path} names no {' '.join(sys.argv[2:])}")
    print(" ".join(names))


main()
