#!/usr/bin/env python3
"""Workload rate over many seeds, with the lock table's and the rank ports' use in each run.

The bench is built with the sign-off bench's Verilator options from a copy of rtl/ and tb/ in the build folder, with
scripts/diag/rate_watch.sv bound in. --depth sets the default of LOCK_DEPTH and --fill the workload's preload, in the
copy only. Each seed runs +test=workload +seed=N, up to --jobs at a time. A run fails if the bench does not pass,
prints no cycles_per_probe figure, or the watch prints no counts. The watch only observes, so the figure is the
bench's own.

usage: scripts/diag/rate_seeds.py [--depth N] [--fill P] [--seeds FIRST-LAST] [--jobs J] [--out DIR]
"""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import statistics
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RTL_DEPTH = re.compile(r"^    parameter int LOCK_DEPTH = (\d+)$", re.M)


def build(out, depth, fill, threads):
    source = os.path.join(out, "source")
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(os.path.join(PROJECT, "rtl"), os.path.join(source, "rtl"))
    shutil.copytree(os.path.join(PROJECT, "tb"), os.path.join(source, "tb"))
    top = os.path.join(source, "rtl", "achillea_hpu.sv")
    text = open(top).read()
    if not RTL_DEPTH.search(text):
        sys.exit("rate_seeds: FAIL, no LOCK_DEPTH default found in rtl/achillea_hpu.sv")
    if depth is not None:
        text = RTL_DEPTH.sub(f"    parameter int LOCK_DEPTH = {depth}", text, count=1)
        open(top, "w").write(text)
    depth = int(RTL_DEPTH.search(text).group(1))
    if fill != 50:
        bench = os.path.join(source, "tb", "hpu_tb.sv")
        text = open(bench).read()
        head, sep, tail = text.partition("task automatic test_workload();")
        if not sep or "fill_table(50);" not in tail:
            sys.exit("rate_seeds: FAIL, the workload's fill_table(50) was not found")
        open(bench, "w").write(head + sep + tail.replace("fill_table(50);", f"fill_table({fill});", 1))
    print(f"== rate_seeds: building the bench at LOCK_DEPTH {depth}, fill {fill}% in {out}", flush=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", str(threads), "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "hpu_tb", "-o", "bench", "--Mdir", os.path.join(out, "obj"),
               "-I" + os.path.join(source, "tb"), os.path.join(PROJECT, "tests", "scan", "clock_gate_cells.v")]
    command += sorted(os.path.join(PROJECT, "models", f) for f in os.listdir(os.path.join(PROJECT, "models"))
                      if f.endswith(".sv"))
    command += sorted(os.path.join(source, "rtl", f) for f in os.listdir(os.path.join(source, "rtl"))
                      if f.endswith(".sv"))
    command += [os.path.join(PROJECT, "scripts", "diag", "rate_watch.sv"),
                os.path.join(source, "tb", "hpu_tb_pkg.sv"), os.path.join(source, "tb", "hpu_tb.sv")]
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(open(os.path.join(out, "build.log")).read()[-3000:])
            sys.exit("rate_seeds: FAIL, the bench did not build")
    return depth


