#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


def bench_files(root):
    root = Path(root)
    names = {path.relative_to(root).as_posix() for path in (root / "tb").glob("*") if path.is_file()}
    names.add("designs/tarazona_mc.json")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", default=".", help="folder holding the frozen tb/ and designs/")
    parser.add_argument("--edited", required=True, help="folder holding the edited copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not (Path(args.edited) / "tb").is_dir():
        print(f"eco1-bench-patch: FAIL, no {args.edited}/tb")
        sys.exit(1)
    names = sorted(bench_files(args.frozen) | bench_files(args.edited))
    with tempfile.TemporaryDirectory() as work:
        for side, root in (("a", args.frozen), ("b", args.edited)):
            for name in names:
                source = Path(root) / name
                if source.is_file():
                    target = Path(work) / side / name
                    target.parent.mkdir(parents=True, exist_ok=True)
                    shutil.copyfile(source, target)
            (Path(work) / side).mkdir(exist_ok=True)

        # the a/ and b/ folders give the patch its a/ and b/ prefixes
        result = subprocess.run(["git", "diff", "--no-index", "--no-prefix", "--no-color", "a", "b"],
                                cwd=work, capture_output=True, text=True)
    if result.returncode not in (0, 1):
        print(f"eco1-bench-patch: FAIL, git diff: {result.stderr.strip()}")
        sys.exit(1)
    # a file on one side only is named from that side twice
    lines = [re.sub(r"^diff --git [ab]/(\S+) [ab]/(\S+)$", r"diff --git a/\1 b/\2", line)
             for line in result.stdout.splitlines(keepends=True) if not line.startswith("index ")]
    Path(args.out).write_text("".join(lines))
    print(f"eco1-bench-patch: {sum(line.startswith('diff --git') for line in lines)} files in {args.out}")


if __name__ == "__main__":
    main()
