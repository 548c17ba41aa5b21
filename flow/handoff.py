#!/usr/bin/env python3
"""Collects a release's hand-off views and writes their manifest."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

PARTITION = "decoder_partition"
TOP = "staircase_decoder"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def views_r11(build):
    """Release 1.1: both levels laid out from its own synthesis."""
    partition_final = os.path.join(build, PARTITION, "final")
    top_final = os.path.join(build, TOP, "final")
    files = []

    # PARTITION
    for name in (f"{PARTITION}.gds", f"{PARTITION}.lef", f"{PARTITION}.v", f"{PARTITION}.def", f"{PARTITION}.odb"):
        files.append((f"partition/{name}", os.path.join(partition_final, name)))
    for corner in CORNERS:
        files.append((f"partition/{PARTITION}_{corner}.lib", os.path.join(partition_final, f"{PARTITION}_{corner}.lib")))
        files.append((f"partition/{PARTITION}_{corner}.spef", os.path.join(partition_final, f"{PARTITION}_{corner}.spef")))
    files.append(("partition/drivers.sdc", "constraints/drivers.sdc"))
    for mode in MODES:
        files.append((f"partition/{PARTITION}.{mode}.sdc", f"constraints/{PARTITION}.{mode}.sdc"))
    files.append((f"partition/{PARTITION}.budgets.toml", f"signoff/{PARTITION}_r11.toml"))

    # TOP
    for name in (f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.def"):
        files.append((f"top/{name}", os.path.join(top_final, name)))
    for corner in CORNERS:
        files.append((f"top/{TOP}_{corner}.lib", os.path.join(top_final, f"{TOP}_{corner}.lib")))
        files.append((f"top/{TOP}_{corner}.spef", os.path.join(top_final, f"{TOP}_{corner}.spef")))
    for mode in MODES:
        files.append((f"top/{TOP}.{mode}.sdc", f"constraints/{TOP}.{mode}.sdc"))

    # FLAT TIMING
    for mode in MODES:
        for corner in ("slow", "fast"):
            for report in ("setup", "hold"):
                files.append((f"flat/{mode}.{corner}.{report}.rpt", os.path.join(build, "flat", f"{mode}.{corner}", f"{report}.rpt")))
    return files


def views_r12(build):
    """Release 1.2: release 1.1's layout with the partition changed in metal."""
    files = [(target, f"signoff/{PARTITION}_r12.toml" if target.endswith("budgets.toml") else source)
             for target, source in views_r11(build)]

    # METAL-ONLY STAGE: ITS SCRIPTS, PATCH, PLAN AND SPLICED DATABASE
    for name in ("flow/eco/rewire.py", "flow/eco/cone.py", "flow/eco/pins.tcl", "flow/eco/moves.tcl",
                 "flow/eco/wires.py", "flow/eco/branches.tcl", "flow/eco/final.tcl", "flow/eco/reference.py",
                 "tools/map_spares.tcl"):
        files.append((f"eco/{os.path.basename(name)}", name))
    stage = os.path.join(build, PARTITION, "eco")
    for name in ("patch.json", "patch.tcl", "plan.json", "route.def", "reference.v"):
        files.append((f"eco/{name}", os.path.join(stage, name)))
    return files


def views_r13(build, suffix="_r13"):
    """Release 1.3: both levels laid out anew at 0.8 ns, with constraints of its own."""
    files = []
    for target, source in views_r11(build):
        if target.endswith("budgets.toml"):
            source = f"signoff/{PARTITION}{suffix}.toml"
        elif target.endswith(".sdc"):
            # The release's SDC files read others, so each level gets one file
            # a mode and corner, written from its routed layout, in their place.
            if target.endswith(".func.sdc"):
                level = target.split("/")[0]
                design = PARTITION if level == "partition" else TOP
                final = os.path.join(build, design, "final")
                files += [(f"{level}/{design}_{corner}.{mode}.sdc", os.path.join(final, f"{design}_{corner}.{mode}.sdc"))
                          for corner in CORNERS for mode in MODES]
            continue
        files.append((target, source))
    return files


def views_r131(build):
    """Release 1.3.1: release 1.3's views, from its own layout and configuration."""
    return views_r13(build, "_r131")


