#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL_FOLDERS = ["common", "memory", "tile", "top"]
CHANNELS_LINE = re.compile(r"(localparam\s+int\s+CHANNELS\s*=\s*)\d+")
RUN_SECONDS = 120


def source_list(rtl: Path, sources: Path) -> list[Path]:
    files = [rtl / "wgrad_pkg.sv"]
    for folder in RTL_FOLDERS:
        files += sorted((rtl / folder).glob("*.sv"))
    files += sorted((ROOT / "sim" / "models").glob("*.v"))
    files += sorted((sources / "tb").glob("*.sv"))
    return files


def copy_rtl(channels: int | None, work: Path, sources: Path, patch: Path | None = None) -> Path:
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(sources / "rtl", rtl)
    if channels is not None:
        package = rtl / "wgrad_pkg.sv"
        text, count = CHANNELS_LINE.subn(rf"\g<1>{channels}", package.read_text())
        if count != 1:
            raise SystemExit(f"{package}: expected one CHANNELS constant, found {count}")
        package.write_text(text)
    if patch is not None:
        command = ["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(work), "-i",
                   str(patch.resolve())]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"{patch}: does not apply to the RTL\n{result.stdout}{result.stderr}")
    return rtl


def read_bad_case(path: Path) -> tuple[list[str], list[str]]:
    """Returns the runs and the expected failure messages named in the lines above the patch."""
    runs = []
    expected = []
    for line in path.read_text().splitlines():
        if line.startswith(("--- ", "diff ")):
            break
        if line.startswith("Run: "):
            runs.append(line[len("Run: "):].strip())
        elif line.startswith("Expect: "):
            expected.append(line[len("Expect: "):].strip())
    if not runs or not expected:
        raise SystemExit(f"{path}: needs a 'Run:' and an 'Expect:' line above the patch")
    return runs, expected


def build(rtl: Path, sources: Path, work: Path, compiler: list[str], flags: list[str], threads: int) -> Path | None:
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    log = work / "build.log"
    command = [*compiler, *flags, "-j", str(threads), "-Mdir", str(objects), "-o", "wgrad_tb",
               *[str(f) for f in source_list(rtl, sources)]]
    with log.open("w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        return None
    return objects / "wgrad_tb"


def judge(returncode: int, lines: list[str]) -> str:
    bench_lines = [line for line in lines if line.startswith("BENCH")]
    if returncode != 0:
        return f"exit code {returncode}"
    if any(line.startswith("%Error") for line in lines):
        return "simulator error"
    if not bench_lines:
        return "no BENCH line"
    if any(line.startswith("BENCH FAIL") for line in bench_lines):
        return next(line for line in bench_lines if line.startswith("BENCH FAIL"))
    if bench_lines[-1] != "BENCH PASS":
        return f"last BENCH line is '{bench_lines[-1]}'"
    return ""


def judge_bad(verdict: str, lines: list[str], expected: list[str]) -> str:
    """A bad case passes when the bench failed with every expected message."""
    if not verdict:
        return "the bench passed, expected it to fail"
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    missing = [text for text in expected if not any(text in line for line in failures)]
    if missing:
        return f"failed ({verdict}), but without: {'; '.join(missing)}"
    return ""


def run(executable: Path, label: str, entry: str, work: Path, period_ns: str, seed: int,
        expected: list[str] | None = None) -> bool:
    plusargs = ["+" + item for item in entry.split(",")]
    name = re.sub(r"[^A-Za-z0-9.-]+", "_", entry)
    log = work / f"{name}.log"
    command = [str(executable), *plusargs, f"+period_ns={period_ns}", "+verilator+rand+reset+2",
               f"+verilator+seed+{seed}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        verdict = judge(result.returncode, output.splitlines())
        if expected is not None:
            verdict = judge_bad(verdict, output.splitlines(), expected)
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        verdict = f"timed out after {RUN_SECONDS} s"
        if expected is not None:
            verdict = f"timed out after {RUN_SECONDS} s, expected a failure with its messages"
    seconds = time.monotonic() - start
    log.write_text(output)
    if expected is None:
        status = "PASS" if not verdict else "FAIL"
    else:
        status = "CAUGHT" if not verdict else "MISSED"
    print(f"{status}  {label:8} {' '.join(plusargs):28} {seconds:6.2f} s  {verdict}")
    return not verdict


def main() -> int:
    parser = argparse.ArgumentParser(description="Builds the engine bench and runs it at one or more values of C.")
    parser.add_argument("--channels", nargs="*", type=int, default=[],
                        help="values of CHANNELS to build from a copy of the RTL; none builds the RTL as it is")
    parser.add_argument("--runs", nargs="+", default=[],
                        help="plusargs entries of the bench, with commas between the plusargs of one entry")
    parser.add_argument("--bad", nargs="+", type=Path, default=[],
                        help="patches that each mutate a copy of the RTL, with the runs that must fail and the "
                             "messages they must fail with in 'Run:' and 'Expect:' lines above the patch")
    parser.add_argument("--compiler", required=True, help="command that builds the bench, with Verilator's options")
    parser.add_argument("--flags", required=True, help="Verilator options of the build")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--sources", type=Path, default=ROOT,
                        help="folder holding the rtl and tb folders to build from, such as a patched copy")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ns", default="0.9")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    if bool(options.runs) == bool(options.bad):
        parser.error("give either --runs or --bad")
    if options.bad and options.channels:
        parser.error("--bad builds the RTL at the package's C")
    sources = options.sources.resolve()
    for folder in ("rtl", "tb"):
        if not (sources / folder).is_dir():
            parser.error(f"{sources} has no {folder} folder")

    # Each variant: label, work folder, RTL, runs, expected messages
    variants = []
    for patch in options.bad:
        runs, expected = read_bad_case(patch)
        work = ROOT / options.build / "bench_bad" / patch.stem
        variants.append((patch.stem, work, lambda work=work, patch=patch: copy_rtl(None, work, sources, patch), runs,
                         expected))
    for channels in options.channels:
        work = ROOT / options.build / "channels" / f"c{channels}"
        variants.append((f"C={channels}", work, lambda work=work, channels=channels: copy_rtl(channels, work, sources),
                         options.runs, None))
    if not variants:
        variants.append(("package", ROOT / options.build / "bench", lambda: sources / "rtl", options.runs, None))

    flags = options.flags.split()
    passed = 0
    failed = 0
    for label, work, make_rtl, runs, expected in variants:
        work.mkdir(parents=True, exist_ok=True)
        rtl = make_rtl()
        executable = build(rtl, sources, work, options.compiler.split(), flags, options.threads)
        if executable is None:
            for entry in runs:
                print(f"FAIL  {label:8} {entry:28} the build failed, see {work / 'build.log'}")
            failed += len(runs)
            continue
        for entry in runs:
            if run(executable, label, entry, work, options.period_ns, options.seed, expected):
                passed += 1
            else:
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
