#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time

SIGNOFF_CORES = "4"

CHECKS = [
    ("bench_strip", ["signoff", "run", "signoff/hbm_strip.toml", "--only", "lock,design,bench,coverage,mutants",
                     "-j", SIGNOFF_CORES, "--out", "build/check/bench_strip"]),
    ("bench_tile", ["signoff", "run", "signoff/hbm_tile.toml", "--only", "lock,design,bench,coverage,mutants",
                    "-j", SIGNOFF_CORES, "--out", "build/check/bench_tile"]),
    ("fifo_jitter", ["bash", "tests/fifo_jitter.sh"]),
    ("four_state", ["bash", "tests/four_state.sh"]),
    ("tile_placement", ["make", "tile-place"]),
    ("tile_equivalence", ["make", "equiv-tile", "EQUIV_TILE_NETLIST=build/hbm_tile/place/hbm_tile.v"]),
    ("tile_early", ["signoff", "run", "signoff/hbm_tile.toml", "--early", "build/hbm_tile/place/hbm_tile.def",
                    "-j", SIGNOFF_CORES, "--out", "build/check/early_tile"]),
    ("tile_floorplan", ["make", "tile-floorplan-check"]),
    ("tile_views", ["make", "tile-views"]),
    ("strip_synthesis", ["make", "synth-strip"]),
    ("strip_early", ["signoff", "run", "signoff/hbm_strip.toml", "--early", "build/hbm_strip/synth/hbm_strip.v",
                     "-D", "tile_views=build/hbm_tile/views",
                     "-j", SIGNOFF_CORES, "--out", "build/check/early_strip"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the checks to run")
    arguments = parser.parse_args()
    chosen = [check for check in CHECKS if not arguments.only or check[0] in arguments.only]
    if not chosen:
        print("no check matches", arguments.only)
        return 1

    passed = []
    failed = []
    for name, command in chosen:
        print(f"=== {name}: {' '.join(command)}", flush=True)
        start = time.time()
        result = subprocess.run(command)
        seconds = time.time() - start
        verdict = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
        print(f"=== {name}: {verdict} in {seconds:.0f} s", flush=True)
        (passed if result.returncode == 0 else failed).append(name)

    if failed:
        print("failed:", ", ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
