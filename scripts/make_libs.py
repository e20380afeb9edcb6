#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_libs.py   LVT and RVT library set from the installed kit
# ------------------------------------------------------------------

import argparse
import gzip
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

MACROS = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256", "fakeregfile_128x64"]
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CORNERS = ["SS", "TT", "FF"]
VT_TAGS = {"LVT": "L", "RVT": "R"}
BARRED_VT = {"SLVT": "SLVT", "SRAM": "SRAM-Vt"}
LEF_VT = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM-Vt"}

LIBERTY_NAME = re.compile(r"asap7sc7p5t_([A-Z]+)_([A-Z]+)_(SS|TT|FF)_nldm_(\d+)\.lib(\.gz)?$")
CELL_LEF_NAME = re.compile(r"asap7sc7p5t_28_([A-Z]+)_1x_\d+a\.lef$")
CELL_GDS_NAME = re.compile(r"asap7sc7p5t_28_([A-Z]+)_\d+a\.gds$")
TECH_LEF = "asap7_tech_1x_201209.lef"


def read_bytes(path):
    data = path.read_bytes()
    return gzip.decompress(data) if path.suffix == ".gz" else data


def digest(data):
    return hashlib.sha256(data).hexdigest()


class Manifest:
    def __init__(self):
        self.taken = []
        self.left = []

    def take(self, kind, source, target, data):
        self.taken.append((kind, target.name, digest(data), str(source)))

    def leave(self, kind, source, reason):
        self.left.append((kind, source.name, reason))

    def write(self, path, kit):
        lines = [
            "# ------------------------------------------------------------------",
            "# manifest.txt   library set written by scripts/make_libs.py",
            "# ------------------------------------------------------------------",
            "",
            f"kit  {kit}",
            "",
            "# taken: kind, file, sha256 of the copy, source",
        ]
        width = max(len(row[1]) for row in self.taken)
        for kind, name, sha, source in sorted(self.taken):
            lines.append(f"taken  {kind:<8} {name:<{width}}  {sha}  {source}")
        lines += ["", "# left out: kind, file, reason"]
        width = max(len(row[1]) for row in self.left)
        for kind, name, reason in sorted(self.left):
            lines.append(f"left   {kind:<8} {name:<{width}}  {reason}")
        path.write_text("\n".join(lines) + "\n")


# Vt check on the copies
def check_cell_names(data, vt_tag, what):
    suffix = "_ASAP7_75t_" + vt_tag
    names = re.findall(rb"^\s*(?:cell\s*\(\s*\"?|MACRO\s+)([A-Za-z0-9_]+)", data, re.M)
    if not names:
        sys.exit(f"make_libs: no cell found in {what}")
    wrong = [name.decode() for name in names if not name.decode().endswith(suffix)]
    if wrong:
        sys.exit(f"make_libs: {what} holds cells of another Vt, e.g. {wrong[0]}")
    return len(names)


def copy_file(manifest, kind, source, target, data):
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_bytes(data)
    manifest.take(kind, source, target, data)


def liberty(kit, out, manifest):
    found = {}
    for path in sorted((kit / "lib" / "NLDM").iterdir()):
        match = LIBERTY_NAME.match(path.name)
        barred = [vt for vt in BARRED_VT if f"_{vt}_" in path.name]
        if path.name.startswith("fake"):
            continue
        if barred:
            manifest.leave("liberty", path, f"{BARRED_VT[barred[0]]} flavour is barred from the block")
            continue
        if "DFFHQN" in path.name:
            manifest.leave("liberty", path, "multi-bit flop view, not used")
            continue
        if not match:
            manifest.leave("liberty", path, "not a standard-cell view of this block")
            continue
        group, vt, corner, release, _ = match.groups()
        if group not in CELL_GROUPS or vt not in VT_TAGS:
            manifest.leave("liberty", path, "not a standard-cell view of this block")
            continue
        found.setdefault((group, vt, corner), []).append((release, path))

    for (group, vt, corner), releases in sorted(found.items()):
        releases.sort()
        release, path = releases[0]
        data = read_bytes(path)
        for _, later in releases[1:]:
            if digest(read_bytes(later)) != digest(data):
                sys.exit(f"make_libs: {later.name} differs from {path.name}; choose one by hand")
            manifest.leave("liberty", later, f"same content as {path.name}")
        check_cell_names(data, VT_TAGS[vt], path.name)
        target = out / "liberty" / path.name.removesuffix(".gz")
        copy_file(manifest, "liberty", path, target, data)

    expected = len(CELL_GROUPS) * len(VT_TAGS) * len(CORNERS)
    if len(found) != expected:
        sys.exit(f"make_libs: found {len(found)} Liberty views, expected {expected}")


def lefs_and_gds(kit, out, manifest):
    for path in sorted((kit / "lef").iterdir()):
        match = CELL_LEF_NAME.match(path.name)
        if path.name == TECH_LEF:
            copy_file(manifest, "lef", path, out / "lef" / path.name, path.read_bytes())
        elif path.stem in MACROS:
            copy_file(manifest, "lef", path, out / "lef" / path.name, path.read_bytes())
        elif match and match.group(1) in VT_TAGS.values():
            data = path.read_bytes()
            check_cell_names(data, match.group(1), path.name)
            copy_file(manifest, "lef", path, out / "lef" / path.name, data)
        elif match:
            manifest.leave("lef", path, f"{LEF_VT[match.group(1)]} flavour is barred from the block")
        elif "DFFHQN" in path.name or "DFHV" in path.name:
            manifest.leave("lef", path, "multi-bit flop view, not used")
        else:
            manifest.leave("lef", path, "not used by this block")

    for path in sorted((kit / "gds").iterdir()):
        match = CELL_GDS_NAME.match(path.name)
        if match and match.group(1) in VT_TAGS.values():
            copy_file(manifest, "gds", path, out / "gds" / path.name, path.read_bytes())
        else:
            reason = f"{LEF_VT[match.group(1)]} flavour is barred from the block" if match else "not used by this block"
            manifest.leave("gds", path, reason)


def macros(kit, out, manifest):
    for name in MACROS:
        source = kit / "lib" / "NLDM" / f"{name}.lib"
        copy_file(manifest, "macro", source, out / "liberty" / source.name, source.read_bytes())
    for path in sorted((kit / "lib" / "NLDM").glob("fake*.lib")):
        if path.stem not in MACROS:
            manifest.leave("macro", path, "not used by this block")


def main():
    parser = argparse.ArgumentParser(description="Build the LVT and RVT library set.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/lib")
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    if not (kit / "lib" / "NLDM").is_dir():
        sys.exit(f"make_libs: no ASAP7 kit at {kit}")

    # Written afresh beside the old set and swapped in at the end, so
    # that no view of an earlier run survives and a stage reading the
    # set never sees half of it.
    fresh = out.with_name(out.name + ".new")
    if fresh.exists():
        shutil.rmtree(fresh)
    fresh.mkdir(parents=True)

    manifest = Manifest()
    liberty(kit, fresh, manifest)
    lefs_and_gds(kit, fresh, manifest)
    macros(kit, fresh, manifest)
    manifest.write(fresh / "manifest.txt", kit)

    if out.exists():
        shutil.rmtree(out)
    fresh.rename(out)

    print(f"make_libs: {len(manifest.taken)} files taken, {len(manifest.left)} left out, in {out}")


if __name__ == "__main__":
    main()
