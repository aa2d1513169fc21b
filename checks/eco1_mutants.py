#!/usr/bin/env python3
import argparse
import csv
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from eco1_bench import CheckError, build, design_files, failures, run, sign_off_runs

# each mutant is planted behind a selector (+mutant=N) in one copy of the ECO's RTL, so that the copy
# is built once with the RTL synchronizer and once with the metastability model; with the selector at
# 0 the copy is the ECO's RTL and every run must pass

CDC = "rtl/top/tmc_cdc.sv"
REGS = "rtl/top/tmc_ahb_regs.sv"

CDC_ECO = """  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      live_delay <= 3'd0;
      count_live <= 1'b0;
    end else begin
      if (live_delay != 3'd7) begin
        live_delay <= live_delay + 3'd1;
      end
      count_live <= live_delay == 3'd7;
    end
  end

  tmc_sync #(
    .WIDTH (1)
  ) u_live_sync (
    .clk (hclk),
    .d   (count_live),
    .q   (count_live_sync)
  );

  always_ff @(posedge hclk) begin
    block_gray_late <= block_gray_sync;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      block_count[i] = count_live_sync && ^(block_gray_late >> i);
    end
  end
"""

CDC_PLANTED = """  logic [2:0]            live_delay_q;
  logic                  count_live_q;
  logic [15:0]           block_gray_late_q;
  int                    mutant;

  initial begin
    if (!$value$plusargs("mutant=%d", mutant)) mutant = 0;
  end

  always_ff @(posedge core_clk) begin
    if ({reset}) begin
      live_delay_q <= {delay_reset};
      count_live_q <= {live_reset};
    end else begin
      if ({delay_hold}) begin
        live_delay_q <= {delay_step};
      end
      count_live_q <= {live_next};
    end
  end

  assign live_delay = {delay_out};
  assign count_live = {live_out};

  tmc_sync #(
    .WIDTH (1)
  ) u_live_sync (
    .clk (hclk),
    .d   (count_live),
    .q   (count_live_sync)
  );

  always_ff @(posedge hclk) begin
    block_gray_late_q <= block_gray_sync;
  end

  assign block_gray_late = {late_out};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      block_count[i] = {decode};
    end
  end
"""

REGS_ECO = "  localparam logic [31:0] IDENT_VALUE = {16'h7AC0, 8'h02, 8'(PARTITIONS)};\n"

REGS_PLANTED = """  int          mutant;
  logic [31:0] IDENT_VALUE;

  initial begin
    if (!$value$plusargs("mutant=%d", mutant)) mutant = 0;
  end

  assign IDENT_VALUE = {ident};
"""

# a site is an ECO line, its expression as written there and its mutants (name, expression,
# expectation); an expectation other than "caught" names the argument of the run record for a mutant
# that changes nothing the ports can show
RISE = "moves only the rise of the live mark after a core reset"
FALL = "delays the fall of the live mark by one core_clk cycle"


def bit_mutants(name, expression, width, expect=lambda bit, kind: "caught"):
    mutants = []
    for bit in range(width):
        mask = f"{width}'d{1 << bit}"
        mutants += [(f"{name}[{bit}] stuck at 0", f"({expression} & ~{mask})", expect(bit, "0")),
                    (f"{name}[{bit}] stuck at 1", f"({expression} | {mask})", expect(bit, "1")),
                    (f"{name}[{bit}] inverted", f"({expression} ^ {mask})", expect(bit, "x"))]
    return mutants


