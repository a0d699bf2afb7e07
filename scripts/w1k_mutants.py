#!/usr/bin/env python3
# ============================================================================
# w1k_mutants.py  Mutation check of the W1K derivative's changed lines
# ============================================================================
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SELECT_PACKAGE = "pse_mutant_pkg"
SELECT_PLUSARG = "mutant"
MAX_JOBS       = 4
BASE_TIMEOUT_S = 120.0

# At -O0 a build takes a tenth of the time, and the runs stay short
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]

CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

SELECT_MODEL = f"""\
package {SELECT_PACKAGE};
  function automatic int selected();
    int id;
    if (!$value$plusargs("{SELECT_PLUSARG}=%d", id)) begin
      id = 0;
    end
    return id;
  endfunction

  int mutant_id = selected();
endpackage
"""


class CheckError(Exception):
    pass


# ============================================================================
# Mutant list
# ============================================================================
def read_list(path):
    if not path.is_file():
        raise CheckError(f"mutant list {path} does not exist")
    mutants = []
    runs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path}:{number}"
        if fields[0] == "run":
            if len(fields) != 2 or not fields[1].strip():
                raise CheckError(f"{where}: a run line holds 'run' and the plusargs")
            runs.append(fields[1].strip())
            continue
        if len(fields) != 6:
            raise CheckError(f"{where}: {len(fields)} fields, expected 6 separated by tabs")
        ident, select, file, original, mutated, reason = fields
        if not ident.isdigit() or int(ident) == 0:
            raise CheckError(f"{where}: id '{ident}' is not a positive number")
        if select not in ("run", "build"):
            raise CheckError(f"{where}: selection '{select}' is neither run nor build")
        if not file.startswith("rtl/"):
            raise CheckError(f"{where}: {file} is not under rtl/")
        if not original or original == mutated:
            raise CheckError(f"{where}: the mutated text equals the original")
        mutants.append({"id": int(ident), "select": select, "file": file, "original": original,
                        "mutated": mutated, "reason": reason, "where": where})
    ids = [mutant["id"] for mutant in mutants]
    if len(set(ids)) != len(ids):
        raise CheckError(f"{path}: mutant ids repeat")
    if not mutants:
        raise CheckError(f"{path}: no mutants")
    if not runs:
        raise CheckError(f"{path}: no run lines")
    return mutants, runs


# ============================================================================
# Lines that the patch adds
# ============================================================================
def added_lines(patch):
    if not patch.is_file():
        raise CheckError(f"patch {patch} does not exist")
    added = {}
    current = None
    line_number = 0
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            current = name[2:] if name.startswith("b/") else name
            added.setdefault(current, {})
        elif line.startswith("--- ") or line.startswith("diff "):
            continue
        elif line.startswith("@@ ") and current is not None:
            line_number = int(line.split()[2].split(",")[0].lstrip("+"))
        elif current is None or line.startswith("\\"):
            continue
        elif line.startswith("+"):
            added[current][line_number] = line[1:]
            line_number += 1
        elif line.startswith(" "):
            line_number += 1
    return added


# Line numbers of the added lines after a later patch on the same tree. A
# line that the later patch removes is no longer one that the first adds.
def shift_lines(added, patch):
    if not patch.is_file():
        raise CheckError(f"patch {patch} does not exist")
    hunks = {}
    current = None
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            current = name[2:] if name.startswith("b/") else name
            hunks.setdefault(current, [])
        elif line.startswith("--- ") or line.startswith("diff "):
            continue
        elif line.startswith("@@ ") and current is not None:
            old_start = int(line.split()[1].split(",")[0].lstrip("-"))
            new_start = int(line.split()[2].split(",")[0].lstrip("+"))
            hunks[current].append([old_start, new_start, []])
        elif current is not None and hunks[current] and line[:1] in (" ", "-", "+"):
            hunks[current][-1][2].append(line[:1])
    shifted = {}
    for name, lines in added.items():
        moved = {}
        for number, text in lines.items():
            offset = 0
            kept = True
            for old_start, new_start, marks in hunks.get(name, []):
                old_line, new_line = old_start, new_start
                if number < old_start:
                    break
                for mark in marks:
                    if mark == "+":
                        new_line += 1
                        continue
                    if old_line == number:
                        kept = mark == " "
                        offset = new_line - old_line
                        break
                    old_line += 1
                    if mark == " ":
                        new_line += 1
                else:
                    offset = new_line - old_line
                    continue
                break
            if kept:
                moved[number + offset] = text
        shifted[name] = moved
    return shifted


