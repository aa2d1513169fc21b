import hashlib
import json
import re
import subprocess
from pathlib import Path

SYNC = "rtl/common/tmc_sync.sv"
SYNC_MODEL = "tb/tmc_sync_metastable.sv"
TORN_READ = re.compile(r"^FAIL ([0-9.]+) ns, core cycle (\d+): BLOCKS reads (\d+) \((0x[0-9a-f]+)\) "
                       r"(\d+) hclk cycles into the core reset, count before the reset (\d+)")
FAILURE = re.compile(r"^FAIL [0-9.]+ ns, core cycle \d+: (.*)$")


class CheckError(Exception):
    pass


def design_files(design, rtl_root, bench_root, metastable):
    """Sources of the top bench with rtl/ taken from rtl_root and tb/ from bench_root."""
    description = json.loads(Path(design).read_text())
    files = []
    for name in description["files"]:
        if metastable and name == SYNC:
            files.append(Path(bench_root) / SYNC_MODEL)
        else:
            files.append(Path(rtl_root) / name)
    files += [Path(bench_root) / name for name in description["bench"]["files"]]
    return description, files


def sign_off_runs(description):
    period = description["clocks"][0]["period_ns"]
    return [entry.split() + [f"+period_ns={period}"] for entry in description["bench"]["plusargs"]]


OPTIONS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps"]


def build_folder(files, top, cache):
    """Folder of the build of these sources, named by their content."""
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise CheckError(f"missing {' '.join(missing)}")
    try:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    except FileNotFoundError:
        raise CheckError("no verilator on PATH")
    digest = hashlib.sha256(version.encode())
    for part in OPTIONS + [top]:
        digest.update(part.encode())
    # names and contents, not folders, so that a copy of the same sources shares the build
    for path in files:
        digest.update(Path(path).name.encode())
        digest.update(Path(path).read_bytes())
    return Path(cache) / digest.hexdigest()[:16], version


def is_built(files, top, cache):
    folder, _ = build_folder(files, top, cache)
    return (folder / "built").is_file() and (folder / "obj" / "bench").is_file()


def build(files, top, cache, jobs, timeout=1800):
    """Builds the bench once for each distinct set of sources; returns the binary."""
    folder, version = build_folder(files, top, cache)
    options = OPTIONS + ["--top-module", top]
    binary = folder / "obj" / "bench"
    if (folder / "built").is_file() and binary.is_file():
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", *options, "-j", str(jobs), "--Mdir", str(folder / "obj"), "-o", "bench",
               *map(str, files)]
    (folder / "command.txt").write_text(" ".join(command) + "\n")
    try:
        with open(folder / "build.log", "w") as log:
            subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"build failed ({error}), see {folder / 'build.log'}")
    # the precompiled headers and objects take 180 MB and serve no later run
    for pattern in ("*.gch", "*.o", "*.a"):
        for path in (folder / "obj").glob(pattern):
            path.unlink()
    (folder / "built").write_text(version + "\n")
    return binary


def run(binary, plusargs, log, timeout):
    """Runs the bench from the project's root; returns 'pass', 'fail', 'hang' or 'broken', and its lines."""
    command = [str(binary), *plusargs]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        Path(log).write_text(" ".join(command) + "\n" + output + f"\ntimed out after {timeout} s\n")
        return "hang", output.splitlines()
    Path(log).write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "%Error" in line or "Assertion failed" in line]
    if "BENCH FAIL" in lines or errors:
        return "fail", lines + errors
    if lines and lines[-1] == "BENCH PASS" and result.returncode == 0 and not any(FAILURE.match(line) for line in lines):
        return "pass", lines
    return "broken", lines + [f"exit {result.returncode}"]


def torn_reads(lines):
    reads = []
    for line in lines:
        match = TORN_READ.match(line)
        if match:
            reads.append({"time_ns": match.group(1), "value": int(match.group(3)), "hex": match.group(4),
                          "after": int(match.group(5)), "before": int(match.group(6))})
    return reads


def failures(lines):
    return [match.group(1) for match in map(FAILURE.match, lines) if match]