SITES = [
    ("reset", CDC, "if (!core_reset_n) begin", "!core_reset_n", [
        ("core reset condition inverted", "core_reset_n", "caught"),
        ("core reset condition stuck at 1", "1'b1", "caught"),
        ("core reset condition stuck at 0", "1'b0", "caught")]),
    ("delay_reset", CDC, "live_delay <= 3'd0;", "3'd0", [
        ("live_delay reset value bit 0 inverted", "3'd1", RISE),
        ("live_delay reset value bit 1 inverted", "3'd2", RISE),
        ("live_delay reset value bit 2 inverted", "3'd4", RISE),
        ("live_delay lost reset", "((live_delay != 3'd7) ? live_delay + 3'd1 : live_delay)", RISE)]),
    ("live_reset", CDC, "count_live <= 1'b0;", "1'b0", [
        ("count_live reset value inverted", "1'b1", "caught"),
        ("count_live lost reset", "(live_delay == 3'd7)", FALL)]),
    ("delay_hold", CDC, "if (live_delay != 3'd7) begin", "live_delay != 3'd7", [
        ("live_delay limit condition inverted", "live_delay == 3'd7", "caught"),
        ("live_delay limit condition stuck at 1", "1'b1", "caught"),
        ("live_delay limit condition stuck at 0", "1'b0", "caught"),
        ("live_delay limit bit 0 inverted (6)", "live_delay != 3'd6", "caught"),
        ("live_delay limit bit 1 inverted (5)", "live_delay != 3'd5", "caught"),
        ("live_delay limit bit 2 inverted (3)", "live_delay != 3'd3", "caught")]),
    ("delay_step", CDC, "live_delay <= live_delay + 3'd1;", "live_delay + 3'd1", [
        ("live_delay step + to -", "live_delay - 3'd1", RISE),
        ("live_delay step bit 0 inverted (0)", "live_delay + 3'd0", "caught"),
        ("live_delay step bit 1 inverted (3)", "live_delay + 3'd3", RISE),
        ("live_delay step bit 2 inverted (5)", "live_delay + 3'd5", RISE)]),
    ("live_next", CDC, "count_live <= live_delay == 3'd7;", "live_delay == 3'd7", [
        ("count_live condition inverted", "live_delay != 3'd7", "caught"),
        ("count_live condition stuck at 1", "1'b1", RISE),
        ("count_live condition stuck at 0", "1'b0", "caught"),
        ("count_live compare bit 0 inverted (6)", "live_delay == 3'd6", "caught"),
        ("count_live compare bit 1 inverted (5)", "live_delay == 3'd5", "caught"),
        ("count_live compare bit 2 inverted (3)", "live_delay == 3'd3", "caught")]),
    ("delay_out", CDC, "logic [2:0] live_delay;", "live_delay_q",
     bit_mutants("live_delay", "live_delay_q", 3, lambda bit, kind: "caught" if kind == "0" else RISE)),
    ("live_out", CDC, "logic count_live;", "count_live_q", [
        ("count_live stuck at 0", "1'b0", "caught"),
        ("count_live stuck at 1", "1'b1", "caught"),
        ("count_live inverted", "!count_live_q", "caught")]),
    ("late_out", CDC, "block_gray_late <= block_gray_sync;", "block_gray_late_q",
     bit_mutants("block_gray_late", "block_gray_late_q", 16)
     + [("block_gray_late bypassed (block_gray_sync)", "block_gray_sync", "caught")]),
    ("decode", CDC, "block_count[i] = count_live_sync && ^(block_gray_late >> i);",
     "count_live_sync && ^(block_gray_late >> i)", [
         ("&& to ||", "count_live_sync || ^(block_gray_late >> i)", "caught"),
         ("count_live_sync stuck at 1", "1'b1 && ^(block_gray_late >> i)", "caught"),
         ("count_live_sync stuck at 0", "1'b0 && ^(block_gray_late >> i)", "caught"),
         ("count_live_sync inverted", "!count_live_sync && ^(block_gray_late >> i)", "caught"),
         ("parity inverted", "count_live_sync && !(^(block_gray_late >> i))", "caught"),
         (">> to <<", "count_live_sync && ^(block_gray_late << i)", "caught")]),
    ("ident", REGS, "IDENT_VALUE = {16'h7AC0, 8'h02, 8'(PARTITIONS)};", "{16'h7AC0, 8'h02, 8'(PARTITIONS)}",
     [(f"IDENT bit {bit} inverted ({field})", f"({{16'h7AC0, 8'h02, 8'(PARTITIONS)}} ^ 32'h{1 << bit:08x})", "caught")
      for bit, field in [(b, "part" if b >= 16 else "revision" if b >= 8 else "PARTITIONS") for b in range(32)]]),
]


def numbered():
    mutants = []
    for site, file, line, expression, variants in SITES:
        for name, replacement, expect in variants:
            mutants.append({"id": len(mutants) + 1, "site": site, "file": file, "line": line, "name": name,
                            "expression": replacement, "expect": expect})
    return mutants