# ============================================================================
# Sites in the patched copy
# ============================================================================
def locate(mutants, source, added):
    errors = []
    for mutant in mutants:
        path = source / mutant["file"]
        if not path.is_file():
            errors.append(f"{mutant['where']}: {path} does not exist")
            continue
        text = path.read_text()
        count = text.count(mutant["original"])
        if count != 1:
            errors.append(f"{mutant['where']}: original text occurs {count} times in {mutant['file']}")
            continue
        offset = text.index(mutant["original"])
        line = text.count("\n", 0, offset) + 1
        lines = text.splitlines()
        patch_lines = added.get(mutant["file"], {})
        if line not in patch_lines:
            errors.append(f"{mutant['where']}: {mutant['file']} line {line} is not a line that the patch adds")
            continue
        if patch_lines[line].rstrip() != lines[line - 1].rstrip():
            errors.append(f"{mutant['where']}: {mutant['file']} line {line} differs from the patch, "
                          "so the copy is not the patched tree")
            continue
        mutant["offset"] = offset
        mutant["line"] = line
    if errors:
        raise CheckError("\n".join(errors))


# ============================================================================
# Mutated trees
# ============================================================================
# An assignment statement keeps its target, and the choice is made on its
# right-hand side, so that a site can be named by its target where the
# expression alone occurs more than once.
ASSIGNMENT = re.compile(r"^([^=<>!]*?)(\s*<?=\s*)(?!=)(.*);$", re.S)


def selected_text(mutant):
    original = ASSIGNMENT.match(mutant["original"])
    mutated = ASSIGNMENT.match(mutant["mutated"])
    if original and mutated and original.group(1, 2) == mutated.group(1, 2):
        target = original.group(1) + original.group(2)
        old, new = original.group(3), mutated.group(3)
        return f"{target}(({SELECT_PACKAGE}::mutant_id == {mutant['id']}) ? ({new}) : ({old}));"
    if original or mutated or mutant["original"].rstrip().endswith(";"):
        raise CheckError(f"{mutant['where']}: a statement must keep its target")
    return (f"(({SELECT_PACKAGE}::mutant_id == {mutant['id']}) ? ({mutant['mutated']}) "
            f": ({mutant['original']}))")


def rewrite(source, tree, edits):
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(source / "rtl", tree / "rtl")
    by_file = {}
    for mutant, replacement in edits:
        by_file.setdefault(mutant["file"], []).append((mutant, replacement))
    for file, sites in by_file.items():
        sites.sort(key=lambda site: site[0]["offset"], reverse=True)
        text = (source / file).read_text()
        limit = len(text)
        for mutant, replacement in sites:
            end = mutant["offset"] + len(mutant["original"])
            if end > limit:
                raise CheckError(f"{mutant['where']}: its original text overlaps another site in {file}")
            text = text[:mutant["offset"]] + replacement + text[end:]
            limit = mutant["offset"]
        (tree / file).write_text(text)


# ============================================================================
# Builds
# ============================================================================
def copy_path(source, path):
    parts = Path(path).parts
    for index, part in enumerate(parts):
        if part in ("rtl", "tb", "tests", "model"):
            return source.joinpath(*parts[index:])
    raise CheckError(f"design file entry {path} is not in rtl/, tb/, tests/ or model/")


def sram_models(sram_dir, macros):
    models = []
    for macro in macros:
        core = "2P_core_behavioral_bm_bist_ideal" if "_2P_" in macro else "1P_core_behavioral_bm_bist"
        for name in (f"RM_IHPSG13_{core}.v", f"{macro}.v"):
            path = sram_dir / name
            if not path.is_file():
                raise CheckError(f"SRAM model {path} does not exist")
            if path not in models:
                models.append(path)
    return models


