#!/usr/bin/env python3
import argparse
import os
import signal
import subprocess
import sys
import time

SIGNOFF_CORES = "4"
TOOL_THREADS = ["PNR_THREADS=4", "SYNTH_THREADS=4", "EQUIV_THREADS=4"]
CORES = 15
LOG_DIR = "build/check/logs"
TAIL_LINES = 30

# name, cores, checks that must pass first, command
# Longer checks stand first, because a free core goes to the first check that is ready.
# Each level's mutants run apart from its bench and coverage, since they need only the
# sources. In one run the three model builds shared its cores, and the mutants ended last,
# at about 24 minutes.
def bench_run(level, checks, cores, name):
    return ["signoff", "run", f"signoff/{level}.toml", "--only", f"lock,design,{checks}",
            "-j", str(cores), "--out", f"build/check/{name}"]


CHECKS = [
    ("mutants_strip", 4, [], bench_run("hbm_strip", "mutants", 4, "mutants_strip")),
    ("bench_strip", 3, [], bench_run("hbm_strip", "bench,coverage", 3, "bench_strip")),
    ("mutants_tile", 3, [], bench_run("hbm_tile", "mutants", 3, "mutants_tile")),
    ("bench_tile", 3, [], bench_run("hbm_tile", "bench,coverage", 3, "bench_tile")),
    ("tile_placement", 4, [], ["make", "tile-place"] + TOOL_THREADS),
    ("strip_synthesis", 4, [], ["make", "synth-strip"] + TOOL_THREADS),
    ("tile_views", 4, ["tile_placement"], ["make", "tile-views"] + TOOL_THREADS),
    ("tile_equivalence", 4, ["tile_placement"],
     ["make", "equiv-tile", "EQUIV_TILE_NETLIST=build/hbm_tile/place/hbm_tile.v"] + TOOL_THREADS),
    ("strip_early", 4, ["tile_views", "strip_synthesis"],
     ["signoff", "run", "signoff/hbm_strip.toml", "--early", "build/hbm_strip/synth/hbm_strip.v",
      "-D", "tile_views=build/hbm_tile/views",
      "-j", SIGNOFF_CORES, "--out", "build/check/early_strip"]),
    ("tile_early", 4, ["tile_placement"],
     ["signoff", "run", "signoff/hbm_tile.toml", "--early", "build/hbm_tile/place/hbm_tile.def",
      "-j", SIGNOFF_CORES, "--out", "build/check/early_tile"]),
    # verilator builds with -j 4, then each run takes one core
    ("fifo_jitter", 4, [], ["bash", "tests/fifo_jitter.sh"]),
    ("four_state", 1, [], ["bash", "tests/four_state.sh"]),
    ("axil_reset", 1, [], ["bash", "tests/axil_reset.sh"]),
    ("software_order", 2, [], ["bash", "tests/software_order.sh"]),
    ("tile_floorplan", 1, ["tile_placement"], ["make", "tile-floorplan-check"] + TOOL_THREADS),
]


def tail(path, lines):
    with open(path, errors="replace") as log:
        return log.readlines()[-lines:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the checks to run")
    parser.add_argument("--cores", type=int, default=CORES, help="cores shared by the checks")
    arguments = parser.parse_args()
    chosen = [check for check in CHECKS if not arguments.only or check[0] in arguments.only]
    if not chosen:
        print("no check matches", arguments.only)
        return 1
    names = [check[0] for check in chosen]
    os.makedirs(LOG_DIR, exist_ok=True)

    # A prerequisite that is not chosen is taken as met, as when the checks ran one by one.
    waiting = list(chosen)
    running = {}
    passed = []
    failed = []
    start = time.time()
    try:
        schedule(waiting, running, passed, failed, names, arguments.cores)
    finally:
        for process, *_ in running.values():
            os.killpg(process.pid, signal.SIGTERM)

    print(f"wall time {time.time() - start:.0f} s")
    if failed:
        print("failed:", ", ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def schedule(waiting, running, passed, failed, names, total):
    while waiting or running:
        free = total - sum(job[1] for job in running.values())
        held = 0
        for check in list(waiting):
            name, cores, needs, command = check
            needed = [need for need in needs if need in names]
            if any(need in failed for need in needed):
                waiting.remove(check)
                print(f"=== {name}: FAIL (not run, {', '.join(need for need in needed if need in failed)} failed)",
                      flush=True)
                failed.append(name)
                continue

            # A check that only waits for a running one keeps its cores from the checks below it,
            # or a long check can start minutes late behind short ones.
            if any(need not in passed for need in needed):
                if all(need in passed or need in running for need in needed):
                    held += cores
                continue
            if cores > free - held and running:
                continue
            waiting.remove(check)
            log_path = os.path.join(LOG_DIR, f"{name}.log")
            print(f"=== {name}: {' '.join(command)} (log {log_path})", flush=True)
            with open(log_path, "w") as log:
                process = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT,
                                           start_new_session=True)
            running[name] = (process, cores, time.time(), log_path)
            free -= cores

        time.sleep(1)
        for name, (process, cores, began, log_path) in list(running.items()):
            pid, wait_status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid == 0:
                continue
            process.returncode = status = os.waitstatus_to_exitcode(wait_status)
            del running[name]
            verdict = "PASS" if status == 0 else f"FAIL (exit {status})"
            cpu = usage.ru_utime + usage.ru_stime
            print(f"=== {name}: {verdict} in {time.time() - began:.0f} s, {cpu:.0f} s of CPU", flush=True)
            if status == 0:
                passed.append(name)
            else:
                failed.append(name)
                print(f"--- last {TAIL_LINES} lines of {log_path}")
                print("".join(tail(log_path, TAIL_LINES)), end="", flush=True)
                print("---", flush=True)


if __name__ == "__main__":
    sys.exit(main())