def run(out, seed):
    log = os.path.join(out, f"workload_seed{seed}.log")
    command = [os.path.join(out, "obj", "bench"), "+verilator+seed+1", "+test=workload", f"+seed={seed}",
               "+period_ns=1.111"]
    with open(log, "w") as handle:
        code = subprocess.run(command, cwd=PROJECT, stdout=handle, stderr=subprocess.STDOUT, timeout=900).returncode
    text = open(log).read()
    result = {"seed": seed, "log": log, "problem": None}
    figure = re.search(r"^FIGURE cycles_per_probe (\S+)$", text, re.M)
    window = re.search(r"(\d+) responses in (\d+) cycles; rank ports busy", text)
    status = re.search(r"lock entries in use: mean (\S+), most (\d+) over (\d+) samples", text)
    lock = [line for line in text.splitlines() if line.startswith("RATEWATCH lock ")]
    hold = [line for line in text.splitlines() if line.startswith("RATEWATCH hold ")]
    ports = [line for line in text.splitlines() if line.startswith("RATEWATCH port ")]
    if code != 0 or "BENCH PASS" not in text:
        result["problem"] = f"the bench did not pass (exit {code})"
    elif not figure or not window or not status:
        result["problem"] = "no cycles_per_probe figure"
    elif len(lock) != 1 or len(hold) != 1 or len(ports) != 4:
        result["problem"] = "the watch printed no counts"
    if result["problem"]:
        return result
    result["figure"] = figure.group(1)
    result["responses"], result["cycles"] = int(window.group(1)), int(window.group(2))
    result["status_mean"], result["status_most"] = float(status.group(1)), int(status.group(2))
    for line in lock + hold:
        for key, value in re.findall(r"(\w+)=(\S+)", line):
            result[key] = float(value) if "." in value else int(value)
    result["ports"] = {}
    for line in ports:
        rank = int(re.search(r"u_rank_arbiter(\d)", line).group(1))
        result["ports"][rank] = {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", line)}
    return result


def span(values, form):
    return f"{form.format(min(values))} to {form.format(max(values))}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--depth", type=int, help="LOCK_DEPTH default in the copy (the RTL's own if left out)")
    parser.add_argument("--fill", type=int, default=50, help="workload preload in percent of the slots (50)")
    parser.add_argument("--seeds", default="1-10", help="first and last seed (1-10)")
    parser.add_argument("--jobs", type=int, default=6, help="runs at a time, at most 6 (6)")
    parser.add_argument("--out", help="build folder (build/rate/depth<N>_fill<P>)")
    args = parser.parse_args()
    first, _, last = args.seeds.partition("-")
    seeds = list(range(int(first), int(last or first) + 1))
    jobs = max(1, min(args.jobs, 6))
    name = f"depth{args.depth if args.depth is not None else 'rtl'}_fill{args.fill}"
    out = os.path.abspath(args.out or os.path.join(PROJECT, "build", "rate", name))
    depth = build(out, args.depth, args.fill, min(jobs, 4))

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run, out, seed): seed for seed in seeds}
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            result = future.result()
            results.append(result)
            said = result["problem"] or f"FIGURE {result['figure']}, {result['cycles']} cycles"
            print(f"[{done}/{len(seeds)}] seed {result['seed']}: {said}", flush=True)
    results.sort(key=lambda result: result["seed"])
    json.dump(results, open(os.path.join(out, "results.json"), "w"), indent=1)
    failed = [result for result in results if result["problem"]]
    if failed:
        for result in failed:
            print(f"rate_seeds: seed {result['seed']}: {result['problem']} ({result['log']})")
        sys.exit(f"rate_seeds: FAIL, {len(failed)} of {len(results)} runs failed or printed no figure")

    print(f"\nLOCK_DEPTH {depth}, fill {args.fill}%, seeds {seeds[0]} to {seeds[-1]}")
    print("seed  cycles/probe  chains (run, window)  entries (STATUS mean, most)  entries (cycle mean, most)"
          "  ports busy  engine beats  hold GET/PUT/DELETE")
    rows = []
    for result in results:
        port = result["ports"].values()
        busy = [100.0 * p["busy"] / p["win_cycles"] for p in port]
        beats = sum(p["beats"] for p in port)
        engine = sum(p["engine_beats"] for p in port)
        idle = statistics.mean(p["win_cycles"] - p["beats"] for p in port)
        count = result["get_n"] + result["put_n"] + result["del_n"] + result["chain_n"]
        held = (result["get_n"] * result["get_mean"] + result["put_n"] * result["put_mean"]
                + result["del_n"] * result["del_mean"] + result["chain_n"] * result["chain_mean"])
        row = {"cpp": result["cycles"] / result["responses"], "busy": busy, "engine": engine,
               "engine_share": 100.0 * engine / beats, "idle": idle, "engine_per_rank": engine / 4.0,
               "hold": held / count, "set_rate": count / result["win_cycles"]}
        rows.append(row)
        print(f"{result['seed']:4d}  {row['cpp']:.4f}        {result['chains_run']:2d}, {result['chains_window']:2d}"
              f"                {result['status_mean']:4.1f}, {result['status_most']:2d}"
              f"                  {result['used_mean']:5.2f}, {result['used_max']:2d}"
              f"                 {span(busy, '{:.1f}')}%  {engine:4d}"
              f"          {result['get_mean']:.1f}/{result['put_mean']:.1f}/{result['del_mean']:.1f}")
    cpp = [row["cpp"] for row in rows]
    print(f"\ncycles per probe: min {min(cpp):.4f}, median {statistics.median(cpp):.4f}, max {max(cpp):.4f} "
          f"(window cycles over responses; FIGURE above 2.010 in {sum(float(r['figure']) > 2.010 for r in results)} "
          f"of {len(results)}, at most 2.000 in {sum(float(r['figure']) <= 2.0 for r in results)})")
    print(f"chains in the run: {span([r['chains_run'] for r in results], '{}')}; "
          f"entries in use: STATUS mean {span([r['status_mean'] for r in results], '{:.1f}')}, "
          f"most {max(r['status_most'] for r in results)}; every cycle mean "
          f"{span([r['used_mean'] for r in results], '{:.2f}')}, most {max(r['used_max'] for r in results)}")
    print(f"rank ports busy: {span([b for row in rows for b in row['busy']], '{:.1f}')}%; engine share of beats "
          f"{span([row['engine_share'] for row in rows], '{:.2f}')}%; per rank and window, idle beat cycles "
          f"{statistics.mean(row['idle'] for row in rows):.1f} and engine beats "
          f"{statistics.mean(row['engine_per_rank'] for row in rows):.1f} (means)")
    print(f"entry hold, set to clear: GET {statistics.mean(r['get_mean'] for r in results):.1f}, "
          f"PUT {statistics.mean(r['put_mean'] for r in results):.1f}, "
          f"DELETE {statistics.mean(r['del_mean'] for r in results):.1f}, every entry "
          f"{statistics.mean(row['hold'] for row in rows):.2f} cycles; entries set per cycle "
          f"{statistics.mean(row['set_rate'] for row in rows):.4f}; dispatch limit {depth - 4}")
    print(f"rate_seeds: PASS, {len(results)} runs")


if __name__ == "__main__":
    main()