def build(name, tree, design, source, build_dir, models, jobs, with_select):
    objects = build_dir / name
    if objects.exists():
        shutil.rmtree(objects)
    rtl = [copy_path(tree, path) for path in design["files"]]
    bench = [copy_path(source, path) for path in design["bench"]["files"]]
    extra = [build_dir / "select.sv"] if with_select else []
    command = (["verilator"] + VERILATOR_FLAGS
               + ["--timescale", design["bench"].get("timescale") or "1ns/1ps",
                  "--top-module", design["bench"]["top"], "--Mdir", str(objects), "-j", str(jobs),
                  str(build_dir / "clock_gate.sv")]
               + [str(path) for path in models + extra + rtl + bench])
    log = build_dir / f"{name}.log"
    start = time.monotonic()
    with log.open("w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = objects / f"V{design['bench']['top']}"
    if status != 0 or not binary.is_file():
        errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        raise CheckError(f"build {name} failed, see {log}\n" + "\n".join(errors[:10]))
    return binary, time.monotonic() - start


# ============================================================================
# Bench runs
# ============================================================================
def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def bench_run(binary, plusargs, mutant_id, cases, period_ns, log, timeout):
    command = ([str(binary)] + plusargs.split()
               + [f"+cases={cases}/", f"+{SELECT_PLUSARG}={mutant_id}", f"+period_ns={period_ns}"])
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        return "hang", f"no end within {timeout:.0f} s", time.monotonic() - start
    elapsed = time.monotonic() - start
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()

    # Verilator's own closing lines begin with "- "
    bench_lines = [line for line in lines if not line.startswith("- ")]
    failures = [line for line in bench_lines
                if line.startswith(("ERROR", "BENCH FAIL", "%Error")) or "Assertion failed" in line]
    if result.returncode != 0:
        first = failures[0] if failures else f"exit status {result.returncode}"
        return "fail", first, elapsed
    if failures:
        return "fail", failures[0], elapsed
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return "fail", "no BENCH PASS at the end", elapsed
    return "pass", "", elapsed


# ============================================================================
# Check
# ============================================================================
def check(arguments):
    started = time.monotonic()
    source = arguments.source.resolve()
    build_dir = arguments.build.resolve()
    jobs = max(1, min(arguments.jobs, MAX_JOBS))
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not installed")
    if not (source / "rtl").is_dir():
        raise CheckError(f"{source} holds no rtl/")
    cases = source / "tests" / "cases"
    if not cases.is_dir():
        raise CheckError(f"{cases} does not exist")
    if not arguments.design.is_file():
        raise CheckError(f"design file {arguments.design} does not exist")
    design = json.loads(arguments.design.read_text())
    period_ns = design["clocks"][0]["period_ns"]

    mutants, runs = read_list(arguments.list)
    listed = design["bench"].get("plusargs") or []
    for plusargs in runs:
        if plusargs not in listed:
            raise CheckError(f"run '{plusargs}' is not in the bench plusargs of {arguments.design}")
    added = added_lines(arguments.patch)
    for later in arguments.later:
        added = shift_lines(added, later)
    locate(mutants, source, added)
    print(f"mutants: {len(mutants)} on lines that {arguments.patch} adds, "
          f"runs: {' '.join(run_name(plusargs) for plusargs in runs)}")

    # Trees and builds. A folder is cleared only if it is empty or an earlier
    # check wrote it, to avoid deleting a folder given by mistake.
    if build_dir.exists():
        if any(build_dir.iterdir()) and not (build_dir / "select.sv").is_file():
            raise CheckError(f"{build_dir} exists and is not a folder of this check")
        shutil.rmtree(build_dir)
    (build_dir / "runs").mkdir(parents=True)
    (build_dir / "clock_gate.sv").write_text(CLOCK_GATE_MODEL)
    (build_dir / "select.sv").write_text(SELECT_MODEL)
    models = sram_models(arguments.sram_dir, design.get("macros") or [])

    selected = [mutant for mutant in mutants if mutant["select"] == "run"]
    rewrite(source, build_dir / "tree_select", [(mutant, selected_text(mutant)) for mutant in selected])
    binary_of = {}
    build_seconds = 0.0
    binary, seconds = build("select", build_dir / "tree_select", design, source, build_dir,
                            models, jobs, True)
    build_seconds += seconds
    print(f"build select: {seconds:.1f} s")
    for mutant in selected:
        binary_of[mutant["id"]] = binary

    # Builds of their own run side by side, the jobs shared among them
    own = [mutant for mutant in mutants if mutant["select"] == "build"]
    for mutant in own:
        rewrite(source, build_dir / f"tree_{mutant['id']}", [(mutant, mutant["mutated"])])
    if own:
        share = max(1, jobs // len(own))
        own_start = time.monotonic()
        with ThreadPoolExecutor(max_workers=min(jobs, len(own))) as pool:
            futures = {mutant["id"]: pool.submit(build, f"mutant_{mutant['id']}", build_dir / f"tree_{mutant['id']}",
                                                 design, source, build_dir, models, share, False)
                       for mutant in own}
            for ident, future in futures.items():
                binary_of[ident], seconds = future.result()
                print(f"build mutant_{ident}: {seconds:.1f} s")
        build_seconds += time.monotonic() - own_start

    # Unmutated runs
    run_start = time.monotonic()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(bench_run, binary, plusargs, 0, cases, period_ns,
                               build_dir / "runs" / f"0_{run_name(plusargs)}.log", BASE_TIMEOUT_S)
                   for plusargs in runs]
        base = [future.result() for future in futures]
    base_seconds = {}
    for plusargs, (verdict, detail, seconds) in zip(runs, base):
        print(f"mutant 0  {run_name(plusargs):<24} {verdict:<5} {seconds:6.2f} s  {detail}")
        if verdict != "pass":
            raise CheckError(f"run {run_name(plusargs)} fails with no mutant: {detail}")
        base_seconds[plusargs] = seconds

    # Mutants, each stopped at its first failing run unless every run is asked for
    def judge(mutant):
        first = None
        killers = []
        for plusargs in runs:
            timeout = 4.0 * base_seconds[plusargs] + 10.0
            log = build_dir / "runs" / f"{mutant['id']}_{run_name(plusargs)}.log"
            verdict, detail, _ = bench_run(binary_of[mutant["id"]], plusargs, mutant["id"], cases,
                                           period_ns, log, timeout)
            if verdict != "pass":
                killers.append(run_name(plusargs))
                if first is None:
                    first = (run_name(plusargs), verdict, detail)
                if not arguments.every_run:
                    break
        if arguments.every_run and killers:
            print(f"mutant {mutant['id']} fails {' '.join(killers)}")
        return first or (None, "survived", "")

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        verdicts = list(pool.map(judge, mutants))
    run_seconds = time.monotonic() - run_start

    survivors = []
    for mutant, (killer, verdict, detail) in zip(mutants, verdicts):
        site = f"{Path(mutant['file']).stem}:{mutant['line']}"
        if killer is None:
            survivors.append(str(mutant["id"]))
            print(f"mutant {mutant['id']:<3} {site:<22} SURVIVED  {mutant['reason']}")
        else:
            print(f"mutant {mutant['id']:<3} {site:<22} killed by {killer} ({verdict}: {detail[:90]})")

    print(f"time: builds {build_seconds:.0f} s, runs {run_seconds:.0f} s, "
          f"total {time.monotonic() - started:.0f} s with {jobs} jobs")
    killed = len(mutants) - len(survivors)
    if survivors:
        print(f"W1K MUTANTS FAIL {killed} of {len(mutants)} killed, survivors {' '.join(survivors)}")
        return 1
    print(f"W1K MUTANTS PASS {killed} of {len(mutants)} killed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Mutation check of the W1K derivative's changed lines")
    parser.add_argument("source", type=Path, help="root of the patched copy (rtl/, tb/, tests/cases/)")
    parser.add_argument("--list", type=Path, default=Path("w1k/mutants.txt"))
    parser.add_argument("--patch", type=Path, default=Path("w1k/w1k_rtl.patch"))
    parser.add_argument("--later", type=Path, action="append", default=[],
                        help="a patch applied after --patch, whose hunks move the added lines")
    parser.add_argument("--design", type=Path, default=Path("design_w1k.json"))
    parser.add_argument("--build", type=Path, default=Path("build/moura_pse_w1k/mutants"))
    parser.add_argument("--sram-dir", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/nonexistent"))
                        / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_THREADS", MAX_JOBS)),
                        help=f"parallel runs and build jobs, at most {MAX_JOBS}")
    parser.add_argument("--every-run", action="store_true",
                        help="run every mutant on every run and list the runs that fail")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(error)
        print(f"W1K MUTANTS FAIL {str(error).splitlines()[0]}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"W1K MUTANTS FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
