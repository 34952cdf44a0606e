#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SRAM_MODELS = ["models/fakeram_256x64.sv", "models/fakeregfile_64x64.sv", "models/fakeram7_64x28.sv"]


def report_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+)\s+\S+\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return [lengths[chain] for chain in sorted(lengths)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["fbc_port", "fbc_core"], required=True)
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist, the top's first")
    parser.add_argument("--report", action="append", required=True, help="stitch report, in the order of --netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--ports", type=int, default=8)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # the platform has models of the RVT cells only, and the LVT and SLVT cells have the same function
    sources = []
    flop_counts = []
    for netlist in args.netlist:
        text = Path(netlist).read_text()
        flop_counts.append(len(re.findall(r"^\s*SDFH\w+\s", text, re.MULTILINE)))
        copy = work / Path(netlist).name
        copy.write_text(re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", text))
        sources.append(copy.resolve())

    partition_lengths = report_lengths(args.report[-1])
    if args.level == "fbc_core":
        expected = report_lengths(args.report[0]) + partition_lengths * args.ports
        flops = flop_counts[0] + args.ports * flop_counts[1]
    else:
        expected = partition_lengths
        flops = flop_counts[0]

    platform = Path(os.environ["PLATFORM_DIR"]) / "verilog/stdcell"
    file_list = work / "files.f"
    lines = [str(platform / model) for model in CELL_MODELS]
    lines += [str(Path(model).resolve()) for model in SRAM_MODELS]
    lines += [str(source) for source in sources]
    lines.append(str(Path("tests/scan_shift_tb.sv").resolve()))
    if args.level == "fbc_core":
        lines.insert(0, "+define+TOP_LEVEL")
        lines.insert(1, f"+define+SCAN_PORTS={args.ports}")
    file_list.write_text("\n".join(lines) + "\n")

    # the pattern enters after a flush of zeros longer than the longest chain
    flush = max(expected) + 16
    command = shlex.split(os.environ["SIM_BENCH"]) + ["scan_shift_tb", "-f", str(file_list), f"+flush={flush}"]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "simulation.log").write_text(result.stdout + result.stderr)

    measured = {}
    for line in result.stdout.splitlines():
        match = re.match(r"chain (\d+) length (\d+) polarity (\S+) errors (\d+) (\S+)", line)
        if match:
            measured[int(match.group(1))] = (int(match.group(2)), match.group(3), int(match.group(4)), match.group(5))

    failures = 0
    print(f"{'chain':>5}  {'expected':>8}  {'measured':>8}  {'polarity':>9}  {'errors':>6}  result")
    for chain, length in enumerate(expected):
        if chain not in measured:
            print(f"{chain:>5}  {length:>8}  {'-':>8}  {'-':>9}  {'-':>6}  FAIL (no result)")
            failures += 1
            continue
        found, polarity, errors, verdict = measured[chain]
        if found == 0:
            outcome = "FAIL no shift"
        elif found != length:
            outcome = "FAIL length"
        elif errors or verdict != "pass":
            outcome = "FAIL pattern"
        else:
            outcome = "pass"
        failures += outcome != "pass"
        print(f"{chain:>5}  {length:>8}  {found:>8}  {polarity:>9}  {errors:>6}  {outcome}")

    stitched = sum(expected)
    if stitched != flops:
        print(f"FAIL  {stitched} flops on chains, {flops} scan flops in the netlist")
        failures += 1
    if result.returncode != 0:
        print(f"FAIL  the simulator exited with {result.returncode}, see {work / 'simulation.log'}")
        failures += 1

    print(f"{args.level} scan shift: {len(expected)} chains, {stitched} flops, {failures} failures: "
          f"{'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
