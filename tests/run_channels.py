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


def source_list(rtl: Path) -> list[Path]:
    files = [rtl / "wgrad_pkg.sv"]
    for folder in RTL_FOLDERS:
        files += sorted((rtl / folder).glob("*.sv"))
    files += sorted((ROOT / "sim" / "models").glob("*.v"))
    files += sorted((ROOT / "tb").glob("*.sv"))
    return files


def copy_rtl(channels: int, work: Path) -> Path:
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    package = rtl / "wgrad_pkg.sv"
    text, count = CHANNELS_LINE.subn(rf"\g<1>{channels}", package.read_text())
    if count != 1:
        raise SystemExit(f"{package}: expected one CHANNELS constant, found {count}")
    package.write_text(text)
    return rtl


def build(rtl: Path, work: Path, compiler: list[str], flags: list[str], threads: int) -> Path | None:
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    log = work / "build.log"
    command = [*compiler, *flags, "-j", str(threads), "-Mdir", str(objects), "-o", "wgrad_tb",
               *[str(f) for f in source_list(rtl)]]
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


def run(executable: Path, label: str, entry: str, work: Path, period_ns: str, seed: int) -> bool:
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
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        verdict = f"timed out after {RUN_SECONDS} s"
    seconds = time.monotonic() - start
    log.write_text(output)
    status = "PASS" if not verdict else "FAIL"
    print(f"{status}  {label:8} {' '.join(plusargs):28} {seconds:6.2f} s  {verdict}")
    return not verdict


def main() -> int:
    parser = argparse.ArgumentParser(description="Builds the engine bench and runs it at one or more values of C.")
    parser.add_argument("--channels", nargs="*", type=int, default=[],
                        help="values of CHANNELS to build from a copy of the RTL; none builds the RTL as it is")
    parser.add_argument("--runs", nargs="+", required=True,
                        help="plusargs entries of the bench, with commas between the plusargs of one entry")
    parser.add_argument("--compiler", required=True, help="command that builds the bench, with Verilator's options")
    parser.add_argument("--flags", required=True, help="Verilator options of the build")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ns", default="0.9")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    flags = options.flags.split()
    passed = 0
    failed = 0
    variants = options.channels or [None]
    for channels in variants:
        if channels is None:
            work = ROOT / options.build / "bench"
            work.mkdir(parents=True, exist_ok=True)
            rtl = ROOT / "rtl"
            label = "package"
        else:
            work = ROOT / options.build / "channels" / f"c{channels}"
            work.mkdir(parents=True, exist_ok=True)
            rtl = copy_rtl(channels, work)
            label = f"C={channels}"
        executable = build(rtl, work, options.compiler.split(), flags, options.threads)
        if executable is None:
            for entry in options.runs:
                print(f"FAIL  {label:8} {entry:28} the build failed, see {work / 'build.log'}")
            failed += len(options.runs)
            continue
        for entry in options.runs:
            if run(executable, label, entry, work, options.period_ns, options.seed):
                passed += 1
            else:
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
