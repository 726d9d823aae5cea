#!/usr/bin/env python3
"""Release 1.1's sources: a copy of release 1.0's with the ECO's patches applied.

Sign-off runs from the project's root, so both design files of the copy name their files from
there: design.json the patched RTL, design_base.json release 1.0's RTL under the patched bench.
"""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ("rtl", "tb", "model", "tests", "design.json")
PATCHES = ("rtl.patch", "test.patch")


def apply(patch, out):
    if not patch.exists():
        sys.exit(f"eco copy: missing patch {patch}")
    subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--quiet", "-d", str(out),
                    "-i", str(patch)], check=True)


def prefixed(design, prefix, rtl_prefix):
    design["files"] = [f"{rtl_prefix}{name}" for name in design["files"]]
    design["inc"] = [f"{rtl_prefix}{name}" for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [f"{prefix}{name}" for name in bench[key]]
    design["model"] = f"{prefix}{design['model']}"
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/eco")
    args = parser.parse_args()
    out = ROOT / args.out
    prefix = f"{args.out.rstrip('/')}/"

    # The copy is built aside and then written file by file where the content differs, so
    # that make sees a changed date only on a changed file.
    staging = out / "staging"
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir(parents=True)
    for name in SOURCES:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, staging / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, staging / name)
    for patch in PATCHES:
        apply(ROOT / "eco" / patch, staging)

    # cases from the patched model
    subprocess.run([sys.executable, "-m", "model.make_cases"], cwd=staging, check=True,
                   stdout=subprocess.DEVNULL)

    text = (staging / "design.json").read_text()
    (staging / "design_base.json").write_text(json.dumps(prefixed(json.loads(text), prefix, ""), indent=2) + "\n")
    (staging / "design.json").write_text(json.dumps(prefixed(json.loads(text), prefix, prefix), indent=2) + "\n")

    written = set()
    for path in sorted(staging.rglob("*")):
        if path.is_dir() or "__pycache__" in path.parts:
            continue
        relative = path.relative_to(staging)
        target = out / relative
        written.add(target)
        if not target.exists() or target.read_bytes() != path.read_bytes():
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(path, target)
    for name in SOURCES + ("design_base.json",):
        target = out / name
        for path in ([target] if target.is_file() else sorted(target.rglob("*")) if target.exists() else []):
            if path.is_file() and path not in written and "__pycache__" not in path.parts:
                path.unlink()
    shutil.rmtree(staging)


if __name__ == "__main__":
    main()