def plant(eco_root, out, mutants):
    """Copies the ECO's rtl/ into out and plants every mutant behind the selector."""
    target = Path(out) / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(Path(eco_root) / "rtl", target)
    fields = {}
    for site, _, _, expression, _ in SITES:
        text = f"({expression})"
        for mutant in reversed([m for m in mutants if m["site"] == site]):
            text = f"(mutant == {mutant['id']} ? ({mutant['expression']}) : {text})"
        fields[site] = text
    for file, original, planted in ((CDC, CDC_ECO, CDC_PLANTED), (REGS, REGS_ECO, REGS_PLANTED)):
        path = Path(out) / file
        source = path.read_text()
        if source.count(original) != 1:
            raise CheckError(f"{file} of the ECO no longer holds the lines that the mutants are planted in")
        for site, text in fields.items():
            planted = planted.replace("{" + site + "}", text)
        path.write_text(source.replace(original, planted))
    return Path(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--bench", required=True, help="folder holding the patched tb/")
    parser.add_argument("--eco", required=True, help="folder holding the ECO's rtl/")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3])
    parser.add_argument("--only", nargs="+", help="mutant names to run, all by default")
    parser.add_argument("--expect", help="file of 'name = expectation' lines that replace the script's own")
    parser.add_argument("--cache", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    mutants = numbered()
    if args.expect:
        for line in Path(args.expect).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            name, _, expect = (part.strip() for part in line.partition("="))
            matches = [m for m in mutants if m["name"] == name]
            if not matches or not expect:
                print(f"eco1-mutants: FAIL, {args.expect}: cannot read '{line}'")
                sys.exit(1)
            matches[0]["expect"] = expect
    chosen = mutants
    if args.only:
        chosen = [m for m in mutants if m["name"] in args.only]
        unknown = set(args.only) - {m["name"] for m in chosen}
        if unknown:
            print(f"eco1-mutants: FAIL, no mutant named {', '.join(sorted(unknown))}")
            sys.exit(1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "logs").mkdir(exist_ok=True)
    try:
        planted = plant(args.eco, out, mutants)
        description, plain = design_files(args.design, planted, args.bench, metastable=False)
        _, metastable = design_files(args.design, planted, args.bench, metastable=True)
        models = [Path(model) for model in args.models]
        top = description["bench"]["top"]
        with ThreadPoolExecutor(max_workers=2) as pool:
            binaries = list(pool.map(lambda files: build(files + models, top, args.cache, max(1, args.jobs // 2)),
                                     (plain, metastable)))
    except CheckError as error:
        print(f"eco1-mutants: FAIL, {error}")
        sys.exit(1)

    runs = [(binaries[0], plusargs) for plusargs in sign_off_runs(description)]
    runs += [(binaries[1], ["+test=count_resets", f"+seed={seed}", "+period_ns=1.0"]) for seed in args.seeds]

    def label(plusargs):
        return ",".join(arg.lstrip("+") for arg in plusargs if not arg.startswith("+period_ns"))

    def label_of(binary, plusargs):
        return ("metastable " if binary == binaries[1] else "") + label(plusargs)

    # the copy with no mutant must pass every run
    def unmutated(job):
        binary, plusargs = job
        start = time.monotonic()
        outcome, lines = run(binary, plusargs + ["+mutant=0"], out / "logs" / f"0_{label(plusargs)}.log",
                             args.timeout)
        return job, outcome, lines, time.monotonic() - start

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        reference = list(pool.map(unmutated, runs))
    for (binary, plusargs), outcome, _, seconds in reference:
        print(f"eco1-mutants: no mutant, {label_of(binary, plusargs)}: {outcome} in {seconds:.1f} s")
    broken = [(job, outcome, lines) for job, outcome, lines, _ in reference if outcome != "pass"]
    for (binary, plusargs), outcome, lines in broken:
        print(f"eco1-mutants: FAIL, {label_of(binary, plusargs)} ends as {outcome} with no mutant: "
              + "; ".join(failures(lines)[:2] or lines[-2:]))
    if broken:
        sys.exit(1)
    # the sign-off's runs in their own order first, so that a mutant caught there is not put down to the
    # metastability run
    order = runs
    print(f"eco1-mutants: no mutant, {len(runs)} runs pass in {sum(entry[3] for entry in reference):.1f} s")

    def trial(mutant):
        for binary, plusargs in order:
            log = out / "logs" / f"{mutant['id']}_{label(plusargs)}.log"
            outcome, lines = run(binary, plusargs + [f"+mutant={mutant['id']}"], log, args.timeout)
            if outcome != "pass":
                first = (failures(lines) or lines[-1:] or [outcome])[0]
                return mutant, f"caught by {label_of(binary, plusargs)}", first
        return mutant, "survived", ""

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(trial, chosen))

    problems = []
    with open(out / "mutants.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["id", "file", "line", "mutant", "outcome", "first failure", "expected"])
        for mutant, outcome, first in results:
            writer.writerow([mutant["id"], mutant["file"], mutant["line"], mutant["name"], outcome, first,
                             mutant["expect"]])
            print(f"{mutant['id']:4d}  {mutant['name']:<48s} {outcome}")
            if first:
                print(f"      {first}")
            if outcome == "survived" and mutant["expect"] == "caught":
                problems.append(f"mutant {mutant['id']} ({mutant['name']}) survived, and no argument is given for it")
            if outcome != "survived" and mutant["expect"] != "caught":
                problems.append(f"mutant {mutant['id']} ({mutant['name']}) is {outcome}, "
                                f"though argued as unobservable: {mutant['expect']}")
    caught = sum(outcome != "survived" for _, outcome, _ in results)
    print(f"eco1-mutants: {caught} of {len(results)} caught, table in {out / 'mutants.csv'}")
    for problem in problems:
        print(f"eco1-mutants: FAIL, {problem}")
    if problems:
        sys.exit(1)
    print(f"eco1-mutants: PASS, every survivor is argued")


if __name__ == "__main__":
    main()