def views(build):
    eco = os.path.join(build, "eco")
    partition_final = os.path.join(eco, PARTITION, "final")
    top_final = os.path.join(eco, TOP, "final")
    top_views = top_final
    files = []

    # PARTITION, AFTER THE ECO
    for name in (f"{PARTITION}.gds", f"{PARTITION}.lef", f"{PARTITION}.v", f"{PARTITION}.def", f"{PARTITION}.odb"):
        files.append((f"partition/{name}", os.path.join(partition_final, name)))
    for corner in CORNERS:
        files.append((f"partition/{PARTITION}_{corner}.lib", os.path.join(partition_final, f"{PARTITION}_{corner}.lib")))
        files.append((f"partition/{PARTITION}_{corner}.spef", os.path.join(partition_final, f"{PARTITION}_{corner}.spef")))
    files.append(("partition/drivers.sdc", "constraints/drivers.sdc"))
    for mode in MODES:
        files.append((f"partition/{PARTITION}.{mode}.sdc", f"constraints/{PARTITION}.{mode}.sdc"))
    files.append((f"partition/{PARTITION}.budgets.toml", f"signoff/{PARTITION}.toml"))

    # TOP, ITS OWN FROZEN LAYOUT WRITTEN AGAIN OVER THE ECO'D PARTITIONS
    files.append((f"top/{TOP}.gds", os.path.join(top_views, f"{TOP}.gds")))
    files.append((f"top/{TOP}.lef", os.path.join(top_views, f"{TOP}.lef")))
    files.append((f"top/{TOP}.v", os.path.join(top_final, f"{TOP}.v")))
    files.append((f"top/{TOP}.def", os.path.join(top_final, f"{TOP}.def")))
    for corner in CORNERS:
        files.append((f"top/{TOP}_{corner}.lib", os.path.join(top_views, f"{TOP}_{corner}.lib")))
        files.append((f"top/{TOP}_{corner}.spef", os.path.join(top_final, f"{TOP}_{corner}.spef")))
    for mode in MODES:
        files.append((f"top/{TOP}.{mode}.sdc", f"constraints/{TOP}.{mode}.sdc"))

    # FLAT TIMING OF THE ECO'D DESIGN
    for mode in MODES:
        for corner in ("slow", "fast"):
            for report in ("setup", "hold"):
                files.append((f"flat/{mode}.{corner}.{report}.rpt", os.path.join(eco, "flat", f"{mode}.{corner}", f"{report}.rpt")))

    # ECO SCRIPT AND DATABASE
    for name in ("flow/eco/cone.py", "flow/eco/eco.tcl", "eco/reject_final_four.patch"):
        files.append((f"eco/{os.path.basename(name)}", name))
    files.append(("eco/patch.tcl", os.path.join(eco, PARTITION, "patch.tcl")))
    files.append(("eco/route.odb", os.path.join(eco, PARTITION, "route.odb")))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# REBUILT VIEWS AGAINST A MANIFEST
def compare(files, manifest):
    try:
        text = open(manifest).read()
    except OSError as error:
        print(f"FAIL handoff-compare: {error}")
        return 1
    listed = dict(re.findall(r"\* - ``([^`]+)``\n\s+- \d+\n\s+- ``([0-9a-f]{64})``", text))
    if not listed:
        print(f"FAIL handoff-compare: no rows read from {manifest}")
        return 1
    status = 0
    compared = 0
    for target, source in files:
        if not target.endswith((".v", ".def", ".gds")) or not target.startswith(("partition/", "top/")):
            continue
        if target not in listed:
            print(f"FAIL handoff-compare: {target} is not in {manifest}")
            status = 1
        elif not os.path.isfile(source):
            print(f"FAIL handoff-compare: {source} is missing")
            status = 1
        elif sha256(source) != listed[target]:
            print(f"FAIL handoff-compare: {source} differs from {target} of {manifest}")
            status = 1
        else:
            print(f"equal {target}: {source}")
            compared += 1
    print(f"{'pass' if status == 0 else 'FAIL'} handoff-compare: {compared} netlists, DEF and GDS equal to {manifest}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--release", choices=("1.0.1", "1.1", "1.2", "1.3", "1.3.1"), default="1.0.1")
    parser.add_argument("--out", help="hand-off folder, emptied first")
    parser.add_argument("--manifest", help="manifest to write, as a run record")
    parser.add_argument("--compare", help="a committed manifest: compare the build's netlists, DEF and GDS with it")
    args = parser.parse_args()

    files = {"1.1": views_r11, "1.2": views_r12, "1.3": views_r13, "1.3.1": views_r131}.get(args.release, views)(args.build)
    if args.compare:
        return compare(files, args.compare)
    if not args.out or not args.manifest:
        parser.error("--out and --manifest are needed unless --compare is given")
    missing = [source for _, source in files if not os.path.isfile(source)]
    if missing:
        for source in missing:
            print(f"handoff: missing {source}")
        return 1

    shutil.rmtree(args.out, ignore_errors=True)
    rows = []
    for target, source in files:
        path = os.path.join(args.out, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(source, path)
        rows.append((target, os.path.getsize(path), sha256(path)))

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    # Run records, which sign-off runs rewrite, are no input of the views.
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".", ":!runs"],
                           capture_output=True, text=True).stdout.strip()
    title = {"1.1": "handoff-1.1: views of release 1.1", "1.2": "handoff-1.2: views of release 1.2",
             "1.3": "handoff-1.3: views of release 1.3", "1.3.1": "handoff-1.3.1: views of release 1.3.1"}.get(
        args.release, "handoff: views of the ECO'd design")
    lines = [
        title,
        "=" * len(title),
        "",
        f"Written by ``make handoff`` (flow/handoff.py) at commit ``{commit}``"
        + (" with uncommitted changes outside runs/" if dirty else "") + f", {len(rows)} files.",
        "Sizes are in bytes; checksums are SHA-256.",
        "",
        "Every file is reproducible: a rebuild of the same commit writes the same bytes,",
        "since the GDS files carry fixed dates. The three SPEF files of a level are equal,",
        "because the kit's extraction rules hold a single RC model. The corners differ in",
        "their cell libraries and derates only (integration notes, section \"Corners and",
        "parasitics\").",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - bytes",
        "     - sha256",
    ]
    for target, size, digest in rows:
        lines += [f"   * - ``{target}``", f"     - {size}", f"     - ``{digest}``"]
    with open(args.manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files in {args.out}, manifest {args.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
